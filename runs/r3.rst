Third full pass, run r3
=======================

Run ``r3`` is the first full run with the closure changes made after ``r2``. It ran ``make signoff FLOW_VARIANT=r3 FLOW_CORES=8 JOBS=8 SIGNOFF_FLAGS=--record`` in one clean checkout, resumed by the same command after the machine was stopped during its antenna round, and reached a whole sign-off run and every own check. Its sign-off failed on four real misses, at the clock tree, the scan ports and in the configuration, with setup, hold, IR drop, DRC and LVS clean.

.. list-table::
   :header-rows: 1

   * - stages
     - commit
   * - synthesis to clock tree
     - 1570076
   * - global route onward
     - 41238bc (1570076 with the hold pass at global route bounded)

Changes since ``r2``
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - answers
   * - coefficient taps interleaved over the two macros (tap t in macro t mod 2), both read while replay runs
     - the second coefficient macro serving no function at ``TAPS`` = 4 (DR-15)
   * - every register that ``rec_axis_tready`` steers takes a next value for a ready and a stalled host from registers, and ``tready`` only selects, proved equivalent to the frozen module
     - setup on the ``rec_axis_tready`` port (DR-18)
   * - the merged mode's port budgets count from the register nearest the mean arrival on estimated or extracted parasitics, with 0.1 ns of port margin for setup and 0.05 ns for hold, ``jtag_tck`` at 40 ns and ``scan_in`` from the falling edge; the ECO round reads the extraction before the constraints
     - the merged mode kinder than sign-off on a port path (*Merged mode against the sign-off modes* in the correlation record)
   * - wire figures fitted to sign-off's extraction of ``r2`` in every estimate, and a repair at global route on a route of its own (slew and capacitance to 75% of the limits, setup with 0.3 ns of margin, hold on smaller figures with 0.1 ns more at the macros' clock pins, setup again)
     - the routed wire not being what the stages before it repair for (DR-17, *Wire estimate against extraction*)
   * - scan flops found by function in the constraints, the chain trace and the checks
     - the resized flop that lost its shift exception in ``r2``
   * - chains ordered again on the built tree, each strip one open path whose legs the order decides, lockups in their flop's row and sharing a tie
     - stitch share 3.18% in ``r2``
   * - each port interface's registers on a clock subtree of their own, trunk buffers every 400 um, and a macro branch that needs a delay cell driving its long wire with a buffer
     - port register skew 0.587 ns in ``r2``, 17 clock buffers on most register paths, and the late clock of ``g_rec[1]``
   * - fixed pins in the I/O placer's own Metal2 shape; rows ended the N-well spacing short of the keep-out and of each macro's N-well
     - the M2.b markers on the north edge and the NW.b1 marker in tower B (DR-16)

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis to detailed placement, scan stitch
     - 21
     - 46,733 cells counted (38,324 logic and 8,409 flops, 46,101 ABC buffers removed at the floorplan); 12 chains of 700 and 701 flops with 648 lockups; placed WNS -0.908 ns, TNS -4.38 ns (``func``, slow corner, placement parasitics with the new wire figures; ``r2`` read -0.463 ns with the platform's)
   * - clock tree
     - 22
     - chains ordered again with 646 lockups, stitch share 2.97% by pin boxes (scan-only 0.44%, added to functional nets 2.53%); setup -1.081 ns before repair, +0.028 ns after setup repair and -0.14 ns after hold repair, which took 268 buffers for 275 endpoints (worst -0.688 ns at the aligner's ``A_DIN[1]``)
   * - global route, first attempt
     - 65, stopped
     - first route setup -2.94 ns and hold -0.57 ns on the new figures; slew and capacitance repair 696 buffers in 569 nets and 79 cells resized; setup repaired to +0.202 ns against the 0.3 ns margin; the hold pass took 646 endpoints from -0.799 ns to -0.225 ns and then added buffers for 30 minutes without gain on ``g_rpl[4]/A_ADDR[0]`` (TNS held at -0.542 ns), and was stopped

Clock tree
----------

The port subtrees gave every interface but two its own leaves. The capture registers were left on the ordinary tree, because timing-driven placement had spread them over 2,212 um between the west pins and tower B's lowest spine, beyond the 2,000 um that a subtree takes. The scan ports were left there too, since each chain's head and tail lie at opposite ends of its strip. Clock arrival at the port registers after the tree, from ``4_port_clock_spread.txt`` (slow corner, placement parasitics, the flow's derates):

.. list-table::
   :header-rows: 1

   * - interface
     - registers
     - mean (ns)
     - spread (ns)
     - latest from the clock's port mean (ns)
   * - capture
     - 27
     - 3.353
     - 0.815
     - 0.512 (``u_capture.smp_band[1]``)
   * - replay start, DAC
     - 1, 31
     - 3.125, 3.126
     - 0.000, 0.003
     - 0.027, 0.028
   * - record stream, ``rec_axis_tready`` registers
     - 66, 339
     - 3.132, 3.150
     - 0.100, 0.200
     - 0.070, 0.130
   * - replay stream, ``rpl_axis_tready``
     - 182, 1
     - 3.128, 3.066
     - 0.324, 0.000
     - 0.226, 0.086
   * - APB in, out
     - 78, 34
     - 1.247, 1.247
     - 0.053, 0.015
     - 0.035, 0.009
   * - JTAG in, out
     - 190, 2
     - 1.770, 1.771
     - 0.030, 0.004
     - 0.017, 0.003
   * - ``scan_in`` on ``clk_sample``, ``scan_out``
     - 8, 12
     - 3.124, 3.212
     - 0.426, 0.503
     - 0.262, 0.271

The capture interface is again over sign-off's 0.5 ns. After ``r3`` had passed placement, the stitch hook was given a step that moves each capture input register, with the buffers before it, to the rows beside its pin before the chains are ordered (``flow/lib/port_registers.tcl``). On a copy of ``r3``'s placement the 27 registers then lie within 158 um of each other, with setup +4.10 ns from the pins and +1.07 ns onward to the encoder. That step is not part of ``r3``.

Global route, second attempt
----------------------------

The stage ran again from the same tree with the hold pass bounded to two passes and 3% of the cells in buffers (41238bc). Each step before the hold pass gave the same figures as the first attempt, so the stage repeats exactly at 8 threads.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - first route
     - setup -2.94 ns, hold -0.57 ns, on the new wire figures
   * - slew and capacitance to 75% of the limits
     - 696 buffers in 569 nets, 79 cells resized
   * - setup, 0.3 ns margin
     - +0.202 ns, 151 cells resized, 42 buffers
   * - hold on the smaller figures, 0.1 ns more at the macros' clock pins
     - 646 endpoints from -0.799 ns; two passes, TNS -0.542 ns and -0.225 ns left on ``g_rpl[4]/A_ADDR[0]`` (RSZ-0064)
   * - setup again, keeping the hold buffers
     - +0.278 ns against the 0.3 ns margin
   * - the stage's route and antennas
     - no overflow on any layer (Metal2 39.7%, Metal3 39.0% used), 6.42 m of wire; 300 antenna violations to none in three rounds
   * - estimate at the end of the stage
     - setup +0.26 ns, hold -0.01 ns (slow and fast corners, setup figures)

The pin that stalled the hold pass is driven straight from ``u_buffers.rpl_addr_q[36]``, whose output also feeds the scan data pin of ``rpl_addr_q[44]``, and after the tree it read hold +0.053 ns at the fast corner on placement parasitics (``report_checks -path_delay min`` on ``4_cts.odb``).

The pass did not stall on it. ``repair_timing -hold`` in this OpenROAD counts each endpoint it visits as one pass, so with 646 failing endpoints both ``-max_iterations 300`` and ``-max_passes 2`` allow a single sweep, and the iteration column of its log counts endpoints. The sweep visited the pin once and put one ``sg13g2_dlygate4sd3_1`` on the load side (``hold30958`` in ``5_1_grt.odb``), which took it from -0.799 ns to -0.225 ns. The rest of the sweep repaired endpoints between 0 and the 0.05 ns margin, which TNS does not count, and its buffer column restarts from 1 whenever an insertion is backed out, so the log's 131 hold buffers are about 464 in the database. The pin needs about 0.85 ns at the slow corner: the macro's hold time there is 0.83 to 0.92 ns, the pass adds 0.15 ns of uncertainty, and on the routed clock the macro is clocked 0.24 ns after its address register, where the tree had set a lead of 0.78 ns on placement parasitics. On a copy of the tree database with the stage's route, one delay cell at the pin leaves -0.231 ns and two give +0.492 ns, with 7.0 ns of setup left. The ECO round now gives each hold endpoint that its repair leaves a delay cell of its own, and a loop of sweeps at global route, which would add the time of a sweep over the whole design for each round, is left for a later run.

The detailed route began with 19,869 violations at its first iteration and had none after the fifth, 18 minutes in, against 29 iterations for ``r2``. Its antenna check then found 36 nets, then 6 and then 1, each round routed to no violation, and the last check found none.

ECO round and sign-off
----------------------

The flow's own extraction of the routed layout read setup +0.31 ns, 26 slew misses and no capacitance miss (``6_finish.rpt``, merged mode). Sign-off's extraction of the same layout, which the ECO round reads, gave setup -0.28 ns (TNS -0.63 ns), hold -0.03 ns and 51 slew misses, against -2.40 ns, TNS -70.9 ns and 240 slew and capacitance misses for ``r2``. The round then had little to do: 34 buffers on overloaded nets (23 at macro inputs), 8 cells resized for setup on 3 endpoints, 26 hold buffers for 29 endpoints, no endpoint left for a delay cell of its own, and 131 nets routed again. It read setup +0.26 ns and hold +0.05 ns at its end, with 4 pins 0.04 ns over the slew limit on its own estimate.

.. list-table:: Sign-off of ``r3``, worst over every mode
   :header-rows: 1

   * - check
     - ``r2``
     - ``r3``
   * - setup, slow corner
     - -0.159 ns
     - +0.248 ns (``u_decoder.first_mantissa_q[8]``)
   * - hold
     - -0.846 ns (``shift``, slow corner)
     - +0.043 ns (fast corner)
   * - slew and capacitance
     - 4 and 1 pins
     - none
   * - fanout
     - not among the misses
     - ``clkbuf_0_jtag_tck`` drives 16 clock buffers against 8, every mode and corner
   * - port buffers
     - 14 scan ports meet logic directly
     - the 12 ``scan_in`` and 12 ``scan_out`` ports meet a flop and a gate directly
   * - port skew, ``clk_sample``
     - 0.587 ns
     - 0.543 ns, 137 of 580 port registers over 0.5 ns
   * - crossings
     - ``scan_out`` behind delay cells
     - the entry into ``scan_out`` matches nothing
   * - DRC
     - 4 M2.b, 1 NW.b1
     - none (862 rules of the kit's deck)
   * - LVS
     - clean
     - clean
   * - IR drop at the workload's power
     - 0.63% at 109.4 mW
     - 0.66% at 111.1 mW
   * - stitch share, routed
     - 3.18%
     - 2.79% (0.53% scan-only, 2.26% added)
   * - BIST power over the workload's
     - 1.048 (``r1``)
     - 0.990, IR 0.63% at 109.9 mW

Every own check passed: utilization 51.94% by the plan at the floorplan, the chain trace and balance (28 items), the flush of all 12 chains, one capture on each clock with no mismatch among 24,267 compared bits, the four-state reset run, TopMetal2 spacing and the BIST power. The verdict was SIGNOFF FAIL: the pending rows for setup, hold, M2.b and NW.b1 no longer covered a miss, which sign-off counts as a failure, and crossings, clocks and electrical were open on their rows.

Each of the four misses has its cause:

- Port skew. Sign-off holds each port register within 0.5 ns of the mean arrival of all registers of its clock (2.058 ns at the slow corner), not of the port registers alone. The record ready and replay stream subtrees were tapped where the flow's estimate put their mean at that mean, and on the extraction they came 0.49 and 0.52 ns early (``skid_data_q`` at 1.533 ns on average, ``port_count_q`` at 1.548 ns), so 137 registers fell outside. The capture registers, on the ordinary tree, lay between 1.936 and 2.334 ns and passed.
- Fanout. With trunk buffers 400 um apart, no level of the small ``jtag_tck`` tree was long enough for a buffer, so its root drove the 16 buffers of level 4 directly.
- Port buffers. Sign-off wants a buffer or pad at each port that switches. The stitch adds the scan ports after the floorplan has buffered the others, so none has one. In ``r2`` the ECO round's hold repair had put delay cells on 10 of them, which count as buffers, and 14 failed; since the round leaves port nets alone, all 24 failed in ``r3``.
- Crossings. Every chain ends on a ``clk_sample`` flip-flop, as the specification requires and the restitch orders them, so nothing crosses into ``scan_out`` and the entry written for ``r2``'s chains matched nothing.

The ECO round now splits clock nets over 8 loads and brings each port subtree to its clock's register mean on the extraction with buffers ahead of its root (0160fe6). The tap net loses its extracted wire once a buffer is on it, so its wire delays are annotated from the extraction for the round. On ``r3``'s routed layout the record ready subtree then moves from 1.675 to 2.169 ns against 2.160 ns and the replay stream subtree from 1.641 to 2.128 ns, four buffers each, in the round's merged mode. The round also gives each port whose net meets logic a buffer of its own, 24 on a copy of ``r3``'s layout. The ``scan_out`` entry is dropped from the crossing list. Run ``r3b`` repeats ``r3``'s ECO round with these changes on the same routed layout.

Run r4
------

Run ``r4`` started from 3a5fc70 on the same flow with the capture registers placed beside their pins. Its tree holds the 27 capture registers within 0.009 ns of each other at the slow corner (0.170 ns from the port mean), against 0.815 ns in ``r3``, and every ``clk_sample`` interface within 0.33 ns of spread, the scan ports aside, whose chain heads and tails lie at opposite ends of their strips (``scan_out`` 0.876 ns, timed only at the test modes' 40 ns). Placed WNS read -0.955 ns, the tree's setup repair ended at 0.00 ns with 467 hold buffers, and the chains were ordered again with 647 lockups. It was in global routing when this record was written.

Run r3b
-------

Run ``r3b`` took ``r3``'s routed layout (databases copied, 6_final.odb before the ECO round) and ran the ECO round and sign-off again with the clock fanout split and the port subtree balance (``make signoff FLOW_VARIANT=r3``, branch of 2f0311b with those changes and the crossing list without the ``scan_out`` entry). The round split ``clknet_0_jtag_tck`` into two buffers and put four buffers ahead of each of the record ready and replay stream subtrees, one ahead of the DAC subtree and three ahead of the replay start register.

.. list-table:: Sign-off of ``r3b`` against ``r3``
   :header-rows: 1

   * - check
     - ``r3``
     - ``r3b``
   * - setup, worst mode and corner
     - +0.248 ns
     - +0.143 ns
   * - hold, worst mode and corner
     - +0.043 ns
     - +0.013 ns
   * - port skew, ``clk_sample``, slow corner
     - 0.543 ns, 137 of 580 over
     - 0.202 ns (``u_capture.smp_band[0]`` at 2.29 ns, mean 2.088 ns), none over
   * - port skew, ``jtag_tck`` and ``apb_pclk``
     - pass
     - 0.066 and 0.094 ns
   * - clock fanout
     - 16 on ``clkbuf_0_jtag_tck``
     - none over 8
   * - crossings
     - the ``scan_out`` entry matches nothing
     - every item passes
   * - port buffers
     - 24 scan ports
     - 24 scan ports
   * - DRC, LVS, IR, gate-level runs
     - pass
     - pass

Every check but the port buffers passed. Its verdict was SIGNOFF FAIL because ``r3b`` kept ``r3``'s pending rows, under which nothing failed any more. The buffers at the scan ports came into the ECO round after ``r3b`` had started, and are first in ``r4``.
