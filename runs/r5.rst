Fifth pass, run r5: two ECO rounds on r4's routed layout
========================================================

Run ``r5`` takes ``r4``'s flow stages as they stand and replaces the ECO round with the two rounds of 444b499: the first edits the clock and repairs on sign-off's extraction of the final layout, as before, and also moves a port subtree that lies late on the extraction to a new tap; the second repairs on an extraction of the first round's routed layout. Its layout is the layout of release 1.0 (*gnss_rre releases*, section Release 1.0).

The build folder of ``r4`` was copied, with its variant renamed ``r5``, and ``make eco FLOW_VARIANT=r5 FLOW_CORES=8 JOBS=8`` ran in a checkout of 444b499. The stages from synthesis to the final layout follow their inputs' content (``scripts/flow_inputs.py``), and their inputs are the same in 444b499 as in ``r4``'s last commit, so each reported nothing to do; only the final stage's GDS merge ran again, on a file date. The ECO rounds ran in full. ``make views-signoff`` then built the hand-off views from an extraction of the second round's layout, and ``signoff run --only slack,clocks,electrical`` read the layout beside it.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - step
     - time (min)
     - result
   * - final stage (GDS merged again) and sign-off's extraction
     - 8
     - the final layout of ``r4``: setup -0.17 ns, hold -0.06 ns in the round's merged mode
   * - first round
     - 18, and 8 for its report and GDS
     - ``jtag_tck`` root split into two buffers; the DAC subtree (31 registers, 2.707 ns against the ``clk_sample`` register mean of 2.321 ns) and the replay start subtree (1 register, 2.814 ns) tapped on ``clknet_8_21__leaf_clk_sample_regs``, 20 and 13 um from their roots, 2.538 and 2.400 ns on the round's estimate; four buffers ahead of the record ready and replay stream subtrees and five ahead of the capture subtree; 14 buffers on overloaded nets, 10 of them at macro inputs; 24 port buffers; 6 cells resized for setup, 35 hold buffers; 180 nets routed again, 26 antenna diodes; setup +0.21 ns, hold +0.05 ns and one slew miss at its end
   * - sign-off's extraction of the first round's layout
     - 4
     - setup +0.12 ns, hold -0.12 ns in the round's merged mode
   * - second round
     - 18, and 7 for its report and GDS
     - DAC subtree at 2.756 ns against 2.433 ns, no closer tap within reach; replay start at 2.607 ns; one more buffer ahead of the capture subtree (2.328 to 2.449 ns); 2 buffers on overloaded nets; no port without a buffer; 65 hold buffers and 3 delay cells; three endpoints left at +0.010, +0.046 and +0.046 ns; 141 nets routed again, 2 antenna diodes; setup +0.24 ns, hold +0.01 ns, no slew or capacitance miss at its end
   * - hand-off views and the early reading, side by side
     - 12
     - abstract 9 of 9 checks, each timing model within its tolerance on 852 arcs per corner; slack, clocks and electrical below

The round's register mean moves between the rounds (2.321 to 2.433 ns on its own timing) because the first round delays the 548 registers of the record ready, replay stream and capture subtrees, by 0.5 to 0.7 ns on the extraction. The second round's first extraction reads what sign-off of ``r4`` read (setup +0.12 ns, hold -0.12 ns), and the second round's repair gives the counts and endpoints of the probe on ``r4``'s hand-off in *Fourth full pass, run r4* (65 hold buffers, three delay cells, the same three endpoints left), so the two rounds answer the hold miss of ``r4`` as planned.

The new tap of the replay start subtree is the change at work for the port skew: on the first round's extraction the register lies 0.17 ns after the mean, where ``r4`` left it 0.58 ns after. Every tree net within 700 um of the west port subtrees comes 0.2 ns or more after the clock's mean on ``r4``'s extraction, so no nearby tap puts these subtrees at the mean; the DAC subtree ends 0.32 ns late, within the 0.5 ns limit. A probe on ``r4``'s hand-off first let the new tap reach 1000 um to the macros' early branches; that choice was dropped for the 300 um reach off the macro branches, since such a long tap wire is what the estimate misjudged.

Early reading by sign-off
-------------------------

``signoff run --only slack,clocks,electrical`` on the second round's layout, with sign-off's extraction at each corner:

.. list-table::
   :header-rows: 1

   * - check
     - ``r4``
     - ``r5``
   * - setup, worst over the modes
     - +0.122 ns
     - +0.243 ns (slow corner, ``func``, ``bist``, ``jtag``; ``u_buffers.head_dest_q[0]`` to ``u_buffers.rpl_blocks_q[6]``)
   * - hold, worst over the modes
     - -0.117 ns (fast corner, 17 endpoints in ``func``)
     - +0.007 ns (fast corner, ``u_decoder.first_mantissa_q[2]``, the endpoint the second round left at +0.010 ns); +0.050 ns in ``shift``
   * - port skew, ``clk_sample``, slow corner
     - 0.552 ns, 1 of 580 over
     - 0.314 ns (``u_rotator.dac_i[5]``), none of 580 over
   * - electrical
     - 46 of 46
     - 46 of 46

Both items of the pending list then had nothing under them, and sign-off asks for such rows to be removed, so the list was emptied for the release. The whole sign-off run of this layout is the release run (*gnss_rre releases*, section Release 1.0).

Still open from this run: hold is met by 0.007 ns, on an endpoint that the second round's repair left above zero and under its 0.05 ns margin, and the DAC subtree's 0.31 ns leaves 0.19 ns of the port skew limit. Both rest on ECO edits after the routed layout, while the cause of the late west subtrees lies at the tree stage, where every tree net near them is late; a tree-stage change has not been run.
