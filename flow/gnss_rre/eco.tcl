source $::env(SCRIPTS_DIR)/load.tcl
source $::env(GNSS_RRE_ROOT)/flow/lib/geometry.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

# sign-off's parasitics for each corner, then the flow's merged constraints on the built tree;
# read in this order, the port budgets count from the register nearest the extracted mean arrival
foreach {corner extraction} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$extraction.spef
}

set ::clock_tree_built 1
source $::env(FLOW_SDC)

set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# the flow's stages set the cells that repair must not use, and so must the round: on r2 setup
# repair turned a flop into sg13g2_sdfrbpq_2, which the shift mode's scan exceptions don't name
set_dont_use $::env(DONT_USE_CELLS)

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

# clock nets over the library's fanout of 8: on r3 the tree builder's jtag_tck root drove its 16
# level-4 buffers directly, since no level in between was as long as the buffer distance
proc split_clock_fanout {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [geometry::um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
      set y [geometry::um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y] \
        -buffer_name eco_clock_split -net_name eco_clock_split_net
      incr count
    }
    utl::info FLW 926 "ECO: [$net getName] drove [llength $loads] clock loads, now $groups buffers."
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match eco_clock_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  return $count
}

split_clock_fanout

# The port subtrees are tapped where the flow's estimate puts their mean at the clock's register
# mean. On r3's extraction the record ready subtree came 0.53 ns before that mean, beyond sign-off's
# 0.5 ns port skew, so each subtree early on the extraction gets buffers ahead of its root
# until its mean lies within half a buffer of the clock's.
source $::env(GNSS_RRE_ROOT)/flow/lib/clock_tree.tcl

proc subtree_sinks {root} {
  set sinks {}
  set pins [get_pins $root/X]
  while {[llength $pins]} {
    set pins [lassign $pins pin]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match clkport_* [get_full_name $cell]]} {
        lappend pins [get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# each port subtree's root buffer, by subtree name: the clock and the root's level and instance
proc port_roots {} {
  set clocks [lmap clock [all_clocks] {get_full_name $clock}]
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach clock $clocks {
      if {[regexp "^(clkport_.*_${clock})_(\\d+)_0\$" [$inst getName] -> name level]
          && (![dict exists $roots $name] || [lindex [dict get $roots $name] 1] < $level)} {
        dict set roots $name [list $clock $level [$inst getName]]
      }
    }
  }
  return $roots
}

# wire delay from a net's driver to each of its loads in each corner, to be annotated again
# after an edit of the net drops its extracted parasitics
proc net_wire {driver} {
  set wire [dict create]
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    foreach corner {slow fast} {
      dict set wire [get_full_name $load] $corner \
        [expr {[clock_tree::corner_arrival $load $corner] - [clock_tree::corner_arrival $driver $corner]}]
    }
  }
  return $wire
}

proc annotate_wire {driver wire} {
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set key [get_full_name $load]
    if {[dict exists $wire $key]} {
      foreach corner {slow fast} {
        sta::set_assigned_delay -net -corner $corner -from $driver -to $load [dict get $wire $key $corner]
      }
    }
  }
}

# A subtree late on the extraction can only be moved by a new tap. On r4 the one replay start
# register came 0.58 ns after the clock's register mean: the tree stage had tapped its one-buffer
# subtree on a leaf 815 um away, where the estimate of that wire was 0.5 ns short. On that
# layout every tree net within 700 um of the west port subtrees came 0.2 ns or more after the
# mean, and the early ones lay 1000 um off, on the macros' branches. So a subtree more than
# ECO_RETAP_LATE after the mean moves to the tree net within 300 um, off the macro branches,
# whose predicted mean comes nearest the clock's mean and at least 0.1 ns before its own. The new
# tap wire gets the tree stage's wire estimate until it is routed and extracted; the fast corner
# takes 0.6 of it.
proc retap_late_subtrees {late} {
  set block [ord::get_db_block]
  set means [dict create]
  set moved 0
  dict for {name entry} [port_roots] {
    lassign $entry clock level root
    if {![dict exists $means $clock]} {
      dict set means $clock [clock_tree::mean_arrival [all_registers -clock [get_clocks $clock] -clock_pins]]
    }
    set target [dict get $means $clock]
    set sinks [subtree_sinks $root]
    set mean [clock_tree::mean_arrival $sinks]
    if {$mean - $target <= $late} {
      continue
    }
    set root_pin [get_pins $root/A]
    set old_net [get_nets -of_objects $root_pin]
    set old_driver [get_pins -of_objects $old_net -filter "direction == output"]
    if {[string match eco_clock_delay* [get_full_name [get_cells -of_objects $old_driver]]]} {
      utl::warn FLW 932 [format "ECO: %s, %d registers, mean %.3f ns against %.3f ns, behind the delay buffers of a round before." \
        $name [llength $sinks] $mean $target]
      continue
    }
    set inside [expr {$mean - [clock_tree::corner_arrival $root_pin slow]}]
    lassign [clock_tree::location $root_pin] rx ry
    set best {}
    foreach tap [clock_tree::trunk_nets $clock] {
      lassign $tap net driver
      if {![llength $driver] || [regexp {^(clkport_|eco_clock_|clkbuf_macro_)} [get_full_name $net]]
          || [get_full_name $net] eq [get_full_name $old_net]
          || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] >= 8} {
        continue
      }
      lassign [clock_tree::location $driver] dx dy
      set distance [expr {abs($dx - $rx) + abs($dy - $ry)}]
      if {$distance > 300.0} {
        continue
      }
      set predicted [expr {[clock_tree::corner_arrival $driver slow] + [clock_tree::wire_delay $distance] + $inside}]
      if {$predicted > $mean - 0.1} {
        continue
      }
      set score [expr {abs($predicted - $target) + 0.0002 * $distance}]
      if {![llength $best] || $score < [lindex $best 0]} {
        set best [list $score $net $driver $predicted $distance]
      }
    }
    if {![llength $best]} {
      utl::warn FLW 930 [format "ECO: %s, %d registers, mean %.3f ns against %.3f ns, no tap within reach." \
        $name [llength $sinks] $mean $target]
      continue
    }
    lassign $best score net driver predicted distance
    set old_wire [net_wire $old_driver]
    set new_wire [net_wire $driver]
    set wire [clock_tree::wire_delay $distance]
    dict set new_wire [get_full_name $root_pin] slow $wire
    dict set new_wire [get_full_name $root_pin] fast [expr {0.6 * $wire}]
    set iterm [sta::sta_to_db_pin $root_pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $net]
    annotate_wire $old_driver $old_wire
    annotate_wire $driver $new_wire
    utl::info FLW 931 [format "ECO: %s, %d registers, mean %.3f ns against %.3f ns, tapped on %s %.0f um away, %.3f ns predicted, %.3f ns estimated." \
      $name [llength $sinks] $mean $target [get_full_name $net] $distance $predicted [clock_tree::mean_arrival $sinks]]
    incr moved
  }
  return $moved
}

retap_late_subtrees $::env(ECO_RETAP_LATE)

proc balance_port_subtrees {} {
  set block [ord::get_db_block]
  set roots [port_roots]
  set means [dict create]
  dict for {name entry} $roots {
    lassign $entry clock level root
    if {![dict exists $means $clock]} {
      dict set means $clock [clock_tree::mean_arrival [all_registers -clock [get_clocks $clock] -clock_pins]]
    }
    set target [dict get $means $clock]
    set sinks [subtree_sinks $root]
    set start [clock_tree::mean_arrival $sinks]
    set root_pin [get_pins $root/A]
    set driver [get_pins -of_objects [get_nets -of_objects $root_pin] -filter "direction == output"]
    lassign [[$block findInst $root] getLocation] x y

    # the tap net loses its extracted wire once a buffer is on it, so the wire delay to each of
    # its loads is annotated as extracted, the first buffer taking the root's
    set wire [dict create]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      foreach corner {slow fast} {
        dict set wire [get_full_name $load] $corner \
          [expr {[clock_tree::corner_arrival $load $corner] - [clock_tree::corner_arrival $driver $corner]}]
      }
    }
    set mean $start
    set step 0.1
    set added 0
    while {$target - $mean > $step / 2.0 && $added < 10} {
      set before [clock_tree::corner_arrival $root_pin slow]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $root/A] \
        -location [list [geometry::um $x] [expr {[geometry::um $y] + 3.78 * ($added + 1)}]] \
        -buffer_name eco_clock_delay -net_name eco_clock_delay_net
      incr added
      if {$added == 1} {
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
          set key [get_full_name $load]
          if {![dict exists $wire $key]} {
            set key $root/A
          }
          foreach corner {slow fast} {
            sta::set_assigned_delay -net -corner $corner -from $driver -to $load [dict get $wire $key $corner]
          }
        }
      }
      set step [expr {[clock_tree::corner_arrival $root_pin slow] - $before}]
      set mean [clock_tree::mean_arrival $sinks]
    }
    foreach net [$block getNets] {
      if {[string match eco_clock_* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
    utl::info FLW 927 [format "ECO: %s, %d registers, mean %.3f ns against %.3f ns, %.3f ns after %d buffers." \
      $name [llength $sinks] $start $target $mean $added]
  }
}

balance_port_subtrees

# The resizer gives a net that it changes no wire at all, since the other nets carry sign-off's
# extraction (EST-0027), and it left drivers whose routed wire detours round a macro tower. So
# every net over the slew or capacitance limit, and every net that a weak driver on a failing
# path charges slowly, first gets a strong buffer at its driver, or beside a macro input.
proc violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# drivers that take over 0.8 ns to charge more than 100 fF of wire, on setup paths that fail or
# come within the repair margin
proc slow_drivers {} {
  set_cmd_units -capacitance fF -time ns
  sta::redirect_string_begin
  report_checks -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 3000 -endpoint_path_count 1 \
    -fields {cap slew fanout} -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+\d+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[v^]\s+(\S+)\s+\(sg13g2_} $line -> cap delay name]
        && $cap > 100.0 && $delay > 0.8} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# a macro pin's buffer goes in the row just outside the macro edge that holds the pin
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

proc overload_buffers {} {
  set block [ord::get_db_block]
  set macro_inputs {}
  set others {}
  foreach name [concat [violating_pins] [slow_drivers]] {
    set slash [string last / $name]
    set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$block findITerm $inst/[string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_inputs $iterm
    } else {
      lappend others $iterm
    }
  }

  # macro inputs first, each with a buffer of its own at the pin
  set count 0
  foreach iterm $macro_inputs {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [buffer_site $iterm] \
      -buffer_name eco_pin_buffer -net_name eco_pin_net
    incr count
  }

  # then one strong buffer at each overloaded driver, which takes all of its loads
  set done {}
  foreach iterm $others {
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
      if {![dict exists $done $name] && ![string match eco_* $name]} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] -location [buffer_site $driver] \
          -buffer_name eco_drive_buffer -net_name eco_drive_net
        dict set done $name 1
        incr count
      }
      break
    }
  }
  utl::info FLW 922 "ECO: $count buffers on overloaded nets, [llength $macro_inputs] of them at macro inputs."
}

overload_buffers

# Clock pins over the slew target on sign-off's extraction get a buffer beside them. On r10's
# routed layout 19 register clock pins read over 150 ps at the typical corner, where sign-off
# judges clock slew: lockup latches whose leaf lay 400 to 800 um away, since the restitch took
# the nearest leaf with room, and the far ends of a few long leaves. The target is a slow-corner
# slew, since the round loads the slow and fast extractions; on r10 the typical corner read 0.58
# to 0.87 of the slow. Late pins within reach of one another share a buffer at their middle, at
# most 8 of them: in r11's first round one buffer for all the late pins of a net sat between
# pins up to 800 um apart, and its own loads read up to 0.48 ns. A macro pin's buffer stands in
# the row outside the macro.
proc clock_slew_groups {items reach} {
  set groups {}
  foreach item [lsort -real -decreasing -index 1 $items] {
    lassign $item iterm slew
    lassign [buffer_site $iterm] x y
    set home -1
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [lindex $groups $k] sx sy members
      if {abs($x - $sx) + abs($y - $sy) <= $reach && [llength $members] < 8} {
        set home $k
        break
      }
    }
    if {$home < 0} {
      lappend groups [list $x $y [list [list $iterm $slew $x $y]]]
    } else {
      lassign [lindex $groups $home] sx sy members
      lset groups $home [list $sx $sy [concat $members [list [list $iterm $slew $x $y]]]]
    }
  }
  return [lmap group $groups {lindex $group 2}]
}

proc repair_clock_slew {target reach} {
  set block [ord::get_db_block]
  set late [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $target} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend late [$net getName] [list $iterm $slew]
  }
  set count 0
  dict for {name items} $late {
    foreach members [clock_slew_groups $items $reach] {
      set pins [lmap member $members {
        lassign $member iterm
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
      }]
      set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / [llength $members]}]
      set worst [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
        -buffer_name eco_clock_slew -net_name eco_clock_slew_net
      utl::info FLW 933 [format "ECO: %s, %d clock pins up to %.3f ns slew, now on a buffer at (%.1f, %.1f)." \
        $name [llength $pins] $worst $x $y]
      incr count
    }
  }
  foreach net [$block getNets] {
    if {[string match eco_clock_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  return $count
}

repair_clock_slew $::env(ECO_CLOCK_SLEW) 60.0

# Every port that switches needs a buffer of its own. The scan ports come from the stitch after the
# floorplan has buffered the others, so in r3 each scan_in met its flop's scan input and each scan_out
# its gate directly (24 ports).
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  lassign [geometry::rect_um [$block getCoreArea]] cx0 cy0 cx1 cy1
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set logic 0
    foreach iterm [concat $loads $drivers] {
      if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        incr logic
      }
    }
    if {$logic == 0} {
      continue
    }
    lassign [geometry::rect_um [$bterm getBBox]] px0 py0 px1 py1
    set x [expr {min(max(($px0 + $px1) / 2.0, $cx0 + 5.0), $cx1 - 5.0)}]
    set y [expr {min(max(($py0 + $py1) / 2.0, $cy0 + 5.0), $cy1 - 5.0)}]
    if {[$bterm getIoType] eq "INPUT"} {
      set pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
        -buffer_name eco_port_buffer -net_name eco_port_net
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $x $y] \
        -buffer_name eco_port_buffer -net_name eco_port_net
    }
    incr count
  }
  utl::info FLW 929 "ECO: $count ports without a buffer of their own now have one."
}

buffer_bare_ports

# the ports keep their buffers, so no repair touches a net that reaches a port: on r1 hold
# repair put delay cells between 16 scan ports and their buffers
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}

# setup, then hold, so that no setup move undoes a hold buffer, and hold keeps the setup margin.
# repair_design is left out, since on r1 its fanout buffers, sized for nets without wire, came
# out as buf_1 into 375 fF.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_passes 4 -max_buffer_percent 3 -verbose

# repair_timing can leave hold endpoints that it keeps buffering without gain (RSZ-0064): on r3 at
# global route, g_rpl[4]/A_ADDR[0] stayed at -0.225 ns for 30 minutes. Each endpoint left under the
# margin, with setup slack for it, gets a delay cell of its own at the pin, for at most three rounds.
proc hold_leftovers {} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
  }
  return $ends
}

for {set round 1} {$round <= 3} {incr round} {
  set mended 0
  set left 0
  foreach item [hold_leftovers] {
    lassign $item name slack
    set slash [string last / $name]
    set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$block findITerm $inst/[string range $name [expr {$slash + 1}] end]]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    # a delay cell takes up to 1 ns of setup at the slow corner
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"
        || [get_property [get_pins $name] slack_max] < $::env(ECO_SETUP_MARGIN) + 1.0} {
      utl::warn FLW 924 "ECO: hold endpoint $name left at [format %.3f $slack] ns."
      incr left
      continue
    }
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] -location [buffer_site $iterm] \
      -buffer_name eco_hold_delay -net_name eco_hold_net
    utl::info FLW 923 "ECO: delay cell at $name, hold [format %.3f $slack] ns before."
    incr mended
  }
  utl::info FLW 925 "ECO: hold round $round, $mended delay cells, $left endpoints left."
  if {$mended == 0} {
    break
  }
}
foreach net $port_nets {
  $net setDoNotTouch 0
}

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
