Fourth full pass, run r4
========================

Run ``r4`` is the first full run of the current flow: the capture registers placed beside their pins, and the ECO round that splits clock nets over the fanout limit, brings each port subtree to its clock's register mean on the extraction, buffers every bare port and gives each hold endpoint left by repair a delay cell of its own. It ran ``make signoff FLOW_VARIANT=r4 FLOW_CORES=8 JOBS=8 SIGNOFF_FLAGS=--record`` in one checkout from an empty build folder. The checkout started at 3a5fc70, and the changes below were taken in before the first stage that reads them ran, so that every stage ran on the files of the run's last commit, 652b4e6. Its RTL, constraints, flow scripts and sign-off configuration are the same as on main from 4c91b5a on.

.. list-table::
   :header-rows: 1

   * - change taken in
     - before the stage
   * - the ECO round's hold leftovers, clock fanout split, port subtree balance and port buffers
     - ECO round
   * - global routing allowed to end with overflow, and the incremental routes between its repairs too
     - global route, third attempt
   * - the crossing entry into ``scan_out`` dropped, and the pending list emptied
     - sign-off

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis to detailed placement, scan stitch
     - 25
     - capture registers beside their pins; placed WNS -0.955 ns (``func``, slow corner, placement parasitics)
   * - clock tree
     - 24
     - capture registers within 0.009 ns of each other, every ``clk_sample`` interface within 0.33 ns but the scan ports; setup 0.00 ns after repair with 467 hold buffers; 647 lockups after the chains were ordered again
   * - global route, first attempt
     - 56, stopped
     - the stage's own route ended with 2 gcells one track over on Metal5 at tower A's east edge (x = 565 um), which 30 extra iterations did not remove (GRT-0116)
   * - global route, second attempt
     - 19, stopped
     - an incremental route after the slew and capacitance repair stopped on overflow (GRT-0116)
   * - global route, third attempt
     - 42
     - 697 buffers in 555 nets for slew and capacitance, setup +0.006 ns against the 0.3 ns margin, hold from -0.515 ns to +0.008 ns in one sweep with 13 buffers left counted, setup +0.06 ns and hold +0.04 ns at the end; the stage's route had no overflow (Metal2 39.4%, Metal3 38.3% used), 323 antenna violations to none
   * - detailed route
     - 28
     - 20,641 violations at the first iteration, none after the sixth; antenna rounds of 39 and then 6 nets, each routed clean
   * - final report, the flow's extraction
     - 6
     - setup +0.22 ns, 12 slew misses, no capacitance miss (merged mode)
   * - ECO round
     - 35
     - sign-off's extraction: setup -0.17 ns, hold -0.06 ns, slew misses on the BIST data inputs of four macros (up to 1.11 ns against 0.60 ns); the ``jtag_tck`` root split into two buffers; four buffers ahead of the record ready and replay stream subtrees and five ahead of the capture subtree; 14 buffers on overloaded nets; 24 port buffers; 6 cells resized for setup and 35 hold buffers; 177 nets routed again; setup +0.21 ns and hold +0.05 ns at its end

The second and third attempts at global route repeat each other exactly up to the second's stop (697 buffers in 555 nets, first route setup -3.03 ns and hold -0.27 ns), while the first, run before overflow was allowed, gave 661 buffers.

Sign-off
--------

Sign-off took 70 minutes beside the BIST power run, and the own checks 10 minutes after it. Its verdict is SIGNOFF FAIL with 27 checks passed and two failed, slack and clocks.

.. list-table:: Sign-off of ``r4``, worst over every mode
   :header-rows: 1

   * - check
     - ``r3``
     - ``r4``
   * - setup, slow corner
     - +0.248 ns
     - +0.122 ns
   * - hold
     - +0.043 ns
     - -0.117 ns at the fast corner (17 endpoints in ``func``), -0.085 ns at the slow corner (2)
   * - slew, capacitance, fanout, port buffers
     - fanout on the ``jtag_tck`` root, 24 scan ports without a buffer
     - pass
   * - port skew, ``clk_sample``, slow corner
     - 0.543 ns, 137 of 580 over
     - 0.552 ns, 1 of 580 over (``u_resampler.start_q`` at 2.867 ns, mean 2.315 ns)
   * - crossings
     - the ``scan_out`` entry matches nothing
     - pass
   * - DRC, LVS, antenna, routing
     - pass
     - pass, no marker from 862 rules
   * - power and IR drop at the workload
     - 111.1 mW, 0.66%
     - 112.3 mW, 0.63%
   * - BIST power over the workload's
     - 0.990
     - 0.989, IR 0.65%
   * - stitch share, routed
     - 2.79%
     - 2.67% (0.38% scan-only, 2.29% added)
   * - mutants
     - 93.3% and 85% (``r3``'s older bench)
     - 93.3% and 95%

Every own check passed: utilization 51.94% by the plan at the floorplan, the chain trace and balance, the flush of all 12 chains, one capture on each clock with no mismatch among 24,267 compared bits, the four-state reset run, TopMetal2 spacing and the BIST power.

Both misses come from the ECO round's clock edits:

- Hold. The round put four buffers ahead of the record ready and the replay stream subtrees and five ahead of the capture subtree, and then repaired hold on its own timing of the edited clock, in which the chain nets carry no wire and the tap net keeps its extracted delays by annotation. That timing read hold +0.05 ns at the end of the round. Sign-off reads the subtree registers later, and 17 endpoints miss at the fast corner in ``func``. The five worst are four registers of those subtrees and ``u_regfile.coef_tap[0]``, the worst by 0.117 ns (``u_buffers.rpl_din_q[58]`` into the scan input of ``u_buffers.head_data_q[58]``, captured 0.33 ns after its launch). The fix is to repair hold in a second pass on an extraction made after the clock edits have been routed, which the flow does not do yet.
- Port skew. The replay start subtree, one register, was tapped where the flow's estimate put it at the clock's register mean, and on the extraction it lies 0.552 ns after it. The round only delays subtrees that come early, so it left this one. A late subtree needs a tap nearer the root, or its register on the ordinary tree.

The DAC subtree lies 0.39 ns after the mean on the round's own timing and passed. The three subtrees that the round delayed land within 0.06 ns of the mean there.

A second ECO round was started on ``r4``'s hand-off with a fresh extraction of it (``make eco-round FLOW_VARIANT=r4_eco ECO_VARIANT=r4_eco2``, its hand-off in a folder of its own). On that extraction the round's merged mode read setup +0.12 ns and hold -0.12 ns, the figures of sign-off, so the round's timing agrees with sign-off once the edited clock is extracted. Its hold repair took the design to +0.010 ns with 65 hold buffers and three delay cells, and it gave the capture subtree one more buffer (2.328 to 2.449 ns against a mean of 2.433 ns). The replay start register still read 0.577 ns late. That round's routing and sign-off had not ended when this record was written, so it has no sign-off figure.
