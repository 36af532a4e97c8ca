=======================
gnss_rre design review
=======================

The plan was reviewed against the requirements before design work started, and each fault was shown by a concrete case worked through the plan. The plan was fixed, and the fixed plan was reviewed again in the same way. Every fix below is part of *gnss_rre specification* and *gnss_rre interface*. The last column names the testbench run (``tb/gnss_rre_tb.sv``) or the flow run that covers the case, and "not built yet" marks a run that does not exist yet.

Severity is one of: blocks function, blocks sign-off, blocks the floorplan, costs a redesign, minor.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Record and replay shared one slot counter. A ``replay_start`` taken on a band 1 cycle while recording forced the counter to 0 on band 2, and every sample recorded after it was filed under the wrong band.
     - blocks function
     - Separate record and replay slot counters. The strobe restarts only the replay counter.
     - ``test=record_control`` (strobe at each of the four record slot phases)
   * - DR-02
     - The TAP's falling-edge flip-flops sat inside rising-edge chains. A rising, falling, rising hop shifts one bit fewer than the chain has cells, so the flush pattern failed and the chain lengths did not balance.
     - blocks sign-off
     - Falling-edge flip-flops are stitched at the head of their chain, and the chain definition gives each cell's edge.
     - ``make scan-shift``, the flush of every chain of the final netlist (run ``r2``: 12 chains pass)
   * - DR-03
     - An absolute 20 ns JTAG output budget in ``shift`` and ``capture`` (40 ns TCK) left TDO, launched at the falling edge, 40 - 20 - 20 - 1.2 = -1.2 ns before any cell delay.
     - blocks sign-off
     - JTAG budgets are a share of the TCK period, 40%.
     - sign-off timing in ``shift`` and ``capture`` (run ``r2``: setup +0.392 ns at the slow corner in both, ``jtag_tdo`` met)
   * - DR-04
     - BIST could start while record or replay ran. With the BIST select high every functional access is lost, so a running replay played zeroed macros, and a select change beside an access broke the datasheet rule. Starts from TAP and APB had no stated outcome.
     - blocks function
     - One request register, first start wins. A start is accepted only with record disabled and replay idle, otherwise refused and flagged. The collar keeps both enables low in the cycle before and after each select change, checked by a wrapper assertion. Streams refuse transfers and coefficient writes fail during BIST, and the end returns every bank and marks the coefficients invalid.
     - ``test=bist`` (start refused during traffic, starts in one cycle, replay after BIST without coefficient reload stays idle), wrapper assertion in every run
   * - DR-05
     - Replay had no way back from running, and a band that resumed late after an underrun lost its time alignment. Record handed over only full banks, so up to 1008 words stayed behind at the end of a recording.
     - blocks function
     - Replay states idle, armed and running, and a stop or any underrun ends the run for all bands at one round. Clearing the record enable closes the bank at the next round boundary with ``tlast`` and a readable word count.
     - ``test=workload`` (stop and restart with identical latency), ``test=replay_control`` (underrun, stop), ``test=record_control`` (record stop with a part-filled bank)
   * - DR-06
     - The Liberty times ``A_DOUT`` only from ``A_CLK`` and has no check on ``A_BIST_EN``. A BIST clock on its own branch left the at-speed BIST read untimed, and the select was never timed.
     - costs a redesign
     - ``A_BIST_CLK`` on the ``A_CLK`` net (``B_BIST_CLK`` on ``B_CLK``), and ``set_max_delay`` of one period on the select nets in every mode.
     - sign-off timing of the select bounds in every mode and the gate-level BIST runs of all 15 macros (run ``r2``); no separate report of the clock pins
   * - DR-07
     - A step or NCO increment written over APB in two halves tore a running band. A step crossing 1.0 ran 1.56% slow between the two writes, which left a lasting slip that depends on software timing, and bands changed at different outputs.
     - costs a redesign
     - Shadow registers and an apply command that loads every band at the start of one slot round.
     - ``test=apply`` (step crossing 1.0 and increment sign change mid-replay, against the model)
   * - DR-08
     - An exponent above 6 from the host overflowed the decoder's 12-bit shift and flipped the sign of full-scale samples.
     - minor
     - Saturation to 12 bits and a sticky format flag.
     - ``test=format`` (exponents 7 to 15)
   * - DR-09
     - March C- on all 15 macros at once drew about twice the power of the record and replay workload that sizes the grid.
     - costs a redesign
     - BIST runs in three groups (record banks and aligner, replay bands 0 and 1 with the coefficients, replay bands 2 and 3).
     - *BIST power against the workload* in the run records (run ``r1``: 1.048 times the workload's power, a listed miss)
   * - DR-10
     - ``rpl_axis_tready`` could not depend on the same beat's ``tdest``, because 4.4 ns in and 4.4 ns out exceed the 8.18 ns left after uncertainty. A beat for a band with no free bank had nowhere to go.
     - minor
     - Skid buffers on both streams, and the head-of-line blocking of the replay stream is stated in the interface.
     - ``test=replay_control`` (head-of-line blocking)
   * - DR-11
     - A two-flop synchronizer on ``jtag_trst_n`` made the TAP miss the first two TMS values after release, so an IDCODE read started at once returned nothing.
     - minor
     - ``jtag_trst_n`` resets the TAP directly and is timed against TCK.
     - ``test=jtag`` (TRST released one TCK edge before TMS 0)
   * - DR-12
     - The towers were 1941 um tall in a 1940 um die, and tower B ended 28 um short of the keep-out, which a smaller measured cell area would have crossed. Sign-off's utilization counts the whole core and the plan the core less the keep-out.
     - blocks the floorplan
     - Spine heights in whole rows from the core height, channel widths bounded so that tower B stays west of the keep-out, both utilization figures reported.
     - CI floorplan check ``scripts/check_floorplan.py`` (macros inside the core and outside the keep-out, utilization by the plan's definition beside the whole-core figure)
   * - DR-13
     - The west channel held about 0.52 mm2 of logic in 0.83 mm2 (62%) against a die average of 21%.
     - costs a redesign
     - West channel widened to 500 um and centre narrowed to 230 um. Decoder block registers may sit beside their band's macros with a pipelined transport inside the latency budget.
     - layout picture of run ``final`` (``doc/figures/placed.png``) and the record *Placement on the plan's die and on the measured outline*; no density map yet
   * - DR-14
     - At the slow corner the macros' input hold reaches 1.03 ns, so with an ordinary tree about 2,200 macro inputs missed hold by some 0.6 ns and needed thousands of delay cells.
     - minor
     - A clock advance of about 0.7 ns at each macro over its spine registers, and hold repaired at the slow and the fast corner.
     - *Clock tree* and *r2* run records (run ``r2``: leads 0.65 to 0.75 ns, hold -0.432 ns on 455 endpoints after the tree and +0.050 ns with 48 hold buffers; macro input hold met at sign-off)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - Record is disabled and its last bank has been handed over, but the host has taken only part of it. A BIST start now meets the plan's conditions (record disabled, replay idle), March C- overwrites the bank, and the host reads zeros for the rest of the recording.
     - blocks function
     - A start is accepted only when the encoder, both record banks and the output stage are empty and record is disabled. Record enable is refused during BIST, and replay is held in idle.
     - ``test=bist`` (start refused while data waits)
   * - SR-2
     - Band 0 underruns while the host is in the middle of a band 2 transfer. The flush returns the banks, but the beat held in the skid buffer and the rest of the old transfer land in bank 0 of band 2 and become the start of the next run's data.
     - blocks function
     - Stop, underrun, BIST and sample reset flush the skid buffer and the input register. Beats are discarded until software sets ``RPL_CTRL.load_enable``, and the enable is taken with each beat at the port.
     - ``test=replay_control`` (flush of old beats, load enable)
   * - SR-3
     - Software corrects a band's code Doppler during a run and issues apply. If apply also loaded the initial phases, the timing accumulator and the NCO phase would jump back to their start values and the replayed signal would break at that output.
     - blocks function
     - Apply changes only the steps and the NCO increments. Initial phases are loaded only at ``replay_start``.
     - ``test=apply``
   * - SR-4
     - The host sends ahead for band 1 until both its banks are with the datapath, then starts a third. The beat waits in the skid buffer and holds ``rpl_axis_tready`` low for every band, so band 0's next bank cannot arrive and band 0 underruns before band 1 releases a bank. The host had no way to see this coming.
     - blocks function
     - The free-bank count of each band is readable in ``RPL_STATUS``. The host starts a bank only for a band with a free bank and serves the band nearest to underrun first.
     - ``test=replay_control`` (head-of-line blocking)
   * - SR-5
     - In ``capture`` one tester waveform pulsed all three clock ports together. The three trees have very different insertion delays, so every capture path between domains relied on zero skew between the clock ports and could capture the wrong value on the tester.
     - blocks sign-off
     - In capture only one of the three clocks is pulsed in each capture cycle, and the chain definition handed to pattern generation states this. The capture timing checks between the domains stay.
     - sign-off timing in ``capture`` (run ``r2``: setup +0.392 ns, hold +0.028 ns at the fast corner) and the chain definition written by ``make views``
   * - SR-6
     - The keep-out blocked placement and signal routing, but the TopMetal2 supply straps ran across it to the north edge, so the PLL area held block metal and the IR drop was computed on straps that cannot stay.
     - blocks the floorplan
     - Supply shapes on every layer, TopMetal2 included, are excluded from the keep-out and end at its boundary with legal spacing. IR drop is measured on that grid.
     - ``scripts/check_floorplan.py`` (no supply shape in the keep-out on any layer); static IR drop on the final layout (run ``r2``: 0.63% at 109.4 mW)

Review of the closure changes
=============================

The changes made for closure (the coefficient map, the keep-out in the abstract, the pre-route estimate and the ``rec_axis_tready`` path) were read against the requirements and the design as built.

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - The coefficient macros held taps 0 to 3 and 4 to 7, so at ``TAPS`` = 4 the second macro held only zeros that nothing read. Splitting the taps into halves by ``TAPS`` instead would give each tap a place that depends on ``TAPS``: at ``TAPS`` = 4, software that loads all eight taps of a phase, with zeros above ``TAPS``, would overwrite taps 2 and 3 with the zeros of taps 6 and 7.
     - blocks function
     - Tap t lies in macro t mod 2 at bits [12 x floor(t/2) +: 12] for every ``TAPS`` value, and both macros are read at one address.
     - ``test=coef_map`` (all eight taps of every phase written, nonzero above ``TAPS``, DAC output against the model)
   * - DR-16
     - A corner left empty in the abstract is no notch, because the SIZE rectangle still covers the keep-out and the PLL placed there overlaps the block in the chip's placement check. The rows also ended at the notch edge, so fill N-well came closer to the PLL's wells than the N-well spacing.
     - blocks integration
     - Overlap-layer rectangles draw the L-shaped outline, and rows and fill end at least the N-well spacing short of the notch.
     - ``scripts/check_abstract.py`` in ``make views`` with its faulty abstracts (``make views-abstract-cases``), and the row-end rules of ``scripts/check_floorplan.py`` with its long-row case
   * - DR-17
     - An estimate raised until it is no kinder than routed wire for setup is kinder for hold. A macro input at the slow corner needs about 0.58 ns of data delay at a 0.5 ns clock lead, and added estimated wire delay hides exactly these misses (run ``r1``: the flow repaired hold to +0.05 ns, sign-off found -0.196 ns on 17 ``A_REN`` pins).
     - blocks sign-off
     - Setup, slew and capacitance are repaired on the raised estimate, and hold on parasitics no larger than the extraction, with a margin on macro inputs.
     - the section *Wire estimate against extraction* of the correlation record, and sign-off's hold on the macro inputs of the next full run, not run yet
   * - DR-18
     - A register on ``rec_axis_tready`` breaks the stream. The host takes word W0 at edge k, the block still shows W0 in the next cycle, and the host takes it again at edge k+1, with ``tlast`` twice at a bank's end. The input also reaches the FIFO's write enables, pointers, count and credit in the same cycle.
     - blocks function
     - ``rec_axis_tready`` acts in its own cycle but drives only a final select on the output and FIFO registers, whose other inputs are computed a cycle ahead, through a buffer tree of its own beside the east pins.
     - sign-off setup on every endpoint of the port in the next full run, not run yet; ``test=record_control`` back-pressure cases unchanged, and the equivalence proof in *RTL freeze and the frozen die*

Review of the hand-off of release 1.0
=====================================

The hand-off set of release 1.0 was read as a chip team takes it, and release 1.0 was rebuilt from a clean checkout. Four faults were found, and release 1.1 fixes them.

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-14
     - Half of the supply taps cannot be reached. The abstract's ``VDD`` taps on the south edge are 4.8 um squares on the inner strap (506.96 to 511.76 um by 38.94 to 43.74 um), behind the ``VSS`` strap at y = 28.94 to 33.74 um that runs the whole width. A chip TopMetal2 line from the edge to such a tap crosses ``VSS``, and TopMetal2 is the top layer. The ``VSS`` taps on the north edge sit behind ``VDD`` in the same way.
     - blocks integration
     - Each tap becomes a TopMetal2 stub from its strap to the die edge, made by a metal-only ECO on release 1.0's layout (RV-14 to RV-17 are the faults, DR-19 to DR-22 the review of the fix).
     - ``signoff/gnss_rre_taps.toml`` on the ECO's layout, and the ECO's abstract check
   * - RV-15
     - The hand-off constraints need the sign-off tool. ``views/ports.tcl`` sources the tool's ``sdc.tcl``, and every mode's SDC takes its port budgets from that file's ``at_mean_arrival``, which a chip team's STA does not have.
     - blocks integration
     - The hand-off SDC of each mode is written as plain SDC by ``scripts/views_sdc.tcl``, with every port delay's reference register resolved and every exception's reason as a comment. ``constraints/`` keeps the helper for sign-off.
     - ``make sdc-check``, which times each mode and corner in OpenSTA from the views alone against sign-off's slack, and fails on release 1.0's SDCs (``make sdc-check-cases``)
   * - RV-16
     - ``make signoff`` as typed fails from a clean checkout. With the default ``VIEWS_BEFORE_SIGNOFF=0`` sign-off's ``rebuilt`` check found no ``build/gnss_rre/views/gnss_rre.lef``, while the release notes gave ``make signoff`` as the command that passed.
     - blocks sign-off
     - ``make signoff`` always builds the hand-off views of the layout it signs off before the whole run, and takes no variable.
     - ``make signoff`` with no variables from a clean checkout of the release commit, SIGNOFF PASS for both configurations (*Release 1.1 run*)
   * - RV-17
     - The checksums of the hand-off GDS and SPEF cannot be reproduced, because both files carry the time they were written (the GDS library's and structures' time stamps, the SPEF's ``*DATE`` line). The mutant figures moved from 93.3% and 95% to 96.7% and 100% between two runs of the same commit, because the equivalence proofs of two survivors end at their time limit.
     - minor
     - The hand-off copies of the GDS and the SPEF carry a fixed date (``scripts/fixed_date.py``), and the release notes give the checksums of those copies. The README gives the range of the mutant figures seen and says that they depend on the proof time limit.
     - two builds of the tap ECO's layout give equal GDS and SPEF copies (*Release 1.1 run*, section Rebuilt files)

Review of the tap access change
===============================

The change that makes every supply tap reachable from its die edge was read against the requirements, the grid script and the abstract of release 1.0. The fixes below are part of the change as built, which the specification's section Power describes.

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - The grid makes every TopMetal2 strap a block pin over its whole length. Opening the ``VSS`` strap on the south edge around a ``VDD`` stub cuts the wire but leaves the ``VSS`` pin across the opening over the stub, so sign-off's trace finds a ``VDD`` to ``VSS`` short at every position. If the pins are split with the straps instead, every piece is a pin of its own and the grid check counts it fed whatever lies beneath.
     - blocks sign-off
     - The ECO removes every ``VDD`` and ``VSS`` block pin and creates ten, one per stub from the die edge to its strap. Sign-off's feed points move to the stub ends, and the ``[frozen]`` table excepts the supply nets with the reason.
     - sign-off ``routing``, ``grid`` and ``ir`` on the ECO's layout
   * - DR-20
     - Release 1.0's abstract writer and its check place each tap as a square on the rail's strap nearest the edge at W/6, W/2, 5W/6, W/5 and 3W/5. Under the new taps the writer would ship the unreachable squares again, and the check would refuse every inner stub as off the outermost strap.
     - blocks integration
     - The ECO has its own abstract writer (``eco/views_lef.tcl``), which takes the database's own supply pins, and its own abstract check (``scripts/check_abstract.py --taps stubs``): each stub touches its die edge and its own strap, no other shape or net's TopMetal2 lies within the layer's spacing, and each holds one feed point.
     - ``make views-taps`` on the ECO's layout, and ``make views-abstract-taps-cases``, which fails on release 1.0's abstract
   * - DR-21
     - With the two stubs of a position 20 um apart, a stub or an opening can land on the other rail's TopMetal1 via array (the north centre ``VSS`` stub 10 um east of 1833.48 um sits over ``VDD``'s vias at 1837 to 1843 um), the opening's edge can cut a via array and break the TopVia2 enclosure, or a tap can end 60 um along the strap from its nearest crossing.
     - blocks sign-off
     - Each stub is centred on its own rail's strap of the nearest TopMetal1 pair, the two 10 um apart, so it runs over its own TopMetal1 with TopVia2 to it, and the opening lies over the inner rail's TopMetal1, which the outer strap has no via to. ``eco/taps.tcl`` stops if an opening meets a via or TopMetal1 of the outer rail.
     - the kit's DRC deck and LVS on the ECO's GDS
   * - DR-22
     - ``make bist-power`` ran on release 1.0's configuration, so the BIST run's IR drop would stay on the old layout and feed points.
     - minor
     - The BIST power and IR run follows the configuration it is given, and ``make signoff`` gives it the ECO's.
     - the BIST run of the release 1.1 run

Review of release 1.1
=====================

Release 1.1 was read as a chip team takes it, from its release run and its hand-off. Three faults were found, and release 2.0 fixes them.

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-18
     - The release run was not one run. The stages of release 1.1 were built by ``make eco`` in a clone of dae337c and then found up to date by content in the clean checkout of 483ce12, so the time the README gives is the sum of two runs in two checkouts.
     - minor
     - The release run of release 2.0 is one ``make signoff`` in a clean checkout of the release commit with an empty ``build/`` link, and the README gives its time.
     - the release run of release 2.0 (*Release 2.0 run*): one ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of 1484942 with ``build/`` an empty link, 262 minutes at 8 threads, SIGNOFF PASS with every own check passing, then ``signoff run signoff/gnss_rre.toml --release`` in the same checkout
   * - RV-19
     - The clock tree is repaired after routing, not built. The port subtrees on the west edge reach the clock mean only through the ECO round's re-tap (the replay start register 0.58 ns late in ``r4``), because every tree net within 700 um of them comes 0.2 ns or more late. Hold ended at +0.007 ns, under the second round's own 0.05 ns margin, with 2.8 to 3.0 ns of insertion delay and 0.8 to 0.9 ns of skew over the registers on ``r1`` and ``r2``.
     - blocks sign-off
     - The tree is built at its stage for the gated design, with every port subtree balanced there, and the ECO round's re-tap stays as a guard that should move nothing. Insertion delay, skew over all registers and port skew per clock are reported at the tree stage, on the routed layout before any ECO round, and at sign-off.
     - ``make clock-figures`` at the tree stage of ``r10`` (*Third gated pass, run r10*: 3.39 ns mean insertion, 1.26 ns skew, functional ports within 0.24 ns), and sign-off's reading of ``r10``'s routed layout before any ECO round (port skew met in every mode, 0.376 ns in the functional ones), the whole run ``r11`` on those stages (*First whole run of the gated layout, run r11*), whose re-tap still moved the DAC port subtree (0.373 ns late on the extraction against its 0.25 ns) and whose sign-off read 2.55 ns latency, 1.71 ns skew and 0.419 ns port skew, and the whole run ``r13`` (*The stitch changes of e809aff in a full run, run r13*): 3.248 ns mean insertion and 1.230 ns skew at the tree stage, every functional port interface before the register mean on the routed layout before any ECO round (worst offset 0.167 ns), a re-tap that moved nothing in either round, and port skew at sign-off of 0.112, 0.064 and 0.175 ns on ``clk_sample``, ``apb_pclk`` and ``jtag_tck``. The skew over all ``clk_sample`` registers stays at 1.2 to 1.4 ns, above release 1.1's 0.8 to 0.9 ns, and is open
   * - RV-20
     - The current in the supply stubs is not stated. The largest stub carries 25.4 mA in the BIST run and 23.6 mA at the workload through 4.8 um of TopMetal2, and the integration notes give no current density against the kit's rule.
     - minor
     - The integration notes give each stub's current per um of width against the kit's DC current density for TopMetal2 (16 mA per um for 11 years at 105 C in the process specification, equal to the technology LEF's figure), and say that the specification gives no rule at 125 C.
     - *gnss_rre integration notes*, section Power taps, from release 1.1's tap currents and from run ``r13``'s (3.35 mA per um at the workload, 3.43 in the BIST run)

Review of the power recovery
============================

The power recovery of release 2.0 (*gnss_rre specification*, section Clock gating) was read against the requirements, the rest of the plan and the block as built. The fixes below are part of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-23
     - With the stubs drawn at the grid stage but the main views step unchanged, the abstract writer places release 1.0's squares again (south ``VDD`` at 509.36 um on the inner strap behind ``VSS``), and ``signoff/gnss_rre.toml`` still feeds the IR run at those squares, while release 1.1's stubs stand at 490.08 and 480.08 um. The abstract is then neither reachable nor a drop-in, and the tap ECO's ``[frozen]`` configuration cannot sign off a regated netlist.
     - blocks integration
     - The grid stage draws release 1.1's ten stubs (``flow/gnss_rre/taps.tcl``), release 1.1's views step and stub abstract check become the main flow's, sign-off's feed points are the stub ends, and neither the tap ECO nor its configuration is run.
     - ``scripts/compare_supply.py`` on the gated floorplan against release 1.1's layout (all 1,551 TopMetal2, 9,154 TopVia2 and 10 pin shapes equal), the floorplan check on ``r10``'s placed database (pins and stubs as in release 1.1), and ``make abstract-compare`` (pin by pin against release 1.1's abstract, failing on a copy with one pin moved) on ``r11``'s and ``r13``'s abstracts, 6 of 6 each; ``r13``'s IR run fed at the stub ends (0.62% and 0.56%)
   * - DR-24
     - Port registers of the buffer manager (record output data, valid and last, the ``rec_axis_tready`` and replay skid registers) load at word rate and were candidates. Once gated, the tree stage's port leaf step skips them, and their spreads on the tree builder's leaves were 0.707, 0.866 and 0.522 ns at the slow corner in ``r2``, against the 0.5 ns port skew limit. The tree stage alone also left the replay start register 0.58 ns late in ``r4``.
     - blocks sign-off
     - Every port register keeps its feedback mux. The ECO round's re-tap of late port subtrees stays as a guard until a tree-stage run shows every port within the limit on extraction.
     - the port leaf step of ``r7``, which left the record FIFO behind its gates and so moved it back to the free clock, the port spread of ``r10``'s tree stage, port skew at sign-off of ``r11`` (0.153 ns on ``clk_sample``, 0.419 ns on ``apb_pclk``), and ``r13``, whose re-tap moved nothing and whose sign-off read 0.112 ns on ``clk_sample`` and 0.064 ns on ``apb_pclk``
   * - DR-25
     - Removing about 2,600 feedback muxes takes 25,000 to 47,000 um2 of cells, and the gates add back about 31 um2 each, so the floorplan check's 52 +- 0.5 points (51.94% today) fails on release 2.0, while the outline is fixed for the drop-in.
     - blocks sign-off
     - The 52% is release 1.0's figure at RTL freeze. Release 2.0's floorplan check holds the die, the keep-out, the macros and the pins to release 1.1's (``scripts/floorplan_release.py``) and reports the utilization that results.
     - ``make floorplan-check`` on ``r10``'s and ``r13``'s placed databases (35 of 35 each; ``r13``: 52.97% by the plan at placement), and ``make floorplan-release-cases``, which fails on a moved macro, pin or stub

Review of the DAC format ECO
============================

The functional ECO of release 2.1 (*gnss_rre specification*, section DAC format ECO) was read against the requirements, the rest of the plan and the figures of release 2.0. The plan was fixed as below before the ECO was written.

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-26
     - The two field registers sit next to the same loads, and each chain runs through one strip of about 255 um, so "the chain that passes nearest" is one chain for both. It would hold 704 flops against 702 in the other eleven, two flops apart against the one-flop limit.
     - blocks sign-off
     - The registers join two different chains, the nearest and the nearest other one, each between the two chain neighbours that give the shortest detour, so that they add as little as possible to the stitch wire, of which the chain links alone were 2.93% of the routed wire on release 2.0's layout.
     - ``eco/dac_eco.tcl`` on release 2.0's layout, and the scan check and the shift and capture simulations on the final netlist of run ``d2`` (*DAC format ECO on release 2.0's layout, runs d1 to d5*): chains 3 and 0 with 703 flops and ten with 702, detours of 101.1 and 4.9 um, chain links 2.90% of the routed wire. The release run (*Release 2.1 run*) reads 2.89% in the chain links and 7.51% with the scan enable tree, a miss
   * - DR-27
     - The ECO's start needs release 2.0's stages and both timing rounds (194 minutes), and its own round, views, sign-off beside the BIST run and own checks add about 96 minutes. With release 2.0's own views, sign-off and checks left in ``make signoff`` the run exceeds a 5.5 hour window before the ECO begins.
     - blocks the release
     - ``make signoff`` of release 2.1 takes release 2.0 only to its digest check (``make release-2-0-digests``), and the patched copy is synthesized beside that rebuild at 4 threads.
     - run ``d2``: release 2.0's stages and rounds in 179 minutes, 13 of 13 digests equal, and the whole ``make signoff`` in 308 minutes. The release run (*Release 2.1 run*) ran ``make eco`` in 326 minutes beside two other runs and then ``make signoff`` in 259 minutes in the same clone, 13 of 13 digests equal. The digest check fails on a changed digest
   * - DR-28
     - The locked register test writes 0xFFFF_FEFF to ``RPL_CTRL``, which sets both new fields until the next write. A DAC check in that window against an unpatched reference fails every sample.
     - minor
     - The patched bench's reference applies both fields to every sample, and the patch changes the readback expectations that the fields overturn.
     - ``make dac-bench`` (12 runs pass on the patched copy) and ``make dac-bench-old``, which passes only when the patched bench fails on release 2.0's RTL in its format checks and readback alone
   * - DR-29
     - Writes are not posted. The bridge completes a write 40 to 60 ns after the register file has taken it, so the first sample in the new format leaves before the write completes, and a window counted from completion is negative.
     - minor
     - The interface counts the window from the first cycle of the write's setup phase.
     - ``test=dac_format`` of the patched bench: 24 format changes during one run, first new sample 7 to 10 edges after the setup edge, no sample in two formats (*gnss_rre interface*, section DAC output format)
   * - DR-30
     - The section gave the replay latency as 11 cycles while the plan's latency table totals 13, so a number written from the section would disagree with another part of the plan.
     - minor
     - The section names release 2.0's measured replay latency and gives no number of its own.
     - the bench's latency figure, 11 in every run and in each of the four formats (``make dac-bench``)

Review of the band enable mend
==============================

Release 2.1's ECO also carries the mend of the band enables in force (*gnss_rre specification*, section DAC format ECO). It was read against the interface's replay rules and the pipeline between the slot counter and the DAC output register before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-31
     - With every band enabled, a run in which ``band_enable`` is written to 0 and which is then stopped ends at a round boundary, replay flushes and arms again on the coefficients alone two cycles later, latching 0. The stopped run's samples still between the tag stages and the DAC output register, about seven up to the final band 3 sample, leave with ``dac_valid`` 1 and zero data. The same happens when the write is made in armed.
     - blocks function
     - Replay arms only when no valid sample is left in the tag, FIR output, rotate and sum stages. The mask then changes only after the last sample of the run has passed the DAC output register's input, with no register added and no change to latency or throughput.
     - the band enable checks after a stop in ``test=dac_format`` of the patched bench (ten cases, the write in armed and in the run): they pass with the mend, fail on release 2.0's RTL with 60 zeroed samples (``make dac-bench-old``) and catch the mend's condition removed, the tag stages left out of it and the sum stage left out of it (``make dac-mutants``, 18 of 18). Leaving out the FIR output or the rotate stage alone is not among the mutants, since by reasoning it changes no output: a run's samples fill whole rounds of consecutive cycles, so while the run's last sample is in one of those stages the sample before it is in the next stage, up to the sum stage

Review of release 2.0
=====================

Release 2.0 was read as a chip team takes it, from its release run and its hand-off. Release 2.1 answers the four findings below where its ECO can.

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-21
     - ``clk_sample`` skew over all registers is 1.375 ns at the slow corner after the ECO rounds (1.427 ns routed before them), against 0.8 to 0.9 ns in release 1.1, because the gated subtrees reach their registers up to 0.8 ns after the mean.
     - minor
     - None in release 2.1, whose ECO keeps the tree. The ECO must not make it worse, so its insertion delay, skew over all registers and port skew per clock are reported beside release 2.0's (``make dac-clock-figures``).
     - ``make dac-clock-figures`` on run ``d2``'s layout: ``clk_sample`` mean 2.733 ns and skew 1.378 ns at the slow corner against release 2.0's 2.728 and 1.375 ns, sign-off 2.595 and 1.396 ns against 2.589 and 1.391 ns. On the release run's layout 2.737 ns and 1.380 ns (*Release 2.1 run*)
   * - RV-22
     - ``scan_en`` into the 142 gates' test enables is a chain of ``sg13g2_buf_1`` that misses by up to 5.4 ns at the tree stage before its repair.
     - minor
     - None in release 2.1, which keeps the placement. It stays open for a later re-layout and is listed with its figure in the README and the release notes.
     - open
   * - RV-23
     - The README had grown to about 17,000 characters with the full command reference and history.
     - minor
     - The README keeps its opening, picture, status with each release's commit and build, targets table and main make targets, and the command reference moves to *gnss_rre flow*.
     - the README at 8,998 characters and *gnss_rre flow*
   * - RV-24
     - The clock-figures script loads both corners in one session, and its slow-corner register mean reads 0.14 ns later than sign-off's single-corner figure.
     - minor
     - The script runs one session per corner. On release 2.0's final layout its figures are unchanged, and the remaining 0.130 ns over the same flip-flops is the 5% late derate that the script's latest arrival carries. Sign-off's 2.589 ns also counts the lockup latches.
     - *Clock figures of release 2.0 at one corner per session*, on release 2.0's final layout and sign-off's extraction
