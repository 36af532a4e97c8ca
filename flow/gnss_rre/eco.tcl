source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

# the flow's merged constraints on the built tree, with sign-off's parasitics for each corner
set ::clock_tree_built 1
source $::env(FLOW_SDC)
foreach {corner extraction} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$extraction.spef
}

set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

proc eco_report {label} {
  puts "eco $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

proc pin_sets {} {
  set sets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set sets [$net getName] [lsort $pins]
  }
  return $sets
}

proc masters {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

eco_report before

remove_fillers
set before [pin_sets]
set old_masters [masters]
global_route -start_incremental

# slew and capacitance first: sign-off's wires load some drivers beyond what global routing
# estimated; then setup, and hold last, so that no setup move undoes a hold buffer
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# only new and resized cells move: every other placed cell is locked for the legalization
set locked {}
dict for {name master} [masters] {
  set inst [$block findInst $name]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq $master
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 921 "ECO: [expr {[dict size [masters]] - [llength $locked]}] cells free to move."
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net whose pins changed, moved or were resized loses its wires and is routed again
set rerouted 0
dict for {name pins} [pin_sets] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 920 "ECO: $rerouted nets to route again."

global_route -end_incremental
set route_args [list -verbose 1]
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt {*}$route_args

# rerouted long nets can break the antenna rule again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

# the changed nets carry estimated parasitics from here on, the others sign-off's
eco_report after
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
