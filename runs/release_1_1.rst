Release 1.1 run
===============

The release run signed off release 1.1 from a clean checkout of the release commit 483ce12 (*gnss_rre releases*, section Release 1.1), with every stage built from an empty build folder at 8 threads.

The build folder started empty. ``make eco`` with no variables ran in a clean clone of dae337c, the last commit of release 1.0, whose flow inputs (``rtl/``, ``design.json``, ``constraints/``, ``flow/``, ``flow.mk``, and ``signoff/gnss_rre.toml`` with its locked limits and crossing schemes) are byte for byte those of the release commit. A clean clone of the release commit then took that build folder and ran ``make signoff``, also with no variables. Its flow stages and timing ECO rounds found their inputs unchanged by content, and the target ran the tap ECO, the hand-off views, both whole sign-off runs beside the BIST power run, and every own check. ``signoff run signoff/gnss_rre_taps.toml --release`` ran in the same checkout afterwards.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time
     - result
   * - synthesis to placement with the scan stitch
     - ``make eco`` (clone of dae337c, empty build folder)
     - 23 min
     - 
   * - clock tree
     - (the same target)
     - 29 min
     - 
   * - global route with its repairs, detailed route, fill and final stage
     - (the same target)
     - 98 min
     - 
   * - both timing ECO rounds with their extractions
     - (the same target)
     - 56 min
     - exit status 0 after 207 min; every stage's result, from ``1_2_yosys.v`` to ``6_final.odb``, and both rounds' layouts equal release 1.0's build bit for bit
   * - stages and rounds found up to date, tap ECO
     - ``make signoff`` (clone of the release commit)
     - 8 min
     - ``taps: 10 stubs, 5 openings, 10 via arrays``; the tap ECO's database, netlist and DEF equal run r6's bit for bit
   * - hand-off views
     - (the same target)
     - 11 min
     - abstract 17 of 17 checks, the timing models within their tolerance, 15 plain SDC files; every file equal to run r6's views bit for bit, the fixed-date GDS and SPEF included
   * - whole runs and BIST power run, side by side
     - (the same target)
     - 61 min
     - ``gnss_rre-taps``: SIGNOFF PASS, 32 passed (49 min); ``gnss_rre``: SIGNOFF PASS, 30 passed (61 min at 4 jobs); BIST run 111.06 mW (10 min)
   * - own checks
     - (the same target)
     - 5 min
     - every one passes; exit status 0 after 85 min
   * - release bars
     - ``signoff run signoff/gnss_rre_taps.toml --release -j 8``
     - 20 min
     - SIGNOFF PASS, 32 passed, rebuilt 21 of 21, frozen 20 of 20, record 23 of 23, DRC clean on 590 rules (the whole run ran 862); not applicable: levels, faults
   * - hand-off file table
     - ``make views-taps-release VIEWS_RUN=r6``
     - 1 min
     - the file table of the release notes

A first ``--release`` run, started beside the two whole runs once the views were built, was stopped after 24 minutes by the kernel's out-of-memory killer (``Out of memory: Killed process 25984 (python3) ... anon-rss:7837168kB``), while the three runs had their DRC decks open at once. The two whole runs went on undisturbed, and the release bars were run again alone after ``make signoff`` had ended.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS gnss_rre-taps: 32 passed; not applicable: levels, faults
   release 1.0's layout:
   SIGNOFF PASS gnss_rre: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pass  utilization by the plan 51.94%, target 52.0 +- 0.5 points
   reset_xcheck: PASS (9 outputs known in reset and after release)
   pass  stitch wire share 2.68% under 3%: scan-only 0.40% + added 2.28%, routed wires
   scan shift: 12 chains, 0 failing, 1466 shift cycles of 40 ns with scan_in changing after the falling edge, ...: PASS
   scan capture: 12 chains, 8409 flops, 3 captures (clk_sample, apb_pclk, jtag_tck), 0 chains failing; 0 load misses, 24267 compared, 0 mismatches, ...
   BIST over workload 0.989 (at most 1.25)
   check_views_sdc: PASS, 15 of 15 mode and corner pairs within 0.002 ns of sign-off, 15 of 15 SDC files present
   PASS  VDD taps carry 93.59 mA in all, 0.0% from the rail's 93.59 mA
   PASS  VSS taps carry 93.60 mA in all, 0.0% from the rail's 93.59 mA
   0 violations of 5.0 um spacing where a line is wider than 5.0 um and the run exceeds 50.0 um

The record check compared the release 1.1 run's figures with those that run r6 wrote to ``runs/signoff.csv`` under ``gnss_rre-taps`` (23 of 23 within 2%, all equal to the file's precision), and release 1.0's run with release 1.0's rows (23 of 23).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 run
     - release 1.0 run
   * - setup slack, slow corner
     - +0.243 ns
     - +0.243 ns
   * - hold slack, fast corner
     - +0.007 ns
     - +0.007 ns
   * - power at the workload
     - 112.31 mW
     - 112.31 mW
   * - static IR drop, workload
     - 0.69% ``VDD``, 0.69% ``VSS``, from the stub ends
     - 0.63% ``VDD``, 0.62% ``VSS``, from the strap squares
   * - BIST run
     - 111.06 mW, 0.989 of the workload's, IR 0.69%
     - 111.06 mW, 0.989, IR 0.65%
   * - mutants, all and control
     - 96.7% (29 of 30), 100% (20 of 20)
     - 93.3% (28 of 30), 95% (19 of 20)
   * - DRC markers
     - 0 (862 rules)
     - 0 (862 rules)
   * - cell area, routed wire
     - 1,200,489 um2, 5,062,267 um
     - 1,200,489 um2, 5,062,267 um

The mutant figures differ because the equivalence proofs of two survivors end at their time limit: run r6 read 93.3% and 95% on the same design, and a rebuild of release 1.0's release commit from an empty build folder read 96.7% and 100%.

Rebuilt files
-------------

The build of the release run and run r6 made the tap ECO's layout and views at different times. Their raw GDS files differ only in their time stamps and the extractions only in their ``*DATE`` lines, and the hand-off copies with the fixed date are equal:

.. list-table::
   :header-rows: 1

   * - file
     - run r6
     - release run
   * - ``6_final.gds`` of the tap ECO, as written
     - ``30e64267f002...``
     - ``fdb2a63024d6...``
   * - ``gnss_rre.gds``, fixed date
     - ``3488a02daa4d...``
     - ``3488a02daa4d...``
   * - ``gnss_rre_slow.spef``, fixed date
     - ``ec0217ad1858...``
     - ``ec0217ad1858...``
   * - ``6_final.odb`` of the tap ECO
     - ``fa9c5ebad155...``
     - ``fa9c5ebad155...``

Two builds of release 1.0's final stage, made at different times for run r5 and for its release, gave the same picture: their GDS files differed, and their fixed-date copies were equal (``315fe914921a...``).
