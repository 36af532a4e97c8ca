Release 2.0 run
===============

The release run built release 2.0 and ran its sign-off from a clean checkout of the release commit 1484942 (*gnss_rre releases*, section Release 2.0): one ``make signoff SIGNOFF_FLAGS=--record``, with no other variable, in a clean clone with ``build/`` a link to an empty folder, at 8 threads, and then ``signoff run signoff/gnss_rre.toml --release -j 8`` in the same checkout (RV-18). Nothing was copied into the build folder, and no stage key was renewed by hand.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time
     - result
   * - synthesis, floorplan with the supply stubs, placement with the scan stitch
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 24 min (15:08 to 15:32)
     - 
   * - clock tree with the restitch
     - (the same target)
     - 22 min
     - 
   * - global route with its repairs, detailed route, fill and final stage
     - (the same target)
     - 93 min (39, 49 and 5 min)
     - 
   * - both timing ECO rounds with their extractions
     - (the same target)
     - 55 min
     - every stage's database from ``1_synth.odb`` to ``6_final.odb`` and both rounds' layouts equal run ``r13``'s bit for bit
   * - hand-off views
     - (the same target)
     - 14 min
     - all 21 committed views equal to the built ones bit for bit; the fixed-date GDS and SPEF and the netlist equal run ``r13``'s
   * - whole sign-off run and BIST power run, side by side
     - (the same target)
     - 47 min
     - SIGNOFF PASS, 29 passed, ``rebuilt`` 21 of 21; BIST run 75.43 mW
   * - own checks
     - (the same target)
     - 7 min
     - every one passes; exit status 0 after 262 minutes (15:08 to 19:30)
   * - release bars
     - ``signoff run signoff/gnss_rre.toml --release -j 8``
     - 29 min
     - SIGNOFF PASS, 30 passed, rebuilt 21 of 21, record 23 of 23, DRC clean on 590 rules (the whole run ran 862), mutants 93.3% and 100% and branches 99.9% by the locked bench alone; not applicable: lock, frozen, levels, faults
   * - hand-off file table and model check table
     - ``make views-release`` and ``make views-notes`` with ``VIEWS_RUN="release 2.0"``
     - 1 min
     - the file table of the release notes and the model check table of the integration notes

The release run's stages, ECO rounds and views are run ``r13``'s again: the flow's log gives the same database digest for every stage, both rounds' final databases and the final database before them have the same SHA-1 as ``r13``'s, and every item of the whole sign-off run reads as in ``r13`` except those of the rebuilt and record checks, which ``r13`` ran against release 1.1's views and with both pending rows. So the figures of *The stitch changes of e809aff in a full run, run r13*, the tree stage's and the routed layout's clock figures among them, are those of release 2.0.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS gnss_rre: 29 passed; not applicable: lock, frozen, levels, faults, record
   pass  die as in release 1.1: (0, 0, 3056.16, 2037.42)
   35 passed, 0 failed
   utilization by the plan 55.87% (cells and macros over the core less the keep-out)
   0 violations of 5.0 um spacing where a line is wider than 5.0 um and the run exceeds 50.0 um
   reset_xcheck: PASS (9 outputs known in reset and after release)
   pass  stitch wire share 2.93% under 3%: scan-only 0.77% + added 2.16%, routed wires
   scan shift: 12 chains, 0 failing, 1468 shift cycles of 40 ns with scan_in changing after the falling edge, ...: PASS
   scan capture: 12 chains, 8424 flops, 3 captures (clk_sample, apb_pclk, jtag_tck), 0 chains failing; 0 load misses, 24824 compared, 0 mismatches, 0 off their clock, 448 unknown (depend on macro outputs), 4558 held by a clock gate; ...: PASS
   BIST over workload 0.951 (at most 1.25)
   check_views_sdc: PASS, 15 of 15 mode and corner pairs within 0.002 ns of sign-off, 15 of 15 SDC files present
   PASS  VDD taps carry 66.09 mA in all, 0.0% from the rail's 66.10 mA
   PASS  VSS taps carry 66.10 mA in all, 0.0% from the rail's 66.10 mA
   pass  312 signal pins as in release 1.1
   6 passed, 0 failed
   $ signoff run signoff/gnss_rre.toml --release -j 8
   SIGNOFF PASS gnss_rre: 30 passed; not applicable: lock, frozen, levels, faults

The scan check of 1484942 counted the chain links alone. Counted with the scan enable tree, as ``make scan-check`` does from a4a68e0, the stitch share of this layout is 7.61% against 3% (run ``d5``'s rebuild of it, equal by its 13 digests), so release 2.0 is not signed off (*gnss_rre releases*, section Release 2.0, Open items).

``lock`` reads not applicable in the release run because its clean clone has no locked copy beside it; ``signoff lock`` in the project's own checkout compares the locked bench, cases and limits (``LOCK PASS``), and CI runs it. ``record`` wrote the run's 21 figures to ``runs/signoff.csv``, which equal those that run ``r13`` wrote there and 1484942 commits, so the file did not change.

Figures
-------

.. code-block:: text

   synth_cells=53340 die_area_um2=6.2267e+06 core_area_um2=6.1168e+06 cell_area_um2=1.1662e+06 wire_length_um=4.9484e+06 power_mw=79.316
   period_ns=8.4268 setup_slack_ns=0.25773 hold_slack_ns=0.051926 timed_endpoints=1.1827e+05 exceptions=56 excepted_endpoints=28030
   bench_record_samples_per_cycle=1 bench_replay_samples_per_cycle=1 bench_replay_latency_cycles=11 replay_latency_spread_cycles=0

``synth_cells`` counts every cell of the synthesized netlist, buffers and ties included; without them synthesis gives 42,537 cells. Power by group, BIST power, IR drop, slack by mode and corner and the clock figures at sign-off are listed in *The stitch changes of e809aff in a full run, run r13*, sections Sign-off and Own checks, and equal the release run's.

CI on the landed main
---------------------

CI ran ``.ci/run`` on a clean clone of main at c4e366a, with an empty HOME, and passed in 2,814 s (47 min). The test command is ``make test``. The commits from 1484942 to c4e366a change only docs and run records. So CI tested the release's sources, constraints and flow through global placement with the scan stitch, not a different design.
