The stitch changes of e809aff in a full run, run r13
====================================================

Run ``r13`` is ``make signoff`` in a clean clone of 013d889 with ``build/`` an empty folder, at 8 threads. Its flow holds global placement's branch rings, the shared reset tie per branch during placement, the lockups placed at the tree stage with a worth of 15 um and 20,000 ordering steps per strip, and a leaf of its own for a lockup whose clock has no leaf with room (e809aff). It started at 05:52 and stopped twice in the global-route stage on one gcell of overflow, as the next section gives. After each stop the clone moved to the commit with the fix, whose only change to the stages was the global-route hook, the stage key was renewed by hand for that one file, and ``make signoff SIGNOFF_FLAGS=--record`` went on from the tree stage's database, so that its whole run also renews ``runs/signoff.csv``: at 07:48 from 613e2ea and at 09:02 from 67a96cc. It is not a release run (RV-18).

Stages
------

Synthesis ended at 05:54, the floorplan at 06:00, placement at 06:15 and the tree stage at 06:39. Synthesis counted 42,537 cells without buffers and ties, as in ``r10``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r12``
     - ``r13``
   * - lockups at the stitch after global placement
     - 1,218
     - 1,056
   * - setup at placement with ideal clocks, ``func``, slow corner (WNS and TNS)
     - -3.192 and -24.8 ns
     - -0.285 and -1.28 ns
   * - lockups after the restitch on the tree
     - 1,206
     - 1,190
   * - stitch share at the tree stage, ``check_scan.py --estimate hpwl``
     - 3.31% (scan-only 0.75%, added 2.56%)
     - 3.16% (scan-only 0.70%, added 2.46%)
   * - ``clk_sample`` insertion delay, slow corner: mean, earliest to latest, skew
     - 3.331 ns, 2.734 to 4.044 ns, 1.310 ns
     - 3.248 ns, 2.674 to 3.905 ns, 1.230 ns
   * - ``clk_sample`` skew, fast corner
     - 0.583 ns
     - 0.524 ns
   * - ``apb_pclk`` and ``jtag_tck`` skew, slow corner
     - 0.535 and 0.414 ns
     - 0.359 and 0.426 ns
   * - worst functional port offset from its clock's port mean, slow corner
     - 0.211 ns (``rpl_stream``)
     - 0.193 ns (``rpl_stream``)
   * - scan port offsets, slow corner
     - 0.466 ns (``scan_out``), 0.322 ns (``scan_in`` on ``jtag_tck``)
     - 0.593 ns (``scan_out``), 0.450 ns (``scan_in`` on ``clk_sample``)

The clock figures come from ``make clock-figures FLOW_CORES=2`` on the tree-stage database with placement parasitics. The setup miss at placement is the resampler's band activity path (``replay_state[0]`` to ``band_active[1]``), which the repair after the tree clears on the flow's estimate.

Global route
------------

The hook's own global route ended with no overflow after 21 extra iterations, at setup -3.89 ns and hold -0.14 ns on its estimates, and its repair brought them to +0.30 ns and +0.05 ns. The stage's full route after the repair then ended with one Metal5 gcell at 22 tracks on 21 (x = 1116 um, y = 1166 um, tower A's east edge) after its 30 extra iterations, which it allows, and the incremental route after the power recovery step stopped on it (GRT-0116):

.. code-block:: text

   Metal5         1354453        222676           16.44%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The hook's own incremental routes have allowed overflow since run ``r4`` (*Fourth full pass, run r4*), since the detailed router clears it. 613e2ea extends that to the stage's route after power recovery, by wrapping ``global_route`` in the hook so that an incremental route always allows congestion. With it the stage went past the power recovery step to its antenna repair, which inserted 274 jumpers and 306 diodes, disabled the non-default rule of one gated clock root to reduce congestion, and left no antenna violation, but also left the database without a global route, so that the stage's next step stopped:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_decoder.gen_band\[2\].gen_block\[1\].block_clk
   [INFO GRT-0012] Found 0 antenna violations.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Any overflow left by the stage's full route therefore stops the stage. 67a96cc gives Metal5 5% of headroom instead of 10%, which puts that gcell at 22 tracks, so that the repaired netlist routes without overflow. Run ``r13h`` took a copy of the tree stage's database at the same time, with the stage's antenna repair left to the detailed route as well (``MAX_REPAIR_ANTENNAS_ITER_GRT`` empty), as a fallback.

With 67a96cc the hook's route ended with no overflow (6,163,689 um, Metal5 at 15.04% of its resources), at setup -3.76 ns and hold -0.20 ns on its estimates before repair and +0.30 ns and +0.05 ns after it. The stage's full route of the repaired netlist then ended with no overflow on any layer (6,194,815 um), and its antenna repair took 283 violations to none with 266 jumpers and 189 diodes. The stage took 51 minutes and ended at 09:55. ``r13h`` was stopped in its global route once that was known.

Detailed route and final stage
------------------------------

The detailed route ended at 10:39 after 43 minutes with no violations and 4,945,361 um of wire (``r10``: 5,222,333 um), after two rounds of antenna repair that each ran the router again. The final stage ended at 10:48, with setup +0.14 ns on the flow's own report.

The routed stitch share meets its target for the first time on the gated layout:

.. code-block:: text

   $ check_scan.py scan_chains.json 6_final.odb
   scan-only nets: 2458 nets, 36856 um (0.82%)
   added to functional nets: 8428 nets, 96765 um (2.15%), each the Steiner estimate over all pins less that without the scan loads, scaled to its routed length
   pass  stitch wire share 2.96% under 3%: scan-only 0.82% + added 2.15%, routed wires
   28 passed, 0 failed

The routed share is 0.94 times the tree stage's estimate of 3.16%, against 0.90 in release 1.1 and ``r10``, so it is met with 0.04 points to spare.

Clock figures on the routed layout before any ECO round come from ``make clock-figures CLOCK_STAGE=6_final FLOW_CORES=2`` with ``CLOCK_SPEF_DIR`` set to the first round's extraction (sign-off's parasitics of the final layout):

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage
     - routed, before any ECO round
   * - ``clk_sample`` insertion delay, slow corner: mean, earliest to latest, skew
     - 3.248 ns, 2.674 to 3.905 ns, 1.230 ns
     - 2.705 ns, 2.129 to 3.556 ns, 1.427 ns
   * - ``clk_sample`` skew, fast corner
     - 0.524 ns
     - 0.864 ns
   * - ``apb_pclk`` and ``jtag_tck`` skew, slow corner
     - 0.359 and 0.426 ns
     - 0.389 and 0.430 ns
   * - functional port interfaces of ``clk_sample``, slow corner: means
     - 3.237 to 3.311 ns
     - 2.391 to 2.646 ns (capture and DAC earliest)
   * - worst functional port offset from its clock's port mean, slow corner
     - 0.193 ns (``rpl_stream``)
     - 0.167 ns (``capture``)
   * - ``scan_out`` offset, slow corner (``shift`` allows 1.2 ns)
     - 0.593 ns
     - 0.989 ns

Every functional port interface of ``clk_sample`` lies before the clock's register mean on the routed layout, the capture and DAC registers by 0.31 ns, so none is late by the ECO round's re-tap bound of 0.25 ns. Whether the re-tap moves nothing, and sign-off's own port skew, come from the ECO rounds and the whole run.

ECO rounds
----------

The ECO rounds ran from 10:49 to 11:43 in the same ``make signoff``, on sign-off's extraction of the final layout (first round) and of the first round's layout (second round).

.. list-table::
   :header-rows: 1

   * - step
     - first round
     - second round
   * - re-tap of port subtrees more than 0.25 ns after their clock's mean
     - none moved
     - none moved
   * - delay buffers on early port subtrees of ``clk_sample``
     - 8: ``capture`` 3 (2.393 to 2.757 ns against the mean of 2.708 ns), ``dac`` 2 (2.391 to 2.653 ns), ``rpl_stream``, ``rec_ready`` and ``replay_start`` 1 each
     - none; the port means read 2.689 to 2.828 ns against 2.729 ns
   * - clock roots split, buffers on overloaded nets, clock-slew buffers
     - 23 roots, 26 buffers (11 at macro inputs), 41 slew buffers
     - 1 root, 1 buffer, none
   * - setup repair, on the round's estimate
     - 8 cells resized, +0.208 ns
     - none needed
   * - hold buffers
     - 66, ending at +0.051 ns
     - 9, ending at +0.051 ns

The re-tap found no port subtree late by its bound in either round, so it moved nothing (RV-19). The early subtrees that the balance step delayed are those that the routed layout already showed before the register mean (section Detailed route and final stage), and the step is one of the round's port buffer repairs.

Views and the hand-off SDC
--------------------------

The first views step, at 11:43, stopped on the constraints of ``shift`` and ``capture``:

.. code-block:: text

   Error: views_sdc.tcl, 364 views_sdc: constraints/shift.sdc: views_sdc: get_pins of 142 objects would be written name by name; give it a query that is kept

``set_false_path -hold -to [gate_enable_pins]`` names the enables of all 142 clock gates, and the writer of the plain SDC refuses to list more than 64 objects by name. The rest of the run went on: sign-off ended at 13:03 and the own checks at 13:10, every one passing except the hand-off SDC check, which found the six files of ``shift`` and ``capture`` missing. 1484942 gives the writer a plain form of ``gate_enable_pins`` in the way it already had one for the scan flops' data pins: it writes ``get_pins -of_objects [get_cells -filter {ref_name == sg13g2_slgcp_1} *] -filter {lib_pin_name == GATE}`` where the constraints' search and that query find the same pins, and stops otherwise, for example where a search for one clock finds only some of the gates. ``constraints/`` did not change. The views step in the same build folder then wrote all 15 files (12 minutes), and ``make sdc-check`` read every mode and corner of the plain files within 0.002 ns of sign-off:

.. code-block:: text

   shift    slow_1p08V_125C       +0.462162  +0.462162  +0.000000      +0.168430  +0.168430  +0.000000              0  pass
   capture  fast_1p32V_m40C       +1.722213  +1.722213  +0.000000      +0.051926  +0.051926  +0.000000              0  pass
   check_views_sdc: PASS, 15 of 15 mode and corner pairs within 0.002 ns of sign-off, 15 of 15 SDC files present

``make views-commit`` copied the views into ``views/``, and 1484942 commits them with ``r13``'s ``runs/signoff.csv`` and an empty ``signoff/pending``.

Sign-off
--------

``signoff run signoff/gnss_rre.toml --record -j 8`` in the same ``make signoff`` (the release 1.1 views still committed then):

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row gnss_rre:record: remove the row
   SIGNOFF FAIL gnss_rre (not signed off): 28 passed; failed: record; open: rebuilt; not applicable: lock, frozen, levels, faults

Every group of the layout, timing, function and power passed. ``rebuilt`` was open as listed, since ``views/`` still held release 1.1's views, and ``record`` failed only because its pending row had nothing left to hold: both rows are gone in 1484942. The figures the run wrote to ``runs/signoff.csv``:

.. code-block:: text

   synth_cells=53340 die_area_um2=6.2267e+06 cell_area_um2=1.1662e+06 wire_length_um=4.9484e+06 power_mw=79.316
   period_ns=8.4268 setup_slack_ns=0.25773 hold_slack_ns=0.051926 timed_endpoints=1.1827e+05 exceptions=56

Power over the workload's window at the typical corner, and the BIST run, from sign-off's power check and ``make bist-power-compare``:

.. list-table::
   :header-rows: 1

   * - group (mW)
     - release 1.1
     - ``r11``
     - ``r13``, workload
     - ``r13``, BIST run
   * - clock network
     - 40.23
     - 25.26
     - 22.41
     - 20.66
   * - sequential
     - 34.86
     - 21.68
     - 21.54
     - 16.05
   * - combinational
     - 18.89
     - 16.99
     - 17.03
     - 6.64
   * - macros
     - 18.34
     - 18.34
     - 18.33
     - 32.08
   * - total
     - 112.31
     - 82.26
     - 79.32
     - 75.43

The BIST run draws 0.951 times the workload's power (at most 1.25). Static IR drop at the workload is 0.621% on ``VSS`` (7.45 mV) and 0.564% on ``VDD`` (6.77 mV), and in the BIST run 0.535% on ``VSS`` (6.42 mV) and 0.499% on ``VDD`` (5.99 mV), against 1.6%.

Worst slack by mode and corner; ``bist`` and ``jtag`` read as ``func``, and ``capture`` as ``shift`` except for hold at the slow corner (+0.168309 ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - ``func``, ``bist``, ``jtag``
     - slow
     - +0.258
     - +0.168
   * - ``func``, ``bist``, ``jtag``
     - typical
     - +1.779
     - +0.103
   * - ``func``, ``bist``, ``jtag``
     - fast
     - +2.471
     - +0.052
   * - ``shift``, ``capture``
     - slow
     - +0.462
     - +0.168
   * - ``shift``, ``capture``
     - typical
     - +1.150
     - +0.103
   * - ``shift``, ``capture``
     - fast
     - +1.722
     - +0.052

Clock figures at sign-off. Port skew per clock is sign-off's own, at one corner per session; the insertion delay and skew over all registers come from ``make clock-figures FLOW_VARIANT=base_eco2 CLOCK_STAGE=6_final FLOW_CORES=2`` with ``CLOCK_SPEF_DIR`` at sign-off's extraction, in a session that loads the slow and the fast corner together, whose register mean of ``clk_sample`` (2.728 ns) lies 0.14 ns after sign-off's (2.589 ns):

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage
     - routed, before any ECO round
     - sign-off
   * - ``clk_sample`` insertion delay, slow corner: mean, earliest to latest, skew
     - 3.248 ns, 2.674 to 3.905 ns, 1.230 ns
     - 2.705 ns, 2.129 to 3.556 ns, 1.427 ns
     - 2.728 ns, 2.175 to 3.550 ns, 1.375 ns
   * - ``clk_sample`` skew, fast corner
     - 0.524 ns
     - 0.864 ns
     - 0.836 ns
   * - ``apb_pclk`` and ``jtag_tck`` skew, slow corner
     - 0.359 and 0.426 ns
     - 0.389 and 0.430 ns
     - 0.375 and 0.414 ns
   * - port skew, functional modes, slow corner: ``clk_sample``, ``apb_pclk``, ``jtag_tck``
     - 0.193 ns worst offset (``rpl_stream``)
     - 0.167 ns worst offset (``capture``)
     - 0.112, 0.064 and 0.175 ns (limits 0.5, 0.6 and 1.5 ns)
   * - port skew, ``shift`` and ``capture``, slow corner: ``clk_sample``, ``apb_pclk``, ``jtag_tck``
     - 0.593 ns (``scan_out``)
     - 0.989 ns (``scan_out``)
     - 0.780, 0.253 and 0.183 ns (limit 1.2 ns)

The worst ``clk_sample`` port register at sign-off in the functional modes is ``u_buffers.port_open_q[6]`` (2.702 ns against the mean of 2.589 ns), and in ``shift`` the ``scan_out`` register ``u_buffers.rpl_addr_q[49]`` (3.369 ns). Clock-pin slew is at most 99.7 ps (limit 150 ps).

Own checks
----------

On the final layout, in the same ``make signoff`` and, for the hand-off SDC, after 1484942's views step:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``floorplan-check``
     - 35 of 35; die, core, keep-out, 15 macros, 312 signal pins and the ten stubs as in release 1.1; utilization 52.97% by the plan and 50.37% by sign-off at placement
   * - ``utilization``
     - 55.87% by the plan and 53.13% by sign-off on the final layout (51.36% and 48.84% at the floorplan)
   * - ``tm2-spacing``
     - 61 lines of 4.80 um, none wider than 5.0 um, no violation
   * - ``reset-xcheck``
     - PASS, 9 outputs known in reset and after release
   * - ``scan-check``
     - 28 of 28; 12 chains of 702 flops, 1,190 lockups in the database; stitch share 2.93% (scan-only 0.77%, added 2.16%)
   * - ``scan-shift``
     - PASS, 12 chains at lag 702
   * - ``scan-capture``
     - PASS, 0 mismatches; 4,558 flops held by a closed clock gate, 448 not compared since they depend on macro outputs
   * - ``bist-power-compare``
     - PASS, 0.951
   * - ``sdc-check``
     - failed in the run (six files missing); PASS 15 of 15 after 1484942's views step
   * - ``tap-currents``
     - PASS; the largest stub carries 16.09 mA (``VSS`` at (570.08, 2035.02) um) at the workload
   * - ``abstract-compare``
     - 6 of 6 against release 1.1's abstract

``make scan-capture-cases`` on the same final netlist afterwards passed: the small netlist's cases failed and stopped as they must, and on the final netlist a definition with two flops swapped and a definition without the clock gates each failed (exit 1). Without the gates the capture of ``clk_sample`` finds the 4,558 gated flops that kept their bit off their clock:

.. code-block:: text

   scan capture: 12 chains, 8424 flops, 3 captures (clk_sample, apb_pclk, jtag_tck), 12 chains failing; 0 load misses, 20266 compared, 0 mismatches, 4558 off their clock, 448 unknown (depend on macro outputs), 0 held by a clock gate; 64667 instances, compile 154 s, simulation 0.5 s (2 runs), total 156 s: FAIL
   final-final-nogates: exit 1 as expected

The stitch share on the ECO layout (2.93%) is 0.03 points below that of the final layout before the ECO rounds (2.96%), since the rounds' buffers lengthen functional nets and not the chains.

Still open
----------

``r13`` is no release run: its stages came from two commits and three starts in one build folder, and its views were made again after the run. The release run of 1484942, ``make signoff`` in a clean checkout with an empty build folder, then rebuilt every stage, both ECO rounds and every hand-off file of ``r13`` bit for bit and signed them off (*Release 2.0 run*, RV-18).
