source $::env(SCRIPTS_DIR)/load.tcl
source $::env(GNSS_RRE_ROOT)/flow/lib/geometry.tcl
source $::env(GNSS_RRE_ROOT)/flow/lib/scan.tcl
source $::env(GNSS_RRE_ROOT)/eco/dac_lib.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# the cones of the patched synthesis
set roots [dict create]
set cells [dict create]
set pins [dict create]
set leaves [dict create]
set peers [dict create]
set plan [open $::env(DAC_CONES)]
while {[gets $plan line] >= 0} {
  switch [lindex $line 0] {
    root {dict set roots [lindex $line 1] [lindex $line 2]}
    cell {dict set cells [lindex $line 1] [lindex $line 2]}
    pin {dict lappend pins [lindex $line 1] [lrange $line 2 3]}
    leaf {dict set leaves [lindex $line 1] [lrange $line 2 end]}
    peer {dict lappend peers [lindex $line 1] [lrange $line 2 3]}
  }
}
close $plan

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
set before [dac::pin_sets]
global_route -start_incremental

# old cones: the changed registers leave their next-state logic
set old_nets {}
set new_roots {}
dict for {name master} $roots {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend new_roots $name
    continue
  }
  set d [$inst findITerm D]
  lappend old_nets [$d getNet]
  $d disconnect
}
if {[llength $new_roots] != 2} {
  utl::error FLW 950 "DAC ECO: [llength $new_roots] registers are new, 2 expected: $new_roots"
}

# new cells, the field registers as scan flops
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set added {}
foreach name $new_roots {
  lappend added [odb::dbInst_create $block $scan_master $name]
}
dict for {name master} $cells {
  lappend added [odb::dbInst_create $block [$db findMaster $master] eco_dac[string trim $name _]]
}

# Nets inside the cones are new. A leaf is the net of the same register, port or macro pin on the
# layout, until placement shows which net of its buffer tree lies nearest.
set nets [dict create]
proc cone_net {name} {
  global nets leaves block new_roots
  if {[dict exists $nets $name]} {
    return [dict get $nets $name]
  }
  if {[dict exists $leaves $name]} {
    lassign [dict get $leaves $name] kind source pin
    if {$kind eq "port"} {
      set net [[$block findBTerm $source] getNet]
    } elseif {$kind eq "inst" && $source ni $new_roots} {
      set inst [$block findInst $source]
      if {$inst eq "NULL"} {
        utl::error FLW 951 "DAC ECO: leaf register $source is not on the layout."
      }
      set net [[$inst findITerm $pin] getNet]
    } elseif {$kind eq "inst"} {
      set net [scan::new_net eco_dac_[string map {\\ "" [ _ ] _ . _} $name]]
    } else {
      utl::error FLW 952 "DAC ECO: leaf $name of kind $kind is not handled."
    }
  } else {
    set net [scan::new_net eco_dac_net[string trim [string map {\\ "" [ _ ] _ . _} $name] _]]
  }
  dict set nets $name $net
  return $net
}

set leaf_pins {}
dict for {name connections} $pins {
  set existing [expr {[dict exists $roots $name] && $name ni $new_roots}]
  set inst [$block findInst [expr {[dict exists $cells $name] ? "eco_dac[string trim $name _]" : $name}]]
  foreach connection $connections {
    lassign $connection pin net_name
    if {$existing && $pin ne "D"} {
      continue
    }
    if {[dict exists $roots $name] && $pin in {CLK RESET_B}} {
      continue
    }
    set iterm [$inst findITerm $pin]
    $iterm connect [cone_net $net_name]
    if {[dict exists $leaves $net_name] && [lindex [dict get $leaves $net_name] 1] ni $new_roots && [$iterm isInputSignal]} {
      lappend leaf_pins $iterm
    }
  }
}

# dead cells of the old cones
set removed [dac::remove_dead $old_nets]
utl::info FLW 953 "DAC ECO: [llength $added] cells added, [llength $removed] cells of the old cones removed."

# places: each new cell at the mean of the pins on its nets, repeated until it settles
dac::spread $added 40
write_db [dac::step_db dac_cones]

# The field registers' clock: the nearest leaf of the ungated register tree with room for the
# register and the lockup that may follow it in its chain, within the fanout limit of 8; a leaf
# with 7 sinks took both in run d2 and drove 9. Reset: the nearest net of the reset tree that their
# peers use with fewer than 8 loads; the nearest net in d2 took both registers, over the limit, and
# the timing round's fanout repair left its new buffer at 0.55 pF against 0.30 pF.
set chains [dac::read_chains $::env(DAC_CHAINS)]
foreach name $new_roots {
  set flop [$block findInst $name]
  set leaf [dac::clock_leaf $flop $chains]
  [$flop findITerm CLK] connect $leaf
  set reset_name [lindex [lsearch -index 0 -inline [dict get $pins $name] RESET_B] 1]
  set peer [lindex [dict get $peers $reset_name] 0]
  set peer_net [[[$block findInst [lindex $peer 0]] findITerm RESET_B] getNet]
  [$flop findITerm RESET_B] connect [dac::nearest_tree_net [dac::tree_root $peer_net] $flop 8]
  utl::info FLW 954 "DAC ECO: $name on clock leaf [$leaf getName], reset [[[$flop findITerm RESET_B] getNet] getName]."
}

# scan: the first register joins the chain that passes nearest, the second the nearest other
# chain, each between the two neighbours nearest to it
set used {}
foreach name $new_roots {
  set flop [$block findInst $name]
  set chains [dac::stitch $flop $chains $used]
  lappend used [dict get $::dac::last_stitch chain]
}
dac::write_chains $chains $::env(RESULTS_DIR)/scan_chains.txt
write_db [dac::step_db dac_scan]

# legal places in free sites, every cell of release 2.0 locked
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_insts [$inst getName]]
  }
}
check_placement -verbose

# each leaf input moves to the net of its buffer tree nearest to it
set moved 0
foreach iterm $leaf_pins {
  set net [$iterm getNet]
  set nearest [dac::nearest_tree_net [dac::tree_root $net] [$iterm getInst]]
  if {$nearest ne $net} {
    $iterm disconnect
    $iterm connect $nearest
    incr moved
  }
}
utl::info FLW 955 "DAC ECO: $moved of [llength $leaf_pins] leaf inputs on a buffered net nearer to them."
write_db [dac::step_db dac_placed]

# every net whose pins changed loses its wires and is routed again
set rerouted [dac::unroute_changed $before]
utl::info FLW 956 "DAC ECO: $rerouted nets to route again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_dac_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_dac_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_dac_antennas.log
write_db [dac::step_db dac_routed]

filler_placement $::env(FILL_CELLS)
global_connect
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
