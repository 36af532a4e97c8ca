namespace eval clock_tree {
  variable macro_only
}

proc clock_tree::arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_tree::driver_cell {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    return {}
  }
  return [get_cells -of_objects $driver]
}

proc clock_tree::loads {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -quiet -of_objects $output]
  if {![llength $net]} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# true where every sink below a buffer is a macro
proc clock_tree::feeds_macros_only {cell} {
  variable macro_only
  set name [get_full_name $cell]
  if {![info exists macro_only($name)]} {
    set macro_only($name) 1
    foreach load [loads $cell] {
      set sink [get_cells -of_objects $load]
      if {[get_property $sink is_memory]} {
        continue
      }
      # the tree builder's dummy loads drive nothing
      if {![llength [loads $sink]]} {
        continue
      }
      if {![get_property $sink is_buffer] || ![feeds_macros_only $sink]} {
        set macro_only($name) 0
        break
      }
    }
  }
  return $macro_only($name)
}

# mean clock arrival of the registers whose clock pins lie in a box, in microns
proc clock_tree::register_mean {clock_pins box} {
  lassign $box x0 y0 x1 y1
  set sum 0.0
  set count 0
  foreach pin $clock_pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set x [geometry::um $x]
    set y [geometry::um $y]
    if {$found && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set sum [expr {$sum + [arrival $pin]}]
      incr count
    }
  }
  return [list $count [expr {$count ? $sum / $count : 0.0}]]
}

# the macro's pin edge and the band of spine in front of it
proc clock_tree::spine_box {macro depth} {
  set inst [sta::sta_to_db_inst $macro]
  lassign [geometry::rect_um [$inst getBBox]] x0 y0 x1 y1
  set bottom 0
  set top 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [geometry::rect_um [$iterm getBBox]] px0 py0 px1 py1
    if {$py0 - $y0 < 1.0} {
      incr bottom
    } elseif {$y1 - $py1 < 1.0} {
      incr top
    }
  }
  if {$top > $bottom} {
    return [list $x0 $y1 $x1 [expr {$y1 + $depth}]]
  }
  return [list $x0 [expr {$y0 - $depth}] $x1 $y0]
}

proc clock_tree::remove_buffer {cell} {
  set inst [sta::sta_to_db_inst $cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend sinks $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $sinks {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# Each macro should see its clock a given lead ahead of the registers in its spine. The
# tree builder balances the macros against the registers with chains of single-load
# buffers, and taking those out, from the root down, moves every macro below them early
# without adding fanout anywhere. A buffer goes while some macro below it still arrives
# late and none would end up more than the tolerance early.
proc clock_tree::lead_macros {clock lead tolerance depth report} {
  set registers [all_registers -clock [get_clocks $clock] -clock_pins]
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [arrival $pin]}]
  }
  set overall [expr {$total / [llength $registers]}]

  set targets [dict create]
  set path [dict create]
  set out [open $report w]
  puts $out [format "register mean %.3f ns, lead %.3f ns, tolerance %.3f ns" $overall $lead $tolerance]
  foreach macro [get_cells -filter "is_memory == 1" *] {
    set pin [lindex [get_pins -of_objects $macro -filter "name =~ *_CLK"] 0]
    lassign [register_mean $registers [spine_box $macro $depth]] count mean
    if {$count < 20} {
      set mean $overall
    }
    dict set targets [get_full_name $macro] [list $pin [expr {$mean - $lead}] [expr {[arrival $pin] - $mean + $lead}]]

    # buffers from the macro up to the root
    set chain {}
    set cell [driver_cell $pin]
    while {[llength $cell] && [get_property $cell is_buffer]} {
      set chain [linsert $chain 0 [get_full_name $cell]]
      set cell [driver_cell [get_pins -of_objects $cell -filter "direction == input"]]
    }
    dict set path [get_full_name $macro] $chain
  }

  set removed 0
  set seen [dict create]
  set order {}
  dict for {macro chain} $path {
    foreach name $chain {
      if {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend order [list [arrival [get_pins -of_objects [get_cells $name] -filter "direction == output"]] $name]
      }
    }
  }
  foreach entry [lsort -real -index 0 $order] {
    set name [lindex $entry 1]
    set cell [get_cells $name]
    if {[llength [loads $cell]] != 1 || ![feeds_macros_only $cell]} {
      continue
    }
    set delay [expr {[arrival [get_pins -of_objects $cell -filter "direction == output"]] \
      - [arrival [get_pins -of_objects $cell -filter "direction == input"]]}]
    set below {}
    set earliest 1e9
    set latest -1e9
    dict for {macro chain} $path {
      if {$name in $chain} {
        lappend below $macro
        set late [lindex [dict get $targets $macro] 2]
        set earliest [expr {min($earliest, $late)}]
        set latest [expr {max($latest, $late)}]
      }
    }
    if {$latest < $delay / 2.0 || $earliest - $delay < -$tolerance} {
      continue
    }
    foreach macro $below {
      lassign [dict get $targets $macro] pin target late
      dict set targets $macro [list $pin $target [expr {$late - $delay}]]
    }
    remove_buffer $cell
    incr removed
  }

  estimate_parasitics -placement
  puts $out "removed $removed balancing buffers from the macro branches"
  dict for {macro entry} $targets {
    lassign $entry pin target
    puts $out [format "%-60s arrival %.3f ns, target %.3f ns, lead %.3f ns over its spine" \
      $macro [arrival $pin] $target [expr {$target + $lead - [arrival $pin]}]]
  }
  close $out
  puts [exec cat $report]
}
