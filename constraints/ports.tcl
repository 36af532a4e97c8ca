source /opt/signoff/sdc.tcl

set ::sample_period 8.4268
set ::apb_period 20.0
set ::tck_period 50.0

# the longest set_max_delay the specification allows, also below one sample period
set ::crossing_bound 8.0

proc matched {kind args} {
  set found [get_$kind {*}$args]
  if {![llength $found]} {
    error "constraints: get_$kind $args matches nothing"
  }
  return $found
}

proc bist_select_register {} {
  set registers [matched cells u_mbist.bist_select_q*]
  if {[llength $registers] != 1} {
    error "constraints: [llength $registers] registers match u_mbist.bist_select_q*"
  }
  return $registers
}

proc bist_select_pin {} {
  return [matched pins -of_objects [bist_select_register] -filter "direction == output"]
}

# clocks
proc define_clocks {{test_period {}}} {
  if {$test_period eq ""} {
    create_clock -name clk_sample -period $::sample_period [matched ports clk_sample]
    create_clock -name apb_pclk -period $::apb_period [matched ports apb_pclk]
    create_clock -name jtag_tck -period $::tck_period [matched ports jtag_tck]
    set_clock_uncertainty -setup 0.25 [get_clocks clk_sample]
    set_clock_uncertainty -setup 0.6 [get_clocks apb_pclk]
    set_clock_uncertainty -setup 1.5 [get_clocks jtag_tck]
  } else {
    set edges [list 0 [expr {$test_period / 2.0}]]
    foreach port {clk_sample apb_pclk jtag_tck} {
      create_clock -name $port -period $test_period -waveform $edges [matched ports $port]
    }
    set_clock_uncertainty -setup 1.2 [all_clocks]
  }
  set_clock_uncertainty -hold 0.05 [all_clocks]

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# drivers, loads and variation
proc define_environment {} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.020 [all_outputs]

  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

proc port_delay {direction reference budget ports} {
  set_${direction}_delay {*}$reference -max $budget $ports
  set_${direction}_delay {*}$reference -min 0.0 $ports
}

# port budgets from the mean clock arrival at the registers
proc define_port_delays {{scan 0}} {
  set sample [at_mean_arrival clk_sample]
  set apb [at_mean_arrival apb_pclk]
  set tck [at_mean_arrival jtag_tck]

  # capture and dac, west
  port_delay input $sample 3.4 [matched ports {cap_* replay_start}]
  port_delay output $sample 3.8 [matched ports dac_*]

  # host streams, east
  port_delay input $sample 4.4 [matched ports -filter "direction == input" {rec_axis_* rpl_axis_*}]
  port_delay output $sample 4.4 [matched ports -filter "direction == output" {rec_axis_* rpl_axis_*}]

  # apb, north
  set apb_inputs [matched ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
  port_delay input $apb 8.0 $apb_inputs
  port_delay output $apb 8.0 [matched ports {apb_prdata* apb_pready apb_pslverr}]

  # jtag, north; tdo leaves on the falling edge and is taken on the next rising one
  set jtag_budget [expr {0.4 * [get_property [get_clocks jtag_tck] period]}]
  port_delay input $tck $jtag_budget [matched ports {jtag_tms jtag_tdi jtag_trst_n}]
  port_delay output $tck $jtag_budget [matched ports {jtag_tdo jtag_tdo_en}]

  # scan, north; scan_in changes after the falling edge of the shift clock, so a falling-edge
  # flop at the head of a chain takes it as a whole shift stage
  if {$scan} {
    port_delay input [concat $sample -clock_fall] 16.0 [matched ports scan_in*]
    port_delay output $sample 16.0 [matched ports scan_out*]
  }
}

# asynchronous resets
proc bound_resets {} {
  set resets [matched ports {rst_sample_n apb_presetn}]
  # both resets are asserted asynchronously and released through a reset_sync of each domain they reach, so only their wire delay is bounded
  set_max_delay $::crossing_bound -ignore_clock_latency -from $resets
  # the synchronizers' second stage, not the pin, decides the release cycle
  set_false_path -hold -from $resets
}

# domain crossings
proc bound_crossings {} {
  set sample [get_clocks clk_sample]
  set apb [get_clocks apb_pclk]
  set tck [get_clocks jtag_tck]
  # the bridge handshake holds address and data stable until the request is seen through a two-flop synchronizer, so the bus needs only a bounded skew
  set_max_delay $::crossing_bound -ignore_clock_latency -from $apb -to $sample
  # read data and the acknowledge return the same way
  set_max_delay $::crossing_bound -ignore_clock_latency -from $sample -to $apb
  # the tap's bist request and its acknowledge are four-phase levels through synchronizers
  set_max_delay $::crossing_bound -ignore_clock_latency -from $tck -to $sample
  # the bist status copy is qualified by a synchronized valid level before the tap captures it
  set_max_delay $::crossing_bound -ignore_clock_latency -from $sample -to $tck
  # the clocks are asynchronous, so no hold relation exists between them: apb to sample
  set_false_path -hold -from $apb -to $sample
  # sample to apb, asynchronous
  set_false_path -hold -from $sample -to $apb
  # tap to sample, asynchronous
  set_false_path -hold -from $tck -to $sample
  # sample to tap, asynchronous
  set_false_path -hold -from $sample -to $tck
}

# bist select
proc bound_bist_select {} {
  set enables [matched pins -of_objects [matched cells -filter "is_memory == 1" *] -filter "name =~ *_BIST_EN"]
  # the macros' Liberty has no check on A_BIST_EN and B_BIST_EN, so the select nets get an explicit bound below one sample period
  set_max_delay $::crossing_bound -from [bist_select_register] -to $enables
}

# Scan flops' functional data pins, which shift leaves unused. A scan flop is any register with a
# scan input and a scan enable, at any drive, since repair may resize one after the stitch.
proc scan_data_pins {} {
  set scan_inputs [matched pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SCD"]
  set flops [get_cells -of_objects [matched pins -of_objects [get_cells -of_objects $scan_inputs] -filter "lib_pin_name == SCE"]]
  return [matched pins -of_objects $flops -filter "lib_pin_name == D"]
}

# the enables of the clock gates that a clock reaches, or of every gate; a gate samples its enable against its clock
# as a register samples its data
proc gate_enable_pins {{clock {}}} {
  set pins {}
  foreach cell [matched cells -filter "ref_name == sg13g2_slgcp_1" *] {
    set clocks [lmap found [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks] {
      get_full_name $found
    }]
    if {$clock eq {} || $clock in $clocks} {
      lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    }
  }
  return $pins
}

# register paths between the three clocks within one capture cycle
proc capture_one_clock {} {
  set clocks [list clk_sample apb_pclk jtag_tck]
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch ne $capture} {
        # the tester pulses one clock per capture cycle, so no edge of one clock takes data, or a gate's enable, that
        # another launched in the same cycle; ports keep their hold checks
        set_false_path -hold -from [all_registers -clock $launch] -to [all_registers -clock $capture -data_pins]
        set enables [gate_enable_pins $capture]
        if {[llength $enables]} {
          set_false_path -hold -from [all_registers -clock $launch] -to $enables
        }
      }
    }
  }
}
