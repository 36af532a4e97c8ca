Third gated pass, run r10: fixed pins and the tree built for the gates
======================================================================

Run ``r10`` is the first run of release 2.0's flow as it stands, from an empty build folder: ``make final FLOW_CORES=8`` in a clean clone of 5a97fb2, which holds every signal pin where release 1.1 put it and clusters the clock gates by 8 within 200 um at the tree's macro level. Two fixes joined the clone before the stages that read them: Metal5's global-route headroom (9f6e3c3), before the route, and the chains taken apart before the constraints are read on the built tree (b170994), after the first tree stage had crashed in the timer as ``r7``'s had (*First gated pass, run r7*). The tree stage was then run again on the same placement.

Placement
---------

Synthesis gives ``r8``'s 42,537 cells and 142 gates. The floorplan check on the placed database passes 35 of 35 with all 312 signal pins and the ten stubs as in release 1.1, and reports 53.44% utilization by the plan's count and 50.82% by sign-off's on the placed database (buffers included). Setup at placement with ideal clocks (``func``, slow corner) reads -0.419 ns (TNS -13.9 ns), against -2.489 ns in ``r8``, whose pins the io placer had moved, and -0.955 ns in release 1.1.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ``r10``
   * - ``clk_sample`` insertion delay over 7,998 registers, slow corner: mean, earliest to latest
     - 2.8 to 3.0 ns (``r1``, ``r2``)
     - 3.389 ns, 2.928 to 4.187 ns
   * - ``clk_sample`` skew over the registers, slow and fast corner
     - 0.8 to 0.9 ns at the slow corner
     - 1.259 ns and 0.494 ns
   * - ``apb_pclk`` and ``jtag_tck`` skew, slow corner
     - 
     - 0.570 ns and 0.148 ns
   * - worst port register offset from its clock's port registers' mean, slow corner, functional interfaces
     - 0.314 ns at sign-off after two ECO rounds
     - 0.242 ns (``rpl_stream``, ``u_buffers.port_open_q[0]``)
   * - the same for the scan ports
     - 
     - 0.785 ns (``scan_out``, ``u_tap_request_sync.q``), 0.524 ns (``scan_in`` on ``apb_pclk``)
   * - hold buffers of the stage's repair; setup after it
     - 
     - 364; 0.00 ns on estimates
   * - lockup latches after the restitch
     - 647
     - 1,883
   * - stitch share, placement estimate (``check_scan.py --estimate hpwl``)
     - 2.99% (2.68% routed)
     - 4.24%

The port leaf step put every functional port subtree within 0.03 ns of its target on the estimate, as in release 1.1. The scan ports stay on the tree builder's leaves, since their registers spread over the die, and in ``shift`` and ``capture`` the limit is 2% of the 40 ns period. The skew comes from the gated subtrees: the latest registers sit behind gates far from their cluster's root.

Power at the tree stage
-----------------------

``make power-estimate`` on the tree-stage database reads 79.7 mW over the workload's window (sequential 21.6 mW, combinational and clock cells together 39.8 mW, macros 18.3 mW; 1,946 of 208,380 pins without simulated activity), against 111.2 mW by the same estimate on release 1.1's tree stage. The remaining ``sg13g2_buf_16`` cells (trunk, port subtrees and load cells) draw 18.5 mW, the ``sg13g2_buf_4`` leaves 5.1 mW and the gates 0.42 mW.

Global route
------------

The stage's own repair on a global route of its own read setup -2.41 ns and hold -0.53 ns before it (release 1.1: -3.03 and -0.27 ns), inserted 131 hold buffers, and ended at setup +0.19 ns and hold -0.11 ns on its estimates (hold on the hold figures, which leave out wire delay that the routed layout may not have). It took 35 minutes. The stage's route then ended with no overflow on any layer (6,580,706 um), with Metal5 at 10% headroom, and its last incremental route passed.

Detailed route and final stage
------------------------------

The detailed route took 35 minutes at 8 threads and ended with no violations and no antenna violation (5,222,333 um of wire, 466,521 vias). The final stage's checks passed, the supply pins among them, which hold each rail to its five stubs on the die edges. The routed layout, drawn by ``scripts/plot_layout.py`` (fill cells left out):

.. image:: ../doc/figures/r10.png

Sign-off's reading before any ECO round
---------------------------------------

``signoff run signoff/gnss_rre.toml --only parasitics,slack,clocks,electrical,power,ir -j 6`` on the routed layout (``build/gnss_rre/final.odb``, before the timing ECO), with sign-off's own extraction at every corner:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (sign-off of its hand-off, after two ECO rounds)
     - ``r10`` before any ECO round
   * - power over the workload's window, typical corner
     - 112.31 mW
     - 81.92 mW (goal at most 95.0 mW)
   * - clock network, sequential, combinational, macros
     - 40.23, 34.86, 18.89, 18.34 mW
     - 24.92, 21.68, 16.98, 18.34 mW
   * - static IR drop, VDD and VSS, from the stub ends
     - 0.688% and 0.692%
     - 0.564% and 0.675% (8.10 mV)
   * - setup, slow corner, ``func``, ``bist``, ``jtag``
     - +0.243 ns
     - -0.232 ns, 4 of 21,147 endpoints (``u_regfile.rec_enable`` to a decoder gate's enable)
   * - setup, ``shift`` and ``capture``
     - +0.830 ns
     - +0.503 ns
   * - hold, slow and fast corner
     - +0.204 and +0.007 ns
     - -0.211 ns (2 endpoints, the BIST data at a record macro's ``A_BIST_DIN``) and -0.076 ns (8 endpoints)
   * - port skew
     - 0.314 ns
     - 0.376 ns in the functional modes (limit 0.5 ns), 0.501 ns in ``shift`` and ``capture`` (limit 1.2 ns)
   * - clock latency and skew (sign-off's figures)
     - 
     - 2.53 ns and 1.71 ns
   * - clock-pin slew, typical corner
     - within 150 ps
     - 594 ps on ``scan_lockup_8_50/GATE_N``, 19 of 10,307 pins over 150 ps
   * - electrical
     - met
     - 20 slew, 12 capacitance and 15 fanout misses at the slow corner

The BIST run on the same layout (``--only power,ir -D powerrun="test=bist"`` over its March C- window, as ``make bist-power-run`` runs it) draws 76.45 mW, 0.933 times the workload's 81.92 mW (at most 1.25), with 32.08 mW in the macros, and its static drop is 0.566% on VDD and 0.646% on VSS. The power goal is met before any ECO round, by 13.1 mW. The clock network draws 15.3 mW less than in release 1.1 and the flip-flops 13.2 mW less. The ECO rounds repair setup, hold, slew, capacitance and the clock fanout (release 1.1 read 51 slew misses before its first round), and they add cells, so the power of the signed-off layout is to be read again. Three misses point back at this pass's changes: the setup miss is a gate enable path, as the plan warned (a gate is clocked ahead of its registers); the 19 clock-pin slew misses are lockup latches clocked from the nearest leaf of another branch, whose wire can be long; and the fanout misses are the roots of the collars' gated read clocks (16 sinks on one buffer), which the tree builder made. The timing ECO rounds (``make eco``) were started on this layout and had not ended when this record was written.
