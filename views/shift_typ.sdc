# written by scripts/views_sdc.tcl from constraints/shift.sdc at the typ corner (typ_1p20V_25C), do not edit
#
# Plain SDC of mode shift of the routed block, with every object by name or by a standard query.
# Sign-off times it on chip variation, with recovery, removal and clock gating checks on. This file holds
# the port budgets of the typ corner's mean clock arrival, so the chip reads the file of the corner it
# analyses. Each budget counts from the register nearest the mean arrival of its clock's registers at
# this corner, listed with its offset from that mean in ps:
#   clk_sample u_decoder.gen_band[0].gen_block[1].data_q[35]$_DFF_P_/CLK +0.005
#   apb_pclk scan_lockup_8_99/GATE_N +5.083
#   jtag_tck scan_lockup_10_0/GATE_N -70.631

# the units of every value below, those of the cells' Liberty
set_units -time ns -capacitance pF
# sign-off times every mode on chip variation, which the early and late derates assume
set_operating_conditions -analysis_type on_chip_variation

# clocks
create_clock -name clk_sample -period 40.0 -waveform {0 20.0} [get_ports {clk_sample}]
create_clock -name apb_pclk -period 40.0 -waveform {0 20.0} [get_ports {apb_pclk}]
create_clock -name jtag_tck -period 40.0 -waveform {0 20.0} [get_ports {jtag_tck}]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_propagated_clock [all_clocks]

# the tester drives every reset directly through the reset_sync bypass
set_case_analysis 1 [get_ports {test_mode}]

# shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports {scan_en}]

# drivers, loads and variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# capture and dac, west
set_input_delay -clock clk_sample -reference_pin [get_pins {u_decoder.gen_band[0].gen_block[1].data_q[35]$_DFF_P_/CLK}] -max 3.4 [get_ports {cap_valid cap_band[*] cap_i[*] cap_q[*] replay_start}]
set_input_delay -clock clk_sample -reference_pin [get_pins {u_decoder.gen_band[0].gen_block[1].data_q[35]$_DFF_P_/CLK}] -min 0.0 [get_ports {cap_valid cap_band[*] cap_i[*] cap_q[*] replay_start}]
set_output_delay -clock clk_sample -reference_pin [get_pins {u_decoder.gen_band[0].gen_block[1].data_q[35]$_DFF_P_/CLK}] -max 3.8 [get_ports {dac_valid dac_band[*] dac_i[*] dac_q[*]}]
set_output_delay -clock clk_sample -reference_pin [get_pins {u_decoder.gen_band[0].gen_block[1].data_q[35]$_DFF_P_/CLK}] -min 0.0 [get_ports {dac_valid dac_band[*] dac_i[*] dac_q[*]}]

# host streams, east
set_input_delay -clock clk_sample -reference_pin [get_pins {u_decoder.gen_band[0].gen_block[1].data_q[35]$_DFF_P_/CLK}] -max 4.4 [get_ports {rec_axis_tready rpl_axis_tlast rpl_axis_tvalid rpl_axis_tdata[*] rpl_axis_tdest[*]}]
set_input_delay -clock clk_sample -reference_pin [get_pins {u_decoder.gen_band[0].gen_block[1].data_q[35]$_DFF_P_/CLK}] -min 0.0 [get_ports {rec_axis_tready rpl_axis_tlast rpl_axis_tvalid rpl_axis_tdata[*] rpl_axis_tdest[*]}]
set_output_delay -clock clk_sample -reference_pin [get_pins {u_decoder.gen_band[0].gen_block[1].data_q[35]$_DFF_P_/CLK}] -max 4.4 [get_ports {rec_axis_tlast rec_axis_tvalid rec_axis_tdata[*] rpl_axis_tready}]
set_output_delay -clock clk_sample -reference_pin [get_pins {u_decoder.gen_band[0].gen_block[1].data_q[35]$_DFF_P_/CLK}] -min 0.0 [get_ports {rec_axis_tlast rec_axis_tvalid rec_axis_tdata[*] rpl_axis_tready}]

# apb, north
set_input_delay -clock apb_pclk -reference_pin [get_pins {scan_lockup_8_99/GATE_N}] -max 8.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay -clock apb_pclk -reference_pin [get_pins {scan_lockup_8_99/GATE_N}] -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay -clock apb_pclk -reference_pin [get_pins {scan_lockup_8_99/GATE_N}] -max 8.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay -clock apb_pclk -reference_pin [get_pins {scan_lockup_8_99/GATE_N}] -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# jtag, north; tdo leaves on the falling edge and is taken on the next rising one
set_input_delay -clock jtag_tck -reference_pin [get_pins {scan_lockup_10_0/GATE_N}] -max 16.0 [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay -clock jtag_tck -reference_pin [get_pins {scan_lockup_10_0/GATE_N}] -min 0.0 [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_output_delay -clock jtag_tck -reference_pin [get_pins {scan_lockup_10_0/GATE_N}] -max 16.0 [get_ports {jtag_tdo jtag_tdo_en}]
set_output_delay -clock jtag_tck -reference_pin [get_pins {scan_lockup_10_0/GATE_N}] -min 0.0 [get_ports {jtag_tdo jtag_tdo_en}]

# scan, north; scan_in changes after the falling edge of the shift clock, so a falling-edge
# flop at the head of a chain takes it as a whole shift stage
set_input_delay -clock clk_sample -reference_pin [get_pins {u_decoder.gen_band[0].gen_block[1].data_q[35]$_DFF_P_/CLK}] -clock_fall -max 16.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_sample -reference_pin [get_pins {u_decoder.gen_band[0].gen_block[1].data_q[35]$_DFF_P_/CLK}] -clock_fall -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_sample -reference_pin [get_pins {u_decoder.gen_band[0].gen_block[1].data_q[35]$_DFF_P_/CLK}] -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_sample -reference_pin [get_pins {u_decoder.gen_band[0].gen_block[1].data_q[35]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[*]}]

# both resets are asserted asynchronously and released through a reset_sync of each domain they reach, so only their wire delay is bounded
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_sample_n apb_presetn}]

# the synchronizers' second stage, not the pin, decides the release cycle
set_false_path -hold -from [get_ports {rst_sample_n apb_presetn}]

# the macros' Liberty has no check on A_BIST_EN and B_BIST_EN, so the select nets get an explicit bound below one sample period
set_max_delay 8.0 -from [get_cells {u_mbist.bist_select_q$_DFFE_PN0P_}] -to [get_pins {
    u_buffers.g_rec[0].u_rec_collar.g_sp512.u_sram.u_macro/A_BIST_EN
    u_buffers.g_rec[1].u_rec_collar.g_sp512.u_sram.u_macro/A_BIST_EN
    u_buffers.g_rec[2].u_rec_collar.g_sp512.u_sram.u_macro/A_BIST_EN
    u_buffers.g_rec[3].u_rec_collar.g_sp512.u_sram.u_macro/A_BIST_EN
    u_buffers.g_rpl[0].u_rpl_collar.g_sp512.u_sram.u_macro/A_BIST_EN
    u_buffers.g_rpl[1].u_rpl_collar.g_sp512.u_sram.u_macro/A_BIST_EN
    u_buffers.g_rpl[2].u_rpl_collar.g_sp512.u_sram.u_macro/A_BIST_EN
    u_buffers.g_rpl[3].u_rpl_collar.g_sp512.u_sram.u_macro/A_BIST_EN
    u_buffers.g_rpl[4].u_rpl_collar.g_sp512.u_sram.u_macro/A_BIST_EN
    u_buffers.g_rpl[5].u_rpl_collar.g_sp512.u_sram.u_macro/A_BIST_EN
    u_buffers.g_rpl[6].u_rpl_collar.g_sp512.u_sram.u_macro/A_BIST_EN
    u_buffers.g_rpl[7].u_rpl_collar.g_sp512.u_sram.u_macro/A_BIST_EN
    u_encoder.u_aligner_collar.g_tp256.u_sram.u_macro/A_BIST_EN
    u_encoder.u_aligner_collar.g_tp256.u_sram.u_macro/B_BIST_EN
    u_resampler.u_coef_collar[0].g_sp256.u_sram.u_macro/A_BIST_EN
    u_resampler.u_coef_collar[1].g_sp256.u_sram.u_macro/A_BIST_EN
  }]

# A scan flop's next state is SCE ? SCD : D and case analysis holds SCE at 1 here, so D never reaches Q in shift and its hold
# check is void; make scan-shift flushes every chain of the final netlist with the functional logic toggling. Setup and the
# ports' hold stay timed.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter {ref_name == sg13g2_sdfrbpq_1} *] -filter {lib_pin_name == D}]

# Each clock gate passes its clock whenever its test enable, scan_en, is high, whatever its enable does, so the enable's
# hold check is void in shift as well; in capture it stays timed within each clock.
set_false_path -hold -to [get_pins -of_objects [get_cells -filter {ref_name == sg13g2_slgcp_1} *] -filter {lib_pin_name == GATE}]
