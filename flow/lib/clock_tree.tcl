namespace eval clock_tree {}

proc clock_tree::arrival {pin} {
  return [get_property $pin arrival_max_rise]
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

proc clock_tree::macro_clock_iterms {} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match *_CLK [[$iterm getMTerm] getName]]} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# The tree builder clocks the macros from a tree of their own and balances it against
# the registers, so their clock pins are taken off before the tree is built and hung on
# the register tree afterwards.
proc clock_tree::detach_macros {} {
  set count 0
  foreach iterm [macro_clock_iterms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr count
    }
  }
  puts "detached $count macro clock pins"
}

# nets of a clock above its clock gates, with their drivers' output pins
proc clock_tree::trunk_nets {root} {
  set found {}
  set queue [list [list [get_nets $root] {}]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lappend found $entry
    foreach load [get_pins -quiet -of_objects [lindex $entry 0] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {![get_property $cell is_buffer]} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set net [get_nets -quiet -of_objects $output]
      if {[llength $net] && $net ne "NULL"} {
        lappend queue [list $net $output]
      }
    }
  }
  return $found
}

proc clock_tree::location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [geometry::um $x] [geometry::um $y]]
}

# The tree builder leaves some buffers far from the registers they drive, where the wire
# alone breaks the clock-pin slew limit. Such a buffer moves to its registers; where other
# loads share its net, the far registers get a buffer of their own.
proc clock_tree::gather_sinks {clock master reach} {
  set moved 0
  set added 0
  set queue [list [get_nets $clock]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[llength $output] == 1 && ([get_property $cell is_buffer] || [get_property $cell ref_name] eq "sg13g2_slgcp_1")} {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} {
          lappend queue $next
        }
      }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      continue
    }
    lassign [location $driver] dx dy
    set far {}
    foreach load $loads {
      if {[get_property [get_cells -of_objects $load] is_buffer]} {
        continue
      }
      lassign [location $load] lx ly
      if {abs($lx - $dx) + abs($ly - $dy) > $reach} {
        lappend far $load
      }
    }
    if {![llength $far]} {
      continue
    }
    set xs 0.0
    set ys 0.0
    foreach load $far {
      lassign [location $load] lx ly
      set xs [expr {$xs + $lx}]
      set ys [expr {$ys + $ly}]
    }
    set centre [list [expr {$xs / [llength $far]}] [expr {$ys / [llength $far]}]]
    set driver_cell [get_cells -of_objects $driver]
    if {[llength $far] == [llength $loads] && [get_property $driver_cell is_buffer]} {
      lassign $centre x y
      [sta::sta_to_db_inst $driver_cell] setLocation [geometry::dbu $x] [geometry::dbu $y]
      incr moved
    } else {
      set output [new_cell $master "clkbuf_gather_${clock}_$added" [[sta::sta_to_db_pin $driver] getNet] $centre]
      foreach load $far {
        set iterm [sta::sta_to_db_pin $load]
        $iterm disconnect
        $iterm connect $output
      }
      incr added
    }
  }
  puts "$clock: moved $moved clock buffers to their sinks, added $added for far sinks"
}

proc clock_tree::new_cell {master name input location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [geometry::dbu $x] [geometry::dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# A macro's branch: a buffer in front of the clock pins, or with a delay cell there, the buffer
# at the tap. A delay cell at the tap drove the long wire itself, 236 fF on r2's g_rec[1], whose
# routed clock then came 0.43 ns later than the estimate.
proc clock_tree::build_branch {name tap delay master iterms spot} {
  lassign $tap net driver time where
  set input [sta::sta_to_db_net $net]
  if {$delay ne ""} {
    set middle [new_cell $master $name $input $where]
    set output [new_cell $delay "${name}_delay" $middle $spot]
    set cells [list $name "${name}_delay"]
  } else {
    set output [new_cell $master $name $input $spot]
    set cells [list $name]
  }
  foreach iterm $iterms {
    $iterm connect $output
  }
  return $cells
}

proc clock_tree::drop_branch {cells iterms} {
  set block [ord::get_db_block]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach name [lreverse $cells] {
    set inst [$block findInst $name]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Each macro hangs from a branch of its own on the register tree: a buffer in front of its
# clock pins, with a delay cell at the tap where no tap is late enough. The branch whose
# predicted arrival comes closest to the spine mean less the lead is built and measured,
# and the prediction is corrected from each measurement until one lands within the
# tolerance. Taps shift the spine registers a little, so a second round refits the macros
# that ended outside it.
proc clock_tree::hang_macros {clock lead tolerance depth radius report} {
  variable model
  set model [dict create offset 0.3 {} 0.0 sg13g2_dlygate4sd1_1 0.25 sg13g2_dlygate4sd2_1 0.4 \
    sg13g2_dlygate4sd3_1 0.6]
  estimate_parasitics -placement

  set groups [dict create]
  foreach iterm [macro_clock_iterms] {
    if {[$iterm getNet] eq "NULL"} {
      dict lappend groups [[$iterm getInst] getConstName] $iterm
    }
  }

  set registers [all_registers -clock [get_clocks $clock] -clock_pins]
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [arrival $pin]}]
  }
  set overall [expr {$total / [llength $registers]}]

  set taps {}
  foreach entry [trunk_nets $clock] {
    lassign $entry net driver
    if {[llength $driver]} {
      lappend taps [list $net $driver [arrival $driver] [location $driver]]
    }
  }

  set out [open $report w]
  puts $out [format "register mean %.3f ns, lead %.3f ns, tolerance %.3f ns" $overall $lead $tolerance]
  set spines [dict create]
  set index 0
  dict for {name iterms} $groups {
    lassign [register_mean $registers [spine_box [get_cells $name] $depth]] count mean
    if {$count < 20} {
      set mean $overall
    }
    dict set spines $name [list $count $mean "clkbuf_macro_$index"]
    puts $out [fit_branch $name $iterms "clkbuf_macro_$index" [expr {$mean - $lead}] $taps $radius $tolerance]
    incr index
  }

  estimate_parasitics -placement
  dict for {name iterms} $groups {
    lassign [dict get $spines $name] count before branch
    set mean [spine_mean $registers $name $depth $before]
    set pin [probe_pin $name $iterms]
    if {abs($mean - [arrival $pin] - $lead) > $tolerance} {
      set cells [list $branch]
      if {[[ord::get_db_block] findInst "${branch}_delay"] ne "NULL"} {
        set cells [list $branch "${branch}_delay"]
      }
      drop_branch $cells $iterms
      puts $out "refit: [fit_branch $name $iterms $branch [expr {$mean - $lead}] $taps $radius $tolerance]"
    }
  }

  estimate_parasitics -placement
  report_leads $clock $depth $spines $out
  close $out
  puts [exec cat $report]
}

proc clock_tree::spine_mean {registers name depth fallback} {
  lassign [register_mean $registers [spine_box [get_cells $name] $depth]] count mean
  if {$count < 20} {
    return $fallback
  }
  return $mean
}

proc clock_tree::probe_pin {name iterms} {
  set pin_name [[[lindex $iterms 0] getMTerm] getName]
  return [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == $pin_name"]
}

# wire from the tap to the buffer, from the clock wire's resistance and capacitance
proc clock_tree::wire_delay {distance} {
  return [expr {1.8e-7 * $distance * $distance + 2e-5 * $distance}]
}

proc clock_tree::fit_branch {name iterms branch target taps radius tolerance} {
  variable model
  set master sg13g2_buf_16
  set macro [get_cells $name]
  set probe [probe_pin $name $iterms]
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set xs [expr {$xs + [geometry::um $x]}]
    set ys [expr {$ys + [geometry::um $y]}]
  }
  set px [expr {$xs / [llength $iterms]}]
  set py [expr {$ys / [llength $iterms]}]
  lassign [spine_box $macro 4.0] bx0 by0 bx1 by1
  set spot [list $px $by0]

  set options {}
  foreach tap $taps {
    lassign $tap net driver time where
    lassign $where tx ty
    set distance [expr {abs($tx - $px) + abs($ty - $py)}]
    if {$distance > $radius || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] >= 8} {
      continue
    }
    foreach delay {{} sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
      lappend options [list $tap $distance $delay]
    }
  }

  set best {}
  set tried {}
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    set ranked {}
    foreach option $options {
      if {$option in $tried} {
        continue
      }
      lassign $option tap distance delay
      set predicted [expr {[lindex $tap 2] + [dict get $model offset] + [wire_delay $distance] \
        + [dict get $model $delay]}]
      set score [expr {abs($predicted - $target) + 0.00005 * $distance + ($delay ne "" ? 0.02 : 0.0)}]
      lappend ranked [list $score $option]
    }
    if {![llength $ranked]} {
      break
    }
    set option [lindex [lsort -real -index 0 $ranked] 0 1]
    lappend tried $option
    lassign $option tap distance delay
    set cells [build_branch $branch $tap $delay $master $iterms $spot]
    estimate_parasitics -placement
    set arrived [arrival $probe]
    set error [expr {$arrived - $target}]
    if {![llength $best] || abs($error) < abs([lindex $best 0])} {
      set best [list $error $option]
    }
    set residual [expr {$arrived - [lindex $tap 2] - [wire_delay $distance]}]
    if {$delay eq ""} {
      dict set model offset $residual
    } else {
      dict set model $delay [expr {$residual - [dict get $model offset]}]
    }
    drop_branch $cells $iterms
    if {abs($error) < $tolerance} {
      break
    }
  }

  lassign $best error option
  lassign $option tap distance delay
  build_branch $branch $tap $delay $master $iterms $spot
  return [format "%-56s target %.3f ns, tap %s at %.3f ns, %.0f um, %s, %+.3f ns off" \
    $name $target [get_full_name [lindex $tap 0]] [lindex $tap 2] $distance \
    [expr {$delay eq "" ? "no delay cell" : $delay}] $error]
}

# leads as built
proc clock_tree::report_leads {clock depth spines out} {
  set registers [all_registers -clock [get_clocks $clock] -clock_pins]
  dict for {name spine} $spines {
    lassign $spine count before
    set macro [get_cells $name]
    set mean [spine_mean $registers $name $depth $before]
    set pins [get_pins -of_objects $macro -filter "name =~ *_CLK"]
    set arrivals [lmap pin $pins {arrival $pin}]
    set nets [lsort -unique [lmap pin $pins {get_full_name [get_nets -of_objects $pin]}]]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts $out [format "%-56s arrival %.3f ns, spine %.3f ns, lead %.3f ns, %d pins on %s" \
      $name $latest $mean [expr {$mean - $latest}] [llength $pins] [join $nets " "]]
  }
}

# latest clock latency at a pin in one corner, in ns
proc clock_tree::corner_arrival {pin corner} {
  # the property brings the pin's arrivals up to date, which the path iterator does not
  get_property $pin arrival_max_rise
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) (\S+) } [$path tag] -> name clock edge] && $name eq $corner} {
        # behind an inverter the pin's rising edge comes from the clock's falling one
        set time [expr {[$path arrival] * 1e9}]
        if {$edge eq "v"} {
          set time [expr {$time - [get_property [get_clocks $clock] period] / 2.0}]
        }
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "clock_tree: no $corner arrival at [get_full_name $pin]"
  }
  return $latest
}

proc clock_tree::pin_clock {pin} {
  get_property $pin arrival_max_rise
  set clocks {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ (\S+) } [[$paths next] tag] -> name]} {
        lappend clocks $name
      }
    }
    $paths finish
  }
  if {![llength $clocks]} {
    error "clock_tree: no clock reaches [get_full_name $pin]"
  }
  return [lindex [lsort -unique $clocks] 0]
}

proc clock_tree::interfaces {} {
  return {
    capture input {cap_*}
    replay_start input {replay_start}
    dac output {dac_*}
    rec_ready input {rec_axis_tready}
    rec_stream output {rec_axis_tdata* rec_axis_tvalid rec_axis_tlast}
    rpl_stream input {rpl_axis_tdata* rpl_axis_tvalid rpl_axis_tlast rpl_axis_tdest*}
    rpl_ready output {rpl_axis_tready}
    apb_in input {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
    apb_out output {apb_prdata* apb_pready apb_pslverr}
    jtag_in input {jtag_tms jtag_tdi jtag_trst_n}
    jtag_out output {jtag_tdo jtag_tdo_en}
    scan_in input {scan_in*}
    scan_out output {scan_out*}
  }
}

# clock pins of the registers that an interface's ports reach or leave from
proc clock_tree::port_registers {direction patterns} {
  set ports [get_ports -filter "direction == $direction" $patterns]
  if {![llength $ports]} {
    error "clock_tree: no $direction port matches $patterns"
  }
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set found [dict create]
  if {$direction eq "input"} {
    foreach end [get_fanout -from $ports -endpoints_only -flat] {
      foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end]] {
        set name [get_full_name $pin]
        if {[dict exists $clock_pins $name]} {
          dict set found $name $pin
        }
      }
    }
  } else {
    foreach start [get_fanin -to $ports -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[dict exists $clock_pins $name]} {
        dict set found $name $start
      }
    }
  }
  return [dict values $found]
}

# spread of clock arrival over each port interface's registers, and their offset from the
# mean of all port registers of the same clock, as sign-off's port_skew judges them
proc clock_tree::report_port_spread {report {corners {slow fast}}} {
  set rows {}
  set groups [dict create]
  foreach {name direction patterns} [interfaces] {
    set pins [port_registers $direction $patterns]
    if {![llength $pins]} {
      error "clock_tree: interface $name reaches no register"
    }
    set subsets [dict create]
    foreach pin $pins {
      dict lappend subsets [pin_clock $pin] $pin
    }
    dict for {clock members} $subsets {
      dict set groups "$name $clock" [list $clock $members]
    }
  }

  set out [open $report w]
  foreach corner $corners {
    set arrivals [dict create]
    set totals [dict create]
    dict for {name group} $groups {
      lassign $group clock pins
      foreach pin $pins {
        set time [corner_arrival $pin $corner]
        dict set arrivals $name [get_full_name $pin] $time
        dict set totals $clock [get_full_name $pin] $time
      }
    }
    set means [dict create]
    dict for {clock times} $totals {
      set values [dict values $times]
      dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    puts $out [format "%-6s %-12s %-10s %5s %7s %7s %7s %7s %7s  %s" $corner interface clock \
      registers mean early late spread offset latest]
    dict for {name group} $groups {
      lassign $group clock pins
      set times [dict get $arrivals $name]
      set values [dict values $times]
      set early [tcl::mathfunc::min {*}$values]
      set late [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set reference [dict get $means $clock]
      set offset [expr {max(abs($late - $reference), abs($early - $reference))}]
      set latest ""
      dict for {pin time} $times {
        if {$time == $late} {
          set latest $pin
        }
      }
      puts $out [format "%-6s %-12s %-10s %5d %7.3f %7.3f %7.3f %7.3f %7.3f  %s" $corner {*}$name \
        [llength $values] $mean $early $late [expr {$late - $early}] $offset $latest]
    }
    dict for {clock mean} $means {
      set times [dict values [dict get $totals $clock]]
      puts $out [format "%-6s %-12s %-10s %5d %7.3f %7.3f %7.3f %7.3f" $corner all $clock [llength $times] \
        $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }
  close $out
  puts [exec cat $report]
}

# buffers from the clock port down to a pin, or nothing where a gate or an inverter lies between
proc clock_tree::buffer_chain {pin} {
  set cells {}
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      return {}
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return $cells
    }
    set cell [get_cells -of_objects $driver]
    if {![get_property $cell is_buffer]} {
      return {}
    }
    lappend cells $cell
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}

# groups of at most size items {object x y}, by halving along the longer side
proc clock_tree::bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  # halves in whole groups, so that no leaf is left with a few stragglers
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set cut [expr {(($groups + 1) / 2) * $size}]
  if {$cut >= [llength $items]} {
    set cut [expr {[llength $items] / 2}]
  }
  return [concat [bisect [lrange $sorted 0 $cut-1] $size] [bisect [lrange $sorted $cut end] $size]]
}

proc clock_tree::centre {items} {
  set xs 0.0
  set ys 0.0
  foreach item $items {
    set xs [expr {$xs + [lindex $item 1]}]
    set ys [expr {$ys + [lindex $item 2]}]
  }
  return [list [expr {$xs / [llength $items]}] [expr {$ys / [llength $items]}]]
}

# a tree of equal depth over the registers' clock pins; returns the root buffer's input
proc clock_tree::build_subtree {name pins master} {
  set block [ord::get_db_block]
  set items {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [location $pin] x y
    $iterm disconnect
    lappend items [list $iterm $x $y]
  }
  set level 0
  while 1 {
    set next {}
    set index 0
    foreach group [bisect $items 8] {
      set cell "${name}_${level}_$index"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell]
      lassign [centre $group] x y
      $inst setLocation [geometry::dbu $x] [geometry::dbu $y]
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${cell}_net"]
      $net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      foreach item $group {
        [lindex $item 0] connect $net
      }
      lappend next [list $input $x $y]
      incr index
    }
    set items $next
    incr level
    if {[llength $items] == 1} {
      return [list [lindex $items 0 0] $level]
    }
  }
}

# clock buffers left driving nothing, and the tree builder's dummy loads on their nets
proc clock_tree::prune {insts} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $insts]} {
    set insts [lassign $insts inst]
    if {[$block findInst $inst] eq "NULL"} {
      continue
    }
    set inst [$block findInst $inst]
    set output [[$inst findITerm X] getNet]
    set loads {}
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
    }
    if {[llength [lmap load $loads {if {[string match clkload* [$load getName]]} continue; set load}]]} {
      continue
    }
    foreach load $loads {
      odb::dbInst_destroy $load
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL"} {
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend insts [[$iterm getInst] getName]
        }
      }
    }
  }
  return $removed
}

# A register behind an inverter takes its clock from the falling edge, whose rising
# arrival lies half a period later, so means are taken over latencies.
proc clock_tree::mean_arrival {pins {corner slow}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [corner_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# the register's clock pin, or the input of an inverter that clocks it alone
proc clock_tree::port_sink {pin} {
  if {[llength [buffer_chain $pin]]} {
    return $pin
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    return {}
  }
  set cell [get_cells -of_objects $driver]
  if {![string match sg13g2_inv_* [get_property $cell ref_name]] ||
      [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
    return {}
  }
  set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  if {[llength [buffer_chain $input]]} {
    return $input
  }
  return {}
}

# Each port interface's registers come off the tree builder's leaves, which can hang 900 um
# from their trunk buffer, and get a tree of their own: leaves of at most 8 beside them and
# equal depth above. Its root is tapped where the registers' mean lands nearest the mean of
# all registers of the clock, so that port budgets and internal paths see the same clock.
proc clock_tree::port_leaves {master tolerance reach report} {
  estimate_parasitics -placement
  set out [open $report w]
  set done [dict create]
  set old {}
  foreach {interface direction patterns} [interfaces] {
    set subsets [dict create]
    set pins [port_registers $direction $patterns]
    # the scan ports reach no register while the chains are apart for the restitch
    if {![llength $pins]} {
      puts $out [format "%-24s no register reached, the chains are apart" $interface]
      continue
    }
    set xs [lmap pin $pins {lindex [location $pin] 0}]
    set ys [lmap pin $pins {lindex [location $pin] 1}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    # registers spread over the die, as at the heads and tails of the scan chains, stay on the
    # tree builder's leaves, since leaves shared among them would be as long as the spread
    if {$extent > $reach} {
      puts $out [format "%-24s %3d registers over %.0f um stay on the tree" $interface [llength $pins] $extent]
      continue
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $done $name]} {
        continue
      }
      set sink [port_sink $pin]
      if {![llength $sink]} {
        puts $out "$interface: $name stays, a clock gate drives it"
        continue
      }
      dict set done $name 1
      dict lappend subsets [pin_clock $pin] [list $pin $sink]
      lappend old [get_full_name [lindex [buffer_chain $sink] 0]]
    }
    dict for {clock members} $subsets {
      set pins [lmap member $members {lindex $member 0}]
      set sinks [lmap member $members {lindex $member 1}]
      set registers [all_registers -clock [get_clocks $clock] -clock_pins]
      set target [mean_arrival $registers]
      set before [mean_arrival $pins]
      set times [lmap pin $pins {corner_arrival $pin slow}]
      set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      if {$spread <= $tolerance && abs($before - $target) <= $tolerance} {
        puts $out [format "%-24s %3d registers within %.3f ns stay on the tree" "$interface $clock" [llength $pins] $spread]
        continue
      }
      set taps {}
      foreach entry [trunk_nets $clock] {
        lassign $entry net driver
        if {[llength $driver] && ![string match clkport_* [get_full_name $net]] &&
            [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] < 8} {
          lappend taps [list $net $driver [arrival $driver] [location $driver]]
        }
      }
      lassign [build_subtree "clkport_${interface}_$clock" $sinks $master] root depth
      lassign [$root getAvgXY] found rx ry
      set rx [geometry::um $rx]
      set ry [geometry::um $ry]
      puts $out [fit_tap "$interface $clock" $root $rx $ry $pins $taps $target $tolerance $depth $before]
    }
  }
  set removed [prune [lsort -unique $old]]
  puts $out "removed $removed clock buffers left without loads"
  close $out
  puts [exec cat $report]
}

proc clock_tree::fit_tap {label root rx ry pins taps target tolerance depth before} {
  set offset [expr {0.15 * $depth + 0.05}]
  set tried {}
  set best {}
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    set ranked {}
    foreach tap $taps {
      if {$tap in $tried} {
        continue
      }
      lassign $tap net driver time where
      lassign $where tx ty
      set distance [expr {abs($tx - $rx) + abs($ty - $ry)}]
      set predicted [expr {$time + [wire_delay $distance] + $offset}]
      lappend ranked [list [expr {abs($predicted - $target) + 0.0001 * $distance}] $tap $distance]
    }
    if {![llength $ranked]} {
      break
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] score tap distance
    lappend tried $tap
    $root connect [sta::sta_to_db_net [lindex $tap 0]]
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
    set error [expr {$mean - $target}]
    set offset [expr {$mean - [lindex $tap 2] - [wire_delay $distance]}]
    if {![llength $best] || abs($error) < abs([lindex $best 0])} {
      set best [list $error $tap $distance]
    }
    $root disconnect
    if {abs($error) < $tolerance} {
      break
    }
  }
  lassign $best error tap distance
  $root connect [sta::sta_to_db_net [lindex $tap 0]]
  estimate_parasitics -placement
  set times [lmap pin $pins {corner_arrival $pin slow}]
  return [format "%-24s %3d registers, %d levels, tap %s at %.3f ns, %.0f um, mean %.3f ns (was %.3f, target %.3f), spread %.3f ns" \
    $label [llength $pins] $depth [get_full_name [lindex $tap 0]] [lindex $tap 2] $distance \
    [mean_arrival $pins] $before $target [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# insertion delay and skew over every flip-flop of each clock, the macros left out
proc clock_tree::report_registers {report {corners {slow fast}}} {
  set sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      continue
    }
    dict lappend sinks [pin_clock $pin] $pin
  }
  set out [open $report w]
  puts $out [format "%-6s %-10s %9s %7s %7s %7s %7s" corner clock registers mean early late skew]
  foreach corner $corners {
    dict for {clock pins} $sinks {
      set times [lmap pin $pins {corner_arrival $pin $corner}]
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      puts $out [format "%-6s %-10s %9d %7.3f %7.3f %7.3f %7.3f" $corner $clock [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $early $late [expr {$late - $early}]]
    }
  }
  close $out
  puts [exec cat $report]
}
