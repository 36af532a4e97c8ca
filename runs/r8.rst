Second gated pass, runs r8 and r9: the tree stage of the gated design
=====================================================================

Run ``r8`` is the gated RTL with the record FIFO back on the free clock, from an empty build folder: ``make final FLOW_CORES=8`` in a clean clone of e03e453, with the restitch of b070735 taken into the clone before the tree stage read it. Run ``r9`` is ``r8``'s build folder up to placement, with the tree stage and everything after it done again in a clone of 8e9b574, which clusters the clock gates at the tree's macro level by 8 within 200 um. Both were judged at the tree stage. The CI run of the same RTL then showed that the io placer had moved the pins (below), so neither layout is a drop-in for release 1.1, and run ``r10`` starts again from the sources with the pins fixed and ``r9``'s tree settings.

Synthesis and placement
-----------------------

``r8`` counts 42,537 cells without buffers or ties (852,158 um2), 4,196 fewer and 33,581 um2 less than release 1.1's 46,733 at synthesis, with 8,424 flip-flops and 142 clock gates over 5,486 of them. The floorplan stage passed with the ten stubs. Setup at placement with ideal clocks (``func``, slow corner) read -2.489 ns, against -0.955 ns in release 1.1, on the replay port logic of the buffer manager (``u_buffers.port_open_q``, ``rpl_men_q``), whose pins the io placer had put elsewhere (see Pins).

Tree stage
----------

The port leaf step hung every port register on a subtree of its own; none stayed behind a gate. ``make clock-figures`` read, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure, ``clk_sample``
     - release 1.1 (``r1``, ``r2``)
     - ``r8``
     - ``r9``
   * - insertion delay over 7,998 registers, slow corner: mean, earliest to latest
     - 2.8 to 3.0 ns
     - 3.693 ns, 2.954 to 4.260 ns
     - 3.426 ns, 2.962 to 4.071 ns
   * - skew over the registers, slow corner
     - 0.8 to 0.9 ns
     - 1.306 ns
     - 1.109 ns
   * - insertion delay and skew, fast corner
     - 
     - 1.509 ns, 1.171 to 1.764 ns, 0.593 ns
     - 1.403 ns, 1.219 to 1.674 ns, 0.455 ns
   * - worst port register offset from the port registers' mean, slow corner
     - 0.314 ns at sign-off after two ECO rounds
     - 0.330 ns (``scan_out``), 0.212 ns over the functional interfaces
     - 0.385 ns (``scan_out``), 0.218 ns over the functional interfaces
   * - hold buffers of the stage's repair
     - 
     - 142
     - 12
   * - lockup latches after the restitch
     - 647
     - 1,866
     - 1,869

``apb_pclk`` and ``jtag_tck`` read 1.06 and 1.95 ns of mean insertion with 0.53 ns of skew in both runs. The tree builder takes the 142 gates as sinks of its macro level, which it clusters by up to 4 over up to 1569 um unless told otherwise, so a gate's subtree hangs from a long branch of its own. With clusters of 8 within 200 um (``r9``) the gated registers came 0.27 ns earlier on average, the latest register 0.19 ns earlier, and the stage needed 12 hold buffers instead of 142. Both runs repaired setup to zero at the stage on their estimates. The standalone tree build on ``r8``'s placement that chose these settings read the registers' 5 to 95% range at 0.81 ns before and 0.52 ns after, and ``-balance_levels`` changed nothing.

Power at the tree stage
-----------------------

``make power-estimate`` on ``r8``'s tree-stage database read 80.7 mW over the workload's window (sequential 21.7 mW with the registers' clock pins, combinational and clock cells together 40.6 mW, macros 18.3 mW; 1,930 of 208,440 pins without simulated activity), against 111.2 mW by the same estimate on release 1.1's tree stage and 112.31 mW at its sign-off. The ``sg13g2_buf_16`` cells that remain (trunk stages, port subtrees and load cells) draw 19.1 mW, the ``sg13g2_buf_4`` leaves 5.5 mW and the 142 gates 0.42 mW.

Scan stitch
-----------

``scripts/check_scan.py --estimate hpwl`` on ``r8``'s tree stage reads a stitch share of 4.12% (scan-only nets 0.82%, added to functional nets 3.30%), against 2.99% on release 1.1's tree stage, whose routed layout read 2.68%. The chains in placement order cross the gates' branches 1,866 times, each with a lockup, so release 2.0 misses the 3% target unless the ordering changes.

The restitch was then tried on copies of ``r8``'s tree-stage database in a standalone OpenROAD session (``scan::restitch`` as ``restitch.tcl`` calls it, ``detailed_placement``, then the estimate), which reproduces the 4.12%:

.. list-table::
   :header-rows: 1

   * - ordering
     - lockups
     - scan-only
     - added
     - share
   * - as in the flow, a lockup worth 20 um
     - 1,862
     - 0.79%
     - 3.34%
     - 4.14%
   * - lockup worth 10 um
     - 2,588
     - 0.99%
     - 3.18%
     - 4.16%
   * - lockup worth 40 um
     - 1,240
     - 0.63%
     - 3.72%
     - 4.34%
   * - 30,000 exchange steps per strip instead of 6,000
     - 1,818
     - 0.78%
     - 3.32%
     - 4.10%
   * - small branch fragments near a strip edge moved across it
     - 1,771
     - 0.77%
     - 3.41%
     - 4.18%
   * - exchange of runs of up to 8 flops instead of 3
     - 1,825
     - 0.78%
     - 3.25%
     - 4.03%

No ordering reaches 3%. The ordinary links are as long as in release 1.1 (78,000 against 82,000 um). The difference is the lockups: each adds about 8 um of latch output net, 9 to 11 um of net to its own tie cell and 4 um on its input, about 62,000 um in all against 20,000 um in release 1.1. The gated branches' flip-flops lie interleaved in the placement and a strip visits them in runs of about two, so keeping each branch together within its strip (about 474 lockups) costs more link wire than the lockups save. The signal wire is also 5% shorter than release 1.1's, which raises the same stitch wire's share. The fix lies outside the ordering: fewer tie cells (one tie for several lockups), a placement that keeps each gated branch's flip-flops together, or strips aligned to the scan ports, whose links to the chain ends cost 10,000 um (0.27%) since the ports now stand where release 1.1 put them. None of these has been run, and the flow keeps its ordering.

Pins
----

The CI run of the same RTL stopped in the floorplan check, which holds the pins to release 1.1's:

.. code-block:: text

   FAIL  312 signal pins as in release 1.1: 201 differ: apb_paddr[10] Metal2 (1320.38, 2036.7, 1320.58, 2037.42), release 1.1 Metal2 (1270.46, 2036.7, ...

The io placer places the pins within each interface's span from the placement, so the gated netlist's placement moved them. ``flow/gnss_rre/pins.tcl`` now places every signal pin at release 1.1's layer and rectangle from ``flow/gnss_rre/floorplan_1_1.txt`` (19dd6f9), and the io placer then finds none left (``Number of I/O 0``). On ``r8``'s database before io placement the floorplan check then passes 6 of 6, pins and stubs included.

What was not run
----------------

``r9`` was stopped after its tree stage. ``r8`` goes on through routing and the timing ECO to ``make signoff`` as a trial of the new sign-off target; what it read is added here once it ends. Neither layout is a release candidate.
