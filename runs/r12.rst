Branch rings in a full run, run r12
===================================

Run ``r12`` is ``make signoff`` in a clean clone of c3a09e1 with ``build/`` an empty folder, at 8 threads. The commit holds global placement's branch rings and the tree stage's placed lockups (*Gated branches held together in global placement*), the grouped clock-slew buffers of the ECO round, the gate-enable hold exceptions of ``shift`` and ``capture``, and the stage key of ``scripts/flow_inputs.py``. It started at 03:18 and was stopped in its detailed route at 05:14; the sections below give what it had reached.

Stages
------

Synthesis ended at 03:20, the floorplan at 03:25, placement at 03:38 and the tree stage at 04:01.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r10``
     - ``r12``
   * - lockups at the stitch after global placement
     - 1,921
     - 1,218
   * - setup at placement with ideal clocks, ``func``, slow corner (WNS and TNS)
     - -0.419 and -13.9 ns
     - -3.192 and -24.8 ns
   * - lockups after the restitch on the tree
     - 1,883
     - 1,206
   * - stitch share at the tree stage, ``check_scan.py --estimate hpwl``
     - 4.24%
     - 3.31% (scan-only 0.75%, added 2.56%)
   * - ``clk_sample`` insertion delay, slow corner: mean, earliest to latest, skew
     - 3.389 ns, 2.928 to 4.187 ns, 1.259 ns
     - 3.331 ns, 2.734 to 4.044 ns, 1.310 ns
   * - ``clk_sample`` skew, fast corner
     - 0.494 ns
     - 0.583 ns
   * - ``apb_pclk`` and ``jtag_tck`` skew, slow corner
     - 0.570 and 0.148 ns
     - 0.535 and 0.414 ns
   * - worst functional port offset from its clock's port mean, slow corner
     - 0.242 ns
     - 0.211 ns (``rpl_stream``)
   * - scan port offsets, slow corner
     - 0.785 ns (``scan_out``)
     - 0.466 ns (``scan_out``), 0.322 ns (``scan_in`` on ``jtag_tck``)
   * - hold buffers of the tree stage's repair; setup after it
     - 364; 0.00 ns
     - 350; 0.00 ns

The clock figures come from ``make clock-figures FLOW_CORES=2`` on the tree-stage database with placement parasitics. The placement misses are the resampler's multiplier paths, whose registers the rings pull towards their branches; the repair after the tree clears them on the flow's estimate, as in the ring trial. At the 0.90 ratio of the routed share to this estimate seen so far, the routed share would be about 2.98%.

Global and detailed route
-------------------------

The global-route stage ended at 04:35 after 34 minutes: no overflow on any layer (6,153,105 um), and its repair inserted 63 hold buffers and ended at setup +0.30 ns and hold +0.02 ns on its estimates (RSZ-0064: not every hold check within the margin). The detailed route's first pass ended with no violations and 4,927,044 um of wire, against 5,222,333 um in ``r10``; one net then broke an antenna rule, and the antenna repair's routes were still running at 05:14, when the session's run stopped for the landing. No routed database, stitch share, ECO round or sign-off figure exists for ``r12``.
