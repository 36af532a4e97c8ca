# delay from the scan_en port to the scan enables of the flip-flops and clock gates, at one corner
foreach library $::env(ENABLE_LIBERTY) {
  read_liberty $library
}
read_db $::env(ENABLE_ODB)

# placement estimates serve the check's cases on a placed database only
if {$::env(ENABLE_SPEF) eq "placement"} {
  source $::env(GNSS_RRE_ROOT)/flow/lib/wire_rc.tcl
  wire_rc::apply "" setup
  estimate_parasitics -placement
} else {
  read_spef $::env(ENABLE_SPEF)
}

source $::env(GNSS_RRE_ROOT)/constraints/ports.tcl
define_environment

# Every sign-off mode holds scan_en by case analysis, so the port gets a clock of its own here and
# nothing else launches. test_mode stays at 1 as in shift and capture.
create_clock -name scan_enable -period 40.0
set_input_delay 0.0 -clock scan_enable [matched ports scan_en]
set_case_analysis 1 [matched ports test_mode]
sta::find_timing 1

# scan flops by function, at any drive
set scan_inputs [get_pins -quiet -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SCD"]
set flop_enables [get_pins -quiet -of_objects [get_cells -quiet -of_objects $scan_inputs] -filter "lib_pin_name == SCE"]

# clock gates, any cell with a gated clock output
set gated_clocks [get_pins -quiet -of_objects [get_cells *] -filter "lib_pin_name == GCLK"]
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -of_objects $gated_clocks] -filter "lib_pin_name == SCE"]

# every enable must sit on an extracted net, since a name the SPEF misses would leave its wire out
set scene [lindex [sta::scenes] 0]
set bare 0
if {$::env(ENABLE_SPEF) ne "placement"} {
  foreach pin [concat $flop_enables $gate_enables] {
    if {![sta::parasitics_annotated $pin $scene]} {
      incr bare
    }
  }
}

set report [open $::env(ENABLE_REPORT) w]
set worst ""
set worst_delay -1.0
foreach kind {flop gate} pins [list $flop_enables $gate_enables] {
  foreach pin $pins {
    # a pin that scan_en does not reach reads -INF
    set delay [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {$delay < -1e6} {
      puts $report "unreached $kind [get_full_name $pin]"
      continue
    }
    puts $report [format "%s %.4f %s" $kind $delay [get_full_name $pin]]
    if {$delay > $worst_delay} {
      set worst $pin
      set worst_delay $delay
    }
  }
}
close $report
puts "scan enable timing: [llength $flop_enables] flop enables, [llength $gate_enables] gate enables, $bare without parasitics"

if {$worst ne ""} {
  report_checks -unconstrained -from [matched ports scan_en] -to $worst -fields {slew cap fanout}
}
