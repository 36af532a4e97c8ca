First gated pass, run r7: a record FIFO behind gates and full leaves at the restitch
====================================================================================

Run ``r7`` is the first run of the gated RTL, from an empty build folder: ``make final FLOW_CORES=8`` in a clean clone of e96ab54, which joins the clock gating of both RTL changes, the tree's ``sg13g2_buf_4`` leaves and the grid stage's supply stubs. It stopped at the tree stage and was not continued, because the tree stage showed that the record FIFO had been gated against the plan.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ``r7``
   * - cells, no buffers or ties (``1_3_cell_count.log``)
     - 46,733 (885,739 um2)
     - 42,546 (852,287 um2)
   * - flip-flops
     - 8,409
     - 8,424
   * - clock gates
     - 8
     - 146, over 5,746 flip-flops
   * - setup at placement, ``func``, slow corner, ideal clocks
     - -0.955 ns
     - -0.785 ns

The 15 new flip-flops are the collars' registered read flags. The removed feedback muxes and the logic that synthesis had merged with them account for 4,187 cells and 33,452 um2. The floorplan check passed with the ten stubs drawn at the grid stage.

Tree stage
----------

The tree builder took the 146 gates as sinks of its macro level (``Clock net "clk_sample" for macros has 146 sinks``) and built a subtree below each gate. The port leaf step, which hangs every port register on a subtree of its own at the clock's mean, reported 260 registers of the record ready interface that it could not move:

.. code-block:: text

   rec_ready: u_buffers.fifo_data_q[83]$_DFFE_PN0P_/CLK stays, a clock gate drives it
   ...
   rec_ready clk_sample      79 registers, 3 levels, tap delaynet_36_clk_sample at 2.796 ns, 778 um, mean 3.598 ns ...

``rec_axis_tready`` selects the load of the record FIFO's entries in its own cycle, so the entries are port registers of the record stream, which the plan keeps on the free clock (DR-24). The RTL change had gated them with a register-only enable and kept the ``tready`` select behind the gate. They went back to the free clock in e03e453.

The stage then stopped in the chain restitch:

.. code-block:: text

   Error: cts.tcl, 90 scan: no leaf net of clk_sample/u_rotator.gen_band[2].gen_section[0].u_section_gate.u_cell has room for scan_lockup_10_149

A gated branch of 12 to 16 flip-flops has its two leaves full at the fanout limit of 8, and the restitch clocks a lockup only from a leaf of the branch of the flip-flop before it. The restitch found 1,903 lockups, against 647 in release 1.1, because the chains in placement order cross the 146 branches. A first fix gave such a lockup a leaf of its own, a buffer on the full leaf that took the lockup and one flip-flop. The restitch then passed and the timer crashed (``Signal 11`` in ``sta::Search::seedInputDelayArrival``) when the constraints were read again. The fix that stands (b070735) clocks the lockup from the nearest leaf with room of the same clock and edge, and the chain definition gives that leaf's branch. In shift every gate is open, so the leaf differs from the branch by the tree's skew only, which sign-off's ``shift`` mode times for hold as for every other hop. On ``r7``'s netlist the tree stage with that fix crashed in the timer at the same place, and on ``r8``'s netlist it passed. Run ``r10`` crashed there again, which showed that the split leaf was not the cause. The port delays count from the register nearest each clock's mean (``at_mean_arrival`` of sign-off's ``sdc.tcl``), which takes lockup latches among the registers, and the constraints are read on the built tree before the restitch deletes every lockup. A delay whose reference pin was a deleted latch's crashed the timer once it seeded the input arrivals, and whether a lockup lay nearest the mean decided which run crashed. The chains now come apart before the constraints are read on the tree (b170994).

What was not run
----------------

Nothing after the tree stage: no route, no extraction, no sign-off, no power figure.
