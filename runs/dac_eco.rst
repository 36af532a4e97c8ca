DAC format ECO on release 2.0's layout, runs d1 to d5
=====================================================

Run ``d2`` is ``make signoff`` at 8 threads in the project's checkout, with ``build/`` a link to an empty folder on a new machine, started at 03:48 from b7709ce. 3906f20, committed while release 2.0's stages ran, changed only the timing rounds' script and target, which the run read when it reached them at 07:16, so from the rounds on the run is 3906f20's. It is the first run of release 2.1's whole flow: release 2.0's stages and timing ECO rounds, their digest check, the patched synthesis beside them, the DAC format ECO, its two timing rounds, the views, the whole sign-off of ``gnss_rre-dac`` beside the BIST power run, and the own checks. It is not a release run: the committed views were release 2.0's while it ran, so its ``rebuilt`` check compared release 2.0's views with release 2.1's. Run ``d1`` was ``make dac-eco`` alone on a copy of release 2.0's layout in an earlier session; ``d2``'s ECO step printed the same figures.

Steps
-----

Times are those of the databases' files.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - release 2.0's stages, synthesis to final stage
     - 03:48 to 05:59 (131 min)
     - beside them, the patched synthesis and the cone extraction in 1 minute at 4 threads
   * - release 2.0's two timing ECO rounds with their extractions
     - 05:59 to 06:47 (48 min)
     - 
   * - digest check (``make release-2-0-digests``)
     - under 1 min
     - 13 of 13 files equal to release 2.0's release run: every stage database from ``1_synth.odb`` to ``6_final.odb``, both rounds' layouts, the netlists and the chain file
   * - DAC format ECO (``make dac-eco``)
     - 06:52 to 07:16 (24 min)
     - as below
   * - first timing round with its extraction
     - 07:16 to 07:39 (23 min)
     - 
   * - second timing round with its extraction, final report and GDS
     - 07:39 to 08:00 (21 min)
     - 
   * - hand-off views
     - 08:00 to 08:10 (10 min)
     - 
   * - whole sign-off and BIST power run, side by side
     - 08:10 to 08:50 (40 min; the BIST run ended at 08:19)
     - SIGNOFF FAIL on ``electrical``, ``rebuilt`` and ``record``, 29 passed; BIST run 75.50 mW
   * - own checks
     - 08:50 to 08:56 (6 min)
     - every one passed; ``make signoff`` ended with exit status 2 from the sign-off verdict after 308 minutes (03:48 to 08:56)

Synthesis of the patched copy
-----------------------------

``make dac-synth`` synthesizes the patched copy of ``rtl/`` with the main flow's settings at 4 threads: 42,826 cells counted without buffers and ties (34,400 logic and 8,426 flip-flops), against release 2.0's 42,537 (34,113 and 8,424), so 289 more. ``make dac-cones`` finds the fan-in cones of 32 changed registers in it (the 28 DAC output registers, the two field registers and the read data bits of ``RPL_CTRL``): 224 cells without the synthesis fanout buffers, 93 leaf nets.

The ECO
-------

``eco/dac_eco.tcl`` on release 2.0's final layout:

- 226 cells of the copied cones and the two field registers added, 87 cells of the old cones with their placement buffers removed;
- ``u_regfile.dac_offset_binary`` on clock leaf ``clknet_leaf_117_clk_sample_regs``, in chain 3 between two ``f_rdata`` registers of replay collar 3 (a detour of 101.1 um and two lockups, ``scan_lockup_dac_0`` and ``scan_lockup_dac_1``, with their ties); ``u_regfile.dac_swap_iq`` on ``clknet_leaf_50_clk_sample_regs``, in chain 0 between ``u_rotator.rotated_q_q[10]`` and ``u_rotator.limited_q_q[11]`` (4.9 um, no lockup); both on the reset net ``net21063`` that their peers in ``RPL_CTRL`` use;
- 4 of 138 leaf inputs moved to a net of their leaf's buffer tree nearer to them;
- 361 nets routed again; the detailed router left no violation; 12 antenna violations, none after one repair round.

Timing rounds
-------------

Each round reads sign-off's extraction of the layout before it at the slow and the fast corner with the flow's merged constraints, and may change only the nets that reach a cell of the ECO. The figures are those of the round's own session; the first column of each is on sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - round
     - before: setup, hold, slew and capacitance misses
     - nets open
     - changes
     - after the repair, on the estimate
     - nets routed again
   * - first (``dac_timing``)
     - -6.254 ns (TNS -13.34 ns), +0.048 ns, 27 and 2
     - 327
     - 31 buffers at the drivers of nets over 300 um, then 32 buffers in 20 nets and 4 cells resized for slew, fanout and capacitance, and 38 cells sized up for setup (9 endpoints, worst ``u_regfile.reg_rdata[10]``)
     - -0.34 ns, +0.05 ns
     - 235, no violation, no antenna violation
   * - second (``dac_timing2``)
     - -0.953 ns (TNS -26.17 ns), +0.049 ns, 11 and 1
     - 382
     - 30 buffers at the drivers of nets over 300 um, 3 buffers in 2 nets and 1 cell resized, 1 cell sized up for setup (``u_regfile.reg_rdata[12]``)
     - +0.31 ns, +0.05 ns
     - 91, no violation, no antenna violation

The first round's setup figure after the repair reads nets without wires, since the nets that it changed lose their extraction. On the second round's extraction, the misses were the slews of the reset net ``net21063`` (3.88 ns at the field registers' ``RESET_B`` against 2.51 ns) and of the buffer ``fanout28124``, which the first round's fanout repair had put on that net, with 0.58 pF on it against 0.30 pF: joining the field registers to the reset net opened one of release 2.0's reset nets to the repair.

Weaknesses seen in the rounds:

- The second round buffered again the 30 nets that the first round's drive buffers drive, since those buffers are ECO cells whose nets are still over 300 um: 30 ``sg13g2_buf_8`` stand in series with the first round's. They cost about one buffer's delay on those nets, which the repair met. ``eco/dac_timing.tcl`` now skips a net that a buffer drives; no round has run with that change yet.
- The field registers joined the nearest reset tree net of their peers, which then had more loads than its buffer was sized for, and the rounds' fanout repair changed a net of release 2.0's reset tree. This is the second cause of the electrical misses below.

Layout
------

.. image:: ../doc/figures/dac_eco.png

``doc/figures/dac_eco.png`` is the ECO's final layout drawn by ``scripts/plot_layout.py --mark`` with the cells named by the ECO (cones, drive buffers, field registers, lockups and ties; 291 cells) in black and grown by 4 um. The DAC output registers stand at the west edge beside their ports (x 12 to 81 um, y 956 to 1040 um), and their cones lie next to them; the read data registers of ``RPL_CTRL`` bits 9 and 10 stand at the spine's north end (x about 1,480 um, y 1,826 to 1,913 um), with their cones around them and along the register file's registers in the spine; the field registers stand at x 208 and 951 um, between the two (positions read from the final database).

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL gnss_rre-dac (not signed off): 29 passed; failed: electrical, rebuilt, record; not applicable: levels, faults
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_117_clk_sample_regs/X 9 (at most 8)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout28186/X 547.4 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 9 pins over; worst ANTENNA_299/A 3.584 ns (at most 2.507), u_regfile.dac_swap_iq$_DFFE_PN0P_/RESET_B 3.584 ns (at most 2.507)
   fail (rebuilt) views/gnss_rre.lef: differs from build/gnss_rre_dac/views/gnss_rre.lef, and 19 more of release 2.0's views
   error (record) runs/signoff.csv has no row for gnss_rre-dac: run once with --record, and commit it

The fanout and capacitance items fail in every mode at every corner, the slew items at the slow corner. They have two causes, both in the ECO step:

- ``dac::clock_leaf`` took the nearest leaf with fewer than 8 sinks for ``dac_offset_binary``. The leaf had 7, the register made 8, and the lockup that follows the register in chain 3 is clocked by the register's own clock net, which made 9.
- Both field registers joined ``net21063``, the nearest net of the reset tree that their peers in ``RPL_CTRL`` use, which took it over the fanout limit. The first round's fanout repair put ``fanout28124`` on it with no wire seen, the second round's put ``fanout28186`` there, and on sign-off's extraction that buffer drives 547 fF and leaves 3.58 ns of slew at the registers' ``RESET_B``.

``eco/dac_eco.tcl`` now takes a clock leaf with room for the register and its lockup (fewer than 7 sinks), skips a place in a chain whose lockup would hang on a full leaf, and puts each field register on the nearest net of its peers' reset tree with fewer than 8 loads. ``make dac-eco DAC_ECO_VARIANT=dac_eco_t`` with that script, on the same start, put ``dac_offset_binary`` on ``clknet_leaf_120_clk_sample_regs`` and the two registers on the reset nets ``net21403`` and ``net21411``, with the same chain places as ``d2``, and routed it with no violation and no antenna violation (16 minutes). On that layout the leaf drives 5 sinks and the two reset nets 5 and 8 loads, and ``net21063`` keeps its 8. A first timing round on it (``make dac-round DAC_ROUND=dac_timing_t``) read, on sign-off's extraction and before any repair, setup -6.974 ns, hold +0.050 ns, 26 slew and 2 capacitance misses, all on nets of the copied cones and none on a reset or clock net; after its buffers and repair the estimate read -0.97 ns (TNS -0.97 ns), against -0.34 ns in ``d2``'s first round. It added 31 drive buffers and 31 buffers in 19 nets, resized 4 cells and sized 29 up, and routed 196 nets with no violation and no antenna violation. The second round (``make dac-round DAC_ROUND=dac_timing_t2``) then read on sign-off's extraction of that layout setup +0.060 ns and hold +0.045 ns with the flow's merged constraints, and no slew or capacitance miss, and kept the layout. The views and sign-off were not run on it, so the fix is not yet confirmed by sign-off. ``rebuilt`` and ``record`` wait for a whole run of the fixed ECO, whose views and sign-off figures are then committed.

Every other group passed: ``frozen`` (ports, pins, pin order, outline and placement with the 87 listed removals, TopVia2 and TopMetal2: 0 changes; 326 cells added, 87 removed, 3 resized, 0 moved, 1,177 nets rerouted), ``equiv``, ``bench`` (17 of 17 items, the patched bench with the corner bench), ``coverage`` (100% of lines and branches), ``mutants`` (100% and 100%), ``gatesim`` (24 of 24), ``slack`` (105 of 105), ``clocks``, ``sdc``, ``drc`` (0), ``lvs``, ``antenna``, ``routing`` (0 router violations), ``ir`` (0.62%), ``power`` and ``goals``. The frozen check counts 3 cells of release 2.0 resized in place by the rounds; which three was not read from the report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (release run)
     - ``d2``
   * - setup slack, slow corner, ``func``, ``bist`` and ``jtag``
     - +0.258 ns
     - +0.297 ns
   * - setup slack, slow corner, ``shift`` and ``capture``
     - 
     - +0.346 ns
   * - setup slack, typical and fast corners, every mode
     - 
     - +1.231 ns (typical) and +1.654 ns (fast), the worst over the modes
   * - hold slack, fast corner, every mode
     - +0.052 ns
     - +0.048 ns (typical +0.098 ns, slow +0.169 ns)
   * - power over the workload's window
     - 79.32 mW
     - 79.49 mW: clock network 22.44, flip-flops 21.58, combinational 17.14, macros 18.33 mW
   * - ``clk_sample`` arrival and skew over every sink, sign-off, slow corner
     - 2.589 ns, 1.391 ns
     - 2.595 ns, 1.396 ns
   * - ``clk_sample`` registers, ``make clock-figures`` with the 5% late derate, slow corner: mean, earliest to latest, skew
     - 2.728 ns, 2.175 to 3.550 ns, 1.375 ns (7,998 registers)
     - 2.733 ns, 2.178 to 3.556 ns, 1.378 ns (8,000 registers)
   * - same, fast corner
     - 
     - 1.240 ns, 0.978 to 1.816 ns, 0.838 ns
   * - ``apb_pclk`` and ``jtag_tck`` skew, slow corner
     - 
     - 0.374 ns and 0.413 ns
   * - port registers' offset from the ``clk_sample`` mean, slow corner: capture, replay start, DAC, record
     - 
     - 0.104, 0.065, 0.040 and 0.090 ns (spreads 0.009, 0.000, 0.011 and 0.178 ns)
   * - scan chains
     - 702 flops each, stitch 2.93% of routed wire
     - 703 in chains 0 and 3, 702 in the other ten; 2.90% (scan-only 0.77%, added 2.14%); shift and capture pass on the final netlist
   * - utilization by the plan
     - 55.87%
     - 55.93%
   * - BIST power over the workload's
     - 0.951
     - 0.950 (75.50 mW)
   * - tap currents, VDD and VSS
     - 66.09 and 66.10 mA
     - 66.25 and 66.24 mA, each 0.0% from its rail

Release 2.0's column comes from *Release 2.0 run* and *Clock figures of release 2.0 at one corner per session*; an empty cell is a figure that those records do not give. The ECO left the tree as it was and added two registers and two lockups to it, so RV-21's figures moved by 5 ps or less.

The own checks on ``d2``'s layout: ``floorplan-check-final`` (35 passed), utilization, TopMetal2 spacing (0 violations), the reset check (PASS), the scan check (28 passed), scan shift (12 chains, 0 failing), scan capture (8,426 flops, 0 mismatches), BIST power, the hand-off SDC check (15 of 15 within 0.002 ns), tap currents, the abstract against release 1.1's (6 passed) and ``make dac-clock-figures``.

What failed on the way
----------------------
Run ``d1`` was ``make dac-eco`` at 8 threads on a copy of release 2.0's final layout (33 minutes). It added 226 cells and the two format registers, removed 87 cells of the old cones, put ``dac_offset_binary`` on ``clknet_leaf_117`` in chain 3 (a detour of 101.1 um with the lockups ``scan_lockup_dac_0`` and ``scan_lockup_dac_1`` and their ties) and ``dac_swap_iq`` on ``clknet_leaf_50`` in chain 0 (4.9 um, no lockup), and routed 361 nets again with no violation left by the detailed router and 12 antenna violations before the repair, none after. On sign-off's extraction of that layout, with the flow's merged constraints at the slow corner, setup read -6.25 ns (TNS -13.34 ns), hold +0.05 ns, and slews reached 4.22 ns on the copied cones' nets: the copied cells keep the drive strengths of the patched synthesis, mostly ``_1`` cells, and the cells between the register file and the DAC output registers sat on nets of up to 1.5 mm.

The timing round on that layout took five trials, each started by hand from ``d1``'s layout, with the script of the time:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - release 2.0's cells ``dont_touch``
     - the slew repair stopped with RSZ-3006 where a net of such a cell was already over its slew limit
   * - 2
     - ``dont_touch`` on release 2.0's nets instead of its cells
     - ODB-0372 on ``VSS`` (supply nets marked ``dont_touch``), and once those were left out, ODB-0372 on a cone net that a repair move reached through a pin swap
   * - 3
     - power and ground left open, no pin swap, gate cloning or buffer removal
     - setup -0.25 ns after the repair on the estimate, then DPL-0033: the resizer's buffers were not placed, so the detailed placer could not legalize them
   * - 4
     - resizer buffers set ``PLACED`` ahead of the detailed placer
     - the repair left the long cone nets at up to 2.98 ns of slew against 2.51 ns: the resizer sees no wire on the nets that it makes (EST-0027), since the others carry sign-off's extraction
   * - 5
     - every ECO net longer than 300 um gets an ``sg13g2_buf_8`` at its driver ahead of the repair
     - 31 nets buffered, 32 buffers added and 4 cells resized, setup -0.34 ns on the estimate with no wire on the changed nets, 235 nets to route again; the session ended during its detailed route

Run d3
------

Run ``d3`` is ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads from 28b565c in the project's checkout, started at 14:19, whose build folder still held run ``d2``'s files and those of the trial of 060859e's ECO. Release 2.0's stages and timing rounds found their inputs unchanged by content and were not run again, and the digest check passed on 13 of 13 files. The patched synthesis and the cone extraction printed ``d2``'s figures. The ECO step and both timing rounds ran again with 060859e's scripts and printed the trial's figures above: ``dac_offset_binary`` on ``clknet_leaf_120_clk_sample_regs`` and reset net ``net21403``, ``dac_swap_iq`` on ``clknet_leaf_50_clk_sample_regs`` and ``net21411``, the same chain places as ``d2``, 362 nets routed with no violation and no antenna violation (14:38 to 14:56); the first round read -6.974 ns before its repair and routed 196 nets; the second read setup +0.060 ns, hold +0.045 ns and no slew or capacitance miss, and kept the layout. The views, the sign-off beside the BIST power run (15:29 to 16:12) and the own checks followed; ``make signoff`` ended at 16:20 with exit status 2 from the sign-off verdict.

.. code-block:: text

   SIGNOFF FAIL gnss_rre-dac (not signed off): 29 passed; failed: record; open: electrical, rebuilt; not applicable: levels, faults
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_buffers.g_rpl[2].u_rpl_collar.g_sp512.u_sram.u_macro/A_DOUT[53] 64.01 fF (at most 64)
   fail pending/*: nothing fails under the pending row gnss_rre-dac:record: remove the row

``d2``'s clock leaf, fanout buffer and reset slew items are gone. ``electrical`` failed on one pin, the data output 53 of replay buffer 2's macro, at 64.01 fF against 64 fF at the slow corner in each of the five modes (57.68 fF typical, 51.4 fF fast). ``record`` failed only because its pending row had nothing left under it: the run wrote its row to ``runs/signoff.csv``. ``rebuilt`` compared release 2.0's committed views, as expected. The run's figures: setup slack +0.060 ns, hold slack +0.045 ns, 79.478 mW, and 75.492 mW in the BIST run.

The net is release 2.0's ``u_buffers.g_rpl[2].u_rpl_collar.dout[53]``, from the macro output to its ``f_rdata`` register and an antenna diode. The ECO changed neither its pins nor its wire (its 63 wire points read the same on release 2.0's final layout and on ``d3``'s), but its extracted capacitance grew with the new wires beside it. Sign-off's extraction read its total 53.793 fF on the layout of release 2.0's first timing round, 53.798 fF after the DAC ECO step and 53.832 fF after the first DAC round; times the slow corner's 1.12 and with its two pins, the last is 64.012 fF. On the ECO step's layout the pin stood 0.025 fF inside its limit, and the slew at ``A_DIN[9]`` of replay buffer 1's macro, also a net of release 2.0, 0.43 ps inside its limit of 0.595 ns.

The second round read the same extraction and counted no miss: the timer's violation counts and its list of violators compare with a tolerance, and the 0.012 fF excess lies inside it, while its own limit report printed the pin's slack as -0.000012 pF. Sign-off fails any excess. A round also left every net of release 2.0 untouched, so it could not have repaired the net had it counted it.

``eco/dac_timing.tcl`` now takes a miss from the slack that the limit report prints for each pin, at up to 500 pins a limit, and fails on a line it cannot read or on a list that ends on a miss. A net of release 2.0 that misses gets a buffer named as an ECO cell, so that a later round may size it: a strong buffer at its driver, in the row outside the macro's edge for a macro output, or a buffer of its own beside a macro input, as release 2.0's own timing ECO does. Clock nets and nets driven from a port are left as they are and stay in the miss count. ``make dac-timing`` runs a third round on the second's layout, which keeps it when nothing misses. The first round is unchanged by this: on its extraction, the limit report lists only pins of ECO nets over their limits (28), and release 2.0's nearest pins inside them by the margins above.

While ``d4`` below was being set up, a dry run ``make -n dac-signoff SIGNOFF_FLAGS=--record`` ran the target's sign-off command after all, since make runs a recipe line that calls make even under ``-n``, and the line also holds the sign-off command. That run signed off ``d3``'s layout again from 16:26 to 17:17 and read the same verdict and figures; the views, the BIST run and the own checks were only printed. Its row in ``runs/signoff.csv`` was overwritten by ``d4``'s.

Run d4
------

Run ``d4`` took ``d3``'s build folder, with the first round's layout, and ran the rest of the flow with 723d514's round script by hand, one target after another: ``make dac-round DAC_ROUND=dac_timing2`` from the first round's layout (16:25 to 16:38), ``make dac-round DAC_ROUND=dac_timing3`` (17:45 to 17:49), ``make dac-final`` (to 17:54) and ``make dac-signoff SIGNOFF_FLAGS=--record`` (17:54 to 18:58: views, sign-off beside the BIST run, own checks). It is not a whole run. Release 2.0's stages, the ECO step and the first round are ``d3``'s; the first round under 723d514's script would find only ECO pins over their limits, as above, and make the same layout, which the release run will show.

.. list-table::
   :header-rows: 1

   * - round
     - before, on sign-off's extraction
     - changes
     - after
   * - second (``dac_timing2``)
     - setup +0.060 ns, hold +0.045 ns; the timer's counts 0 slew and 0 capacitance misses, the printed slacks 1 pin over: ``A_DOUT[53]`` of replay buffer 2's macro
     - one ``sg13g2_buf_8`` (``eco_dac_drive``) at the macro pin, in the row below the macro's edge, takes the net's two loads; 1 cell sized up for setup; 4 nets routed again with no violation and no antenna violation
     - +0.31 ns, +0.05 ns on the estimate
   * - third (``dac_timing3``)
     - setup +0.313 ns, hold +0.045 ns, no pin over a limit
     - none: the layout is kept
     - 

.. code-block:: text

   SIGNOFF FAIL gnss_rre-dac (not signed off): 29 passed; failed: electrical, record; open: rebuilt; not applicable: levels, faults
   fail pending/*: nothing fails under the pending row gnss_rre-dac:electrical: remove the row
   fail pending/*: nothing fails under the pending row gnss_rre-dac:record: remove the row

Every item of ``electrical`` passed (46 of 47, the 47th being its pending row), and so did every other check but ``rebuilt``, which compared release 2.0's committed views with the new ones (1 of 21 equal). ``make dac-views-commit`` then copied ``d4``'s views into ``views/``, and ``signoff run signoff/gnss_rre_dac.toml --only rebuilt,lock`` read 21 of 21 equal; ``signoff/pending`` is empty. Every own check passed. ``make dac-signoff`` ended with exit status 2 from the sign-off verdict alone.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (release run)
     - ``d4``
   * - setup slack, slow corner: ``func``, ``bist``, ``jtag``; ``shift``, ``capture``
     - +0.258 ns
     - +0.313 ns; +0.307 ns
   * - setup slack, typical and fast corners, worst over the modes
     - 
     - +1.258 ns and +1.719 ns
   * - hold slack, fast, typical and slow corners, worst over the modes
     - +0.052 ns at the fast corner
     - +0.045, +0.094 and +0.168 ns
   * - power over the workload's window
     - 79.32 mW
     - 79.48 mW: clock network 22.44, flip-flops 21.58, combinational 17.12 mW
   * - frozen check
     - 
     - ports, pins, pin order, outline, placement (87 listed removals), TopVia2 and TopMetal2: 0 changes; 293 cells added, 87 removed, 3 resized, 0 moved, 1,037 nets rerouted
   * - ``clk_sample`` registers, ``make dac-clock-figures`` with the 5% late derate, slow corner: mean, earliest to latest, skew
     - 2.728 ns, 2.175 to 3.550 ns, 1.375 ns (7,998 registers)
     - 2.733 ns, 2.178 to 3.558 ns, 1.379 ns (8,000 registers)
   * - same, fast corner
     - 0.836 ns skew
     - 1.240 ns, 0.978 to 1.817 ns, 0.839 ns
   * - ``apb_pclk`` and ``jtag_tck`` skew, slow corner
     - 
     - 0.375 ns and 0.412 ns
   * - port registers' offset from the ``clk_sample`` mean, slow corner: capture, replay start, DAC, record ready
     - 
     - 0.104, 0.064, 0.041 and 0.090 ns
   * - scan chains
     - 702 flops each, 2.93% of routed wire
     - 703 in chains 0 and 3, 702 in the others; stitch 2.91% (scan-only 0.77%, added 2.14%); shift 12 chains passing, capture 24,574 bits compared with no mismatch
   * - utilization by the plan
     - 55.87%
     - 55.92%
   * - BIST power over the workload's
     - 0.951
     - 0.950 (75.49 mW)
   * - tap currents, VDD and VSS
     - 66.09 and 66.10 mA
     - 66.23 and 66.23 mA, each 0.0% from its rail
   * - static IR drop, VSS and VDD
     - 0.62% and 0.56%
     - 0.62% and 0.57%

The own checks on ``d4``'s layout: ``floorplan-check-final`` (35 passed), utilization, TopMetal2 spacing (0 violations), the reset check (PASS), the scan check (28 passed), scan shift and capture, BIST power, the hand-off SDC check (15 of 15 within 0.002 ns), tap currents, the abstract against release 1.1's (6 passed) and ``make dac-clock-figures``. RV-21's figures moved by 5 ps or less against release 2.0's.

``doc/figures/dac_eco.png`` is now ``d4``'s final layout, with 262 cells matched by the ECO's name patterns marked.

Weaknesses that stay:

- Nets of release 2.0 stand within a hair of their limits next to the ECO's wires: on ``d3``'s ECO step ``A_DIN[9]`` of replay buffer 1's macro had 0.43 ps of slew left, and ``A_DOUT[53]`` of replay buffer 2's macro 0.025 fF. The rounds now see and buffer such a net once it is over, but a net that the last round's wires take over its limit is seen only by sign-off.
- ``d4`` is not a whole run: the release run is the first to run the three rounds in one ``make signoff``.
- The frozen check counts 3 cells of release 2.0 resized in place; which three was not read from its report.

Run d5
------

Run ``d5`` carries release 2.1's second change, the band enable mend (``eco/replay_mask_rtl.patch``): replay arms only once the run before has presented its last sample on the DAC outputs. It took a clean clone of 21716ea with ``build/`` a link to an empty folder, where ``make eco`` rebuilt release 2.0's stages and its first timing ECO round from 06:29 to 10:22 on 2026-12-30; the session's stop ended the second round at 10:46. In the next session the second round ran again by hand on the first round's extraction (``make -f flow.mk eco-round`` with the settings of ``make eco``, 15:55 to 16:15) and its key was written as ``make eco`` writes it. From then on the steps ran one target after another: from a4a68e0 ``make eco`` (inputs unchanged, hand-off only), ``make release-2-0-digests``, ``make dac-synth dac-cones`` and ``make dac-eco`` (16:28 to 17:31); from 795d320, with the frozen table's except list renewed from that ECO step, ``make dac-round`` for the first and second rounds (18:30 to 19:45) and the third round, which was stopped; from ca90fdc the third round again and ``make dac-final`` (20:13 to 20:41), and ``make dac-signoff SIGNOFF_FLAGS=--record`` (20:41 to 23:04). It is not a whole run and not a release run. Two other runs shared the machine, so its times are longer than ``d2``'s.

- Release 2.0's digests: 13 of 13 files equal to its release run.
- Patched synthesis: 43,076 cells counted without buffers and ties, against 42,826 for the DAC format patch alone and 42,537 for release 2.0. ``make dac-cones``: 38 registers (the 32 before, the two replay state registers and the four band enable registers), 314 cells, 169 leaf nets.
- ECO step: 316 cells added, 121 cells of the old cones removed (87 before the mend). ``u_regfile.dac_offset_binary`` on ``clknet_leaf_120_clk_sample_regs`` and reset net ``net21403``, in chain 3 (a detour of 173.1 um, one lockup); ``u_regfile.dac_swap_iq`` on ``clknet_leaf_50_clk_sample_regs`` and ``net21411``, in chain 0 (11.0 um, no lockup). 5 of 229 leaf inputs moved to a nearer net of their leaf's tree. 551 nets routed again, no violation left by the detailed router, no antenna violation.

.. list-table::
   :header-rows: 1

   * - round
     - before, on sign-off's extraction
     - changes
   * - first (``dac_timing``)
     - setup -6.036 ns, hold +0.051 ns, 29 slew and 3 capacitance misses in the timer's counts, 30 pins by the printed slacks
     - ``A_DOUT[53]`` of replay buffer 2's macro buffered again as in ``d4``; 35 ECO nets over 300 um buffered at their driver; the resizer's repair; 247 nets routed again
   * - second (``dac_timing2``)
     - setup +0.045 ns, hold +0.050 ns, one pin over its limit: ``load_slew28161/X``, an ``sg13g2_buf_1`` that the first round's resizer added, at 0.37 pF against 0.30 pF
     - the resizer, which sees no wire on the net (EST-0027), left it; 2 nets routed again
   * - third (``dac_timing3``), 795d320
     - setup +0.311 ns, hold +0.050 ns, the same pin over
     - none; stopped during its detailed route, since the layout could not change
   * - third again, ca90fdc
     - the same
     - ``net28160`` behind the locked ``load_slew28161`` gets an ``sg13g2_buf_8`` at its driver; 2 nets routed again; the round's repair left setup +0.31 ns and hold +0.05 ns

.. code-block:: text

   SIGNOFF FAIL gnss_rre-dac (not signed off): 29 passed; failed: rebuilt; not applicable: lock, levels, faults, record

Sign-off ran beside the BIST power run after the views; its last check, the DRC deck, ended 6,305 s after its start. Every check passed but ``rebuilt``, which compared ``d4``'s committed views with ``d5``'s (1 of 21 equal). After ``make dac-views-commit`` (0d66031), ``signoff run signoff/gnss_rre_dac.toml --only rebuilt`` read 21 of 21 equal. The own checks, which ran after sign-off in the same target, all passed but ``make scan-check``, which fails on the stitch share alone, counted with the scan enable tree since a4a68e0, and ``make dac-signoff`` ended with exit status 2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (release run; the last two rows from its rebuild in ``d5``)
     - ``d5``
   * - setup slack, slow corner: ``func``, ``bist``, ``jtag``; ``shift``, ``capture``
     - +0.258 ns
     - +0.312 ns; +0.457 ns
   * - setup slack, typical and fast corners, worst over the modes
     - 
     - +1.175 ns and +1.719 ns
   * - hold slack, fast, typical and slow corners, worst over the modes
     - +0.052 ns at the fast corner
     - +0.050, +0.103 and +0.170 ns
   * - power over the workload's window
     - 79.32 mW
     - 79.48 mW: clock network 22.44, flip-flops 21.57, combinational 17.13, macros 18.33 mW
   * - frozen check
     - 
     - ports, pins, pin order, outline, placement (121 listed removals), TopVia2 and TopMetal2: 0 changes; 391 cells added, 121 removed, 3 resized, 0 moved, 1,310 nets rerouted
   * - ``clk_sample`` registers, ``make dac-clock-figures`` with the 5% late derate, slow corner: mean, earliest to latest, skew
     - 2.728 ns, 2.175 to 3.550 ns, 1.375 ns (7,998 registers)
     - 2.736 ns, 2.180 to 3.559 ns, 1.379 ns (8,000 registers)
   * - same, fast corner
     - 0.836 ns skew
     - 1.241 ns, 0.979 to 1.817 ns, 0.839 ns
   * - ``apb_pclk`` and ``jtag_tck`` skew, slow corner
     - 
     - 0.375 ns and 0.412 ns
   * - port skew by sign-off, functional modes, slow corner: ``clk_sample``, ``apb_pclk``, ``jtag_tck``
     - 0.112, 0.064 and 0.175 ns
     - 0.109, 0.064 and 0.173 ns
   * - scan chains
     - 702 flops each
     - 703 in chains 0 and 3, 702 in the others, 1,191 lockups; shift 12 chains passing, capture 24,574 bits compared with no mismatch
   * - stitch share, chain links and scan enable tree
     - 7.61%: 2.93% and 4.68% (1,499 nets, 210,935 um)
     - 7.51%: 2.90% (scan-only 0.76%, added 2.13%) and 4.62% (1,500 nets, 210,984 um)
   * - scan enable tree, largest delay to a scan enable pin, slow and fast corners
     - 7.239 and 2.542 ns
     - 7.269 and 2.554 ns, both at the test enable of ``u_resampler.gen_band[0].gen_section[1].u_section_gate``; the largest at a scan flip-flop's SCE is 6.149 ns slow and 2.245 ns fast
   * - utilization by the plan
     - 55.87%
     - 55.93%
   * - BIST power over the workload's
     - 0.951
     - 0.950 (75.50 mW)
   * - tap currents, VDD and VSS; largest stub, workload and BIST run
     - 66.09 and 66.10 mA
     - 66.23 and 66.23 mA, each 0.0% from its rail; 16.13 mA and 16.49 mA (VSS, north edge), 3.36 and 3.44 mA per um
   * - static IR drop, VSS and VDD, workload and BIST run
     - 0.62% and 0.56%
     - 0.622% and 0.565%; 0.535% and 0.500%
