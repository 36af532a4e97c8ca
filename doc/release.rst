=================
gnss_rre releases
=================

Release 2.1
===========

:version: 2.1
:release commit: 943e5e4, the release run's clone after its views and ``runs/signoff.csv`` row were committed; its flow inputs are those of 0d66031
:layout: the release run's own build from an empty build folder: release 2.0's stages rebuilt to their 13 digests, then the ECO of release 2.1 and its three timing rounds (*Release 2.1 run*)
:verdicts: ``make signoff``: SIGNOFF FAIL for ``gnss_rre-dac`` on ``rebuilt`` alone, against run ``d5``'s views committed then, and every own check passed but the stitch share; ``signoff run signoff/gnss_rre_dac.toml --release`` with the run's views: SIGNOFF PASS
:status: not signed off, because the stitch share misses the specification's 3% (see Open items)

Release 2.1 is release 2.0 with two DAC format fields in ``RPL_CTRL`` (``dac_offset_binary``, bit 9, and ``dac_swap_iq``, bit 10) and with replay armed only once the run before has presented its last sample on the DAC outputs. Both are one ECO on release 2.0's routed database: the ports, pins and their order, outline and keep-out, placement of every release 2.0 cell that stays, the clock tree and the supply's TopVia2 and TopMetal2 are release 2.0's, as the frozen check of ``signoff/gnss_rre_dac.toml`` holds. *gnss_rre integration notes*, section Swapping release 2.0 for release 2.1, says what a chip team must redo.

.. list-table::
   :header-rows: 1

   * - finding on release 2.0
     - change in release 2.1
   * - the DAC outputs carry two's complement samples, I on ``dac_i`` and Q on ``dac_q``, in no other format
     - ``RPL_CTRL.dac_offset_binary`` gives offset binary and ``RPL_CTRL.dac_swap_iq`` swaps I and Q, both applied at the DAC output register after band zeroing (*gnss_rre interface*, section DAC output format)
   * - after a stop, replay could arm again while the stopped run's last samples were still in the pipeline, and with the new band enables clear those samples left as zeros
     - replay arms only when no sample of the run before is in the tag stages, the filter output, the rotate stage or the sum stage, so the mask at the DAC output register changes only after the run's last sample
   * - no check timed the scan enable tree, and the stitch share left that tree out
     - ``make scan-enable-timing`` times the tree on the final layout against the tester's settle time of 20 ns, and ``make scan-check`` counts the tree in the stitch share, which is then missed (see Open items)

How it was built
----------------

The release run built release 2.1 in one clean clone with ``build/`` a link to an empty folder, at 8 threads, over two sessions (*Release 2.1 run*):

1. ``make eco`` from aff8305 built release 2.0's stages, its two timing ECO rounds and its hand-off layout (2026-12-30, 326 minutes with two other runs on the machine).
2. The clone was brought to 0d66031, which changes none of release 2.0's flow inputs, and ``make signoff SIGNOFF_FLAGS=--record`` ran with no other variable: release 2.0's stages found unchanged by content and equal to release 2.0's 13 digests, the ECO step (60 minutes), three timing rounds (52 minutes; the second and third kept the first's layout), the final files and views (18 minutes), the whole ``signoff run`` of ``signoff/gnss_rre_dac.toml`` beside the BIST power run and the own checks (125 minutes); 259 minutes in all, exit status 2.
3. ``make dac-views-commit`` copied the run's views into ``views/`` and the run's row of ``runs/signoff.csv`` was committed; then ``signoff run signoff/gnss_rre_dac.toml --release -j 12`` in the same clone.
4. ``make dac-views-release`` and ``make dac-views-notes`` wrote the file table below and the model check table of the integration notes from the run's hand-off folder.

The layout differs from run ``d5``'s in its first timing round, which buffered ``u_regfile.last_count_q[10]`` in addition; ``d5``'s views were committed when ``make signoff`` ran, so its rebuilt check read 2 of 21 equal.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - checks
   * - ``make signoff``, whole run of ``signoff/gnss_rre_dac.toml``
     - SIGNOFF FAIL
     - 29 passed; failed: rebuilt, against run ``d5``'s committed views (2 of 21 equal); not applicable: lock (the clean clone has no locked copy beside it; ``signoff lock`` passes in the project's checkout and in CI), levels, faults, record (written with ``--record``)
   * - ``make signoff``, own checks
     - fail on the stitch share only
     - floorplan against release 1.1 (35 of 35), utilization, TopMetal2 spacing, four-state reset, scan check (27 of 28: the stitch share 7.51% against 3%), scan shift (12 chains), scan capture (24,574 bits, no mismatch), scan enable timing (7.270 ns slow, 2.554 ns fast, against 20 ns), BIST power 0.950 of the workload's, hand-off constraints (15 of 15 equal to sign-off), tap currents, abstract against release 1.1's (6 of 6), clock figures
   * - ``signoff run signoff/gnss_rre_dac.toml --release``, after the views were committed
     - SIGNOFF PASS
     - 31 passed in 34 minutes, the rebuilt (21 files) and record (26 figures of ``runs/signoff.csv``) checks among them, coverage and mutants by the design's own bench alone (100% of lines, 99.9% of branches, 93.3% of 30 and 95.0% of 20 mutants), and DRC clean on the rules that a release of over 10,000 cells takes from the kit's deck (the whole run ran 862); not applicable: lock (as above), levels, faults

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 2.0
     - release 2.1
   * - record and replay throughput
     - 1.0 sample per cycle
     - 1.0
     - 1.0
   * - replay start to first DAC sample
     - at most 18 cycles, identical every run
     - 11 in every replaying run
     - 11 in every replaying run
   * - bench runs
     - all pass
     - 16 of 16 items, with the locked bench unchanged
     - 17 of 17 items of the bench with the ECO's patch, which adds the DAC format run and its band enable cases; on release 2.0's RTL that run fails (``make dac-bench-old``)
   * - mutants
     - 85% of 30 and 70% of 20 in control logic
     - 93.3% (28 of 30) and 100% (20 of 20) by the locked bench alone
     - 93.3% and 95.0% by the design's own bench alone, which binds at a release; 18 of 18 mutants in the patches' lines (``make dac-mutants``)
   * - coverage
     - 90% of lines and branches
     - 100% and 99.9% by the locked bench alone
     - 100% and 99.9% by the design's own bench alone
   * - gate-level runs
     - every run on both netlists, BIST of all 15 macros, IDCODE and BYPASS
     - 22 of 22 items pass
     - 24 of 24 items pass
   * - power over the workload's window
     - at most 95.0 mW (the project's goal)
     - 79.3 mW
     - 79.5 mW: clock network 22.5, flip-flops 21.6, combinational 17.1, macros 18.3 mW
   * - clock
     - 118.668 MHz (8.4268 ns) on ``clk_sample``
     - met
     - met
   * - setup, every mode and corner
     - met
     - +0.258 ns
     - +0.101 ns (slow corner, ``func``, ``bist``, ``jtag``)
   * - hold, every mode and corner
     - met
     - +0.052 ns
     - +0.050 ns (fast corner)
   * - port skew
     - each port register within 0.5 ns of its clock's register mean (0.6 ns on ``apb_pclk``, 1.5 ns on ``jtag_tck``)
     - 0.112, 0.064 and 0.175 ns
     - 0.108 ns on ``clk_sample``, 0.064 ns on ``apb_pclk``, 0.173 ns on ``jtag_tck`` (slow corner)
   * - clock insertion delay and skew over the registers, ``clk_sample``, slow corner
     - (reported, RV-19)
     - 2.728 ns, 1.375 ns
     - 2.737 ns, 1.380 ns
   * - clock-pin slew, typical corner
     - at most 150 ps
     - 99.7 ps
     - 99.7 ps
   * - slew, capacitance, fanout, port buffers
     - met
     - met (46 of 46 items)
     - met (46 of 46 items)
   * - static IR drop
     - 1.6% per rail at the workload's power
     - 0.62% and 0.56%
     - 0.62% on ``VSS`` and 0.57% on ``VDD``, from the stub ends
   * - DRC and LVS
     - clean
     - clean (862 rules of the kit's deck)
     - clean (862 rules of the kit's deck in the whole run)
   * - hand-off constraints
     - plain SDC, equal to sign-off's slack within 2 ps
     - 15 files, equal
     - 15 files, equal
   * - die, keep-out, macros, pins and stubs
     - release 1.1's
     - equal to release 1.1's
     - equal to release 1.1's; frozen to release 2.0's final layout (0 changes to ports, pins, pin order, outline, placement, TopVia2, TopMetal2)
   * - utilization
     - reported (DR-25)
     - 55.87% by the plan on the final layout
     - 55.93% by the plan on the final layout
   * - scan chains
     - 12, balanced to one flop, stitching under 3% of routed wire
     - 702 flops each; 7.61% with the scan enable tree, a miss
     - 703 flops in chains 0 and 3, 702 in the others, 1,191 lockup latches; 2.89% of routed wire in the chain links and 7.51% with the scan enable tree, a miss (see Open items)
   * - scan enable tree
     - settles within the tester's settle time of 20 ns (*gnss_rre integration notes*, section Test)
     - 7.239 ns slow, 2.542 ns fast
     - 7.270 ns slow, 2.554 ns fast (``make scan-enable-timing``)
   * - scan shift and capture of the final netlist
     - every chain flushes at its length, every captured bit matches
     - 12 chains; 24,824 bits compared, no mismatch
     - 12 chains; 24,574 bits compared, no mismatch
   * - BIST power
     - at most 1.25 times the workload's
     - 0.951 (75.4 mW)
     - 0.950 (75.5 mW), IR 0.54% on ``VSS``
   * - supply stub current
     - stated against the kit's TopMetal2 rule (RV-20)
     - 3.35 and 3.43 mA per um
     - 3.36 mA per um at the workload, 3.44 in the BIST run, against 16 mA per um at 105 C
   * - cell count (no buffers or ties)
     - about 32,000 (estimate)
     - 42,537 at synthesis
     - 43,076 at synthesis of the patched copy

Hand-off files
--------------

``make views`` with the ECO's variables (part of ``make signoff``) writes the hand-off set under ``build/gnss_rre_dac/views/``; the small text views are committed under ``views/``, each marked with its generator. The GDS and SPEF files carry the fixed date 2026-12-27 00:00:00, as in release 2.0. The table is written by ``scripts/release_files.py`` (``make dac-views-release``) from the release run's hand-off folder.

.. include:: generated/release_files_2_1.rst

Open items
----------

The stitch share, the first item, misses a target of the specification that an own check holds, and it keeps release 2.1 from sign-off. No other item misses a sign-off bar.

* The stitch share misses its 3% once the scan enable tree is counted as the specification words it: the chain links add 2.89% of the routed signal wire and the tree 4.62% (210,984 um in 1,500 nets), 7.51% in all (``make scan-check`` in the release run); release 2.0's layout reads 7.61%. The tree alone is over 3%, so no change to the chains can meet the target; ``signoff/pending`` lists the miss, and ``make signoff`` ends with that one own check failing.
* No sign-off mode times the scan enable tree, since every mode holds ``scan_en`` by case analysis. ``make scan-enable-timing`` times it on the final layout against the tester's settle time (7.270 ns slow, 2.554 ns fast, against 20 ns). The timing models carry no arc from ``scan_en``. In the flow the tree into the clock gates' test enables is a chain of ``sg13g2_buf_1`` (RV-22), as in release 2.0.
* The skew over all ``clk_sample`` registers is 1.380 ns at the slow corner (RV-21), as in release 2.0.
* The timing rounds resize 2 cells of release 2.0 in place where their nets reach the ECO; which two has not been read from the frozen check's report. Release 2.0 nets stand close to their limits beside the ECO's wires: the worst slew is ``A_DIN[9]`` of replay buffer 1's macro.
* The first round buffers ``u_regfile.last_count_q[10]`` with two ``sg13g2_buf_8`` in series, on a slew estimate at an antenna diode before the ECO nets are routed; sign-off finds the routed net within its limits, but one buffer would likely have served.
* The band enable mend holds arming on four pipeline stages, two of them redundant by reasoning; no mutant is drawn for those two and no proof of the equivalence has been run.
* ``make signoff`` ran over two sessions from two commits (aff8305 for release 2.0's stages, 0d66031 for the rest); the flow inputs of release 2.0's stages are the same in both, and the 13 digests hold them. A whole ``make signoff`` from the release commit with the committed views has not been run; its rebuilt check is the one that the release bars ran.
* At a release the design's own bench leaves mutants and one branch uncaught as listed in the release 2.0 notes; the mutant figures depend on the time limit of the equivalence proofs.
* The layout picture ``doc/figures/dac_eco.png`` is run ``d5``'s layout, which differs from the release run's by the two buffers above.
* Not run on the released layout: DRC and LVS inside the kit's SRAM masters, metal density, glitch power, dynamic IR drop, extraction corners other than nominal (*gnss_rre integration notes*, section Checks on the layout).


Release 2.0
===========

:version: 2.0
:release commit: 1484942
:layout: the release run's own build of 1484942 from an empty build folder, equal to run r13's (*Release 2.0 run*)
:verdicts: ``make signoff``: SIGNOFF PASS for ``gnss_rre``, every own check of 1484942 passed; ``signoff run signoff/gnss_rre.toml --release``: SIGNOFF PASS
:status: not signed off, because the stitch share with the scan enable tree counted misses the specification's 3% (see Open items)

Release 2.0 is release 1.1 with the clocks of its idle register groups gated and a clock tree built for the gates. It draws 79.3 mW over the workload's window against release 1.1's 112.3 mW. Its function, ports, modes, outline and keep-out, macro placement, pin positions and the ten supply stubs are those of release 1.1, and its abstract equals release 1.1's pin by pin, so a chip takes it in place of release 1.1's. *gnss_rre integration notes*, section Swapping release 1.1 for release 2.0, says what a chip team must redo.

.. list-table::
   :header-rows: 1

   * - finding on release 1.1
     - change in release 2.0
   * - 40.2 mW of the 112.3 mW is the clock network and 34.9 mW the flip-flops, since every flip-flop but the decoder's block registers takes every edge and holds through a feedback mux
     - 142 clock gates over 5,486 of the 8,424 flip-flops, chosen by the power that each register group saves (*Power by group and by enable on release 1.1*); port registers and macro clocks stay ungated
   * - the port subtrees reach the clock mean only through the ECO round's re-tap (RV-19)
     - the tree is built at its stage for the gates with every port subtree balanced there; the re-tap stays as a guard and moved nothing
   * - the release run was two runs in two checkouts (RV-18)
     - one ``make signoff`` in a clean checkout of the release commit with an empty ``build/`` link
   * - the current in the supply stubs is not stated (RV-20)
     - the integration notes give each rail's largest stub current per um against the kit's TopMetal2 rule
   * - the grid is fed at the stubs only after a metal ECO
     - the grid stage draws release 1.1's ten stubs, so no metal ECO follows; the tap ECO and its configuration stay in release 1.1's commit

How it was built
----------------

The release run built release 2.0 and ran its sign-off in one clean checkout of 1484942 with ``build/`` a link to an empty folder, at 8 threads (*Release 2.0 run*, RV-18):

1. ``make signoff SIGNOFF_FLAGS=--record``, with no other variable. It built the stages from the sources to GDS with the supply stubs drawn at the grid stage (139 minutes), both timing ECO rounds (55 minutes) and the hand-off views (14 minutes), ran the whole ``signoff run`` of ``signoff/gnss_rre.toml`` beside the BIST power run (47 minutes) and every own check (7 minutes), and ended with exit status 0 after 262 minutes.
2. ``signoff run signoff/gnss_rre.toml --release -j 8`` in the same checkout after ``make signoff`` had ended (29 minutes).
3. ``make views-release`` and ``make views-notes`` from the release run's hand-off folder, which wrote the file table below and the model check table of the integration notes.

Every stage's database, both ECO rounds' layouts and every hand-off file equal those of run r13 bit for bit, which was built in one build folder from three starts before the release commit (*The stitch changes of e809aff in a full run, run r13*).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - checks
   * - ``make signoff``, whole run of ``signoff/gnss_rre.toml``
     - SIGNOFF PASS
     - 29 passed, the rebuilt check (21 files) among them; not applicable: lock (the clean clone has no locked copy beside it; ``signoff lock`` passes in the project's checkout and in CI), frozen (nothing frozen), levels (no hardened sub-block), faults (none listed), record (written with ``--record``)
   * - ``make signoff``, own checks
     - pass
     - floorplan against release 1.1 (35 of 35), utilization, TopMetal2 spacing, four-state reset, scan check (28 of 28, stitch 2.93%), scan shift (12 chains), scan capture (24,824 bits, no mismatch, 4,558 gated flops held), BIST power 0.951 of the workload's, hand-off constraints (15 of 15 equal to sign-off), tap currents (each rail's taps add up to its 66.1 mA), abstract against release 1.1's (6 of 6)
   * - ``signoff run signoff/gnss_rre.toml --release``
     - SIGNOFF PASS
     - 30 passed, the rebuilt (21 files) and record (23 figures within 2% of ``runs/signoff.csv``) checks among them, coverage and mutants by the locked bench alone (100% of lines, 99.9% of branches, 93.3% of 30 and 100% of 20 mutants), and DRC clean on the 590 rules that a release of over 10,000 cells takes from the kit's deck (the whole run ran 862); not applicable: lock (as above), frozen, levels, faults

The committed views under ``views/`` equal the views that the release run built from the layout: the rebuilt check passed on all 21 files.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.1
     - release 2.0
   * - record and replay throughput
     - 1.0 sample per cycle
     - 1.0
     - 1.0
   * - replay start to first DAC sample
     - at most 18 cycles, identical every run
     - 11 in every replaying run
     - 11 in every replaying run
   * - bench runs
     - all pass
     - 16 of 16 items
     - 16 of 16 items, with the locked bench unchanged
   * - mutants
     - 85% of 30 and 70% of 20 in control logic
     - 96.7% and 100%
     - 93.3% (28 of 30) and 100% (20 of 20) by the locked bench alone, which binds at a release; 30 of 30 and 20 of 20 with the corner bench
   * - coverage
     - 90% of lines and branches
     - 100% and 100%
     - 100% and 99.9% by the locked bench alone; 100% and 100% with the corner bench
   * - gate-level runs
     - every run on both netlists, BIST of all 15 macros, IDCODE and BYPASS
     - 22 of 22 items pass
     - 22 of 22 items pass
   * - power over the workload's window
     - at most 95.0 mW (the project's goal)
     - 112.3 mW
     - 79.3 mW: clock network 22.4, flip-flops 21.5, combinational 17.0, macros 18.3 mW
   * - clock
     - 118.668 MHz (8.4268 ns) on ``clk_sample``
     - met
     - met
   * - setup, every mode and corner
     - met
     - +0.243 ns
     - +0.258 ns (slow corner, ``func``, ``bist``, ``jtag``)
   * - hold, every mode and corner
     - met
     - +0.007 ns
     - +0.052 ns (fast corner)
   * - port skew
     - each port register within 0.5 ns of its clock's register mean (0.6 ns on ``apb_pclk``, 1.5 ns on ``jtag_tck``)
     - 0.314 ns
     - 0.112 ns on ``clk_sample``, 0.064 ns on ``apb_pclk``, 0.175 ns on ``jtag_tck`` (slow corner)
   * - clock insertion delay and skew over the registers, ``clk_sample``, slow corner
     - (reported, RV-19)
     - 2.8 to 3.0 ns, 0.8 to 0.9 ns (``r1``, ``r2``)
     - tree stage 3.248 ns mean, 1.230 ns skew; routed before any ECO round 2.705 ns, 1.427 ns; after the ECO rounds 2.728 ns, 1.375 ns
   * - clock-pin slew, typical corner
     - at most 150 ps
     - met
     - 99.7 ps
   * - slew, capacitance, fanout, port buffers
     - met
     - met (46 of 46 items)
     - met (46 of 46 items)
   * - supply taps
     - release 1.1's ten stubs
     - ten stubs, abstract check 17 of 17
     - the same ten stubs, drawn at the grid stage; abstract equal to release 1.1's (6 of 6)
   * - static IR drop
     - 1.6% per rail at the workload's power
     - 0.69% per rail at 112.3 mW
     - 0.62% on ``VSS`` and 0.56% on ``VDD`` at 79.3 mW, from the stub ends
   * - DRC and LVS
     - clean
     - clean (862 rules of the kit's deck)
     - clean (862 rules of the kit's deck)
   * - hand-off constraints
     - plain SDC, equal to sign-off's slack within 2 ps
     - 15 files, every mode and corner equal to sign-off's
     - 15 files, every mode and corner equal to sign-off's
   * - die, keep-out, macros, pins and stubs
     - release 1.1's
     - 3056.16 x 2037.42 um with the keep-out at the north-east corner
     - equal to release 1.1's (``make floorplan-check``, ``make abstract-compare``)
   * - utilization
     - reported (DR-25)
     - 51.94% by the plan at RTL freeze
     - 51.36% by the plan on the floorplan database, 52.97% at placement, 55.87% on the final layout
   * - scan chains
     - 12, balanced to one flop, stitching under 3% of routed wire
     - 700 and 701 flops, 2.68% of routed wire
     - 702 flops each, 1,190 lockup latches, 2.93% of routed wire in the chain links and 7.61% with the scan enable tree, a miss (see Open items)
   * - scan shift and capture of the final netlist
     - every chain flushes at its length, every captured bit matches, a flop behind a closed gate keeps its value
     - 12 chains; 24,267 bits compared, no mismatch
     - 12 chains; 24,824 bits compared, no mismatch, 4,558 flops held by a closed gate
   * - BIST power
     - at most 1.25 times the workload's
     - 0.989 (111.1 mW), IR 0.69%
     - 0.951 (75.4 mW), IR 0.53% on ``VSS`` and 0.50% on ``VDD``
   * - supply stub current
     - stated against the kit's TopMetal2 rule (RV-20)
     - 4.9 mA per um at the workload, 5.3 in the BIST run
     - 3.35 mA per um at the workload, 3.43 in the BIST run, against 16 mA per um at 105 C
   * - cell count (no buffers or ties)
     - about 32,000 (estimate)
     - 46,733 at synthesis
     - 42,537 at synthesis: 4,196 fewer, most of them the removed feedback muxes

Hand-off files
--------------

``make views`` writes the hand-off set under ``build/gnss_rre/views/``. The small text views are committed under ``views/``, each marked with its generator. The GDS and the SPEF files carry the fixed date 2026-12-27 00:00:00 in place of the time of writing, so the checksums below are those of files that a rebuild of the same layout gives again. The table is written by ``scripts/release_files.py`` (``make views-release``) from the release run's hand-off folder.

.. include:: generated/release_files_2_0.rst

Open items
----------

The stitch share, the first item, misses a target of the specification that an own check holds, and it keeps release 2.0 from sign-off. No other item misses a sign-off bar.

* The stitch share misses its 3% once the scan enable tree is counted as the specification words it. The chain links add 2.93% of the routed signal wire and the tree 4.68% (210,935 um in 1,499 nets), 7.61% in all (``make scan-check``, run d5, whose rebuild of release 2.0's layout equals the release run's by its 13 digests). The release run's scan check counted the chain links alone. ``signoff/pending`` lists the miss.
* The skew over all ``clk_sample`` registers is 1.2 to 1.4 ns at the slow corner, against 0.8 to 0.9 ns in release 1.1: the gated subtrees reach their registers up to 0.8 ns after the mean. Setup and hold are met with it, and the port registers are balanced.
* Hold repair at global route sweeps the failing endpoints once; the ECO rounds repair the rest (66 and 9 hold buffers).
* In the flow, the ``scan_en`` net into the clock gates' test enables is a chain of ``sg13g2_buf_1`` fanout buffers that misses the merged mode's 8.0 ns bound from the pin by up to 5.4 ns at the tree stage before its repair (*Gated branches held together in global placement*). The repair after the tree clears the bound, but the cause at placement is not fixed. That bound guides repair and is not part of sign-off. No sign-off mode times the scan enable tree, since every mode holds ``scan_en`` by case analysis. ``make scan-enable-timing`` now measures the tree on the final layout at the slow and fast corners against the tester's settle time of *gnss_rre integration notes* (section Test, Rules), and read 7.239 ns at the slow corner and 2.542 ns at the fast corner on release 2.0's layout, both at the test enable of ``u_resampler.gen_band[0].gen_section[1].u_section_gate`` (run d5, whose rebuild of release 2.0's layout equals the release run's by its 13 digests). The flow's merged mode is kinder than ``capture`` on the scan inputs whose chain head sits on ``apb_pclk``, as in release 1.1.
* At a release the locked bench alone leaves two mutants (mutants 5 and 14 of the draw) and one branch (``rtl/bfp_encoder.sv:371``, else) uncaught; the corner bench catches them and runs in every sign-off, but does not bind at a release. The mutant figures depend on the time limit of the equivalence proofs.
* The global route needed two fixes on the gated layout (613e2ea, 67a96cc): one Metal5 gcell of overflow stopped the stage twice in run r13.
* The hand-off constraints are one file per mode and corner, and the own checks of the final netlist read the flow's netlist, which leaves out the antenna diodes, as in release 1.1.
* The stubs are not checked for current at 125 C, since the kit's process specification gives no TopMetal2 rule there (*gnss_rre integration notes*, section Power taps).
* Not run on the released layout: DRC and LVS inside the kit's SRAM masters, metal density, glitch power, dynamic IR drop, extraction corners other than nominal (*gnss_rre integration notes*, section Checks on the layout).


Release 1.1
===========

:version: 1.1
:release commit: 483ce12
:layout: run r6, release 1.0's layout (run r5) with the tap ECO (*Tap access ECO, run r6*)
:verdicts: ``make signoff``: SIGNOFF PASS for ``gnss_rre`` and for ``gnss_rre-taps``, every own check passed; ``signoff run signoff/gnss_rre_taps.toml --release``: SIGNOFF PASS

Release 1.1 is the hand-off of ``gnss_rre`` with every supply tap reachable from the die edge and constraints that a chip team's STA reads as delivered. The block's function, netlist, placement, clock tree and signal routing are those of release 1.0. Each tap is now a TopMetal2 stub from its strap to the die edge, made by a metal-only ECO on release 1.0's layout, and the mode constraints are plain SDC with every port delay resolved. *gnss_rre integration notes* say how to use the views.

.. list-table::
   :header-rows: 1

   * - finding on release 1.0
     - change in release 1.1
   * - half of the supply taps lie behind the other rail's TopMetal2 strap
     - ten TopMetal2 stubs, each from its strap to the die edge, are the only supply pins
   * - the hand-off constraints source the sign-off tool's ``sdc.tcl``
     - one plain SDC per mode and corner, held to sign-off's slack in OpenSTA
   * - ``make signoff`` as typed fails from a clean checkout
     - ``make signoff`` takes no variable and builds the views it compares
   * - the GDS and SPEF checksums change with the date of the build
     - the hand-off copies carry a fixed date
   * - the hand-off netlist leaves out the antenna diodes that the SPEF names
     - the hand-off netlist keeps every cell with a signal pin

How it was built
----------------

The release run built release 1.1 from an empty build folder at 8 threads and signed it off from a clean checkout of 483ce12 (*Release 1.1 run*):

1. ``make eco``, with no variables, in a clean clone of dae337c, the last commit of release 1.0, from an empty build folder. Its flow inputs are byte for byte those of 483ce12. It took 207 minutes, and every stage's result and the hand-off layout after both timing ECO rounds came out bit for bit equal to release 1.0's.
2. ``make signoff``, with no variables, in a clean clone of 483ce12 with that build folder. The flow stages and the timing ECO rounds found their inputs unchanged by content, and the target ran the tap ECO (8 minutes), built the hand-off views from an extraction of its layout (11 minutes), ran the whole ``signoff run`` of ``signoff/gnss_rre.toml`` and of ``signoff/gnss_rre_taps.toml`` side by side with the BIST power run, and ran every own check on release 1.1's layout. It took 85 minutes (the whole run of release 1.1 49 minutes and that of release 1.0 61 minutes at 4 jobs, side by side, and the own checks 5 minutes) and ended with exit status 0.
3. ``signoff run signoff/gnss_rre_taps.toml --release -j 8`` in the same checkout after ``make signoff`` had ended (20 minutes). A first attempt beside the two whole runs was stopped by the kernel's out-of-memory killer after 24 minutes, with three DRC runs on the machine at once.
4. ``make views-taps-release`` from the release run's hand-off folder, which wrote the file table below.

The tap ECO's layout and every hand-off file of the release run are bit for bit those of run r6, which was built and signed off on a copy of release 1.0's build folder earlier.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - checks
   * - ``make signoff``, whole run of ``signoff/gnss_rre_taps.toml`` (release 1.1's layout)
     - SIGNOFF PASS
     - 32 passed, the frozen, rebuilt and record checks among them; not applicable: levels (no hardened sub-block), faults (none listed)
   * - ``make signoff``, whole run of ``signoff/gnss_rre.toml`` (release 1.0's layout)
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen (nothing frozen), rebuilt (release 1.0's views are those of its release commit), levels, faults
   * - ``make signoff``, own checks
     - pass
     - utilization 51.94% by the plan, TopMetal2 spacing on both layouts, four-state reset, scan check (28 of 28, stitch 2.68%), scan shift (12 chains), scan capture (24,267 bits, no mismatch), BIST power 0.989 of the workload's, hand-off constraints (15 of 15 within 2 ps of sign-off, all equal), tap currents (each rail's taps add up to its 93.6 mA)
   * - ``signoff run signoff/gnss_rre_taps.toml --release``
     - SIGNOFF PASS
     - 32 passed, the rebuilt (21 files), frozen (20 items) and record (23 figures within 2% of ``runs/signoff.csv``) checks among them, and DRC clean on the 590 rules that this run takes from the kit's deck; not applicable: levels, faults

The committed views under ``views/`` equal the views that the release run built from the layout: the rebuilt check passed on all 21 files.

Targets
-------

Every timing, function and scan figure is that of release 1.0, since the ECO changes no cell and no signal wire, and the release run measured each of them again on release 1.1's layout.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.1
   * - record throughput
     - 1.0 sample per cycle
     - 1.0
   * - replay throughput
     - 1.0 sample per cycle
     - 1.0
   * - replay start to first DAC sample
     - at most 18 cycles, identical every run
     - 11 in every replaying run
   * - bench runs
     - all pass
     - 16 of 16 items
   * - mutants
     - 85% of 30 and 70% of 20 in control logic
     - 96.7% (29 of 30) and 100% (20 of 20), 93.3% and 95% in run r6
   * - coverage
     - 90% of lines and branches
     - 100% and 100%, six unreachable points excluded with reasons
   * - gate-level runs
     - every run on both netlists, BIST of all 15 macros, IDCODE and BYPASS
     - 22 of 22 items pass
   * - clock
     - 118.668 MHz (8.4268 ns) on ``clk_sample``
     - met
   * - setup, every mode and corner
     - met
     - +0.243 ns (slow corner, ``func``, ``bist``, ``jtag``), as in release 1.0
   * - hold, every mode and corner
     - met
     - +0.007 ns (fast corner), as in release 1.0
   * - port skew
     - each port register within 0.5 ns of its clock's register mean
     - 0.314 ns (``u_rotator.dac_i[5]``)
   * - slew, capacitance, fanout, port buffers
     - met
     - met (46 of 46 items)
   * - supply taps
     - five per rail, reachable from the chip's TopMetal2 mesh
     - ten stubs, each from its strap to the die edge; abstract check 17 of 17
   * - static IR drop
     - 1.6% per rail at the workload's power
     - 0.69% per rail at 112.3 mW, from the stub ends
   * - DRC and LVS
     - clean
     - clean (862 rules of the kit's deck)
   * - ECO frozen against release 1.0
     - netlist, placement, fill, signal pins and Metal1 to TopMetal1 unchanged
     - 20 of 20 items, the supply nets excepted with the reason
   * - hand-off constraints
     - plain SDC, equal to sign-off's slack within 2 ps
     - 15 files, every mode and corner equal to sign-off's
   * - die
     - 3056.16 x 2037.42 um with the keep-out at the north-east corner
     - as specified
   * - utilization at RTL freeze
     - 52%
     - 51.94% by the plan's definition
   * - scan chains
     - 12, balanced to one flop, stitching under 3% of routed wire
     - 700 and 701 flops, 2.68% of routed wire
   * - scan shift and capture of the final netlist
     - every chain flushes at its length, every captured bit matches
     - 12 chains; 24,267 bits compared, no mismatch
   * - BIST power
     - at most 1.25 times the workload's
     - 0.989 (111.1 mW), IR 0.69%
   * - cell count (no buffers or ties)
     - about 32,000 (estimate)
     - 46,733 at synthesis

Hand-off files
--------------

``make views-taps`` writes the hand-off set under ``build/gnss_rre_taps/views/``. The small text views are committed under ``views/``, each marked with its generator. The GDS and the SPEF files carry the fixed date 2026-12-27 00:00:00 in place of the time of writing, so the checksums below are those of files that a rebuild of the same layout gives again. The table is written by ``scripts/release_files.py`` (``make views-taps-release``) from the release run's hand-off folder.

.. include:: generated/release_files_1_1.rst

Open items
----------

None of these is a miss of a sign-off bar.

* Hold is met by 0.007 ns at the fast corner, on ``u_decoder.first_mantissa_q[2]``, as in release 1.0.
* Port skew is met by the timing ECO's new taps for two west port subtrees; the cause at the tree stage is not fixed there.
* The routed layout against the flow's estimate, the single sweep of hold repair at global route and the flow's merged mode against ``capture`` stand as in release 1.0.
* The mutant figures depend on the time limit of the equivalence proofs of two survivors, and runs of one commit have read 93.3% to 96.7% over all modules and 95% to 100% in control logic.
* The hand-off constraints are one file per mode and corner, since the register nearest a clock's mean arrival differs between corners.
* The own checks of the final netlist (scan shift and capture, reset check) read the flow's netlist, which leaves out the antenna diodes; the hand-off netlist keeps them, with the same logic.
* The chip's TopMetal2 lines to the stubs are the chip's, and the static drop with unequal tap voltages in the chip's mesh was not run.
* Not run on the released layout: DRC and LVS inside the kit's SRAM masters, metal density, glitch power, dynamic IR drop, extraction corners other than nominal (*gnss_rre integration notes*, section Checks on the layout).

Release 1.0
===========

:version: 1.0
:release commit: 97911ff
:layout: run r5 (*Fifth pass, run r5: two ECO rounds on r4's routed layout*)
:verdicts: ``make signoff``: SIGNOFF PASS, 30 checks passed, every own check passed; ``signoff run --release``: SIGNOFF PASS, 31 checks passed

Release 1.0 is the hand-off of ``gnss_rre`` to chip integration: the routed block at 118.668 MHz in all five modes, with its abstract, a timing model per corner, constraints per mode, chain and BIST definitions, netlist, parasitics and GDS. *gnss_rre integration notes* say how to use them.

How it was built
----------------

The release run took a clean checkout of 97911ff, with the build folder of run r5 copied in and the hand-off and sign-off folders removed from it:

1. ``make signoff FLOW_VARIANT=r5 FLOW_CORES=8 JOBS=8 VIEWS_BEFORE_SIGNOFF=1 SIGNOFF_FLAGS=--record``. The flow stages follow the content of their inputs, which is the same in 97911ff as in the runs that built them, so synthesis to the final layout and the two ECO rounds reported nothing to do and the hand-off took the second round's layout. The target then built the hand-off views from an extraction of that layout, ran one whole ``signoff run`` with the BIST power run beside it, and ran every own check. It took 90 minutes and ended with exit status 0.
2. ``signoff run signoff/gnss_rre.toml --release -j 5``, started beside the whole run once the views were built (44 minutes).
3. ``make views FLOW_VARIANT=r5`` from the same layout with the whole run's extraction, then ``make views-release`` and ``make views-notes``, which wrote the file table below and the integration notes' model check table.

The stages up to the final layout ran in run r4 from an empty build folder, and the ECO rounds in run r5; their records give each stage's time and result. A second clone of 97911ff rebuilt the stages from an empty build folder beside the release run, and every stage's files, the hand-off layout after both ECO rounds included, came out bit for bit equal to those the release reused; that clone's own sign-off run was not made (*Release 1.0 run*, section Rebuild from an empty build folder).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - checks
   * - ``make signoff`` (whole run, ``--record``)
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen (nothing frozen), levels (no hardened sub-block), faults (none listed), record (written with ``--record``); own checks: utilization, TopMetal2 spacing, four-state reset, scan check, scan shift, scan capture and BIST power pass
   * - ``signoff run --release``
     - SIGNOFF PASS
     - 31 passed, the record check among them (every figure within 2% of ``runs/signoff.csv`` as committed in 97911ff); not applicable: frozen, levels, faults

The committed views under ``views/`` equal the views that the release run built from the layout: the ``rebuilt`` check passed on all 12 files, and the Liberty models agree entry by entry.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
   * - record throughput
     - 1.0 sample per cycle
     - 1.0
   * - replay throughput
     - 1.0 sample per cycle
     - 1.0
   * - replay start to first DAC sample
     - at most 18 cycles, identical every run
     - 11 in every replaying run
   * - bench runs
     - all pass
     - 16 of 16 items
   * - mutants
     - 85% of 30 and 70% of 20 in control logic
     - 93.3% (28 of 30) and 95% (19 of 20)
   * - coverage
     - 90% of lines and branches
     - 100% (1,693 lines) and 100% (873 branches), six unreachable points excluded with reasons
   * - gate-level runs
     - every run on both netlists, BIST of all 15 macros, IDCODE and BYPASS
     - 22 of 22 items pass
   * - clock
     - 118.668 MHz (8.4268 ns) on ``clk_sample``
     - met
   * - setup, every mode and corner
     - met
     - +0.243 ns (slow corner, ``func``, ``bist``, ``jtag``)
   * - hold, every mode and corner
     - met
     - +0.007 ns (fast corner)
   * - port skew
     - each port register within 0.5 ns of its clock's register mean
     - 0.314 ns (``u_rotator.dac_i[5]``)
   * - slew, capacitance, fanout, port buffers
     - met
     - met (46 of 46 items)
   * - static IR drop
     - 1.6% per rail at the workload's power
     - 0.63% at 112.3 mW
   * - DRC and LVS
     - clean
     - clean (862 rules of the kit's deck in the whole run, 590 in the release run)
   * - die
     - 3056.16 x 2037.42 um with the keep-out at the north-east corner
     - as specified
   * - utilization at RTL freeze
     - 52%
     - 51.94% by the plan's definition
   * - scan chains
     - 12, balanced to one flop, stitching under 3% of routed wire
     - 700 and 701 flops, 647 lockup latches, 2.68% of routed wire
   * - scan shift and capture of the final netlist
     - every chain flushes at its length, every captured bit matches
     - 12 chains; 24,267 bits compared, no mismatch
   * - BIST power
     - at most 1.25 times the workload's
     - 0.989 (111.1 mW), IR 0.65%
   * - cell count (no buffers or ties)
     - about 32,000 (estimate)
     - 46,733 at synthesis

The cell count is above the plan's estimate of about 32,000. The estimate is not a bar, and nothing was cut or padded to meet it; *Synthesis at every accepted TAPS* gives the count for each value of ``TAPS``.

Hand-off files
--------------

``make views`` writes the hand-off set under ``build/gnss_rre/views/``. The small text views (abstract, timing models, constraints, chain and BIST definitions) are also committed under ``views/``, each marked with its generator; the netlist, GDS and parasitics are rebuilt by ``make views`` and not committed. The table is written by ``scripts/release_files.py`` (``make views-release``) from the release run's hand-off folder.

.. include:: generated/release_files_1_0.rst

Open items
----------

None of these is a miss of a sign-off bar.

* Hold is met by 0.007 ns at the fast corner, on ``u_decoder.first_mantissa_q[2]``, which the ECO round's repair left above zero and under its own 0.05 ns margin.
* Port skew is met by the ECO rounds' new taps for two west port subtrees; the DAC registers sit 0.31 ns after the clock's mean. The cause lies at the tree stage, where every tree net near the west port subtrees comes 0.2 ns or more after the mean, and it is not fixed there.
* The routed layout against the flow's estimate: the aim of sign-off slack within 0.15 ns of the estimate at global route is not met (*Wire estimate against extraction*), and the ECO rounds carry that gap.
* Hold repair at global route makes one sweep over the failing endpoints; a loop of sweeps is not tried.
* The flow's merged mode stays kinder than ``capture`` on the scan inputs whose chain head sits on ``apb_pclk``, and it does not time hold between the clocks, which ``shift`` checks on its one waveform.
* Two mutants survive over all modules and one in control logic, each shown to leave every port unchanged or not proved within its time limit (the README's open items).
* The chip-level TopMetal2 lines to the supply taps need a decision in the specification, since an outermost tap of one rail lies behind the other rail's strap.
* The mode constraints source the sign-off tool's ``sdc.tcl`` for the mean clock arrival, so the chip's timing needs that file as well.
* The stages were not run again inside the release checkout: they ran in run r4 and the ECO rounds in run r5, and the release run found their inputs unchanged by content. A rebuild of 97911ff from an empty build folder matched every stage bit for bit, the hand-off layout included, but was not signed off itself.
* Not run on the released layout: DRC and LVS inside the kit's SRAM masters, metal density, glitch power, dynamic IR drop, the current of each tap, extraction corners other than nominal (*gnss_rre integration notes*, section Checks on the layout).
