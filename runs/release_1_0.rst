Release 1.0 run
===============

The release run signed off the layout of run r5 from a clean checkout of the release commit 97911ff (*gnss_rre releases*, section Release 1.0). The checkout was a fresh clone, and its build folder a copy of run r5's with the hand-off views and every sign-off folder removed, so that the views and all sign-off results were made again by the release run.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time
     - result
   * - flow stages and ECO rounds
     - ``make signoff FLOW_VARIANT=r5 FLOW_CORES=8 JOBS=8 VIEWS_BEFORE_SIGNOFF=1 SIGNOFF_FLAGS=--record``
     - 4 min
     - every stage from synthesis to the final layout reported nothing to do, and the ECO rounds found their inputs unchanged (``eco: inputs unchanged since the rounds of r5_eco``); the cell count and placed-timing reports, which run on every call, ran again
   * - hand-off views
     - (the same target, ``VIEWS_BEFORE_SIGNOFF=1``)
     - 11 min
     - abstract 9 of 9 checks; each timing model within its tolerance on 852 arcs per corner; every view byte for byte equal to the one committed in ``views/``
   * - whole sign-off run
     - (the same target)
     - 69 min, beside the BIST power run
     - SIGNOFF PASS, 30 checks passed; not applicable: frozen, levels, faults, record (written)
   * - own checks
     - (the same target)
     - 6 min
     - utilization 51.94% by the plan, TopMetal2 spacing, four-state reset, scan check (28 of 28, stitch 2.68%), scan shift (12 chains), scan capture (24,267 bits, no mismatch), BIST power 0.989 of the workload's; exit status 0 after 90 min in all
   * - release bars
     - ``signoff run signoff/gnss_rre.toml --release -j 5``
     - 44 min, beside the whole run
     - SIGNOFF PASS, 31 checks passed, the record and rebuilt checks among them; not applicable: frozen, levels, faults
   * - hand-off set
     - ``make views FLOW_VARIANT=r5``, ``make views-release``, ``make views-notes``
     - see below
     - see below

``signoff run --release --record`` is refused (release runs compare their figures with the record), so the release run compared against ``runs/signoff.csv`` as committed in 97911ff, which holds run r4's figures. Every figure was within its 2% bar. The whole run's ``--record`` then wrote the released layout's figures, which are committed after the release.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - run r4
   * - setup slack, slow corner
     - +0.243 ns
     - +0.122 ns
   * - hold slack, fast corner
     - +0.007 ns
     - -0.117 ns
   * - port skew, ``clk_sample``
     - 0.314 ns
     - 0.552 ns
   * - ``clk_sample`` register mean, slow corner
     - 2.316 ns
     - 2.315 ns
   * - power at the workload
     - 112.31 mW
     - 112.29 mW
   * - static IR drop
     - 0.633% ``VDD``, 0.622% ``VSS``
     - 0.63%
   * - cell area (sign-off's count)
     - 1,200,489 um2
     - 1,199,306 um2
   * - routed wire
     - 5,062,267 um
     - 5,061,110 um
   * - synthesized cells (logic cells)
     - 92,836 (46,733)
     - 92,836 (46,733)
   * - DRC markers
     - 0 (862 rules in the whole run, 590 in the release run)
     - 0 (862 rules)

Run table row
-------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - die (um)
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - ``r5``, release 1.0
     - 97911ff (stages of ``r4``, ECO rounds of 444b499)
     - 3056.16 x 2037.42
     - SIGNOFF PASS, whole run and release run
     - +0.243
     - 0.00
     - +0.007
     - 0
     - 0
     - 1,200,489

Rebuild from an empty build folder
----------------------------------

Beside the release run, a second fresh clone of 97911ff ran ``make route FLOW_VARIANT=r5 FLOW_CORES=8`` from an empty build folder, to compare its stages with those the release reused.

Each stage's result file was compared by SHA-256 with the file of the same name in run r5's build folder, which the release reused:

.. list-table::
   :header-rows: 1

   * - stage
     - files compared
     - result
   * - synthesis
     - ``1_2_yosys.v``, ``1_synth.odb``
     - equal
   * - floorplan
     - ``2_floorplan.odb``
     - equal
   * - placement and scan stitch
     - ``3_3_place_gp.odb``, ``3_place.odb``
     - equal
   * - clock tree, with the chains ordered again
     - ``4_cts.odb``, ``scan_chains.json``
     - equal
   * - global route with its repairs
     - ``5_1_grt.odb``, ``route.guide``
     - equal
   * - detailed route, antenna repair and fill
     - ``5_2_route.odb``, ``5_route.odb``
     - equal
   * - final layout
     - ``6_final.odb``, ``6_final.v``, ``6_final.def``
     - equal
   * - sign-off's extraction for the first ECO round
     - the three SPEF files
     - equal but for the ``*DATE`` header line
   * - first ECO round
     - ``r5_eco/6_1_fill.odb``, ``r5_eco/6_1_fill.sdc``
     - equal
   * - second ECO round, the hand-off layout
     - ``r5_eco2/6_eco_start.odb``, ``r5_eco2/6_1_fill.odb``, ``r5_eco2/6_1_fill.sdc``; the release run's ``build/gnss_rre/final.odb``
     - equal

The clone ran the stages in 162 minutes to detailed route, beside the release run, and went on to the final stage and the ECO rounds (``make eco FLOW_VARIANT=r5 FLOW_CORES=8 JOBS=8``, 62 minutes for the final stage and both rounds). Every stage up to the final layout gave the same files as the build that the release reused, so at 8 threads the flow rebuilds the released layout's stages from the committed files of 97911ff bit for bit. Both ECO rounds of that clone gave the same layouts too, so the hand-off layout that the release signed off is rebuilt bit for bit from an empty build folder. That clone's own sign-off run was not made; its layout is the same file as the one the release run signed off.
