Gated branches held together in global placement
================================================

The chains are stitched in placement order, and every change of clock-gate branch along a chain costs a lockup latch. On ``r10``'s global placement the flip-flops of the 142 gated branches lay interleaved, mostly bit by bit: the eight ``u_decoder`` blocks of about 250 flip-flops each sit with bit *j* of every block side by side, because the blocks share the logic of each bit. Chains 0 and 1 held 10 and 12 branches in 151 and 146 runs. Of the 8 nearest gated flip-flops of a gated flip-flop, 31% were of its own branch.

Global placement now sees each branch as a ring of two-pin nets, from one flip-flop's SCE pin to the next one's SCD pin in a nearest-neighbour tour of the placement without pins. The ring replaces the flip-flops' ties, pulls each flip-flop towards its own branch, and is removed before the stitch (``flow/gnss_rre/branch_rings.tcl`` ahead of global placement, ``stitch.tcl`` after it). The gated clock net cannot do this by its weight, because ``global_placement`` reads no odb net weight. OpenROAD's placer multiplies each net's wirelength gradient by a timing weight and a custom weight, which nothing in this build sets from the database.

Trials at global placement
--------------------------

Each trial ran the flow's own stages from global placement (``make place FLOW_CORES=4``) on copies of ``r10``'s synthesis and floorplan, which the floorplan check holds to release 1.1's. The lockups are those of the stitch after global placement (``FLW-0903``). The gated clock wire is the pin bounding boxes of the 142 gate output nets on the global placement. Wirelength is detailed placement's final HPWL, and timing is ``3_place_timing_func_slow.txt``.

.. list-table::
   :header-rows: 1

   * - trial
     - lockups
     - gated clock wire (um)
     - own branch among 8 nearest
     - HPWL (um)
     - WNS (ns)
     - TNS (ns)
   * - ``r10``
     - 1,921
     - 113,376
     - 31%
     - 3,624,018
     - -0.419
     - -13.863
   * - gated clock nets at odb weight 4
     - stopped, wirelength equal to ``r10``'s through iteration 262
     - -
     - -
     - -
     - -
     - -
   * - one tie net on the branch's SCD pins and one on its SCE pins
     - 1,412
     - 83,326
     - 38%
     - 3,603,635
     - -1.457
     - -19.576
   * - ring (committed)
     - 1,289
     - 86,971
     - 44%
     - 3,592,482
     - -3.119
     - -24.456
   * - ring, and one RESET_B tie over the branch's flops without a reset
     - 1,108
     - 79,333
     - 49%
     - 3,627,916
     - -0.606
     - -18.232

The placement misses come from a few ``u_resampler`` multiplier paths (``coef_q`` and ``tap_i_q`` into ``high_q_q`` and ``high_i_q``), whose registers are pulled towards their branches and away from the multiplier. Their worst paths carry nets of 0.15 to 0.25 pF with 1.5 to 2.3 ns of slew, and they meet after the repair that follows the tree. A swap of flip-flops between nearby sites after global placement was also tried on ``r10``'s global placement, trading 5 um of wire for each pair of neighbours of different branches that it separated. It moved 227 flip-flops and left 1,917 lockups, because the bit-sliced structure makes every such swap cost far more wire. It was not kept.

The shared RESET_B tie, a third net over 3,890 of the 5,486 gated flip-flops, with each flip-flop given its own tie back before the stitch, took the lockups further down and placed with better timing than the ring alone. Its tree stage stopped in the restitch, though, with ``scan: no leaf net of apb_pclk has room for scan_lockup_9_103``: the new order needed more lockups after ``apb_pclk`` flip-flops than that tree's leaves had room for under the fanout limit of 8 (104 sinks at the tree, 112 after it). The restitch has no fallback when every leaf of a clock is full, so the change was not kept. The same stop can come with any placement whose order needs more lockups after one clock than its leaves can take, and it is open.

Tree stage
----------

The ring's placement was taken through the tree stage (``make cts FLOW_CORES=4``, 22:51). The share is ``scripts/check_scan.py ... 4_cts.odb --estimate hpwl``, and insertion and skew come from ``make clock-figures`` at the slow corner over all registers.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r10``
     - ring
   * - lockups after the restitch (``FLW-0906``)
     - 1,883
     - 1,268
   * - stitch share (scan-only + added)
     - 4.24% (0.83 + 3.40)
     - 3.58% (0.65 + 2.94)
   * - signal wire (um)
     - 3,642,692
     - 3,627,962
   * - clock nets' wire (um)
     - 553,566 in 3,226 nets
     - 401,004 in 2,619 nets
   * - ``clk_sample`` insertion mean and skew (ns)
     - 3.389, 1.259
     - 3.150, 1.091
   * - ``apb_pclk`` insertion mean and skew (ns)
     - 1.238, 0.570
     - 1.079, 0.416
   * - ``jtag_tck`` insertion mean and skew (ns)
     - 1.750, 0.148
     - 1.933, 0.403
   * - repair after the tree
     - 614 buffers in 613 nets
     - 445 buffers in 425 nets
   * - hold endpoints repaired
     - 495
     - 351
   * - design area (um2)
     - 3,218,582
     - 3,182,786
   * - setup at the stage's end, flow constraints
     - 0.00
     - 0.00
   * - ``scan_en`` to a clock gate's enable, ``4_cts_final.rpt``
     - -3.00
     - -3.96

The repair after the tree clears the placement misses. The stitch share still misses 3%. About 600 to 700 lockups would be needed with links of today's length, and the ring leaves 1,268. A stronger pull than two scan pins per flip-flop can give is not available inside global placement, and the decoder's bit slices pull the other way. Routing, the ECO rounds and sign-off were not run on this placement. The ``scan_en`` path into the gates is repaired only after the tree, and its 0.96 ns loss there has not been followed to the routed layout.

With the lockups placed at the tree stage
-----------------------------------------

The tree stage was run once more on the ring's placed database (``3_place.odb`` of the ring trial above), with the lockup placement of 4cf346c, which puts each lockup at the best site for its link with an abutting tie of its own and prices a crossing from the latch's input: ``do-4_1_cts do-4_cts`` at 8 threads in a worktree of c3a09e1 (branch ``combo``, merged into main as c3a09e1), 22 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r10``
     - ring
     - ring and placed lockups
   * - lockups after the restitch
     - 1,883
     - 1,268
     - 1,196
   * - stitch share at the tree stage, ``check_scan.py --estimate hpwl``
     - 4.24%
     - 3.58%
     - 3.30% (scan-only 0.72%, added 2.58%)
   * - setup at the stage's end, flow constraints
     - 0.00
     - 0.00
     - 0.00

The routed share has come out 0.90 times the tree-stage estimate in release 1.1 (2.99% to 2.68%) and in ``r10`` (4.24% to 3.83%), which would put this placement at about 2.97%, with no margin to the 3% target. Run ``r12`` is ``make signoff`` from an empty build folder on c3a09e1, to read the routed figure.
