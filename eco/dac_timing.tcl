source $::env(SCRIPTS_DIR)/load.tcl
source $::env(GNSS_RRE_ROOT)/eco/dac_lib.tcl
source $::env(GNSS_RRE_ROOT)/flow/lib/geometry.tcl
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

# Sign-off fails a pin that is over its limit by any amount, while the timer's violation counts and
# its list of violators compare with a tolerance. In run d3 the second round counted no miss where
# sign-off then read u_buffers.g_rpl[2]...u_macro/A_DOUT[53], a net of release 2.0, at 64.012 fF
# against 64 fF: the first round's wires beside it had raised its capacitance by 0.03 fF. So a
# miss here is every pin whose slack the limit report prints as negative, on any net.
proc strict_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 500 -digits 6
  set text [sta::redirect_string_end]
  set pins {}
  set rows 0
  set last {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit value slack]} {
      incr rows
      set last $slack
      if {[string index $slack 0] eq "-"} {
        lappend pins $name
      }
    } elseif {[string trim $line] in {"max slew" "max capacitance"}} {
      if {[string index $last 0] eq "-"} {
        error "DAC timing: the limit report ends a section on a miss, so it may list too few"
      }
      set last {}
    } elseif {[string trim $line] ne "" && ![regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line] && ![regexp {^-+$} $line]} {
      error "DAC timing: unparsed line of the limit report: $line"
    }
  }
  if {$rows == 0 || [string index $last 0] eq "-"} {
    error "DAC timing: the limit report lists no pin, or ends on a miss"
  }
  return [lsort -unique $pins]
}

# the row just outside a macro's edge that holds the pin, or the pin of a cell
proc buffer_site {iterm} {
  set inst [$iterm getInst]
  lassign [geometry::rect_um [$iterm getBBox]] px0 py0 px1 py1
  set x [expr {($px0 + $px1) / 2.0}]
  set y [expr {($py0 + $py1) / 2.0}]
  if {[[$inst getMaster] isBlock]} {
    lassign [geometry::rect_um [$inst getBBox]] mx0 my0 mx1 my1
    set y [expr {$py0 - $my0 < $my1 - $py1 ? $my0 - 3.78 : $my1}]
  }
  return [list $x $y]
}

# A net of release 2.0 that misses, or a net that the ECO reaches behind a driver that is not the
# ECO's, gets a buffer named as an ECO cell, so that a later round may
# size it: beside a macro input, a buffer of its own; on any other net, a strong buffer at the
# driver that takes all of its loads. The same cure as release 2.0's own timing ECO. Clock nets
# and nets driven from a port are not changed here, and stay in the miss list.
proc release_net_buffers {pins ours} {
  set block [ord::get_db_block]
  set count 0
  set done {}
  foreach name $pins {
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$block findITerm $inst/[string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "DAC timing: no pin $name in the layout"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $done [$net getName]]} {
      continue
    }
    set driver [dac::driver $net]
    if {$driver eq "NULL" || [regexp $ours [[$driver getInst] getName]]} {
      continue
    }
    # A net open to repair whose driver is not the ECO's, such as a buffer that an earlier round's
    # resizer named itself, keeps that driver locked in place, and the resizer sees no wire on it
    # (EST-0027): in run d5 load_slew28161, a buf_1 of the first round, drove 0.37 pF against
    # 0.30 pF through the second and third rounds. It gets the strong buffer at its driver.
    if {![$net isDoNotTouch]} {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [buffer_site $driver] \
        -buffer_name eco_dac_drive -net_name eco_dac_drive_net
      dict set done [$net getName] 1
      utl::info FLW 968 "DAC timing: net [$net getName] behind the locked driver [[$driver getInst] getName] misses at $name; buffered."
      incr count
      continue
    }
    $net setDoNotTouch 0
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -location [buffer_site $iterm] \
        -buffer_name eco_dac_pin -net_name eco_dac_pin_net
    } else {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [buffer_site $driver] \
        -buffer_name eco_dac_drive -net_name eco_dac_drive_net
      dict set done [$net getName] 1
    }
    $net setDoNotTouch 1
    utl::info FLW 966 "DAC timing: release 2.0's net [$net getName] misses at $name; buffered."
    incr count
  }
  return $count
}

# A round that finds no miss keeps the layout as it is: the later rounds of make dac-timing then
# only confirm the one before on its extraction.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set strict [strict_misses]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
utl::info FLW 965 "DAC timing: [llength $strict] pins over their slew or capacitance limit by any amount: [lrange $strict 0 9]"
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $cap_misses == 0 && [llength $strict] == 0} {
  utl::info FLW 963 "DAC timing: setup slack $setup_slack, hold slack $hold_slack, no slew or capacitance miss; the layout is kept."
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit 0
}
utl::info FLW 964 "DAC timing: setup slack $setup_slack, hold slack $hold_slack, $slew_misses slew and $cap_misses capacitance misses; repairing."

# Release 2.0's cells keep their places: the round may only buffer and size on the nets that reach
# a cell of the ECO, whose other cells are release 2.0's registers, which no repair resizes since
# their larger twins are not used. Untouchable release 2.0 cells stopped the slew repair
# with RSZ-3006 where a net of theirs was over its slew limit already, on the first trial of the round.
set ours {^(eco_dac|scan_lockup_dac_|scan_tiehi_dac_|u_regfile\.dac_)}
set frozen {}
foreach inst [$block getInsts] {
  if {![regexp $ours [$inst getName]]} {
    lappend frozen $inst
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set reaches 0
  foreach iterm [$net getITerms] {
    if {[regexp $ours [[$iterm getInst] getName]]} {
      set reaches 1
      break
    }
  }
  if {!$reaches || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
utl::info FLW 961 "DAC timing: [expr {[llength [$block getNets]] - [llength $frozen_nets]}] nets open to repair."

remove_fillers
set before [dac::pin_sets]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# The resizer sees no wire on the nets that it makes, since the others carry sign-off's
# extraction (EST-0027), so on the first trials of the round its slew repair left the copied
# cones' long nets at up to 2.98 ns against 2.51 ns. The cones span the register file and the DAC
# output registers, and nets of the cells placed between them ran up to 1.5 mm from a drive of
# one. Every net that an ECO cell drives over more than DAC_LONG_NET um first gets a strong buffer
# at its driver.
proc long_net_buffers {pattern length} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    # a buffer of an earlier round drives its net already; buffering it again put 30 buffers in
    # series with the first round's in run d2
    if {![regexp $pattern [$inst getName]] || [dac::is_buffer $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        lassign [dac::centre [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
      if {$span > $length} {
        lassign [dac::centre $inst] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
          -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
          -buffer_name eco_dac_drive -net_name eco_dac_drive_net
        incr count
      }
    }
  }
  utl::info FLW 962 "DAC timing: $count nets over $length um got a buffer at their driver."
}

set release_buffers [release_net_buffers $strict $ours]
utl::info FLW 967 "DAC timing: $release_buffers nets of release 2.0 or behind a locked driver over a limit got a buffer."
long_net_buffers {^(eco_dac|u_regfile\.dac_)} $::env(DAC_LONG_NET)

# the moves that take a cell out of a net or swap its pins would reach release 2.0's nets
repair_design -verbose
repair_timing -setup -setup_margin $::env(DAC_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(DAC_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_passes 4 -verbose
dac_report repaired
foreach net $frozen_nets {
  $net setDoNotTouch 0
}

# new and resized cells are legalized, every other cell locked; the resizer leaves its buffers
# unplaced at their estimated spots
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && ![regexp $ours [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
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
detailed_route -output_drc $::env(REPORTS_DIR)/6_$::env(FLOW_VARIANT)_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_$::env(FLOW_VARIANT)_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_$::env(FLOW_VARIANT)_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

# the changed nets carry no extracted parasitics from here on
dac_report after
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
