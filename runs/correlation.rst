Merged mode against the sign-off modes
======================================

The flow repairs timing in one merged mode (``flow/gnss_rre/flow.sdc``, slow and fast corners in one session), while sign-off times each of ``func``, ``bist``, ``jtag``, ``capture`` and ``shift`` alone with one corner loaded. The merged mode must be no kinder than any of them on every path group, or the flow leaves misses that only sign-off sees. The comparison below was made on the hand-off layout of run ``r2`` (``r2_eco/6_final.odb``) with sign-off's extraction of that run at the slow and fast corners. Each mode session followed sign-off (SPEF, mode SDC, propagated clocks, recovery and removal checks). The merged session followed the ECO round, which reads the layout's own SDC, then ``flow.sdc``, then the SPEFs.

Cause
-----

The record stream path from ``rec_axis_tready`` into ``u_buffers.rec_axis_tdata`` read +0.156 ns in the merged mode and -0.159 ns in ``func``, ``bist`` and ``jtag``. Drivers, loads, derates, uncertainty and the path itself were the same in both. The difference lay in the register that the port budgets count from. ``at_mean_arrival`` picks the register nearest the mean clock arrival when the SDC is read, and the ECO round reads ``flow.sdc`` before its SPEFs, with no parasitics on any net. The register chosen there, ``scan_lockup_1_167/GATE_N``, is clocked at 2.450 ns at the slow corner against a mean of 2.751 ns, so every ``clk_sample`` input gained 0.30 ns of setup and every output lost it from hold. Read after the SPEFs, the same file picked ``u_decoder.staged0_i_q[38]`` (2.746 ns) and the path read -0.155 ns. With placement estimates at the time of the choice it picked ``u_resampler.step_q[138]``, the register of the flow's clock tree stage, at 2.697 ns, which is still 0.054 ns early.

Three more differences made the merged mode kinder:

- ``capture`` and ``shift`` clock ``jtag_tck`` at the tester's 40 ns, against its own 50 ns in the merged mode, which gave the JTAG ports and registers up to 5 ns more.
- The merged mode put ``scan_in`` 2.0 ns after the rising sample edge, while ``capture`` and ``shift`` launch it on the falling edge with 16 ns of a 40 ns cycle, which leaves a rising-edge head flop 2.8 ns.
- The merged mode dropped every hold check between clocks, while ``shift`` times them on the chains and their lockup latches (-0.846 ns on ``r2``, at the flop that the ECO round resized).

Fix
---

``flow.sdc`` now estimates placement parasitics before the choice when the session holds none. A SPEF read later replaces them. Every port window is widened by 0.1 ns at both ends to cover what is left of the error of the choice. ``jtag_tck`` is clocked at 40 ns. ``scan_in`` counts from the falling sample edge with 1.2 ns. The crossings keep their bound, and only the scan flops' functional data pins lose their hold check between clocks, as in ``shift``.

The tables give the worst slack of each group over the five modes, with the modes that reach it, and the merged mode before and after the fix. A star marks a merged figure that is kinder than the worst mode. The merged mode after the fix was read without the layout's old SDC, whose exceptions a new run would not write.

.. list-table:: Worst setup slack in ns
   :header-rows: 1

   * - group
     - modes, slow
     - merged before, slow
     - merged after, slow
     - modes, fast
     - merged before, fast
     - merged after, fast
   * - capture in (``cap_*``)
     - +2.277 (``func``, ``bist``, ``jtag``)
     - +2.592 *
     - +2.233
     - +3.850 (``func``, ``bist``, ``jtag``)
     - +4.029 *
     - +3.779
   * - ``replay_start``
     - +2.901 (``func``, ``bist``, ``jtag``)
     - +3.216 *
     - +2.857
     - +4.022 (``func``, ``bist``, ``jtag``)
     - +4.201 *
     - +3.951
   * - record stream in (``rec_axis_tready``)
     - -0.159 (``func``, ``bist``, ``jtag``)
     - +0.156 *
     - -0.203
     - +2.231 (``func``, ``bist``, ``jtag``)
     - +2.410 *
     - +2.160
   * - replay stream in
     - +0.183 (``func``, ``bist``, ``jtag``)
     - +0.498 *
     - +0.139
     - +2.362 (``func``, ``bist``, ``jtag``)
     - +2.541 *
     - +2.291
   * - APB in
     - +8.119 (``func``, ``bist``, ``jtag``)
     - +8.229 *
     - +8.019
     - +10.158 (``func``, ``bist``, ``jtag``)
     - +10.200 *
     - +10.058
   * - JTAG in
     - +1.480 (``capture``, ``shift``)
     - +2.177 *
     - +1.078
     - +2.263 (``capture``, ``shift``)
     - +2.963 *
     - +1.860
   * - test in (``test_mode``, ``scan_en``, ``scan_in``)
     - +0.392 (``capture``, ``shift``)
     - +1.031 *
     - +0.632 *
     - +1.710 (``capture``, ``shift``)
     - +4.674 *
     - +1.850 *
   * - resets (bound)
     - +3.034 (``capture``, ``shift``)
     - +3.034
     - +3.034
     - +6.105 (``capture``, ``shift``)
     - +6.105
     - +6.105
   * - DAC out
     - +3.311 (``func``, ``bist``, ``jtag``)
     - +2.995
     - +3.154
     - +3.938 (``func``, ``bist``, ``jtag``)
     - +3.759
     - +3.809
   * - record stream out
     - +2.566 (``func``, ``bist``, ``jtag``)
     - +2.251
     - +2.410
     - +3.295 (``func``, ``bist``, ``jtag``)
     - +3.116
     - +3.167
   * - replay stream out (``rpl_axis_tready``)
     - +3.000 (``func``, ``bist``, ``jtag``)
     - +2.685
     - +2.844
     - +3.467 (``func``, ``bist``, ``jtag``)
     - +3.288
     - +3.338
   * - APB out
     - +10.401 (``func``, ``bist``, ``jtag``)
     - +10.291
     - +10.301
     - +11.005 (``func``, ``bist``, ``jtag``)
     - +10.963
     - +10.905
   * - JTAG out
     - +0.456 (``capture``, ``shift``)
     - +1.159 *
     - +0.058
     - +1.952 (``capture``, ``shift``)
     - +2.652 *
     - +1.555
   * - test out (``scan_out``)
     - +21.067 (``capture``, ``shift``)
     - +3.883
     - +3.783
     - +22.035 (``capture``, ``shift``)
     - +5.209
     - +5.109
   * - registers, ``clk_sample``
     - +0.157 (``func``, ``bist``, ``jtag``)
     - +0.157
     - +0.157
     - +3.358 (``func``, ``bist``, ``jtag``)
     - +3.358
     - +3.358
   * - registers, ``apb_pclk``
     - +8.520 (``func``, ``bist``, ``jtag``)
     - +8.520
     - +8.520
     - +9.019 (``func``, ``bist``, ``jtag``)
     - +9.019
     - +9.019
   * - registers, ``jtag_tck``
     - +13.500 (``capture``, ``shift``)
     - +18.200 *
     - +13.200
     - +16.776 (``capture``, ``shift``)
     - +21.476 *
     - +16.476
   * - crossing ``clk_sample`` to ``apb_pclk``
     - +5.325 (``func``, ``bist``, ``jtag``)
     - +5.325
     - +5.325
     - +7.063 (``func``, ``bist``, ``jtag``)
     - +7.063
     - +7.063
   * - crossing ``clk_sample`` to ``jtag_tck``
     - +6.764 (``func``, ``bist``, ``jtag``)
     - +6.764
     - +6.764
     - +7.526 (``func``, ``bist``, ``jtag``)
     - +7.526
     - +7.526
   * - crossing ``apb_pclk`` to ``clk_sample``
     - +2.772 (``func``, ``bist``, ``jtag``)
     - +2.772
     - +2.772
     - +6.121 (``func``, ``bist``, ``jtag``)
     - +6.121
     - +6.121
   * - crossing ``jtag_tck`` to ``clk_sample``
     - +7.104 (``func``, ``bist``, ``jtag``)
     - +7.104
     - +7.104
     - +7.658 (``func``, ``bist``, ``jtag``)
     - +7.657
     - +7.657
   * - bist select (bound)
     - +1.064 (``jtag``, ``capture``)
     - +1.064
     - +1.064
     - +5.221 (``jtag``, ``capture``, ``shift``)
     - +5.221
     - +5.221
   * - macro inputs
     - +0.177 (``func``, ``bist``, ``jtag``)
     - +0.177
     - +0.177
     - +4.956 (``func``, ``bist``, ``jtag``)
     - +4.956
     - +4.956
   * - macro outputs
     - +0.891 (``func``, ``bist``, ``jtag``)
     - +0.891
     - +0.891
     - +5.653 (``func``, ``bist``, ``jtag``)
     - +5.653
     - +5.653

.. list-table:: Worst hold slack in ns
   :header-rows: 1

   * - group
     - modes, slow
     - merged before, slow
     - merged after, slow
     - modes, fast
     - merged before, fast
     - merged after, fast
   * - capture in (``cap_*``)
     - +0.878 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.592
     - +0.727
     - +0.224 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.062
     - +0.098
   * - ``replay_start``
     - +0.980 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.695
     - +0.829
     - +0.357 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.195
     - +0.231
   * - record stream in (``rec_axis_tready``)
     - +1.069 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.783
     - +0.918
     - +0.308 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.147
     - +0.182
   * - replay stream in
     - +0.719 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.434
     - +0.569
     - +0.212 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.051
     - +0.086
   * - APB in
     - +0.365 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.266
     - +0.265
     - +0.089 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.050
     - -0.011
   * - JTAG in
     - +0.647 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.650 *
     - +0.549
     - +0.231 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.231
     - +0.133
   * - test in (``test_mode``, ``scan_en``, ``scan_in``)
     - +1.849 (``capture``, ``shift``)
     - +0.380
     - +1.723
     - +0.792 (``capture``, ``shift``)
     - +0.064
     - +0.691
   * - DAC out
     - +0.570 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.855 *
     - +0.521
     - +0.226 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.388 *
     - +0.152
   * - record stream out
     - +0.577 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.862 *
     - +0.528
     - +0.209 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.371 *
     - +0.135
   * - replay stream out (``rpl_axis_tready``)
     - +0.613 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.898 *
     - +0.563
     - +0.217 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.379 *
     - +0.143
   * - APB out
     - +0.387 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.486 *
     - +0.287
     - +0.130 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.169 *
     - +0.030
   * - JTAG out
     - +21.635 (``capture``, ``shift``)
     - +26.632 *
     - +21.533
     - +20.575 (``capture``, ``shift``)
     - +25.575 *
     - +20.473
   * - test out (``scan_out``)
     - +0.503 (``capture``)
     - +0.789 *
     - +0.454
     - +0.169 (``capture``, ``shift``)
     - +0.331 *
     - +0.095
   * - registers, ``clk_sample``
     - +0.249 (``func``, ``bist``, ``jtag``, ``capture``)
     - +0.249
     - +0.249
     - +0.028 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.028
     - +0.028
   * - registers, ``apb_pclk``
     - +0.287 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.287
     - +0.287
     - +0.074 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.074
     - +0.074
   * - registers, ``jtag_tck``
     - +0.350 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.350
     - +0.350
     - +0.110 (``func``, ``bist``, ``jtag``, ``capture``, ``shift``)
     - +0.110
     - +0.110
   * - crossing ``clk_sample`` to ``apb_pclk``
     - +21.859 (``shift``)
     - -- *
     - +1.884
     - +20.832 (``shift``)
     - -- *
     - +0.857
   * - crossing ``clk_sample`` to ``jtag_tck``
     - +21.752 (``shift``)
     - -- *
     - +1.806
     - +20.765 (``shift``)
     - -- *
     - +0.819
   * - crossing ``apb_pclk`` to ``clk_sample``
     - -0.846 (``shift``)
     - -- *
     - -1.758
     - -0.523 (``shift``)
     - -- *
     - -0.860
   * - crossing ``jtag_tck`` to ``clk_sample``
     - +18.536 (``shift``)
     - -- *
     - -1.434
     - +19.296 (``shift``)
     - -- *
     - -0.674
   * - macro inputs
     - +0.060 (``func``, ``jtag``, ``capture``, ``shift``)
     - +0.060
     - +0.060
     - +0.061 (``func``, ``jtag``, ``capture``, ``shift``)
     - +0.061
     - +0.061
   * - macro outputs
     - +3.931 (``func``, ``bist``, ``jtag``, ``capture``)
     - +3.931
     - +3.931
     - +1.285 (``func``, ``bist``, ``jtag``, ``capture``)
     - +1.285
     - +1.285

Open items
----------

- ``scan_in[5]`` leads a chain whose head is ``u_bridge.apb_prdata[31]`` on ``apb_pclk``. In the merged mode that input counts from ``clk_sample``, so the check lands at the next ``apb_pclk`` edge and reads +0.632 ns against +0.392 ns in ``capture``. Each scan input would need the clock of its own head flop.
- The merged mode does not time hold between the clocks. With the hold exceptions narrowed to the scan flops' data pins, the checks between clocks read -1.758 ns (``apb_pclk`` to ``clk_sample``) and -1.434 ns (``jtag_tck`` to ``clk_sample``) at the slow corner. There the clocks keep their own periods and the checks pair unrelated edges, which ``shift`` with its one 40 ns waveform does not, so the flow keeps the crossings' exceptions and leaves that hold to sign-off's ``shift`` mode, as in ``r2``.
- The ECO round now reads ``flow.sdc`` after its SPEFs, which leaves the reference 0.005 ns from sign-off's mean on ``r2``. The hold side keeps half of the 0.1 ns port margin, because a wider hold window puts delay cells on the stretch that all endpoints of a port share (three on ``rec_axis_tready`` in ``r2``).
- A fence that holds the 339 registers of ``rec_axis_tready`` in a box 100 um deep at the east pins (an inclusive region before global placement) stopped timing-driven global placement on the restructured RTL with ``RSZ-2008 buffering pin ...: wire step options empty``. The flow places those registers without a fence, and the port's slack is judged on the placed and routed layouts of the next run.

Wire estimate against extraction
================================

The flow repairs the design three times before detailed routing: after placement, after the clock tree and after global routing. Each repair times the layout on estimated parasitics, and sign-off times the routed layout on its own extraction (OpenRCX with the kit's rules, 1.12 times the typical capacitance at the slow corner and 0.88 times at the fast corner, the same resistance at every corner). Run ``r2`` read setup +0.098 ns after the clock tree and -1.50 ns after routing with the flow's extraction, while sign-off's extraction of the same layout read -2.40 ns (TNS -70.9 ns) before the ECO round. This record measures where the estimate differs from the extraction, and derives the wire figures of ``flow/lib/wire_rc.tcl``.

Method
------

The comparison uses ``r2``'s ``6_final.odb``, which has the netlist of ``5_1_grt.odb`` together with the filler cells and the antenna diodes of the routing stage, and sign-off's slow and fast SPEF files extracted from that database before the ECO round. One OpenROAD session in the flow's environment read the database with the ``func`` constraints (``constraints/func.sdc``, clocks propagated), routed it globally with the stage's layer adjustments, and timed it three times: on ``estimate_parasitics -global_routing`` with the platform's ``setRC.tcl``, on the same estimate with ``wire_rc.tcl``, and on sign-off's SPEF files. That session reproduces sign-off's figures for ``r2`` (setup -2.399 ns, TNS -70.88 ns, hold -0.443 ns, 240 slew and capacitance misses at the slow corner). The global and routed length of each net, by layer, came from ``report_wire_length`` with ``r2``'s ``route.guide``.

Note that ``read_guides`` loads the guides for the wire length report only. An estimate in a session that has read guides carries no wire at all (GRT-0008), and times the layout on pin loads alone.

Net classes
-----------

Nets are classed by the position of their pins against the macro towers of the floorplan. A spine is the channel between two facing macros of a tower, or between the core edge and the lowest macro, over the full width of the tower (nine in all). The first class that matches holds.

.. list-table::
   :header-rows: 1

   * - class
     - pins
   * - clock
     - signal type CLOCK
   * - macro input
     - any macro input
   * - macro output
     - any macro output (``A_DOUT``, ``B_DOUT``)
   * - within spine
     - all in one spine
   * - spine to spine
     - all in spines, in more than one
   * - spine to outside
     - some in a spine, some outside every spine
   * - round a tower
     - none in a spine, with a bounding box that overlaps a macro
   * - short local
     - the rest, bounding box under 50 um of half perimeter
   * - long open
     - the rest

Estimate of r2
--------------

Per net at the slow corner, with the platform's figures. Lengths are those of the global route and of the routed wires, capacitance includes coupling, and resistance is the sum of the net's resistors.

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - global (um)
     - routed (um)
     - estimate (fF)
     - extraction (fF)
     - ratio
     - estimate (ohm)
     - extraction (ohm)
     - ratio
   * - within spine
     - 21,698
     - 50.6
     - 36.0
     - 7.67
     - 6.45
     - 0.84
     - 102
     - 137
     - 1.34
   * - spine to spine
     - 453
     - 1,190
     - 1,120
     - 139
     - 221
     - 1.60
     - 897
     - 851
     - 0.95
   * - spine to outside
     - 2,920
     - 485
     - 440
     - 60.4
     - 85.2
     - 1.41
     - 493
     - 505
     - 1.02
   * - round a tower
     - 161
     - 1,070
     - 1,030
     - 107
     - 159
     - 1.49
     - 841
     - 718
     - 0.85
   * - macro input
     - 3,148
     - 157
     - 129
     - 21.2
     - 23.6
     - 1.12
     - 194
     - 195
     - 1.00
   * - macro output
     - 960
     - 71.6
     - 56.1
     - 10.3
     - 9.8
     - 0.95
     - 120
     - 105
     - 0.87
   * - clock
     - 2,339
     - 239
     - 183
     - 32.7
     - 32.8
     - 1.00
     - 360
     - 391
     - 1.09
   * - short local
     - 29,490
     - 23.7
     - 13.8
     - 3.98
     - 2.38
     - 0.60
     - 63
     - 96
     - 1.52
   * - long open
     - 6,214
     - 201
     - 161
     - 29.1
     - 27.0
     - 0.93
     - 310
     - 337
     - 1.09

The ratio is extraction over estimate, so a ratio above 1 is an estimate kinder for setup. The global route follows the routed detours closely on long nets (5 to 10% longer), but its Metal5 is far too light. A least-squares fit of each net's extraction to its routed length by layer gives the figures below, against the platform's. The routed wire has 1.5 times the vias of the global route.

.. list-table::
   :header-rows: 1

   * - layer
     - platform (fF/um)
     - extraction, slow (fF/um)
     - platform (ohm/um)
     - extraction (ohm/um)
     - global over routed length
   * - Metal2
     - 0.169
     - 0.136
     - 2.54
     - 0.44
     - 1.45
   * - Metal3
     - 0.183
     - 0.154
     - 1.54
     - 0.44
     - 1.38
   * - Metal4
     - 0.166
     - 0.184
     - 0.63
     - 0.43
     - 1.13
   * - Metal5
     - 0.086
     - 0.190
     - 0.68
     - 0.44
     - 1.05
   * - TopMetal1
     - 0.113
     - 0.132
     - 0.05
     - 0.00
     - 1.07
   * - via, per cut
     - 0
     - 0.64 fF
     - 2 ohm
     - 20 ohm
     - 0.66

Long nets run mostly on Metal5 and TopMetal1 (47 to 82% of the routed length in the three tower classes), where the extraction reads 2.2 times the platform's capacitance, so they are the ones that the estimate flatters. Short nets are flattered the other way, since the global route rounds them up to whole cells of its grid.

Setup paths
-----------

The 20 worst setup endpoints of sign-off's extraction (``func``, slow corner), with data arrival and slack in ns on the platform's figures (``platform``), on the setup figures of ``wire_rc.tcl`` (``setup``) and on the extraction:

=================================================== ======== ======== ========== ======== ======== ==========
endpoint                                            arrival  arrival  arrival    slack    slack    slack
                                                    platform setup    extraction platform setup    extraction
=================================================== ======== ======== ========== ======== ======== ==========
``u_buffers.rec_addr_q[11]$_DFF_PN0_/D``              10.563   12.226     12.390    0.024   -2.085     -2.399
``u_rotator.phase_q[44]$_DFFE_PP_/D``                 10.675   11.655     11.783    0.102   -1.113     -1.381
``u_resampler.acc_q[53]$_DFFE_PP_/D``                 10.650   11.632     11.783    0.134   -1.085     -1.380
``u_resampler.acc_q[51]$_DFFE_PP_/D``                 10.686   11.664     11.784    0.092   -1.122     -1.377
``u_rotator.phase_q[46]$_DFFE_PP_/D``                 10.646   11.628     11.786    0.132   -1.077     -1.375
``u_rotator.phase_q[47]$_DFFE_PP_/D``                 10.650   11.632     11.776    0.130   -1.074     -1.362
``u_resampler.acc_q[55]$_DFFE_PP_/D``                 10.651   11.632     11.770    0.130   -1.080     -1.362
``u_resampler.acc_q[52]$_DFFE_PP_/D``                 10.654   11.636     11.770    0.131   -1.089     -1.361
``u_rotator.phase_q[45]$_DFFE_PP_/D``                 10.646   11.627     11.767    0.142   -1.076     -1.360
``u_resampler.carry_q[4]$_DFFE_PN0P_/D``              10.575   11.539     11.682    0.217   -0.956     -1.246
``u_rotator.carry_in[6]$_DFFE_PN0P_/D``               10.574   11.539     11.682    0.233   -0.935     -1.219
``u_resampler.acc_q[59]$_DFFE_PP_/D``                 10.520   11.483     11.645    0.267   -0.900     -1.202
``u_buffers.rec_addr_q[13]$_DFF_PN0_/D``               9.978   11.002     11.135    0.604   -0.862     -1.192
``u_buffers.fifo_data_q[97]$_DFFE_PN0P_/D``           10.233   11.700     11.626    0.541   -1.066     -1.125
``u_buffers.rec_axis_tdata[33]$_DFFE_PN0P_/D``         9.865   11.720     11.631    0.941   -1.087     -1.063
``u_buffers.fifo_data_q[161]$_DFFE_PN0P_/D``          10.152   11.669     11.607    0.629   -1.025     -1.033
``u_buffers.fifo_data_q[33]$_DFFE_PN0P_/D``            9.704   11.659     11.600    1.082   -1.013     -1.021
``u_rotator.phase_q[41]$_DFFE_PP_/D``                 10.310   11.286     11.407    0.465   -0.719     -0.979
``u_rotator.phase_q[43]$_DFFE_PP_/D``                 10.270   11.237     11.368    0.502   -0.691     -0.961
``u_rotator.phase_q[42]$_DFFE_PP_/D``                 10.296   11.262     11.391    0.484   -0.681     -0.947
=================================================== ======== ======== ========== ======== ======== ==========

On the platform's figures every one of these paths is met, so no repair before routing could see them. The worst one crosses tower B twice: ``place21275`` (``sg13g2_buf_1``) drives 336 fF of routed wire from one spine to another, and ``_121259_`` (``sg13g2_o21ai_1``) drives 284 fF into the flop, a slew of 4.26 ns. The estimate gave those nets 161 and 159 fF. On the setup figures the arrivals come within 0.17 ns of the extraction, and the slack within 0.33 ns. The rest of the gap is in the clock. The setup figures give the clock nets 6% more capacitance and 32% more resistance than the extraction, and the worst path's capture flop is clocked 0.12 ns later than on the extraction (its launch flop 0.10 ns later).

Slack and electrical misses over the whole design (``func``, slow corner):

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup (ns)
     - TNS (ns)
     - slew and capacitance misses
   * - estimate, platform figures
     - -0.024
     - -0.15
     - 3
   * - estimate, setup figures
     - -2.085
     - -71.28
     - 222
   * - sign-off extraction
     - -2.399
     - -70.88
     - 240

Hold at the macro inputs
------------------------

Hold slack of the 2,283 timed macro inputs, each against its own slack on the extraction at the same corner:

.. list-table::
   :header-rows: 1

   * - parasitics
     - corner
     - worst (ns)
     - extraction worst (ns)
     - inputs where the estimate is kinder
     - kinder by up to (ns)
   * - platform figures
     - slow
     - +0.130
     - -0.443
     - 1,411
     - 1.190
   * - platform figures
     - fast
     - +0.050
     - -0.012
     - 1,838
     - 0.595
   * - setup figures
     - slow
     - -0.404
     - -0.443
     - 1,787
     - 0.841
   * - hold figures
     - slow
     - -0.447
     - -0.443
     - 222
     - 0.315
   * - hold figures
     - fast
     - -0.045
     - -0.012
     - 326
     - 0.086

The slow corner binds, where the macros' inputs need about 1 ns of hold. Of the 101 inputs on which the hold figures are kinder by more than 0.15 ns, 97 belong to ``u_buffers.g_rec[1]``, whose clock passes ``clkbuf_macro_1_delay`` (``sg13g2_dlygate4sd1_1``). That delay cell drives 236 fF of routed wire to the buffer at the macro, and the routed clock reaches ``A_CLK`` 0.43 ns later than on the hold figures (2.670 against 2.239 ns). A larger wire estimate does not cure this, since it would make the data paths kinder at the same time, so hold repair before routing adds 0.3 ns of margin at the macros' clock pins.

Figures
-------

``wire_rc.tcl`` gives every layer its extracted capacitance at the slow corner, raised by 6 to 8% for the vias' share, with no allowance for the global route's extra length. Its resistance is 0.6 ohm/um on Metal2 to Metal5 with 20 ohm per cut on ``Via1`` to ``Via4``, as sign-off extracts them, since the global route has only two thirds of the routed vias. These are the setup figures. For the fast corner it divides the capacitance by the global route's extra length on each layer and takes the fast corner's 0.88 factor, so that no estimate is larger than the extraction on most nets. These are the hold figures, and the hold pass at global route loads them at the slow corner too, scaled by 1.12 / 0.88. Per class, extraction over estimate:

.. list-table::
   :header-rows: 1

   * - class
     - platform, slow (C)
     - setup figures, slow (C)
     - setup figures, slow (R)
     - hold figures, fast (C)
   * - within spine
     - 0.84
     - 0.86
     - 0.72
     - 1.23
   * - spine to spine
     - 1.60
     - 1.03
     - 0.82
     - 1.21
   * - spine to outside
     - 1.41
     - 1.00
     - 0.80
     - 1.23
   * - round a tower
     - 1.49
     - 0.77
     - 0.76
     - 0.89
   * - macro input
     - 1.12
     - 0.92
     - 0.76
     - 1.17
   * - macro output
     - 0.95
     - 0.93
     - 0.77
     - 1.28
   * - clock
     - 1.00
     - 0.95
     - 0.76
     - 1.28
   * - short local
     - 0.60
     - 0.68
     - 0.69
     - 1.03
   * - long open
     - 0.93
     - 0.91
     - 0.78
     - 1.23

Per net, the spread stays wide. On the setup figures one net in twenty of the spine and tower classes has 1.25 to 1.33 times its estimated capacitance once routed, which sets the slew and capacitance margins of 25% at global route (a limit of 0.75 leaves room for 1.33 times the load). The worst paths read up to 0.33 ns better on the estimate than on the extraction, which sets the setup margin of 0.3 ns there.

Trial at global route
---------------------

The global-route stage ran from ``r2``'s ``4_cts.odb`` with ``wire_rc.tcl`` as the layer parasitics file and the repair of ``flow/gnss_rre/global_route.tcl`` (4 threads, the flow's merged mode). It was stopped 55 minutes in, during the hold pass, so neither the stage's own route nor its report was reached.

.. list-table::
   :header-rows: 1

   * - step
     - ``r2`` (platform figures)
     - trial (setup figures)
   * - first global route, setup
     - -2.618 ns (after electrical repair)
     - -2.70 ns
   * - electrical repair
     - 361 buffers in 248 nets, 5 min
     - 719 buffers in 569 nets, 84 cells resized, 27 min
   * - setup repair
     - +0.001 ns
     - +0.103 ns (margin 0.3 ns), 132 cells resized, 18 buffers
   * - hold repair, start
     - -0.133 ns on 47 endpoints
     - -0.912 ns on 621 endpoints (hold figures, 0.3 ns more at the macros)
   * - hold repair, last read
     - +0.050 ns, 46 buffers
     - -0.374 ns, TNS -2.29 ns after 580 iterations and over 200 buffers
   * - estimate at the end of the stage
     - -0.02 ns, TNS -0.15 ns, 3 slew misses
     - not reached

The hold pass stalled on ``u_buffers.g_rec[1]``, the macro clocked through ``clkbuf_macro_1_delay``: TNS stayed at -2.29 ns from iteration 480 on while buffers were still being added. Detailed routing and sign-off of a layout repaired this way were not run.

For the next full run the macro branch with a delay cell was changed at its cause. ``clock_tree::build_branch`` now puts the buffer at the tap, where it drives the long wire, and the delay cell beside the macro's clock pins, so no delay cell drives the wire to a macro. The hold pass at global route keeps 0.1 ns more hold uncertainty at the macros' clock pins in place of 0.3 ns, and ``-max_iterations 300`` bounds it. The ECO round on sign-off's extraction repairs what hold the routed layout still misses.

After the new figures (run r3)
------------------------------

Run ``r3`` timed every estimate on ``wire_rc.tcl`` and repaired at global route with ``flow/gnss_rre/global_route.tcl`` (*Third full pass, run r3*). It was measured as ``r2`` was, in one session on ``r3``'s ``6_final.odb`` before the ECO round, with the stage's ``route.guide`` for the lengths and sign-off's slow and fast SPEF files of that database, which the ``eco`` target extracts into ``build/signoff/eco-parasitics``. On ``r2``'s database the same session gives ``r2``'s tables above to the last digit. Two more sessions timed ``5_1_grt.odb``, the stage's result, on a fresh global route with the setup figures, once with the uniform 0.3 layer adjustment of ``routing.tcl`` that the measuring session uses and once with the stage's own adjustments.

Per class, extraction over estimate, on ``r3``:

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - setup figures, slow (C)
     - setup figures, slow (R)
     - hold figures, fast (C)
     - hold figures, fast (R)
     - ``r2``, setup figures, slow (C)
   * - within spine
     - 22,283
     - 0.88
     - 0.72
     - 1.24
     - 0.78
     - 0.86
   * - spine to spine
     - 415
     - 1.03
     - 0.81
     - 1.22
     - 1.03
     - 1.03
   * - spine to outside
     - 3,067
     - 1.01
     - 0.80
     - 1.23
     - 0.95
     - 1.00
   * - round a tower
     - 153
     - 0.80
     - 0.76
     - 0.93
     - 1.00
     - 0.77
   * - macro input
     - 3,244
     - 0.92
     - 0.76
     - 1.16
     - 0.89
     - 0.92
   * - macro output
     - 960
     - 0.92
     - 0.77
     - 1.28
     - 0.90
     - 0.93
   * - clock
     - 2,104
     - 0.94
     - 0.76
     - 1.29
     - 0.85
     - 0.95
   * - short local
     - 28,868
     - 0.68
     - 0.69
     - 1.02
     - 0.72
     - 0.68
   * - long open
     - 6,273
     - 0.92
     - 0.78
     - 1.27
     - 0.87
     - 0.91

In setup capacitance every class reads within 0.03 of ``r2``, so the figures fitted to one layout hold for the next. A fit by layer of ``r3``'s extraction to its routed lengths gives 0.132, 0.152, 0.183, 0.193 and 0.128 fF/um from Metal2 to TopMetal1, 0.44 ohm/um and 20 ohm per cut, within 4% of ``r2``. Spine to spine is still 3% kinder for setup in capacitance, and Metal4 and Metal5 carry 84% of its estimate. Per um of the global route the extraction stays below the setup figures on every layer (Metal5 0.196 against 0.205 fF/um), so the 3% lies in the vias and pin access of these nets, which have 20.6 routed cuts each against 12.6 in the global route. Its estimated resistance is 24% above the extraction. One net in twenty of the spine and tower classes has 1.24 to 1.28 times its estimated capacitance (1.25 to 1.33 on ``r2``). With the hold figures every class but round a tower (0.93) reads below the extraction, as on ``r2``.

The 20 worst setup endpoints of sign-off's extraction of ``r3`` (``func``, slow corner), with data arrival and slack in ns:

=================================================== ======== ======== ========== ======== ======== ==========
endpoint                                            arrival  arrival  arrival    slack    slack    slack
                                                    platform setup    extraction platform setup    extraction
=================================================== ======== ======== ========== ======== ======== ==========
``u_decoder.first_mantissa_q[8]$_DFF_P_/D``            8.526    9.402      9.923    1.468    0.455     -0.277
``u_buffers.rec_axis_tdata[47]$_DFFE_PN0P_/D``         9.274    9.407      9.590    0.649    0.240     -0.174
``u_buffers.rec_axis_tdata[11]$_DFFE_PN0P_/D``         8.878    9.400      9.556    1.048    0.239     -0.148
``u_buffers.rec_axis_tdata[31]$_DFFE_PN0P_/D``         8.912    9.401      9.457    1.025    0.253     -0.032
``u_buffers.rec_axis_tdata[32]$_DFFE_PN0P_/D``         9.263    9.196      9.410    0.659    0.352      0.001
``u_buffers.port_open_q[3]$_DFF_PN0_/D``               9.552    9.507      9.182    0.396    0.144      0.207
``u_decoder.second_mantissa_q[5]$_DFF_P_/D``           8.494    9.663      9.643    1.564    0.318      0.211
``u_buffers.rec_axis_tdata[44]$_DFFE_PN0P_/D``         9.039    8.983      9.183    0.890    0.556      0.227
``u_buffers.skid_data_q[34]$_DFFE_PN0P_/D``            9.393    9.306      9.035    0.455    0.182      0.230
``u_buffers.skid_data_q[47]$_DFFE_PN0P_/D``            9.390    9.300      9.038    0.482    0.197      0.230
``u_buffers.skid_data_q[23]$_DFFE_PN0P_/D``            9.366    9.283      9.033    0.497    0.211      0.231
``u_buffers.skid_data_q[7]$_DFFE_PN0P_/D``             9.416    9.325      9.031    0.441    0.168      0.234
``u_buffers.fifo_data_q[227]$_DFFE_PN0P_/D``           9.494    9.389      9.110    0.428    0.171      0.235
``u_buffers.fifo_data_q[209]$_DFFE_PN0P_/D``           9.499    9.394      9.103    0.426    0.167      0.236
``u_buffers.skid_data_q[58]$_DFFE_PN0P_/D``            9.372    9.285      9.033    0.505    0.216      0.237
``u_buffers.fifo_data_q[224]$_DFFE_PN0P_/D``           9.493    9.390      9.102    0.428    0.170      0.239
``u_buffers.fifo_data_q[239]$_DFFE_PN0P_/D``           9.519    9.413      9.095    0.399    0.143      0.239
``u_decoder.first_mantissa_q[1]$_DFF_P_/D``            8.597    9.431      9.451    1.413    0.465      0.239
``u_buffers.fifo_data_q[175]$_DFFE_PN0P_/D``           9.463    9.364      9.183    0.457    0.195      0.240
``u_buffers.skid_data_q[11]$_DFFE_PN0P_/D``            9.398    9.308      9.027    0.464    0.190      0.240
=================================================== ======== ======== ========== ======== ======== ==========

The worst path reads +0.455 ns on the setup figures and -0.277 ns on the extraction. Its data path is 0.67 ns longer on the extraction, mostly in two nets on Metal5 driven by small cells. ``_118400_`` (``sg13g2_nand4_1``) drives ``_038658_``, 298 um routed with 280 um on Metal5, at 82 fF against 62 fF estimated, so its slew is 1.63 ns against 1.27 ns and its delay 0.31 ns longer. ``place26979`` (``sg13g2_buf_1``) drives ``net26978``, 503 of 620 um on Metal5, at 165 fF against 125 fF, for 0.15 ns more. Both nets extract at about 0.27 fF/um of routed length, against 0.205 fF/um for Metal5 in the figures. The clock gives the estimate 0.04 ns. The four ``rec_axis_tdata`` endpoints start at ``u_buffers.issue3_macro_q[1]``, an ``sg13g2_sdfrbpq_1`` that drives 865 um of wire (202 fF against 165 fF).

Over the 583 endpoints with less than 1 ns of extracted slack, extraction less setup figures averages +0.075 ns, with 5% of the endpoints below -0.217 ns and 5% above +0.290 ns. On ``r2`` the same figures were -0.059, -0.609 and +0.618 ns. The 0.3 ns setup margin at global route now covers all but the tail, and the worst endpoint lies in it.

Slack and electrical misses over the whole design (``func`` unless noted):

.. list-table::
   :header-rows: 1

   * - parasitics
     - corner
     - setup (ns)
     - TNS (ns)
     - hold (ns)
     - slew and capacitance misses
   * - repair's last estimate at global route (``5_1_grt.log``, merged mode)
     - both
     - +0.26
     - not reported
     - -0.01
     - 11
   * - stage's report on its own route (``5_global_route.rpt``, merged mode)
     - both
     - -0.34
     - -2.75
     - not reported
     - 69
   * - ``5_1_grt.odb``, fresh route with the 0.3 adjustment, setup figures
     - slow
     - +0.217
     - 0.00
     - +0.092
     - 13
   * - ``5_1_grt.odb``, fresh route with the stage's adjustments, setup figures
     - slow
     - -0.229
     - -0.50
     - +0.125
     - 16
   * - ``6_final.odb``, setup figures
     - slow
     - +0.014
     - 0.00
     - -0.006
     - 71
   * - ``6_final.odb``, hold figures
     - fast
     - +2.346
     - 0.00
     - -0.029
     - 5
   * - sign-off extraction
     - slow
     - -0.277
     - -0.63
     - +0.001
     - 51
   * - sign-off extraction
     - fast
     - +2.277
     - 0.00
     - -0.051
     - 15
   * - sign-off extraction, merged mode (first report of ``6_0_eco.log``)
     - both
     - -0.28
     - -0.63
     - -0.03
     - 51

The aim at global route was sign-off slack within about 0.15 ns of the estimate there and no slew or capacitance miss before the ECO round. ``r3`` meets neither. Sign-off's extraction reads -0.277 ns with TNS -0.63 ns on four endpoints (``r2`` -2.399 ns and -70.88 ns), 0.29 ns below the estimate of ``6_final.odb``. In the merged mode the ECO round reads -0.28 ns on the extraction, 0.54 ns below the repair's last estimate. The extraction has 51 slew misses at the slow corner and 15 at the fast corner (``r2`` 240 and 30), and no capacitance miss. Hold is met at the slow corner, and at the fast corner the worst is -0.051 ns at the ``rec_axis_tvalid`` port.

Two fresh global routes of the same ``5_1_grt.odb`` differ by 0.45 ns in worst setup, so an estimate at global route is only as close to sign-off as its route is to the routed wire. The misses arose after the repair. The stage routes again once its repair is done and inserts antenna diodes, and its report on that route already lists 68 slew misses and one capacitance miss. They include 47 of the extraction's 51 and every large one: ``A_DIN[26]`` of ``g_rec[2]`` and ``g_rec[3]``, ``A_BIST_ADDR[7]`` of ``g_rpl[4]``, and the input pins of ``fanout28073`` and of the diodes from ``ANTENNA_114`` on, against their 2.5 ns limit. The repair's last read had 11, all on ``A_BIST_DIN`` pins, and seven of them remain in the extraction.

Hold of the 2,284 timed macro inputs of ``r3``, each against its own slack on the extraction at the same corner:

.. list-table::
   :header-rows: 1

   * - parasitics
     - corner
     - worst (ns)
     - extraction worst (ns)
     - estimate kinder by over 0.05 ns
     - estimate kinder by over 0.15 ns
     - kinder by up to (ns)
     - estimate harsher by over 0.15 ns
     - harsher by up to (ns)
   * - setup figures
     - slow
     - -0.006
     - +0.001
     - 1,765
     - 1,213
     - 0.601
     - 47
     - 0.386
   * - hold figures
     - slow
     - -0.044
     - +0.001
     - 12
     - 0
     - 0.099
     - 1,443
     - 0.957
   * - hold figures
     - fast
     - -0.029
     - -0.024
     - 0
     - 0
     - 0.037
     - 316
     - 0.446

On ``r2`` the hold figures were kinder by more than 0.15 ns on 101 inputs at the slow corner, 97 of them behind ``clkbuf_macro_1_delay``. With the long macro branches now driven by buffers none is, and the input they flatter most is the aligner's ``B_ADDR[0]`` (0.099 ns). The other way, the hold figures read up to 0.957 ns less hold slack than the extraction at the slow corner (``A_BIST_ADDR[4]`` of coefficient macro 1), so the hold pass at global route repairs for more delay than the routed layout needs.

Raising Metal4 and Metal5 by 3% in the setup figures (``variable setup_capacitance {0.145 0.165 0.201 0.211 0.140}``) brings spine to spine to 1.00 and spine to outside to 0.98. On ``6_final.odb`` it moves the estimate from +0.014 to -0.047 ns and the worst path from +0.455 to +0.366 ns, which closes less than 0.1 ns of that path's 0.73 ns. ``wire_rc.tcl`` is unchanged.

Not measured were the ``jtag`` and ``scan`` modes on the extraction, the typical corner, and sign-off after the ECO round, which had not finished when this record was written. The stage's own route cannot be timed again in a session, since an estimate after ``read_guides`` carries no wire, so its estimate is known only from the stage's report in the merged mode.
