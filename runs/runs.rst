Runs
====

Each row is one run of the flow on the full design at ``TAPS`` = 4, at the slow corner in mode ``func`` unless stated. Timing at placement uses placement parasitics and ideal clocks. A dash marks a figure that the run's last stage does not give.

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
     - record
   * - ``taps4``
     - b2d9546
     - 2910 x 1940
     - detailed placement
     - -0.822
     - -9.151
     - -
     - -
     - -
     - 1,043,757
     - *Placement on the plan's die and on the measured outline*
   * - ``pd``
     - 3abed95
     - 2910 x 1940
     - detailed placement, trial tree
     - -0.080
     - -0.262
     - -
     - -
     - -
     - 1,040,000 (about)
     - *Placement on the plan's die and on the measured outline*
   * - ``m1`` first attempt
     - 2229644
     - 3024 x 2016
     - grid (stopped, PSM-0069)
     - -
     - -
     - -
     - -
     - -
     - -
     - *Placement on the plan's die and on the measured outline*
   * - ``m1``
     - 113d952 with unfinished decoder and register-file edits
     - 3024 x 2016
     - detailed placement
     - -0.306
     - -3.560
     - -
     - -
     - -
     - 1,048,442
     - *Placement on the plan's die and on the measured outline*
   * - ``final``
     - 2dfb4d2
     - 3024 x 2016
     - detailed placement
     - -0.618
     - -13.497
     - -
     - -
     - -
     - 1,048,226
     - *Placed timing after the RTL fixes*
   * - ``final2``
     - 2d08801
     - 3024 x 2016
     - detailed placement
     - +0.038
     - 0
     - -
     - -
     - -
     - -
     - *Placed timing after the RTL fixes*
   * - ``t1``
     - 8b95cb2 (placement), then unfinished stitch code
     - 3024 x 2016
     - global route (stopped)
     - 0.000 placed; -2.16 after the tree
     - 0 placed; -631 after the tree
     - -
     - 0
     - -
     - -
     - *Clock tree and route preparation*
   * - ``cts5``
     - 39abdac (tree scripts) on ``t1``'s first placement
     - 3024 x 2016
     - clock tree
     - +0.071
     - 0
     - +0.053 slow, +0.009 fast
     - -
     - -
     - -
     - *Clock tree and route preparation*
   * - ``r1``
     - 1a661e5 to 3_3, 36ebb13 to routing, 7819b1d finish
     - 3056.16 x 2037.42
     - GDS, whole sign-off run
     - -1.655 (sign-off)
     - -75.64 (sign-off)
     - -0.196 slow, -0.030 fast (sign-off)
     - 0
     - 0 router; 3 deck markers
     - 1,194,316
     - *First full pass, run r1*
   * - ``r2``
     - ce3fced to the tree, a8432ba to the final layout, 4ad7976 ECO round and sign-off
     - 3056.16 x 2037.42
     - GDS, ECO round, whole sign-off run
     - -0.159 (sign-off)
     - -0.22 (sign-off)
     - -0.846 shift, +0.028 fast in the other modes (sign-off)
     - 0
     - 0 router; 5 deck markers
     - 1,199,821
     - *Second full pass with the timing ECO, run r2*
   * - ``r3``
     - 1570076 to the tree, 41238bc from global route
     - 3056.16 x 2037.42
     - sign-off after the ECO round (FAIL: port skew, one clock fanout, a stale crossing entry)
     - +0.248
     - 0.00
     - +0.043
     - 0
     - 0
     - 1,193,080
     - *Third full pass, run r3*
   * - ``r3b``
     - ``r3``'s routed layout, ECO round of 0160fe6
     - 3056.16 x 2037.42
     - sign-off after the ECO round (FAIL: 24 scan ports without a buffer, stale pending rows)
     - +0.143
     - 0.00
     - +0.013
     - 0
     - 0
     - -
     - *Third full pass, run r3*
   * - ``r4``
     - 3a5fc70 to 652b4e6
     - 3056.16 x 2037.42
     - sign-off after the ECO round (FAIL: hold, port skew of one register)
     - +0.122
     - 0.00
     - -0.117
     - 0
     - 0
     - 1,199,306
     - *Fourth full pass, run r4*
   * - ``r5``, release 1.0
     - ``r4``'s stages, ECO rounds of 444b499; signed off at 97911ff
     - 3056.16 x 2037.42
     - SIGNOFF PASS, whole run and release run
     - +0.243
     - 0.00
     - +0.007
     - 0
     - 0
     - 1,200,489
     - *Fifth pass, run r5: two ECO rounds on r4's routed layout*, *Release 1.0 run*
   * - ``r6``, release 1.1
     - ``r5``'s layout, tap ECO of d7b48c7; signed off at 483ce12
     - 3056.16 x 2037.42
     - SIGNOFF PASS, whole run and release run
     - +0.243
     - 0.00
     - +0.007
     - 0
     - 0
     - 1,200,489
     - *Tap access ECO, run r6*, *Release 1.1 run*
   * - ``r7``
     - e96ab54, gated RTL, from empty
     - 3056.16 x 2037.42
     - tree stage, stopped in the restitch
     - -0.785 at placement
     - -27.476 at placement
     - -
     - -
     - -
     - -
     - *First gated pass, run r7*
   * - ``r8``
     - e03e453 and the restitch of b070735, from empty
     - 3056.16 x 2037.42
     - tree stage judged; pins moved by the io placer, so no candidate
     - 0.00 at the tree stage
     - 0.00 at the tree stage
     - repaired, 142 buffers
     - -
     - -
     - -
     - *Second gated pass, runs r8 and r9*
   * - ``r9``
     - ``r8``'s placement, tree settings of 8e9b574
     - 3056.16 x 2037.42
     - tree stage, stopped
     - 0.00 at the tree stage
     - 0.00 at the tree stage
     - repaired, 12 buffers
     - -
     - -
     - -
     - *Second gated pass, runs r8 and r9*
   * - ``r10``
     - 5a97fb2 with 9f6e3c3 and b170994, from empty
     - 3056.16 x 2037.42
     - final layout, sign-off's reading before any ECO round: 81.92 mW, IR 0.675%
     - -0.232
     - -0.379
     - -0.211
     - 0
     - 0
     - -
     - *Third gated pass, run r10*
   * - ``r11``
     - ``r10``'s stages, ECO rounds to sign-off from 7b6cb87
     - 3056.16 x 2037.42
     - whole sign-off and own checks: SIGNOFF FAIL (hold in ``shift`` and ``capture``, clock-pin slew), chain-link share 3.74%; 82.26 mW
     - +0.142
     - 0.000
     - -0.071 (+0.046 in ``func``)
     - 0
     - 0
     - 1,216,194
     - *First whole run of the gated layout, run r11*
   * - ``r12``
     - c3a09e1, from empty
     - 3056.16 x 2037.42
     - stopped in detailed route (first pass clean, 4,927,044 um); 1,206 lockups, chain-link share 3.31% estimated at the tree stage
     - +0.30 at global route
     - 0.00 at the tree stage
     - +0.02 at global route
     - 0
     - -
     - -
     - *Branch rings in a full run, run r12*
   * - ``r13``
     - 013d889 to the tree stage, 613e2ea and 67a96cc from global route, from empty
     - 3056.16 x 2037.42
     - whole sign-off and own checks: every sign-off group passed (record and rebuilt held by their pending rows), chain-link share 2.93%, 79.32 mW; hand-off SDC of ``shift`` and ``capture`` not written until 1484942
     - +0.258
     - 0.000
     - +0.052
     - 0
     - 0
     - 1,166,155
     - *The stitch changes of e809aff in a full run, run r13*
   * - release 2.0
     - 1484942, from empty, one ``make signoff``
     - 3056.16 x 2037.42
     - release run: SIGNOFF PASS and every own check passed, every stage and the hand-off equal to ``r13``'s bit for bit
     - +0.258
     - 0.000
     - +0.052
     - 0
     - 0
     - 1,166,155
     - *Release 2.0 run*
   * - ``d2``
     - b7709ce, 3906f20 from the timing rounds, from empty
     - 3056.16 x 2037.42
     - release 2.1's whole run: release 2.0 rebuilt to its digests, DAC format ECO and two timing rounds, views, whole sign-off (failed on ``electrical`` from the ECO step, and on ``rebuilt`` and ``record``) and own checks (all passed)
     - +0.297
     - 0.000
     - +0.048
     - 0
     - 0
     - 1,169,646
     - *DAC format ECO on release 2.0's layout, runs d1 to d5*
   * - ``d3``
     - 28b565c, on ``d2``'s build folder
     - 3056.16 x 2037.42
     - release 2.1's whole run with release 2.0's stages found unchanged and their digests equal: fixed ECO step, two timing rounds, views, whole sign-off (failed on ``electrical`` at one release 2.0 macro output, 64.01 fF against 64 fF, and on ``record``'s stale row) and own checks (all passed)
     - +0.060
     - 0.000
     - +0.045
     - 0
     - 0
     - 1,168,735
     - *DAC format ECO on release 2.0's layout, runs d1 to d5*
   * - ``d4``
     - 723d514, on ``d3``'s build folder from its first timing round
     - 3056.16 x 2037.42
     - second and third timing rounds, views, whole sign-off (every check passing but ``rebuilt`` against release 2.0's views and two pending rows with nothing under them) and own checks (all passed); its views are committed
     - +0.307
     - 0.000
     - +0.045
     - 0
     - 0
     - 1,168,760
     - *DAC format ECO on release 2.0's layout, runs d1 to d5*
   * - ``d5``
     - 21716ea for release 2.0's stages from an empty build folder, a4a68e0 to ca90fdc for the rest, step by step
     - 3056.16 x 2037.42
     - release 2.1 with the band enable mend: release 2.0 rebuilt to its digests, ECO step, three timing rounds (the third run again after a fix of the round script), views, whole sign-off (every check passing but ``rebuilt`` against ``d4``'s views) and own checks (all passed but the stitch share of ``make scan-check``, 7.51%)
     - +0.312
     - 0.000
     - +0.050
     - 0
     - 0
     - 1,169,301
     - *DAC format ECO on release 2.0's layout, runs d1 to d5*
   * - release 2.1
     - aff8305 for release 2.0's stages from an empty build folder, 0d66031 for ``make signoff``
     - 3056.16 x 2037.42
     - release run of release 2.1: release 2.0 rebuilt to its digests, ECO step, three timing rounds (the second and third kept the first's layout), views, whole sign-off (every check passing but ``rebuilt`` against ``d5``'s views) and own checks (all passed but the stitch share, 7.51%), then the release bars
     - +0.101
     - 0.000
     - +0.050
     - 0
     - 0
     - 1,169,321
     - *Release 2.1 run*

The trial clock tree on ``pd`` gave WNS -0.54 ns at the slow corner with 386 hold buffers. The tree that replaced it is described in *Clock tree and route preparation*. Run ``r1`` is the first routed run and the first whole sign-off run (*First full pass, run r1*, and *BIST power against the workload*). Run ``r2`` is the first to go through the timing ECO on the routed database (*Second full pass with the timing ECO, run r2*). The figures of both after routing come from sign-off's own extraction and timing, one mode and corner at a time, and the worst mode is given. Runs ``r3`` and ``r4`` time every estimate on the wire figures fitted to ``r2``'s extraction, so their figures before routing read harsher than those of earlier runs. Run ``r5`` takes ``r4``'s stages unchanged and replaces its ECO round by two rounds, the second on an extraction of the first's layout; its layout is release 1.0. Run ``r6`` is the tap ECO on ``r5``'s layout, which changes TopMetal2, TopVia2 and the supply pins only; its layout is release 1.1. Its power by group, by unit and by enable group, with the saving that gating each group would give, is measured in *Power by group and by enable on release 1.1*. Runs ``r7`` to ``r9`` are the gated RTL of release 2.0, judged at the tree stage; their timing there rests on placement parasitics. Run ``r10`` is the first gated run to a routed layout, and ``r11`` takes its stages through the ECO rounds, the views and the whole sign-off. Run ``r13`` is the first whole run whose sign-off passed every group of the layout, timing, function and power, and whose routed chain links add under 3% of the wire (2.93%; with the scan enable tree, which the share now counts, 7.61%). The clock figures of its final layout, timed one corner per session and set beside sign-off's, are in *Clock figures of release 2.0 at one corner per session*. Run ``d2`` is the first whole run of release 2.1, the DAC format ECO on release 2.0's rebuilt layout, and ``d5`` the first with the band enable mend in the same ECO. The release run of release 2.1 is the first ``make signoff`` with the band enable mend.
