source $::env(SCRIPTS_DIR)/load.tcl
source $::env(GNSS_RRE_ROOT)/eco/dac_lib.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

# sign-off's parasitics of the ECO's routed layout at both repair corners, then the flow's merged
# constraints on the built tree
foreach {corner extraction} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(DAC_PARASITICS)/$extraction.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)

set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

proc dac_report {label} {
  puts "dac timing $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

dac_report before

# Release 2.0's cells keep their masters and places: the round may only buffer nets and size
# the cells that the ECO added.
set frozen {}
foreach inst [$block getInsts] {
  if {![regexp {^(eco_dac|scan_lockup_dac_|scan_tiehi_dac_|u_regfile\.dac_)} [$inst getName]]
      && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lappend frozen $inst
  }
}
foreach inst $frozen {
  $inst setDoNotTouch 1
}

remove_fillers
set before [dac::pin_sets]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

repair_design -verbose
repair_timing -setup -setup_margin $::env(DAC_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(DAC_SETUP_MARGIN) \
  -max_passes 4 -verbose
foreach inst $frozen {
  $inst setDoNotTouch 0
}

# new and resized cells are legalized, every other cell locked
foreach inst $frozen {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_insts [$inst getName]]
  }
}
check_placement -verbose

set rerouted [dac::unroute_changed $before]
utl::info FLW 960 "DAC timing: $rerouted nets to route again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_dac_timing_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_dac_timing_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_dac_timing_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

# the changed nets carry no extracted parasitics from here on
dac_report after
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
