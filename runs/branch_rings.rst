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
   * - ring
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
   * - ring and shared RESET_B tie (committed)
     - 1,066
     - 79,605
     - 47%
     - 3,607,702
     - -0.270
     - -1.006

The ring's placement misses come from a few ``u_resampler`` multiplier paths (``coef_q`` and ``tap_i_q`` into ``high_q_q`` and ``high_i_q``), whose registers are pulled towards their branches and away from the multiplier. Their worst paths carry nets of 0.15 to 0.25 pF with 1.5 to 2.3 ns of slew, and they meet after the repair that follows the tree. A swap of flip-flops between nearby sites after global placement was also tried on ``r10``'s global placement, trading 5 um of wire for each pair of neighbours of different branches that it separated. It moved 227 flip-flops and left 1,917 lockups, because the bit-sliced structure makes every such swap cost far more wire. It was not kept.

The committed trial ran the stages from global placement to the placement timing report as ORFS steps (``do-3_3_place_gp`` to ``do-3_place``, then ``place_timing.tcl``, ``NUM_CORES=6``) on a copy of ``r10``'s stages up to pin placement, in 9 minutes. Its worst placement paths end on ``u_resampler.band_active`` (-0.270 ns) and two ``u_buffers`` registers (-0.106 and -0.071 ns), and the multiplier paths meet.

The shared RESET_B tie is a third net over the 3,890 of the 5,486 gated flip-flops that have no reset. ``branch_rings.tcl`` keeps the tie cell of the branch's first such flip-flop and moves the others' RESET_B pins onto its net, and ``stitch.tcl`` gives each of them a tie of its own again, on top of the flip-flop, before the stitch. It took the lockups further down and placed with better timing than the ring alone. The first trial (row above the committed one, from a script that was not kept) stopped in the restitch with ``scan: no leaf net of apb_pclk has room for scan_lockup_9_103``. Its order needed more lockups after ``apb_pclk`` flip-flops than that tree's leaves had room for under the fanout limit of 8 (104 sinks at the tree, 112 after it).

The restitch now gives such a lockup a leaf of its own. An ``sg13g2_buf_4`` is placed beside the latch on the nearest net further up the same tree that is still under the fanout limit, the branch's own nets first, and later lockups nearby take the new leaf while it has room. The leaf is short, so the latch sees a low clock slew, where the nearest leaf with room could lie 400 to 800 um away. On ``r10``'s tree stage restitched at a fanout limit of 4, to force the case, 167 lockups got new leaves, no net of theirs carried more than 4 loads, and every chain in the database equalled its definition. ``tests/cases/scan_leaf`` holds the case. The committed trial, run with the fix in place, needed no new leaf (no ``FLW-0907``), so the fix has not yet been exercised on a full placement.

The two trials of the shared tie differ by 42 lockups and 0.34 ns of WNS. The first trial's script was not kept, so the difference cannot be traced to a line, and the run-to-run spread of global placement on such a change is not known.

Tree stage
----------

The ring's placement was taken through the tree stage (``make cts FLOW_CORES=4``, 22:51), and so was the placement of the ring and shared RESET_B tie, with the tree-stage lockups placed at their links beside a tie of their own and with the fallback leaf above (``do-4_1_cts do-4_cts``, ``NUM_CORES=4``, 19:45). The share is ``scripts/check_scan.py ... 4_cts.odb --estimate hpwl``, and insertion and skew come from ``make clock-figures`` at the slow corner over all registers.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r10``
     - ring
     - ring and RESET_B tie
     - same, lockups at 15 um
   * - lockups after the restitch (``FLW-0906``)
     - 1,883
     - 1,268
     - 1,049
     - 1,187
   * - stitch share (scan-only + added)
     - 4.24% (0.83 + 3.40)
     - 3.58% (0.65 + 2.94)
     - 3.19% (0.64 + 2.55)
     - 3.15% (0.67 + 2.48)
   * - signal wire (um)
     - 3,642,692
     - 3,627,962
     - 3,631,583
     - 3,630,418
   * - clock nets' wire (um)
     - 553,566 in 3,226 nets
     - 401,004 in 2,619 nets
     - 378,299 in 2,576 nets
     - 383,364 in 2,576 nets
   * - ``clk_sample`` insertion mean and skew (ns)
     - 3.389, 1.259
     - 3.150, 1.091
     - 3.294, 1.227
     - 3.294, 1.221
   * - ``apb_pclk`` insertion mean and skew (ns)
     - 1.238, 0.570
     - 1.079, 0.416
     - 1.041, 0.342
     - 1.042, 0.338
   * - ``jtag_tck`` insertion mean and skew (ns)
     - 1.750, 0.148
     - 1.933, 0.403
     - 1.711, 0.253
     - 1.711, 0.253
   * - repair after the tree
     - 614 buffers in 613 nets
     - 445 buffers in 425 nets
     - 523 buffers in 509 nets
     - 518 buffers in 505 nets
   * - hold endpoints repaired
     - 495
     - 351
     - 292
     - 276
   * - design area (um2)
     - 3,218,582
     - 3,182,786
     - 3,171,539
     - 3,171,539
   * - setup at the stage's end, flow constraints
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - ``scan_en`` to a clock gate's enable, ``4_cts_final.rpt``
     - -3.00
     - -3.96
     - -5.43
     - -5.43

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

With a shared reset tie and a lockup valued at 15 um
----------------------------------------------------

With the shared RESET_B tie the restitch leaves 1,049 lockups, and the share falls to 3.19%, still over 3%. Routed shares have read about 0.9 times the tree-stage estimate so far, so this would route near 2.9%, too close to the limit to count on. The ``scan_en`` path into ``u_resampler.gen_band[0].gen_section[1].u_section_gate`` reads -5.43 ns in ``4_cts_final.rpt``, through a chain of ``sg13g2_buf_1`` fanout buffers with up to 1.76 ns of slew, 1.47 ns worse than the ring's worst. It is repaired only after the tree, as before, and has not been followed further.

The restitch valued each lockup at 20 um, as the first stitch does, although a lockup placed at its link with its own tie costs less wire there (on the ring's tree stage with the lockups at their links, its tie took 3.8 um and its output net 9.1 um on average). That tree stage was restitched again outside the flow at several values (``scan::restitch`` on ``4_cts.odb``, then ``check_scan.py --estimate hpwl``, without the legalization and repair that follow in the flow), and so was the tree stage of the ring and shared RESET_B tie.

.. list-table::
   :header-rows: 1

   * - placement
     - lockup value, search steps per strip
     - lockups
     - share (scan-only + added)
   * - ring, lockups at their links
     - 20 um, 6,000
     - 1,205
     - 3.27% (0.70 + 2.57)
   * - ring, lockups at their links
     - 30 um, 6,000
     - 1,020
     - 3.35% (0.64 + 2.71)
   * - ring, lockups at their links
     - 15 um, 6,000
     - 1,330
     - 3.19% (0.72 + 2.47)
   * - ring, lockups at their links
     - 13 um, 6,000
     - 1,419
     - 3.21% (0.76 + 2.45)
   * - ring, lockups at their links
     - 10 um, 6,000
     - 1,536
     - 3.20% (0.78 + 2.42)
   * - ring, lockups at their links
     - 20 um, 20,000
     - 1,166
     - 3.24% (0.68 + 2.57)
   * - ring and RESET_B tie
     - 20 um, 6,000
     - 1,086
     - 3.18% (0.63 + 2.54)
   * - ring and RESET_B tie
     - 15 um, 6,000
     - 1,204
     - 3.15% (0.67 + 2.48)
   * - ring and RESET_B tie
     - 15 um, 20,000
     - 1,185
     - 3.12% (0.67 + 2.45)
   * - ring and RESET_B tie
     - 15 um, 60,000
     - 1,174
     - 3.10% (0.66 + 2.44)

Values from 10 to 15 um give the lowest shares, and 15 um the fewest lockups among them, so the restitch now values a lockup at 15 um. The ordering searches 20,000 steps per strip instead of 6,000 at both stitches. On the exchange file of the committed placement's first stitch, run outside the flow, the ordering alone went from 1,086 to 1,057 lockups and from 129,713 to 128,535 um of estimated wire with lockups at 20 um. The flow's tree stage with both changes (last column of the tree stage table, 18:58) reads 3.15%, 0.04% under the stage with the old values, at 138 more lockups. The share still misses 3%. Routing, the ECO rounds and sign-off were not run on either tree stage.
