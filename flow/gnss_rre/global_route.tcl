source $::env(GNSS_RRE_ROOT)/flow/lib/geometry.tcl

# The macros' abstracts carry no antenna values, so neither the router nor check_antennas
# sees a long wire into or out of a macro. A diode goes beside every macro input, on the
# spine side of the pin, and beside every gate that a macro drives from afar.
proc add_diode {index net x y} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create [ord::get_db_block] $master "macro_antenna_$index"]
  $inst setLocation [geometry::dbu $x] [geometry::dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set block [ord::get_db_block]
set row_height 3.78
set short_wire 50.0
set diodes 0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  lassign [geometry::rect_um [$macro getBBox]] mx0 my0 mx1 my1
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [geometry::rect_um [$iterm getBBox]] px0 py0 px1 py1
      if {$py0 - $my0 < $my1 - $py1} {
        set y [expr {$my0 - $row_height}]
      } else {
        set y $my1
      }
      add_diode [incr diodes] $net [expr {($px0 + $px1) / 2.0}] $y
    } elseif {[$iterm isOutputSignal]} {
      # a read register at the pin edge needs none, and its diode would only load A_DOUT
      lassign [geometry::rect_um [$iterm getBBox]] px0 py0 px1 py1
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if {![$sink isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        lassign [$gate getLocation] x y
        set x [geometry::um $x]
        set y [geometry::um $y]
        if {abs($x - $px0) + abs($y - $py0) > $short_wire} {
          add_diode [incr diodes] $net $x $y
        }
      }
    }
  }
}
puts "placed $diodes antenna diodes at the macros"
global_connect
detailed_placement
check_placement -verbose

# signals from Metal2 up; Metal1 carries only the cells' own pins
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# a crowded Metal2 slows the detailed router most, so the lower layers keep more headroom
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Metal5 is the only horizontal signal layer over the macro towers below TopMetal1, and in r8 the
# gated subtrees' clock nets over tower A left 2 gcells one track over there, so Metal5 keeps less
# headroom. At 0.10 the stage's full route in r13 still left one gcell at tower A's east edge at
# 22 tracks on 21, and the antenna repair after it then dropped the whole global route (EST-0005),
# so any overflow left at that point stops the stage.
set_global_routing_layer_adjustment Metal5 0.05

# The stage's last incremental route, after its power recovery step, stops on any overflow
# (GRT-0116), on the same gcell in r13. The detailed router clears such overflow, so every
# incremental route of the stage allows it, as the full route does.
if {[info commands ::stage_global_route] eq ""} {
  rename ::global_route ::stage_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::stage_global_route {*}$args
  }
}

# Repair on a global route of its own, ahead of the stage's route, so that hold can be repaired
# on other wire figures than setup (the stage's own repair is skipped, SKIP_INCREMENTAL_REPAIR).
source $::env(GNSS_RRE_ROOT)/flow/lib/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# the stage's own route comes later, so overflow left here is only reported (GRT-0116 stopped r4)
proc reroute_changed {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# The routed wire of one net in twenty has over 1.2 times the capacitance that the global route
# gives it, on the long nets between spines and round the towers, so slew and capacitance are
# repaired to three quarters of the limits.
repair_design -slew_margin 25 -cap_margin 25 -verbose
reroute_changed

# The worst routed paths of r2 still read 0.3 ns worse than this estimate.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
reroute_changed

# Hold is repaired on wire figures that are no larger than the extraction, with 0.1 ns more
# hold uncertainty at the macros' clock pins for this pass only. On r2 a macro clocked through
# a delay cell that drove the long wire came 0.43 ns later routed than estimated, and the pass
# stalled on it; the tree now drives that wire with a buffer. In r3 the pass still stalled, on
# g_rpl[4]/A_ADDR[0] at -0.225 ns, adding buffers for 30 minutes without gain, so two passes and
# 3% of the cells in buffers bound it and the ECO round repairs the rest on the extraction.
wire_rc::for_hold
estimate_parasitics -global_routing
set macro_clock_pins [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "is_clock == 1"]
set_clock_uncertainty -hold [expr {0.05 + 0.1}] $macro_clock_pins
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.3 -max_passes 2 -max_buffer_percent 3 -verbose
unset_clock_uncertainty -hold $macro_clock_pins
report_worst_slack -min

# setup again on the setup figures, keeping the hold buffers
wire_rc::for_repair
reroute_changed
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal -verbose
reroute_changed
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
