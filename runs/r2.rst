Second full pass with the timing ECO, run r2
============================================

Run ``r2`` took the frozen RTL from synthesis to GDS with the floorplan gap between stacked macros, the stitch rules that pair each synchronizer with its second stage and end every chain on ``clk_sample``, and the scan-mode constraints, all of which ``r1`` lacked. It then ran the timing ECO on the routed database, one whole ``signoff run`` and the own checks, all from ``make signoff FLOW_VARIANT=r2 FLOW_CORES=8 JOBS=8 SIGNOFF_FLAGS=--record`` in one clean checkout.

The checkout ran on three commits, because the run was stopped twice. A stray kill ended it after the clock tree, and it was resumed on a later commit; the ECO was then fixed once more before its round ran. No input of the stages up to the final layout changed between these commits (the changes are the ECO script, its make rules and the hand-off view scripts), so make found those stages current. The CI run of a clean clone of 42fae48, at the same 8 threads, wrote the same databases as ``r2`` through the stitched global placement (SHA-1 4e188613 after the first placement and e7226339 after the stitch).

.. list-table::
   :header-rows: 1

   * - stages
     - commit
   * - synthesis to clock tree
     - ce3fced
   * - global and detailed routing, final layout
     - a8432ba
   * - extraction, ECO round, sign-off, own checks
     - 4ad7976

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis to detailed placement, scan stitch
     - 15
     - 8,409 flops in 12 chains of 700 and 701 with 766 lockup latches; placed WNS -0.463 ns, TNS -3.77 ns (``func``, slow corner, placement parasitics)
   * - clock tree
     - 22
     - setup -0.349 ns before repair and +0.098 ns after; hold -0.432 ns on 455 endpoints before repair and +0.050 ns after, with 48 hold buffers (slow and fast corner, the flow's merged mode)
   * - global route
     - 13
     - no overflow, 6.39 m of wire, 361 repair buffers, 46 hold buffers, 279 antenna diodes
   * - detailed route
     - 26
     - 20,923 violations at the first iteration and none after 29; one antenna round (3 nets)
   * - final report and GDS
     - 5
     - WNS -1.50 ns, TNS -13.9 ns in the flow's merged mode with its own extraction
   * - sign-off extraction and ECO round
     - 31
     - 225 buffers (124 of them at macro inputs), 38 cells sized up, 15 hold buffers, 690 nets routed again with no router violation after 7 iterations, antenna rounds of 31 and 2 nets; the session read setup +0.19 ns and hold +0.05 ns

The ECO round reads sign-off's extraction at the slow and fast corners. Before it, the flow's merged mode read setup -2.40 ns (TNS -70.9 ns) and hold -0.44 ns with those parasitics. The round then puts a buffer beside each macro input that is over its slew limit (124), a strong buffer at each other overloaded driver and at each weak driver on a path within 0.2 ns of failing that charges more than 100 fF in over 0.8 ns (101), repairs setup with 0.2 ns of margin and hold with 0.05 ns, and routes the 690 changed nets again.

Trials on the routed database of ``r1`` showed why the round places these buffers itself. With sign-off's parasitics on every other net, the resizer gives a net that it changes no wire at all (EST-0027), so its own slew repair left the drivers whose routes detour round a macro tower, and its fanout buffers came out as ``buf_1`` into up to 375 fF of routed wire:

.. list-table::
   :header-rows: 1

   * - round on ``r1``
     - setup, slow (ns)
     - slew misses, slow
     - capacitance misses, slow
   * - none (sign-off of ``r1``)
     - -1.655
     - 169
     - 55
   * - resizer only (repair_design, setup, hold)
     - -0.552
     - 79
     - 35
   * - driver buffers from the slew and capacitance misses, then the resizer
     - -0.763
     - 52
     - 10
   * - and weak drivers on failing paths
     - -1.001
     - 53
     - 9

``r2`` runs the round of 2066bde, which leaves ``repair_design`` out, finds the macro pins by their bus index and takes the weak drivers from every path within the setup margin. Its trial on ``r1`` (sign-off's slack and electrical checks only) read setup -0.526 ns on 45 endpoints (a port path whose hold buffer the round had added), hold -0.020 ns on one macro address pin, 4 slew and 1 capacitance misses at macro pins, and 16 scan ports behind delay cells. A second round on that trial, from its own extraction, started at setup -0.14 ns and hold -0.02 ns in the flow's merged mode and was stopped before routing to free the machine.

Sign-off
--------

The run read every group and every mode (``func``, ``bist``, ``jtag``, ``shift``, ``capture``) at the slow, typical and fast corners, and wrote its figures to ``runs/signoff.csv``. The verdict is SIGNOFF FAIL with 22 checks passed.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, bench (15 items), coverage (100% lines and branches), mutants (86.7% and 90%), gatesim (20 of 20, BIST of all 15 macros, IDCODE and BYPASS on both netlists), size, equiv, rtl, structure, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions, goals
   * - fail
     - routing and lvs (each only on its pending row of ``r1``'s short, which is gone), drc (4 M2.b, 1 NW.b1), clocks (one port register's skew)
   * - open (on the pending list)
     - slack, electrical, crossings

Against ``r1``, the VDD to VSS short, the three NW.b1 markers at the aligner's abutment, the synchronizer crossings into lockup latches and the ``scan_out`` hold misses of up to 1.27 ns are gone. What is left:

- **slack.** Setup misses by 0.159 ns at the slow corner in ``func``, ``bist`` and ``jtag`` on 3 endpoints, from the ``rec_axis_tready`` port into ``u_buffers.rec_axis_tdata``. Hold misses by 0.846 ns in ``shift`` on one flop, ``u_regfile.addr_q[3]``, which the ECO round resized to ``sg13g2_sdfrbpq_2``. The shift mode's exception for the scan flops' data pins names ``sg13g2_sdfrbpq_1`` only, so that flop's data pin kept a hold check between clocks. The round did not apply the flow's list of unused cells, which is fixed in 42fae48.
- **electrical.** Four pins exceed the slew limit at the slow corner (worst the aligner's ``B_BIST_ADDR[1]`` at 0.640 ns against 0.595 ns), one exceeds the capacitance limit (the aligner's ``B_DOUT[21]``, 66.2 fF against 64 fF), and 14 scan ports meet a delay cell that the round's hold repair put between the port and its buffer. From 42fae48 the round leaves every net that reaches a port alone.
- **crossings.** ``scan_out`` no longer matches its listed scheme, after the same hold repair put delay cells on the ``scan_out`` nets.
- **clocks.** ``u_capture.smp_q[2]`` is clocked 0.587 ns after the mean of the ``cap_i`` port registers at the slow corner, against 0.5 ns. The cause is not yet traced.
- **drc.** Four M2.b markers lie on the north die edge between 1333 and 1615 um, where the scan ports are, and one NW.b1 marker lies at 1907.6, 520.4 um inside tower B. Neither is traced yet.

Worst slack in ns by sign-off (extraction at each corner, 5% derates, propagated clocks):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``func``, ``jtag``
     - -0.159
     - +1.379
     - +2.231
     - +0.060
     - +0.092
     - +0.028
   * - ``bist``
     - -0.159
     - +1.379
     - +2.231
     - +0.161
     - +0.120
     - +0.028
   * - ``shift``
     - +0.392
     - +1.215
     - +1.710
     - -0.846
     - -0.640
     - -0.523
   * - ``capture``
     - +0.392
     - +1.215
     - +1.710
     - +0.060
     - +0.092
     - +0.028

Output hold is at least +0.130 ns and recovery and removal at least +0.169 ns in every mode. Power over the workload's window is 109.4 mW, and the static IR drop at that power is 0.63% against 1.6%. Routed signal wire is 4.97 m with 468,451 vias, the cell area 1.200 mm2 (72,513 cells), and sign-off's utilization 53.68%. Clock latency is 2.75 ns and skew 0.90 ns.

Own checks (``make signoff``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``utilization-freeze``
     - pass, 51.94% by the plan on the floorplan database (49.39% by sign-off's count)
   * - ``utilization``
     - 56.45% by the plan on the final database, 53.68% by sign-off's count
   * - ``tm2-spacing``
     - pass, 46 TopMetal2 lines of 4.80 um, none wider than 5 um
   * - ``reset-xcheck``
     - pass, every control output known in reset and after release (17 s)
   * - ``scan-shift``
     - pass, 12 chains flushed at their defined lengths (700 and 701) in 81 s
   * - ``scan-check``
     - balance passes (700 to 701); the database trace of 5 chains stops at a flop that the ECO round resized to ``sg13g2_sdfrbpq_2``, which the trace does not take as a scan flop (a miss, with the resizing fixed in 42fae48); stitch wire share 3.18% of the routed signal wire (0.53% scan-only nets, 2.65% added to functional nets) against 3%, a miss

Second round
------------

A second round ran on ``r2_eco`` with the round of c24fa7d (``make eco-round FLOW_VARIANT=r2_eco ECO_VARIANT=r2_eco2``, 16 minutes at 8 threads, with sign-off's parasitics of this run and the round's ``6_final.sdc`` written by hand from its ``6_1_fill.sdc``, which the make rule of 42fae48 now does). It placed 5 buffers and routed 32 nets again. Only sign-off's slack, electrical, crossings and clocks checks were run on it, which is no sign-off:

.. list-table::
   :header-rows: 1

   * - item
     - ``r2``
     - second round
   * - setup, slow, ``func``, ``bist``, ``jtag``
     - -0.159 ns, 3 endpoints
     - -0.098 ns, 1 endpoint
   * - hold, ``shift``, slow
     - -0.846 ns
     - -0.844 ns
   * - slew and capacitance misses, slow
     - 4 and 1
     - none
   * - ports behind delay cells
     - 14
     - 14
   * - port skew, ``cap_i`` registers, slow
     - 0.587 ns
     - 0.585 ns

The round leaves the port nets and the resized flop as the first round left them, so those misses stay until the round of 42fae48 runs again from ``r2``'s final layout. The setup path from ``rec_axis_tready`` reads +0.16 ns in the flow's merged mode with the same parasitics, so the round does not see it, and the mean clock arrival that the merged mode's port budgets count from needs comparing with sign-off's. The port skew, the DRC markers and the stitch share need causes first.
