Power by group and by enable on release 1.1
===========================================

Release 1.1 draws 112.31 mW over the workload's window in sign-off's power check (typical corner, extracted parasitics, activity of the final netlist from 344,755.0 to 479,856.5 ns of ``test=workload``). The next release is to draw at most 95.0 mW, mainly by gating clocks. This run measures, on release 1.1's own layout and before any RTL change, where that power goes and what gating each group of registers that shares one enable would save. Nothing in the design, the flow or the layout was changed.

The inputs are sign-off's whole run of ``signoff/gnss_rre_taps.toml`` in the release 1.1 build (its report, power table, activity, layout and typical extraction), release 1.1's hand-off netlist, the RTL of this commit, which is release 1.1's, and the kit's typical Liberty (1.20 V, 25 C) of the cells and the three macros.

Run
---

.. code-block:: text

   make power-groups POWER_RUN=<release build>/signoff/gnss_rre_taps POWER_NETLIST=<release build>/gnss_rre_taps/final.v

The target ran these steps in 12 minutes 21 seconds at 4 jobs, nearly all of it the C++ build of the simulation (the Verilator line is shortened here, and the times of the short steps are those of the same steps run alone):

.. code-block:: text

   yosys -q -y scripts/enable_groups.py -- build/power-groups 4 <typical Liberty of the cells and macros>      2 s
   verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique \
       --build-jobs 4 --top-module power_groups_top <kit SRAM models> build/power-groups/enables.v \
       tb/gnss_rre_tb.sv build/power-groups/enable_count.sv                                                710 s
   build/power-groups/obj/bench +verilator+seed+1 +test=workload +period_ns=8.4268 \
       +power_from_ns=344755.0 +power_to_ns=479856.5 +power_counts=build/power-groups/counts.txt         0.5 s
   openroad -no_splash -no_init -threads 1 -exit scripts/power_pins.tcl                                   19 s
   python3 scripts/power_groups.py ... --goal-mw 95.0 --out build/power-groups/tables                     7 s

``scripts/enable_groups.py`` reads the RTL with ``read_slang`` at ``TAPS`` = 4 and runs ``hierarchy -top gnss_rre``, ``proc``, ``flatten``, ``opt`` and ``opt_dff``. The parameter goes to ``read_slang`` (``-G TAPS=4``), as in synthesis, because ``read_slang`` elaborates it and ``hierarchy -chparam`` then finds no parametric module and stops. ``read_slang`` also flattens the design, so ``flatten`` changes nothing and every name carries its instance path. Each enable flip-flop cell is grouped by its enable bit, polarity, clock and instance. Each group's enable and each clock then drive a kept wire, the design is written with ``write_verilog`` and the locked bench runs ``test=workload`` on it under a generated top, which counts the edges of each clock and the edges at which each enable is active within the window. The SRAM models are the kit's. The clock gate cell is modelled in the generated top by its Liberty function (a latch open while ``CLK`` is low, and ``GCLK`` = ``CLK`` and the latch), since the kit's model needs user primitives and timing-check delays. ``scripts/power_pins.tcl`` reads the layout and the typical extraction in OpenSTA with sign-off's port drivers and loads and writes every pin's slew and every net's pin and wire capacitance.

Checks of the method
--------------------

- The four groups add up to 112.312 mW, sign-off's total to the last digit, and each equals sign-off's own group figure. The clock network traced from the three clock ports through every buffer, inverter and clock gate holds 3,097 cells, and its 40.232 mW is sign-off's clock figure.
- The clock-pin power of each register comes from its cell's Liberty tables at the pin's slew, each condition weighted by the pins' static probabilities as OpenSTA weighs them. On the 1,917 registers whose other pins never toggle it gives sign-off's internal power within 0.09% (0.017% on average).
- The same model gives the 1,440 leaf buffers 14.976 mW of internal power, against sign-off's 14.968 mW (+0.05%).
- The workload on the enable netlist passed and printed the same figures as the sign-off run (window 344,755.0 to 479,856.5 ns, latency 11 cycles, both sample rates 1.0000). The window holds 16,034 ``clk_sample`` cycles.
- All 3,762 bits of the 210 enable groups were found as flip-flops of the hand-off netlist, by their names or those of their aliases. Of the 4,777 bits loaded every cycle, 4,632 were found and the rest were removed by synthesis. The netlist holds 15 registers of no RTL bit, the state bits that synthesis recoded in ``u_tap``, ``u_mbist`` and ``u_encoder``, beside the 647 scan lockup latches. The 21 ``$past`` registers of the RTL assertions have no public name and no flop, and were left out.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - group (mW)
     - internal
     - switching
     - leakage
     - total
     - sign-off
   * - clock network
     - 25.042
     - 15.187
     - 0.004
     - 40.232
     - 40.232
   * - sequential
     - 32.996
     - 1.853
     - 0.006
     - 34.856
     - 34.856
   * - combinational
     - 5.374
     - 13.506
     - 0.007
     - 18.887
     - 18.887
   * - macro
     - 18.271
     - 0.061
     - 0.005
     - 18.338
     - 18.338
   * - total
     - 81.683
     - 30.608
     - 0.022
     - 112.312
     - 112.312

The clock network contains every clock buffer, inverter, gate and load cell on a clock net and the switching of the clock nets, which sign-off books to their drivers. The sequential group holds the flip-flops and latches with their clock pins. The clock pins of the 9,056 registers draw 27.930 mW of internal power, 80.1% of that group, so a register's clock pin costs more than its data in this workload.

Power by unit
-------------

Registers and macros count to the first level of their instance name, and the scan lockup latches to a row of their own. A combinational cell counts to the unit of the first registers or macros that its output reaches, split evenly where they belong to several units, and cells whose first loads are output ports count to the ports. A clock cell counts to the units of the registers below it, in proportion to their number.

.. csv-table::
   :header: "unit", "clock network (mW)", "sequential", "combinational", "macro", "total"

   "u_resampler", 10.218, 9.567, 7.681, 11.876, 39.342
   "u_buffers", 13.825, 10.667, 0.970, 1.768, 27.230
   "u_rotator", 4.555, 4.618, 5.684, 0.000, 14.857
   "u_encoder", 2.595, 2.296, 0.798, 4.694, 10.383
   "u_decoder", 2.701, 2.400, 3.606, 0.000, 8.707
   "u_regfile", 3.986, 3.742, 0.004, 0.000, 7.732
   "scan lockup latches", 0.764, 0.411, 0.001, 0.000, 1.176
   "u_bridge", 0.427, 0.358, 0.006, 0.000, 0.791
   "u_tap", 0.402, 0.294, 0.000, 0.000, 0.696
   "u_capture", 0.174, 0.281, 0.055, 0.000, 0.511
   "u_mbist", 0.227, 0.179, 0.001, 0.000, 0.407
   "clock cells with no register below", 0.255, 0.000, 0.000, 0.000, 0.255
   "output ports", 0.000, 0.000, 0.081, 0.000, 0.081
   "u_rst_sample_in_apb", 0.032, 0.004, 0.000, 0.000, 0.036
   "u_rst_apb_in_sample", 0.025, 0.010, 0.000, 0.000, 0.036
   "u_rst_sample", 0.019, 0.010, 0.000, 0.000, 0.030
   "u_tap_request_sync", 0.016, 0.010, 0.000, 0.000, 0.026
   "u_rst_apb", 0.009, 0.004, 0.000, 0.000, 0.014
   "u_tap_ack_sync", 0.001, 0.002, 0.000, 0.000, 0.003
   "total", 40.232, 34.856, 18.887, 18.338, 112.312

The collars count to the unit that holds them (``u_buffers``, ``u_resampler`` and ``u_encoder``). The register file draws 7.73 mW, almost all of it in its registers' clock pins and the leaves that drive them, for registers that software writes before a run.

Enable groups and their saving
------------------------------

A group's duty is the fraction of its clock's cycles in the window in which its enable is active. The saving if gated is estimated as::

   saving = (1 - duty) x (P_pins + P_leaf) + P_feedback - P_gate

P_pins is the clock-pin internal power of the group's flip-flops. P_leaf is their share of the cells that drive their clock pins, each driver's power split evenly over the registers and clock gates on its net, which assumes that the gated registers get leaf buffers of their own behind the gate. P_feedback is the power of the cells that hold the register's value, taken as the cells of the D pin's fanout-free cone that have the register's own output in their fan-in, and it is a lower bound, because the cells on the enable side of a hold mux that synthesis split are not counted. P_gate is one ``sg13g2_slgcp_1``, 1.934 uW, the mean of the decoder's eight gates in the power table.

The 30 groups with the largest saving, whatever is left out of the estimate below:

.. csv-table::
   :header: "registers", "flops", "enable", "duty", "P_pins (uW)", "P_leaf", "P_feedback", "saving", "left out"

   "u_buffers.skid_data_q[63:0] skid_dest_q[1:0] skid_keep_q skid_last_q", 68, "f(u_buffers.accept, internal)", 0.0000, 348.94, 204.97, 0.01, 551.98, "skid register"
   "u_buffers.fifo_data_q[63:0] fifo_last_q[0]", 65, "f(rec_axis_tready, fill_on_ready[0], fill_on_stall[0])", 0.0000, 333.50, 196.57, 0.01, 528.15, "tready register, enable from rec_axis_tready"
   "u_buffers.fifo_data_q[127:64] fifo_last_q[1]", 65, "f(rec_axis_tready, fill_on_ready[1], fill_on_stall[1])", 0.0000, 333.51, 196.00, 0.01, 527.59, "tready register, enable from rec_axis_tready"
   "u_buffers.fifo_data_q[191:128] fifo_last_q[2]", 65, "f(rec_axis_tready, fill_on_ready[2], fill_on_stall[2])", 0.0000, 333.52, 195.72, 0.01, 527.31, "tready register, enable from rec_axis_tready"
   "u_buffers.fifo_data_q[255:192] fifo_last_q[3]", 65, "f(rec_axis_tready, fill_on_ready[3], fill_on_stall[3])", 0.0000, 333.52, 195.50, 0.01, 527.10, "tready register, enable from rec_axis_tready"
   "u_buffers.rpl_blocks_q[63:0]", 64, "f(rpl_write, write_close, internal)", 0.0006, 309.75, 211.88, 0.01, 519.41, ""
   "u_buffers.word_q[127:64]", 64, "u_buffers.tag3_valid_q[1]", 0.0499, 248.29, 285.94, 2.72, 508.37, ""
   "u_buffers.rpl_din_q[63:0]", 64, "u_buffers.rpl_write", 0.0943, 267.10, 264.15, 2.65, 481.87, ""
   "u_buffers.word_q[191:128]", 64, "u_buffers.tag3_valid_q[2]", 0.0499, 248.03, 227.60, 2.90, 452.87, ""
   "u_buffers.word_q[255:192]", 64, "u_buffers.tag3_valid_q[3]", 0.0374, 248.02, 220.93, 2.13, 451.60, ""
   "u_buffers.word_q[63:0]", 64, "u_buffers.tag3_valid_q[0]", 0.0499, 248.16, 224.79, 3.84, 451.26, ""
   "u_buffers.rec_din_q[63:0] round_keep_q round_open_q", 66, "word_valid", 0.1597, 260.65, 219.29, 21.92, 423.31, ""
   "u_encoder.word_q[63:0]", 64, "f(u_encoder.mant_valid_q, internal)", 0.1597, 251.21, 195.93, 11.34, 385.15, ""
   "u_resampler.step_q[122:82]", 41, "f(apply_load[2], load_init)", 0.0001, 212.20, 139.67, 0.01, 349.92, ""
   "u_resampler.step_q[40:0]", 41, "f(apply_load[0], load_init)", 0.0001, 210.50, 139.20, 0.01, 347.76, ""
   "u_resampler.step_q[163:123]", 41, "f(apply_load[3], load_init)", 0.0001, 210.48, 136.10, 0.01, 344.64, ""
   "u_resampler.step_q[81:41]", 41, "f(apply_load[1], load_init)", 0.0001, 211.45, 134.26, 0.01, 343.76, ""
   "u_rotator.increment_q[31:0]", 32, "f(apply_load[0], load_init)", 0.0001, 164.87, 114.60, 0.01, 277.53, ""
   "u_buffers.rpl_fill_count_q[35:0]", 36, "f(u_buffers.clear, rpl_write)", 0.0944, 182.96, 120.12, 0.44, 272.99, ""
   "u_regfile.reg_error reg_rdata[31:0]", 33, "u_regfile.access_q", 0.0093, 164.42, 110.28, 0.01, 270.22, ""
   "u_rotator.increment_q[127:96]", 32, "f(apply_load[3], load_init)", 0.0001, 165.32, 106.21, 0.01, 269.59, ""
   "u_regfile.phase_init[31:0]", 32, "u_regfile.band_write[2]", 0.0000, 164.25, 107.21, 0.01, 269.54, ""
   "u_regfile.phase_init[71:40]", 32, "u_regfile.band_write[8]", 0.0000, 165.40, 105.80, 0.01, 269.28, ""
   "u_regfile.step_shadow[154:123]", 32, "u_regfile.band_write[18]", 0.0000, 164.25, 106.82, 0.01, 269.14, ""
   "u_regfile.step_shadow[31:0]", 32, "u_regfile.band_write[0]", 0.0000, 164.26, 106.22, 0.01, 268.55, ""
   "u_regfile.step_shadow[113:82]", 32, "u_regfile.band_write[12]", 0.0000, 165.48, 103.55, 0.01, 267.10, ""
   "u_regfile.nco_inc_shadow[31:0]", 32, "u_regfile.band_write[4]", 0.0000, 164.91, 104.07, 0.01, 267.06, ""
   "u_regfile.nco_inc_shadow[127:96]", 32, "u_regfile.band_write[22]", 0.0000, 165.35, 102.77, 0.01, 266.19, ""
   "u_regfile.nco_init[95:64]", 32, "u_regfile.band_write[17]", 0.0000, 165.52, 102.02, 0.01, 265.62, ""
   "u_rotator.increment_q[63:32]", 32, "f(apply_load[1], load_init)", 0.0001, 165.13, 102.03, 0.01, 265.22, ""

An enable written f(...) has no name in Yosys, and the list gives the named signals of the cell that drives it. The other 180 groups, summed per unit with every group counted:

.. csv-table::
   :header: "unit", "groups", "flops", "saving (mW)"

   "u_regfile", 25, 391, 3.219
   "u_buffers", 43, 416, 2.210
   "u_resampler", 26, 614, 1.695
   "u_encoder", 32, 247, 1.182
   "u_rotator", 17, 172, 1.044
   "u_bridge", 7, 112, 0.537
   "u_tap", 7, 313, 0.269
   "u_decoder", 13, 40, 0.233
   "u_mbist", 9, 27, 0.233
   "u_capture", 1, 3, 0.004

Registers with no enable are loaded every cycle, with a duty of 1 and no saving from a gate on their own enable:

.. csv-table::
   :header: "unit", "bits", "flops", "P_pins (mW)", "P_leaf (mW)"

   "u_buffers", 1054, 1054, 4.579, 3.995
   "u_resampler", 732, 704, 3.005, 3.054
   "u_decoder", 2370, 2265, 1.504, 1.361
   "u_rotator", 382, 378, 1.475, 1.637
   "u_encoder", 121, 121, 0.542, 0.438
   "u_regfile", 52, 44, 0.226, 0.145
   "u_capture", 28, 28, 0.112, 0.092
   "u_mbist", 6, 6, 0.030, 0.023
   "u_bridge", 6, 6, 0.018, 0.014
   "u_tap", 14, 14, 0.012, 0.007
   "u_rst_sample", 2, 2, 0.010, 0.014
   "u_rst_apb_in_sample", 2, 2, 0.010, 0.015
   "u_tap_request_sync", 2, 2, 0.010, 0.010
   "u_rst_sample_in_apb", 2, 2, 0.004, 0.016
   "u_rst_apb", 2, 2, 0.004, 0.006
   "u_tap_ack_sync", 2, 2, 0.002, 0.001

The decoder's block registers sit behind its eight clock gates, which run in 300 to 400 of the window's cycles, so their clock pins already draw little. Synthesis found an enable in 200 of them (``staged0_*`` and ``staged1_*``, ``sample_count``) that ``opt_dff`` does not find in the RTL. The largest registers loaded every cycle elsewhere are the resampler's FIR pipeline (``low_i_q``, ``low_q_q``, ``high_i_q``, ``high_q_q``, 72 flops each, 0.62 to 0.69 mW each with their leaf share), the replay address register ``u_buffers.rpl_addr_q`` (72 flops, 0.56 mW) and the collars' read data registers (64 flops each, 0.53 to 0.55 mW each for the largest).

Candidates of the plan
----------------------

The plan for the next release names eight kinds of register as gating candidates. The estimate counts their groups, except those left out for these reasons:

- Port registers keep their clock, so that port timing stays as signed off: the capture and replay start input registers, the DAC output registers, the record stream output and ``rpl_axis_tready`` registers, the skid and tready registers (``skid_*``, ``head_*``, ``fifo_*``, ``credit_q``, ``rec_host_q``, ``drain_bank_q``), the APB side of the bridge and the TAP's shift, state and TDO registers. The capture, replay start, DAC and synchronizer registers have no enable and are in no group.
- Groups under eight flip-flops, each of which would take a gate and a leaf of its own for less than one leaf's worth of registers.
- Enables active in more than half the cycles.
- Enables that come from an input port, whose arrival leaves no time for a gate's setup.

.. csv-table::
   :header: "candidate", "groups", "counted", "flops", "mean duty", "saving (mW)"

   "per-band resampler state (accumulator, carries, history fill)", 18, 17, 200, 0.230, 1.233
   "per-band rotator state (NCO phase and carries)", 16, 16, 140, 0.250, 0.779
   "active configuration (step and NCO increment)", 8, 8, 292, 0.000, 2.463
   "shadow configuration (steps, initial phases, NCO increments and phases)", 24, 24, 580, 0.000, 4.803
   "other register file registers", 10, 6, 93, 0.004, 0.780
   "buffer manager FIFO and bank registers", 44, 19, 597, 0.058, 4.426
   "encoder per-band block state", 32, 5, 118, 0.096, 0.827
   "BIST controller and collar state", 24, 16, 159, 0.000, 1.425
   "total", 176, 111, 2179, , 16.736

The per-band accumulator and phase sections load once per slot round (duty 0.2498) and save 44 to 77 uW each. The resampler's history (384 flops) has one enable for all four bands, active in 93.6% of the cycles, and is left out, although it would still save 0.23 mW. In the encoder the four 24 to 32-bit groups that follow the sample stream are active in 79.8% of the cycles and the fifteen 4-bit mantissa groups are under eight flops, so only the word, exponent and sequence registers count. The configuration, collar and BIST registers do not change during the workload at all. Groups of no candidate kind that are not left out would add 0.265 mW, nearly all of it the bridge's response register ``rdata_s_q``.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - part (mW)
     - cells
     - internal
     - switching
     - total
   * - leaf buffers (``clkbuf_leaf_*``, all ``sg13g2_buf_16``)
     - 1,440
     - 14.968
     - 5.480
     - 20.450
   * - other cells driving registers (port subtree buffers, delay cells)
     - 184
     - 2.121
     - 0.962
     - 3.083
   * - upper levels (``sg13g2_buf_16`` and ``sg13g2_buf_4``)
     - 506
     - 5.648
     - 8.745
     - 14.394
   * - clock gates
     - 8
     - 0.015
     - 0.001
     - 0.015
   * - load cells (``clkload*``, ``sg13g2_buf_1`` to ``buf_16`` and ``inv_1`` to ``inv_16``)
     - 959
     - 2.290
     - 0.000
     - 2.290

Each leaf drives at most 8 registers, and the median leaf net of ``clk_sample`` carries 40 fF, so the ``sg13g2_buf_16`` spends most of its power inside the cell. The same leaves of smaller cells were priced from the kit's typical tables at each leaf's own input slew and load. The upstream change is the switching saved on the nets above, from the smaller input capacitance. The leaves' own switching stays as it is.

.. list-table::
   :header-rows: 1

   * - leaf cell (mW)
     - internal
     - switching
     - upstream change
     - total
     - worst output slew (ns)
   * - ``sg13g2_buf_16`` (in place)
     - 14.968
     - 5.480
     - 0
     - 20.450
     - 0.049
   * - ``sg13g2_buf_8``
     - 7.589
     - 5.480
     - -1.256
     - 11.813
     - 0.073
   * - ``sg13g2_buf_4``
     - 3.820
     - 5.480
     - -1.977
     - 7.323
     - 0.131

Smaller leaves would save 8.64 mW at ``sg13g2_buf_8`` and 13.13 mW at ``sg13g2_buf_4``. The worst leaf output slew stays far below the registers' 2.5 ns limit, but the insertion delay and skew of the smaller leaves were not timed.

Estimate
--------

The counted candidates gated, with the leaves above them at each cell (the leaf share of a gated group then follows the smaller leaf):

.. list-table::
   :header-rows: 1

   * - leaf cell
     - gating saves (mW)
     - leaves save (mW)
     - power (mW)
     - against 95.0 mW
   * - ``sg13g2_buf_16`` (in place)
     - 16.736
     - 0
     - 95.58
     - 0.58 over
   * - ``sg13g2_buf_8``
     - 13.866
     - 8.637
     - 89.81
     - 5.19 under
   * - ``sg13g2_buf_4``
     - 12.371
     - 13.127
     - 86.82
     - 8.19 under

Gating the candidates alone leaves the block 0.58 mW above the goal. With leaves of ``sg13g2_buf_8`` the estimate is 89.8 mW and with ``sg13g2_buf_4`` 86.8 mW, both under it. Outside the estimate, the record FIFO (``fifo_data_q``, 2.11 mW, idle in the workload because the host never stalls) could be gated with an enable taken from registers alone, the OR of its ``fill_on_ready`` and ``fill_on_stall`` terms, while ``rec_axis_tready`` keeps only the hold select in front of it. The 959 load cells draw 2.29 mW that a tree without them would not.

Not measured
------------

- No gated RTL, netlist or layout was built. Every saving is an estimate from release 1.1's activity, which assumes that the gated registers get leaves of their own behind each gate and that the tree above them is unchanged.
- The new gates' enable timing, their test enable in scan and the clock skew of gated or smaller leaves were not timed.
- The feedback logic is a lower bound (see above), and glitch power is left out, as in sign-off.
- Only the workload was measured. The BIST run's power table was not broken down, and the enable duties of the other bench tests were not counted.
- The apply command and a run's start load the active configuration (duty 0.0001 in this window). A workload that applies new steps more often would raise those duties.

Leaf cells on release 1.1's placement
-------------------------------------

The leaf cell was then chosen by building the tree anew on release 1.1's placed database (``3_place.odb`` of its release build) in OpenROAD with the flow's tree settings, once with the tree builder's own choice and once with ``-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16`` and a sink buffer of ``sg13g2_buf_4`` or ``sg13g2_buf_2``, and reading ``report_power`` and ``report_clock_latency`` on the placement estimate at the typical corner. OpenSTA's default activity was used for the data nets, so only the clock group compares:

.. code-block:: text

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 400 \
     -sink_clustering_size 8 -sink_clustering_max_diameter 60 [-buf_list ... -root_buf ... -sink_clustering_buffer ...]

.. list-table::
   :header-rows: 1

   * - sink buffer
     - clock group (mW)
     - latest register latency (ns)
   * - ``sg13g2_buf_16`` (the builder's choice)
     - 42.3
     - 2.82
   * - ``sg13g2_buf_4``
     - 26.6
     - 2.85
   * - ``sg13g2_buf_4``, no load cells (``-dont_use_dummy_load``)
     - 23.5
     - 2.84
   * - ``sg13g2_buf_2``
     - 24.3
     - 2.86

The flow takes ``sg13g2_buf_4`` leaves under ``sg13g2_buf_8`` and ``sg13g2_buf_16`` trunk stages (``CTS_ARGS`` in ``flow/gnss_rre/config.mk``), which saves 15.7 mW of the clock group at the same latency. The load cells stay: they balance the tree, and leaving them out saves 3.1 mW more but was not timed. ``sg13g2_buf_2`` saves no more than ``sg13g2_buf_4`` and drives less wire.

Estimate ahead of routing
-------------------------

Sign-off measures power only on a routed layout. To judge the gates and the tree at their stage, ``make power-estimate`` runs sign-off's power check on a placed or tree-stage database (``-D layout_odb=...``). The check simulates the bench's workload on that database's own netlist and then stops at its extraction, which finds no routed net, and ``scripts/power_estimate.tcl`` takes the simulated activity of every pin and the flow's wire figures at the typical corner (the setup figures of ``flow/lib/wire_rc.tcl`` over 1.12). On release 1.1's tree-stage database (``4_cts.odb``) it reads 111.2 mW, against sign-off's 112.31 mW on the routed layout, and 39.6 mW in the ``sg13g2_buf_16`` clock buffers, against 39.4 mW. 1,970 of 216,719 pins had no simulated activity.

Choice
------

Every candidate of the plan that the estimate counts was gated, together with the collars' read registers, which load every cycle but only change after a read, and the encoder's output word and the buffer manager's write data, which the list above shows as the largest savings outside the candidates. The record FIFO stays on the free clock: ``rec_axis_tready`` selects its load in its own cycle, so its entries are port registers of the record stream, and in run ``r7`` the tree stage left all 260 of them behind their gates, where its port leaf step cannot move them (DR-24). The gated groups are listed in *gnss_rre specification*, section Clock gating.

Power of the gated layout
-------------------------

Sign-off's power check on the routed layout of run ``r10``, before any ECO round (*Third gated pass, run r10*), after both ECO rounds in the whole run ``r11``, and after both ECO rounds in the whole run ``r13`` (*The stitch changes of e809aff in a full run, run r13*), against release 1.1's sign-off, all over the workload's window at the typical corner with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - ``r10`` (mW)
     - ``r11`` (mW)
     - ``r13`` (mW)
   * - clock network
     - 40.23
     - 24.92
     - 25.26
     - 22.41
   * - sequential
     - 34.86
     - 21.68
     - 21.68
     - 21.54
   * - combinational
     - 18.89
     - 16.98
     - 16.99
     - 17.03
   * - macros
     - 18.34
     - 18.34
     - 18.34
     - 18.33
   * - total
     - 112.31
     - 81.92
     - 82.26
     - 79.32

The measured 30.4 mW of saving exceeds the estimate's 25.5 mW (86.82 mW with ``sg13g2_buf_4`` leaves), because the collars' read registers, the encoder's word and the buffer manager's write data were gated too. The estimate ahead of routing read 79.7 mW on ``r10``'s tree stage, 2.7% below sign-off. The ECO rounds of run ``r11`` on the same stages (*First whole run of the gated layout, run r11*) added 0.34 mW, all of it in the clock network: the split clock roots and the clock-slew buffers. The BIST run of ``r11`` draws 76.63 mW, 0.931 times the workload's power.

Run ``r13`` has the same gated RTL as ``r11``, with the stitch of e809aff and the tree stage's lockups at their links. Its clock network draws 2.85 mW less than ``r11``'s; that difference was not taken apart by net or cell. Its detailed route laid 4,945,361 um of wire, against 5,222,333 um in ``r10``. Its BIST run draws 75.43 mW, 0.951 times the workload's power. The goal of at most 95.0 mW is met with 15.7 mW to spare.
