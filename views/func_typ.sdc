# written by scripts/views_sdc.tcl from constraints/func.sdc at the typ corner (typ_1p20V_25C), do not edit
#
# Plain SDC of mode func of the routed block, with every object by name or by a standard query.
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
create_clock -name clk_sample -period 8.4268 [get_ports {clk_sample}]
create_clock -name apb_pclk -period 20.0 [get_ports {apb_pclk}]
create_clock -name jtag_tck -period 50.0 [get_ports {jtag_tck}]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_sample}]
set_clock_uncertainty -setup 0.6 [get_clocks {apb_pclk}]
set_clock_uncertainty -setup 1.5 [get_clocks {jtag_tck}]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_propagated_clock [all_clocks]

# test_mode is low in the system, which keeps every reset behind its synchronizer
set_case_analysis 0 [get_ports {test_mode}]

# scan_en low: the clock gates follow their enables and the scan flops take D
set_case_analysis 0 [get_ports {scan_en}]

# the chip holds scan_in low outside test, and with scan_en low the scan inputs it feeds carry no path
set_case_analysis 0 [get_ports {scan_in[*]}]

# the macros run on their functional ports, and the bist mode times the other value; the select nets then carry no path, so their bound stands in the jtag and scan modes
set_case_analysis 0 [get_pins {u_mbist.bist_select_q$_DFFE_PN0P_/Q}]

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
set_input_delay -clock jtag_tck -reference_pin [get_pins {scan_lockup_10_0/GATE_N}] -max 20.0 [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay -clock jtag_tck -reference_pin [get_pins {scan_lockup_10_0/GATE_N}] -min 0.0 [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_output_delay -clock jtag_tck -reference_pin [get_pins {scan_lockup_10_0/GATE_N}] -max 20.0 [get_ports {jtag_tdo jtag_tdo_en}]
set_output_delay -clock jtag_tck -reference_pin [get_pins {scan_lockup_10_0/GATE_N}] -min 0.0 [get_ports {jtag_tdo jtag_tdo_en}]

# both resets are asserted asynchronously and released through a reset_sync of each domain they reach, so only their wire delay is bounded
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_sample_n apb_presetn}]

# the synchronizers' second stage, not the pin, decides the release cycle
set_false_path -hold -from [get_ports {rst_sample_n apb_presetn}]

# the bridge handshake holds address and data stable until the request is seen through a two-flop synchronizer, so the bus needs only a bounded skew
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {apb_pclk}] -to [get_clocks {clk_sample}]

# read data and the acknowledge return the same way
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_sample}] -to [get_clocks {apb_pclk}]

# the tap's bist request and its acknowledge are four-phase levels through synchronizers
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {jtag_tck}] -to [get_clocks {clk_sample}]

# the bist status copy is qualified by a synchronized valid level before the tap captures it
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_sample}] -to [get_clocks {jtag_tck}]

# the clocks are asynchronous, so no hold relation exists between them: apb to sample
set_false_path -hold -from [get_clocks {apb_pclk}] -to [get_clocks {clk_sample}]

# sample to apb, asynchronous
set_false_path -hold -from [get_clocks {clk_sample}] -to [get_clocks {apb_pclk}]

# tap to sample, asynchronous
set_false_path -hold -from [get_clocks {jtag_tck}] -to [get_clocks {clk_sample}]

# sample to tap, asynchronous
set_false_path -hold -from [get_clocks {clk_sample}] -to [get_clocks {jtag_tck}]
