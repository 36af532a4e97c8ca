Release 2.1 run
===============

The release run built release 2.1 and ran its sign-off in one clean clone with ``build/`` a link to an empty folder, at 8 threads (*gnss_rre releases*, section Release 2.1). It ran over two sessions of the machine and two commits whose flow inputs are the same for every stage of release 2.0:

1. On 2026-12-30, from 15:53 to 21:19, ``make eco`` in a clean clone of aff8305 with the empty build folder built release 2.0's stages, both of its timing ECO rounds and its hand-off layout, beside ``make dac-synth dac-cones``. Two other runs shared the machine.
2. On 2026-12-31 the clone was brought to 0d66031 (``git pull``), which changes against aff8305 the bench patch, the scan checks, the frozen table's except list, the DAC timing round script, the committed views and documents, and none of release 2.0's flow inputs, and ``make signoff SIGNOFF_FLAGS=--record`` ran with no other variable from 03:48. Every flow stage and both release 2.0 ECO rounds found their inputs unchanged by content (``flow_inputs: 0 inputs changed or new``), and ``make release-2-0-digests`` found 13 of 13 files equal to release 2.0's release run.
3. ``make dac-views-commit`` copied the run's views into the clone (5a63408), the run's ``runs/signoff.csv`` row was committed (943e5e4), and ``signoff run signoff/gnss_rre_dac.toml --release -j 12`` ran in the same clone from 08:34 to 09:08 and read SIGNOFF PASS. ``make dac-views-release`` and ``make dac-views-notes`` wrote the file table of the release notes and the model check table of the integration notes from the run's hand-off folder.

Nothing was copied into the build folder, and no stage key was renewed by hand.

.. list-table::
   :header-rows: 1

   * - step
     - time (2026-12-31)
     - result
   * - ``make eco`` found unchanged, release 2.0's digests
     - 03:48 to 03:52
     - 13 of 13 files equal; patched synthesis 43,076 counted cells, cones of 38 registers and 314 cells
   * - ECO step (``dac_eco``)
     - 03:52 to 04:52
     - 316 cells added, 121 of the old cones removed; ``dac_offset_binary`` into chain 3 (detour 173.1 um, one lockup), ``dac_swap_iq`` into chain 0 (11.0 um); 551 nets routed again; the same as in run ``d5``
   * - first timing round (``dac_timing``)
     - 04:52 to 05:30
     - before: setup -6.036 ns on the unrouted ECO nets, 29 slew and 3 capacitance misses. ``A_DOUT[53]`` of replay buffer 2's macro buffered as in ``d5``, and, new against ``d5`` with ca90fdc's script, ``u_regfile.last_count_q[10]``, whose release 2.0 driver is locked, buffered at ``ANTENNA_232/A`` and again at its driver's output; 35 ECO nets over 300 um buffered; 248 nets routed again
   * - second and third rounds
     - 05:30 to 05:44
     - setup +0.101 ns and hold +0.050 ns on the first round's extraction, no pin over a limit: each keeps the layout
   * - final files, views
     - 05:44 to 06:02
     - views built; 2 of 21 equal to ``d5``'s committed views
   * - whole sign-off and BIST power run, own checks
     - 06:02 to 08:07
     - SIGNOFF FAIL, 29 passed, failed only ``rebuilt`` (2 of 21 equal to ``d5``'s committed views); BIST run 75.52 mW. Own checks: all passed but ``make scan-check`` on the stitch share alone (7.51%); exit status 2 after 259 minutes
   * - release bars
     - from 08:34
     - SIGNOFF PASS, 31 passed, rebuilt 21 of 21, record 26 of 26, DRC clean on the release's rules, mutants 93.3% and 95.0% and branches 99.9% by the design's own bench alone; 34 minutes (08:34 to 09:08)

The layout differs from run ``d5``'s in the first timing round only: ca90fdc's round script, which ``d5`` ran in its third round alone, also buffers a net that misses behind a locked driver that is not the ECO's, and found ``u_regfile.last_count_q[10]`` (a release 2.0 register whose net the ECO reaches) over its slew limit at ``ANTENNA_232/A`` on the unrouted estimate, so the round added two ``sg13g2_buf_8`` in series at that register. After the round's routing no pin was over a limit, so the second and third rounds kept the layout, where ``d5`` repaired again in its second and third rounds. Setup therefore ends at +0.101 ns against ``d5``'s +0.312 ns; power, cell area, clock and scan figures are within 0.1% of ``d5``'s.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL gnss_rre-dac (not signed off): 29 passed; failed: rebuilt; not applicable: lock, levels, faults, record
   FAIL  stitch wire share 7.51% under 3%: chain links 2.89% (scan-only 0.76% + added 2.13%) + scan enable tree 4.62%, routed wires
   make signoff: scan-check failed
   $ signoff run signoff/gnss_rre_dac.toml --release -j 12
   SIGNOFF PASS gnss_rre-dac: 31 passed; not applicable: lock, levels, faults

``lock`` reads not applicable because the clean clone has no locked copy beside it; ``signoff lock`` in the project's checkout passes, and CI runs it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - setup slack, slow corner: ``func``, ``bist``, ``jtag``; ``shift``, ``capture``
     - +0.101 ns; +0.457 ns
   * - setup slack, typical and fast corners, worst over the modes
     - +1.262 ns and +1.649 ns
   * - hold slack, fast, typical and slow corners
     - +0.050, +0.103 and +0.170 ns
   * - power over the workload's window
     - 79.50 mW: clock network 22.45, flip-flops 21.58, combinational 17.13, macros 18.33 mW
   * - frozen check
     - ports, pins, pin order, outline, placement (121 listed removals), TopVia2 and TopMetal2: 0 changes; 391 cells added, 121 removed, 2 resized, 0 moved, 1,302 nets rerouted
   * - ``clk_sample`` registers, ``make dac-clock-figures``, slow corner: mean, earliest to latest, skew; fast-corner skew
     - 2.737 ns, 2.180 to 3.559 ns, 1.380 ns (8,000 registers); 0.839 ns
   * - ``apb_pclk`` and ``jtag_tck`` skew, slow corner
     - 0.375 ns and 0.412 ns
   * - port skew by sign-off, functional modes, slow corner: ``clk_sample``, ``apb_pclk``, ``jtag_tck``
     - 0.108, 0.064 and 0.173 ns
   * - scan chains
     - 703 flops in chains 0 and 3, 702 in the others, 1,191 lockups; shift 12 chains passing, capture 24,574 bits compared with no mismatch
   * - stitch share
     - 7.51%: chain links 2.89% (scan-only 0.76%, added 2.13%), scan enable tree 4.62% (1,500 nets, 210,984 um)
   * - scan enable tree, slow and fast corners
     - 7.270 and 2.554 ns at the test enable of ``u_resampler.gen_band[0].gen_section[1].u_section_gate``, against 20 ns
   * - utilization by the plan; by sign-off
     - 55.93%; 53.18%
   * - BIST power over the workload's
     - 0.950 (75.52 mW)
   * - tap currents; largest stub, workload and BIST run
     - 66.25 mA on each rail; 16.14 and 16.49 mA (``VSS``, north edge), 3.36 and 3.44 mA per um
   * - static IR drop, ``VSS`` and ``VDD``
     - 0.622% and 0.565%; BIST run 0.536% on ``VSS``
   * - hand-off constraints; model check
     - 15 of 15 within 0.002 ns of sign-off; 852 arcs at each corner, every one within 3 ps of the block's own figure
