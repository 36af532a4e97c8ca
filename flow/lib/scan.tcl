namespace eval scan {
  variable clocks {}
  variable scan_masters {}
  variable order_script [file join [file dirname [file normalize [info script]]] scan_order.py]
}

# Each plain flop is rebuilt as a scan flop of the same name on the same nets, with its
# scan input and enable on a tie cell of its own until the chains are stitched. The
# master changes pin count, which dbInst swapMaster refuses, so the instance is recreated.
proc scan::replace_flops {plain_pattern scan_master_name tie_master_name tie_pin inverter_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_master [$db findMaster $scan_master_name]
  set tie_master [$db findMaster $tie_master_name]
  set inverter_master [$db findMaster $inverter_name]
  foreach master [list $scan_master $tie_master $inverter_master] name [list $scan_master_name $tie_master_name $inverter_name] {
    if {$master eq "NULL"} {
      error "scan: master $name not found"
    }
  }

  set plain {}
  foreach inst [$block getInsts] {
    if {[regexp $plain_pattern [[$inst getMaster] getName]]} {
      lappend plain $inst
    }
  }

  set replaced 0
  set inverted 0
  foreach inst $plain {
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D RESET_B Q} {
      if {[dict exists $nets $pin]} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
      }
    }

    # an inverted output comes back through an inverter on Q
    if {[dict exists $nets Q_N]} {
      if {![dict exists $nets Q]} {
        set q_net [odb::dbNet_create $block scan_q_$replaced]
        [$flop findITerm Q] connect $q_net
        dict set nets Q $q_net
      }
      set inverter [odb::dbInst_create $block $inverter_master scan_qn_$replaced]
      [$inverter findITerm A] connect [dict get $nets Q]
      [$inverter findITerm Y] connect [dict get $nets Q_N]
      incr inverted
    }

    set tie [odb::dbInst_create $block $tie_master scan_tie_$replaced]
    set tie_net [odb::dbNet_create $block scan_tie_net_$replaced]
    [$tie findITerm $tie_pin] connect $tie_net
    [$flop findITerm SCD] connect $tie_net
    [$flop findITerm SCE] connect $tie_net
    $flop setDoNotTouch $dont_touch
    incr replaced
  }
  utl::info FLW 901 "Replaced $replaced flops by $scan_master_name, $inverted with an inverter for Q_N."
  return $replaced
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port, gate branch and edge seen at a clock pin, through buffers, inverters and clock gates
proc scan::clock_of {iterm} {
  variable clocks
  set start [$iterm getNet]
  if {[dict exists $clocks $start]} {
    return [dict get $clocks $start]
  }
  set net $start
  set branch ""
  set edge rise
  while {![llength [$net getBTerms]]} {
    set driver [driver $net]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      if {$branch eq ""} {
        set branch [unescape [$inst getName]]
      }
      set pin CLK
    } elseif {[string match sg13g2_inv_* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set pin A
    } elseif {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      set pin A
    } else {
      error "scan: clock net [$net getName] is driven by $master [$inst getName]"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  set port [[lindex [$net getBTerms] 0] getName]
  if {$branch eq ""} {
    set branch $port
  }
  dict set clocks $start [list $port $branch $edge]
  return [list $port $branch $edge]
}

proc scan::unescape {name} {
  return [string map {\\ ""} $name]
}

proc scan::centre {box dbu} {
  return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A scan flop is any sequential master with a clock, a scan input and a scan enable, whatever its
# drive: repair may resize a flop, and a flop found by its cell name alone drops out of the chains.
proc scan::is_flop {master} {
  variable scan_masters
  set name [$master getName]
  if {![dict exists $scan_masters $name]} {
    set pins [lmap mterm [$master getMTerms] {$mterm getName}]
    dict set scan_masters $name [expr {[$master isSequential] && "CLK" in $pins && "SCD" in $pins && "SCE" in $pins}]
  }
  return [dict get $scan_masters $name]
}

# one record per scan flop: instance, centre x and y in um, clock, branch, edge, sync first
# stage, and the pins of its scan input, its output and the loads of its output net
proc scan::flops {} {
  variable clocks
  set clocks [dict create]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set records {}
  foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} {
      continue
    }
    lassign [centre [$inst getBBox] $dbu] x y
    lassign [clock_of [$inst findITerm CLK]] clock branch edge
    set first [string match *stage1_q* [$inst getName]]
    set output [$inst findITerm Q]
    set loads {}
    if {[$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads {*}[centre [$iterm getBBox] $dbu]
        }
      }
      foreach bterm [[$output getNet] getBTerms] {
        lappend loads {*}[centre [$bterm getBBox] $dbu]
      }
    }
    set pins [list {*}[centre [[$inst findITerm SCD] getBBox] $dbu] {*}[centre [$output getBBox] $dbu] {*}$loads]
    lappend records [list $inst $x $y $clock $branch $edge $first $pins]
  }
  return $records
}

# index of the flop whose D a synchronizer's first stage drives, for each first stage
proc scan::second_stages {records} {
  set indices [dict create]
  set index 0
  foreach record $records {
    dict set indices [lindex $record 0] $index
    incr index
  }
  set partners [dict create]
  set index 0
  foreach record $records {
    lassign $record inst x y clock branch edge first
    if {$first} {
      set net [[$inst findITerm Q] getNet]
      set found {}
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "D" && [dict exists $indices $load]} {
            lappend found [dict get $indices $load]
          }
        }
      }
      if {[llength $found] != 1} {
        error "scan: first stage [$inst getName] drives [llength $found] flop D pins, not one"
      }
      set partner [lindex $records [lindex $found 0]]
      if {[key $partner] ne [key $record] || [lindex $partner 6]} {
        error "scan: first stage [$inst getName] is not followed by a second stage of its own clock and branch"
      }
      dict set partners $index [lindex $found 0]
    }
    incr index
  }
  return $partners
}

proc scan::key {record} {
  return [lrange $record 3 4]
}

# A net left without loads goes, with the tie or the repair buffer that drove only it, and the
# buffer's own input net in turn. A port's buffer stays, since every port keeps one.
proc scan::sweep {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver $iterm
  }
  set inputs {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(tie|buf_|dlygate|inv_)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      foreach input $inputs {
        if {[llength [$input getBTerms]]} {
          return
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep $input
  }
}

proc scan::tied {net} {
  set source [driver $net]
  return [expr {$source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]}]
}

proc scan::nearby_tie {insts tie_master} {
  foreach inst $insts {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set source [driver $net]
    if {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq [$tie_master getName]} {
      return $net
    }
  }
  return NULL
}

proc scan::reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    sweep $old
  }
  $iterm connect $net
}

proc scan::new_net {name} {
  set block [ord::get_db_block]
  while {[$block findNet $name] ne "NULL"} {
    append name _
  }
  return [odb::dbNet_create $block $name]
}

proc scan::output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net $name]
  }
  return [$iterm getNet]
}

# new cells start on top of the flop they serve and are legalized with the rest
proc scan::place_at {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# A lockup goes into the row of the flop that it feeds, between the pin of the net before it that
# lies nearest that flop's scan input and the scan input itself, since its D and Q are 6 um apart.
proc scan::place_lockup {latch flop net} {
  place_at $latch $flop
  lassign [centre [[$flop findITerm SCD] getBBox] 1] x_target y_target
  set x_source $x_target
  set best -1
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getBBox] 1] x y
    set gap [expr {abs($x - $x_target) + abs($y - $y_target)}]
    if {$best < 0 || $gap < $best} {
      set best $gap
      set x_source $x
    }
  }
  set origin [[$latch getBBox] xMin]
  set low [expr {$origin + $x_source - [lindex [centre [[$latch findITerm D] getBBox] 1] 0]}]
  set high [expr {$origin + $x_target - [lindex [centre [[$latch findITerm Q] getBBox] 1] 0]}]
  if {$low > $high} {
    lassign [list $low $high] high low
  }
  $latch setLocation [expr {round(min(max($origin, $low), $high))}] [[$flop getBBox] yMin]
}

# the tie of a lockup goes on top of the flop it feeds, or a flop beside it with a tied reset lends its own
proc scan::place_beside {latch flop net neighbour tie_master name} {
  place_lockup $latch $flop $net
  set reset [nearby_tie [list $flop $neighbour] $tie_master]
  if {$reset eq "NULL"} {
    set tie [odb::dbInst_create [ord::get_db_block] $tie_master $name]
    place_at $tie $flop
    set reset [new_net [string map {scan_tiehi_ scan_tiehi_net_} $name]]
    [$tie findITerm L_HI] connect $reset
  }
  return $reset
}

# Occupied spans of every placement row, from the placed cells, the macros' halos and the
# blockages. A span names its cell where detailed placement may move that cell along the row.
proc scan::collect_rows {} {
  variable rows
  variable rows_at
  variable spans
  variable row_base
  variable row_height
  set block [ord::get_db_block]
  set rows {}
  set rows_at [dict create]
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [llength $rows]
    dict set spans [llength $rows] {}
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_base [tcl::mathfunc::min {*}[dict keys $rows_at]]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set owner ""
    if {[$inst getPlacementStatus] eq "PLACED" && [$box getDY] == $row_height} {
      set owner $inst
    }
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] ""
    } else {
      take [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""
  }
  dict for {index list} $spans {
    dict set spans $index [lsort -integer -index 0 $list]
  }
}

proc scan::take {x0 y0 x1 y1 owner} {
  variable rows
  variable rows_at
  variable spans
  variable row_base
  variable row_height
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  set last [expr {($y1 - 1 - $row_base) / $row_height}]
  for {set k $first} {$k <= $last} {incr k} {
    set y [expr {$row_base + $k * $row_height}]
    if {![dict exists $rows_at $y]} {
      continue
    }
    foreach index [dict get $rows_at $y] {
      lassign [lindex $rows $index] row_x0 row_y row_x1
      if {$x0 < $row_x1 && $x1 > $row_x0} {
        dict lappend spans $index [list $x0 $x1 $owner]
      }
    }
  }
}

# free intervals of a row that overlap low to high
proc scan::gaps {index low high} {
  variable rows
  variable spans
  lassign [lindex $rows $index] row_x0 row_y row_x1
  set free {}
  set from $row_x0
  foreach span [dict get $spans $index] {
    lassign $span x0 x1
    if {$x0 > $from && $x0 > $low && $from < $high} {
      lappend free [list $from $x0]
    }
    set from [expr {max($from, $x1)}]
    if {$from >= $high} {
      break
    }
  }
  if {$row_x1 > $from && $from < $high} {
    lappend free [list $from $row_x1]
  }
  return $free
}

# The cells of a row that must move aside for a cell of width at x, those west of its middle to
# the west and the others to the east, as the total shift and a list of cells and new x. Nothing
# is returned where a fixed span or the row's end is in the way or a cell would move over limit.
proc scan::push {index x width limit} {
  variable rows
  variable spans
  lassign [lindex $rows $index] row_x0 row_y row_x1
  if {$x < $row_x0 || $x + $width > $row_x1} {
    return {}
  }
  set middle [expr {$x + $width / 2.0}]
  set west {}
  set east {}
  foreach span [dict get $spans $index] {
    lassign $span x0 x1
    if {$x0 + $x1 < 2 * $middle} {
      lappend west $span
    } else {
      lappend east $span
    }
  }
  set total 0
  set moves {}
  set edge $x
  foreach span [lreverse $west] {
    lassign $span x0 x1 owner
    if {$x1 <= $edge} {
      break
    }
    set shift [expr {$x1 - $edge}]
    if {$owner eq "" || $shift > $limit || $x0 - $shift < $row_x0} {
      return {}
    }
    set edge [expr {$x0 - $shift}]
    lappend moves $owner $edge
    incr total $shift
  }
  set edge [expr {$x + $width}]
  foreach span $east {
    lassign $span x0 x1 owner
    if {$x0 >= $edge} {
      break
    }
    set shift [expr {$edge - $x0}]
    if {$owner eq "" || $shift > $limit || $x1 + $shift > $row_x1} {
      return {}
    }
    lappend moves $owner $edge
    set edge [expr {$x1 + $shift}]
    incr total $shift
  }
  return [list $total $moves]
}

# The cheapest site for a cell within rows of centre_y and x from low to high, counting the wire
# of its pins and the shift of the cells it moves aside at shift_worth. Each pin is given by its
# master offsets, the boxes its wire may end on and the x it would sit at best.
proc scan::spot {centre_y rows_around low high width pins limit shift_worth} {
  variable rows
  variable rows_at
  variable row_base
  variable row_height
  set best {}
  set central [expr {int(($centre_y - $row_base) / $row_height)}]
  for {set k [expr {$central - $rows_around}]} {$k <= $central + $rows_around} {incr k} {
    set y [expr {$row_base + $k * $row_height}]
    if {![dict exists $rows_at $y]} {
      continue
    }
    foreach index [dict get $rows_at $y] {
      lassign [lindex $rows $index] row_x0 row_y row_x1 orient site
      set placed {}
      set wishes {}
      foreach pin $pins {
        lassign $pin dx dy boxes wish
        if {$orient in {MX R180}} {
          set dy [expr {$row_height - $dy}]
        }
        lappend placed [list $dx [expr {$y + $dy}] $boxes]
        lappend wishes [expr {$wish - $dx}]
      }
      set middle [expr {([lindex $wishes 0] + [lindex $wishes end]) / 2}]
      set candidates [list {*}$wishes $middle]
      foreach free [gaps $index $low $high] {
        lassign $free x0 x1
        if {$x1 - $x0 < $width} {
          continue
        }
        foreach wish [list $x0 [expr {$x1 - $width}] {*}$wishes] {
          lappend candidates [expr {min(max($wish, $x0), $x1 - $width)}]
        }
      }
      foreach x $candidates {
        set x [expr {$row_x0 + int(round(($x - $row_x0) / double($site))) * $site}]
        set plan [push $index $x $width $limit]
        if {![llength $plan]} {
          continue
        }
        set cost [expr {$shift_worth * [lindex $plan 0]}]
        foreach pin $placed {
          lassign $pin dx pin_y boxes
          set cost [expr {$cost + [box_distance $boxes [expr {$x + $dx}] $pin_y]}]
        }
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $index $x $y $orient [lindex $plan 1]]
        }
      }
    }
  }
  return $best
}

proc scan::box_distance {boxes x y} {
  set best -1
  foreach box $boxes {
    lassign $box x0 x1 y0 y1
    set gap [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$best < 0 || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

# Boxes of the spanning tree's edges over a net's pins: a new pin inside one joins the tree at no
# cost, the way the Steiner estimate of the stitch share reads it.
proc scan::tree_boxes {points} {
  if {[llength $points] == 1} {
    lassign [lindex $points 0] x y
    return [list [list $x $x $y $y]]
  }
  set nearest [dict create]
  lassign [lindex $points 0] x y
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] xi yi
    dict set nearest $i [list [expr {abs($xi - $x) + abs($yi - $y)}] 0]
  }
  set boxes {}
  while {[dict size $nearest]} {
    set node -1
    dict for {i entry} $nearest {
      if {$node < 0 || [lindex $entry 0] < $length} {
        set node $i
        set length [lindex $entry 0]
      }
    }
    set parent [lindex [dict get $nearest $node] 1]
    dict unset nearest $node
    lassign [lindex $points $node] x y
    lassign [lindex $points $parent] xp yp
    lappend boxes [list [expr {min($x, $xp)}] [expr {max($x, $xp)}] [expr {min($y, $yp)}] [expr {max($y, $yp)}]]
    dict for {i entry} $nearest {
      lassign [lindex $points $i] xi yi
      set gap [expr {abs($xi - $x) + abs($yi - $y)}]
      if {$gap < [lindex $entry 0]} {
        dict set nearest $i [list $gap $node]
      }
    }
  }
  return $boxes
}

proc scan::pin_offset {master pin} {
  set box [[$master findMTerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# moves the cells of a plan, then places the new cells side by side from x
proc scan::occupy {index moves insts x y orient} {
  variable spans
  set moved [dict create {*}$moves]
  set list {}
  foreach span [dict get $spans $index] {
    lassign $span x0 x1 owner
    if {$owner ne "" && [dict exists $moved $owner]} {
      set to [dict get $moved $owner]
      $owner setLocation $to $y
      set span [list $to [expr {$to + $x1 - $x0}] $owner]
    }
    lappend list $span
  }
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set width [[$inst getMaster] getWidth]
    lappend list [list $x [expr {$x + $width}] $inst]
    incr x $width
  }
  dict set spans $index [lsort -integer -index 0 $list]
}

# A lockup built at the tree stage goes with its tie abutting east of it, at the site nearest the
# link in the row of the flop it feeds or one near it, and the cells there move aside by up to
# 12 um, each um of shift counted as half a um of wire. Detailed placement then leaves the pair
# where the link wants it. It sets every cell to its row's orientation, so the latch is never
# mirrored. The wire is judged from the latch input to the tree of the net before it, plus the
# output to the scan input.
proc scan::place_in_gap {latch flop net neighbour tie_master name} {
  variable row_height
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block $tie_master $name]
  set reset [new_net [string map {scan_tiehi_ scan_tiehi_net_} $name]]
  [$tie findITerm L_HI] connect $reset

  lassign [centre [[$flop findITerm SCD] getBBox] 1] target_x target_y
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getBBox] 1]
  }
  foreach bterm [$net getBTerms] {
    lappend points [centre [$bterm getBBox] 1]
  }
  set boxes [tree_boxes $points]
  set tap_x $target_x
  set tap_gap -1
  foreach box $boxes {
    lassign $box x0 x1 y0 y1
    set x [expr {min(max($target_x, $x0), $x1)}]
    set gap [expr {abs($x - $target_x) + max($y0 - $target_y, 0, $target_y - $y1)}]
    if {$tap_gap < 0 || $gap < $tap_gap} {
      set tap_x $x
      set tap_gap $gap
    }
  }

  set master [$latch getMaster]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {10 * $row_height}]
  set target [list [list $target_x $target_x $target_y $target_y]]
  set best [spot $target_y 3 [expr {min($tap_x, $target_x) - $reach}] [expr {max($tap_x, $target_x) + $reach}] \
    [expr {[$master getWidth] + [$tie_master getWidth]}] \
    [list [list {*}[pin_offset $master D] $boxes $tap_x] [list {*}[pin_offset $master Q] $target $target_x]] \
    [expr {12 * $dbu}] 0.5]
  if {![llength $best]} {
    place_lockup $latch $flop $net
    place_at $tie $flop
    return $reset
  }
  lassign $best cost index x y orient moves
  occupy $index $moves [list $latch $tie] $x $y $orient
  return $reset
}

proc scan::port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

# the net that a scan_in port reaches through its own buffer, if it has one
proc scan::head_net {name} {
  set net [port_net $name]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [[[lindex $loads 0] getInst] findITerm X]
    if {[$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return $net
}

proc scan::find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: master $name not found"
  }
  return $master
}

# flop records and port positions out to scan_order.py, and a line for each chain back: chain,
# estimated wire, distance between cells, planned lockups and the flops' record indices
proc scan::order {records partners chain_count lockup_worth lockup_master end_clock exchange} {
  variable order_script
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $exchange w]
  set index 0
  foreach record $records {
    lassign $record inst x y clock branch edge first pins
    set partner [expr {[dict exists $partners $index] ? [dict get $partners $index] : -1}]
    puts $out [join [list $index $x $y {*}[lrange $pins 0 3] $clock/$branch $edge $first $partner {*}[lrange $pins 4 end]]]
    incr index
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach side {in out} {
      set bterm [$block findBTerm "scan_${side}\[$chain\]"]
      if {$bterm eq "NULL"} {
        error "scan: no port scan_${side}\[$chain\]"
      }
      puts $out "port $side $chain [centre [$bterm getBBox] $dbu]"
    }
  }
  close $out
  set span [expr {([lindex [pin_offset $lockup_master Q] 0] - [lindex [pin_offset $lockup_master D] 0]) / double($dbu)}]
  set jobs [expr {[info exists ::env(NUM_CORES)] ? min(4, $::env(NUM_CORES)) : 4}]
  set orders [split [string trim [exec python3 $order_script $exchange --chains $chain_count \
    --lockup-worth $lockup_worth --lockup-span $span --end-clock $end_clock --jobs $jobs]] "\n"]
  if {[llength $orders] != $chain_count || [llength [lsort -unique [concat {*}[lmap line $orders {lrange $line 4 end}]]]] != [llength $records]} {
    error "scan: the ordering did not return every flop in exactly one of $chain_count chains"
  }
  return $orders
}

# the clock pin's own net serves a lockup before the tree is built
proc scan::own_clock {record latch} {
  return [[[lindex $record 0] findITerm CLK] getNet]
}

# Once the tree is built, a lockup is clocked from a leaf net of the flop before it, of the same
# clock and gate branch: its own where that has room under the fanout limit, else the nearest
# one that has. A gated branch of 12 to 16 flops has its leaves full at the fanout limit, and the
# lockup then takes the nearest leaf of the same clock and edge on another branch. In shift every
# gate is open, so that leaf differs from the branch only by the tree's skew, which shift mode
# times for hold like every other chain hop. The branch taken is the one the chain definition gives.
proc scan::leaf_clock {record latch} {
  variable leaves
  variable lockup_branch
  set net [own_clock $record $latch]
  set lockup_branch [lindex $record 4]
  if {[leaf_room $net]} {
    return $net
  }
  set own [list {*}[key $record] [lindex $record 5]]
  set best [nearest_leaf [dict get $leaves $own] $latch]
  if {$best eq "NULL"} {
    set candidates {}
    dict for {leaf_key nets} $leaves {
      if {[lindex $leaf_key 0] eq [lindex $own 0] && [lindex $leaf_key 2] eq [lindex $own 2]} {
        foreach candidate $nets {
          lappend candidates $candidate
          dict set ::scan::leaf_branch $candidate [lindex $leaf_key 1]
        }
      }
    }
    set best [nearest_leaf $candidates $latch]
    if {$best eq "NULL"} {
      set best [new_leaf $own $latch]
    }
    set lockup_branch [dict get $::scan::leaf_branch $best]
  }
  return $best
}

# Where every leaf of the clock and edge is full, the lockup gets a leaf of its own: a buffer
# beside it on the nearest net further up the same tree that still has room, its own branch's
# first. The tree stays within the fanout limit, and the short leaf keeps the latch's clock slew
# low where a far leaf would not. Later lockups nearby take the new leaf while it has room.
proc scan::new_leaf {own latch} {
  variable trunks
  variable leaves
  variable leaf_branch
  variable row_height
  set source [nearest_trunk [expr {[dict exists $trunks $own] ? [dict get $trunks $own] : {}}] $latch]
  if {$source eq "NULL"} {
    set candidates {}
    dict for {trunk_key nets} $trunks {
      if {[lindex $trunk_key 0] eq [lindex $own 0] && [lindex $trunk_key 2] eq [lindex $own 2]} {
        lappend candidates {*}$nets
      }
    }
    set source [nearest_trunk $candidates $latch]
  }
  if {$source eq "NULL"} {
    error "scan: no net of the [lindex $own 0] tree has room for [$latch getName]"
  }

  set block [ord::get_db_block]
  set master [find_master sg13g2_buf_4]
  set name [string map {scan_lockup_ scan_leaf_} [$latch getName]]
  set boxes [tree_boxes [lmap iterm [$source getITerms] {centre [$iterm getBBox] 1}]]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $source
  set leaf [new_net [string map {scan_leaf_ scan_leaf_net_} $name]]
  [$buffer findITerm X] connect $leaf

  # beside the latch, between it and the tree it taps
  lassign [centre [[$latch findITerm GATE_N] getBBox] 1] gate_x gate_y
  set reach [expr {10 * $row_height}]
  set best [spot $gate_y 2 [expr {$gate_x - $reach}] [expr {$gate_x + $reach}] [$master getWidth] \
    [list [list {*}[pin_offset $master A] $boxes $gate_x] \
      [list {*}[pin_offset $master X] [list [list $gate_x $gate_x $gate_y $gate_y]] $gate_x]] \
    [expr {12 * [$block getDbUnitsPerMicron]}] 0.5]
  if {[llength $best]} {
    lassign $best cost index x y orient moves
    occupy $index $moves [list $buffer] $x $y $orient
  } else {
    place_at $buffer $latch
  }

  set leaf_key [clock_of [$buffer findITerm A]]
  dict lappend leaves $leaf_key $leaf
  dict set leaf_branch $leaf [lindex $leaf_key 1]
  utl::info FLW 907 "Lockup [$latch getName] clocked from a new leaf on [$source getName]."
  return $leaf
}

proc scan::nearest_trunk {nets latch} {
  lassign [centre [[$latch findITerm GATE_N] getBBox] 1] x y
  set best NULL
  set best_distance 0
  foreach candidate $nets {
    if {![leaf_room $candidate]} {
      continue
    }
    set distance [box_distance [tree_boxes [lmap iterm [$candidate getITerms] {centre [$iterm getBBox] 1}]] $x $y]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc scan::nearest_leaf {nets latch} {
  set x [[$latch getBBox] xMin]
  set y [[$latch getBBox] yMin]
  set best NULL
  set best_distance 0
  foreach candidate $nets {
    if {![leaf_room $candidate]} {
      continue
    }
    set box [$candidate getTermBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$best eq "NULL" || $dx + $dy < $best_distance} {
      set best $candidate
      set best_distance [expr {$dx + $dy}]
    }
  }
  return $best
}

proc scan::leaf_room {net} {
  variable max_fanout
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads < $max_fanout}]
}

# leaf nets of every clock, branch and edge, from the flops' clock pins, and the tree's nets above them
proc scan::collect_leaves {records fanout} {
  variable leaves
  variable trunks
  variable max_fanout
  variable leaf_branch
  set max_fanout $fanout
  set leaf_branch [dict create]
  set leaves [dict create]
  set trunks [dict create]
  set seen [dict create]
  foreach record $records {
    set net [[[lindex $record 0] findITerm CLK] getNet]
    if {![dict exists $seen $net]} {
      dict set seen $net 1
      dict lappend leaves [list {*}[key $record] [lindex $record 5]] $net
    }
  }
  foreach net [dict keys $seen] {
    while {[set source [driver $net]] ne "NULL"} {
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp_* $master]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {^sg13g2_(buf|clkbuf|inv)_} $master]} {
        set input [$inst findITerm A]
      } else {
        break
      }
      set net [$input getNet]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        break
      }
      dict set seen $net 1
      dict lappend trunks [clock_of $input] $net
    }
  }
}

# Each chain runs from its scan_in port through its flops to the test_mode gate on its scan_out
# port, with a lockup latch wherever clock or gate branch changes. The latch goes to the flop it
# feeds, so its input joins the output net of the flop before where that net passes nearest.
proc scan::link {orders records lockup_master tie_master gate_master end_clock lockup_clock lockup_place} {
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set test_mode [port_net test_mode]
  set chains {}
  foreach line $orders {
    set indices [lassign $line chain estimate between planned]
    set order [lmap index $indices {lindex $records $index}]
    set xs [lmap record $order {lindex $record 1}]
    utl::info FLW 904 [format "Scan strip %d: %.0f um estimated on the nets, %.0f um between cells, %d lockups." \
      $chain $estimate $between $planned]

    set previous_net [head_net "scan_in\[$chain\]"]
    set previous {}
    set cells {}
    set lockups 0
    foreach record $order {
      lassign $record inst x y clock branch edge
      if {[llength $previous] && [key $previous] ne [key $record]} {
        if {[lindex $previous 5] ne "rise"} {
          error "scan: a lockup would follow the falling-edge flop [[lindex $previous 0] getName]"
        }
        if {[lindex $previous 6]} {
          error "scan: a lockup would follow the synchronizer first stage [[lindex $previous 0] getName]"
        }
        set name scan_lockup_${chain}_$lockups
        set latch [odb::dbInst_create $block $lockup_master $name]
        set reset [{*}$lockup_place $latch $inst $previous_net [lindex $previous 0] $tie_master \
          scan_tiehi_${chain}_$lockups]
        [$latch findITerm RESET_B] connect $reset
        set ::scan::lockup_branch [lindex $previous 4]
        [$latch findITerm GATE_N] connect [{*}$lockup_clock $previous $latch]
        [$latch findITerm D] connect $previous_net
        set previous_net [output_net $latch Q ${name}_q]
        lappend cells [list $name lockup [lindex $previous 3] low $::scan::lockup_branch]
        incr lockups
      }
      reconnect [$inst findITerm SCD] $previous_net
      set enable [$inst findITerm SCE]
      if {[$enable getNet] eq "NULL" || [tied [$enable getNet]]} {
        reconnect $enable $scan_enable
      }
      set previous_net [output_net $inst Q scan_chain_${chain}_[llength $cells]]
      lappend cells [list [unescape [$inst getName]] flop $clock $edge $branch]
      set previous $record
    }

    if {[lindex $previous 3] ne $end_clock} {
      error "scan: chain $chain ends on [[lindex $previous 0] getName], not a flop of $end_clock"
    }

    # scan_out is the last flop gated by test_mode, in place of the rtl's constant
    set gate [$block findInst scan_out_gate_$chain]
    if {$gate eq "NULL"} {
      set out_net [port_net "scan_out\[$chain\]"]
      set driver [driver $out_net]
      if {$driver ne "NULL"} {
        set constant [$driver getInst]
        $driver disconnect
        if {[string match sg13g2_tie* [[$constant getMaster] getName]]} {
          odb::dbInst_destroy $constant
        }
      }
      set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
      [$gate findITerm B] connect $test_mode
      [$gate findITerm X] connect $out_net
    }
    reconnect [$gate findITerm A] $previous_net
    place_at $gate [lindex $previous 0]

    utl::info FLW 902 [format "Scan chain %d: %d flops, %d lockups, x %.1f to %.1f um, %.0f um between cells." \
      $chain [llength $order] $lockups [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $between]
    lappend chains [list $chain [llength $order] $cells]
  }
  return $chains
}

proc scan::lockup_count {chains} {
  set count 0
  foreach chain $chains {
    foreach cell [lindex $chain 2] {
      if {[lindex $cell 1] eq "lockup"} {
        incr count
      }
    }
  }
  return $count
}

# Chains in vertical strips at the flops' x quantiles, each a u from its scan_in port down its
# strip and back up to its scan_out port, the order deciding which flops lie on either leg.
# scan_order.py takes each flop's successor near the loads its output already drives where it
# can, and a change of branch where that saves more than lockup_worth (um) of stitch wire. A
# synchronizer's first stage is stitched straight into its own second stage, since a lockup latch
# on its output would be a second load that the crossing check refuses. Every chain ends on a flop
# of end_clock, the clock that the scan_out port delays are counted from.
proc scan::stitch {chain_count lockup_master_name gate_master_name tie_master_name lockup_worth end_clock json} {
  set records [flops]
  set orders [order $records [second_stages $records] $chain_count $lockup_worth [find_master $lockup_master_name] \
    $end_clock [file rootname $json]_flops.txt]
  set chains [link $orders $records [find_master $lockup_master_name] [find_master $tie_master_name] \
    [find_master $gate_master_name] $end_clock scan::own_clock scan::place_beside]
  write_chains $json $chains
  utl::info FLW 903 "Stitched [llength $records] flops into $chain_count chains with [lockup_count $chains] lockup latches."
}

# The links, lockups and their ties come off, and so do repair buffers that served only them;
# the flops and the scan_out gates stay.
proc scan::unstitch {lockup_master_name} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lockup_master_name || ![string match scan_lockup_* [$inst getName]]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      sweep $net
    }
    incr removed
  }
  set unlinked 0
  foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]]} {
      set iterm [$inst findITerm SCD]
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
      set iterm [$inst findITerm A]
    } else {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      sweep $net
      incr unlinked
    }
  }
  utl::info FLW 905 "Unstitched $unlinked scan inputs and removed $removed lockup latches."
  if {![info exists ::scan::unstitched]} {
    set ::scan::unstitched 0
  }
  incr ::scan::unstitched $removed
  return $removed
}

# The chains are ordered again once the tree is built, since detailed placement and the tree
# move the flops after the stitch at global placement. Lockups go where the new order changes
# clock or gate branch, clocked from leaf nets of the branch within the fanout limit.
proc scan::restitch {chain_count lockup_master_name gate_master_name tie_master_name lockup_worth end_clock fanout json} {
  unstitch $lockup_master_name
  set before $::scan::unstitched
  set records [flops]
  collect_leaves $records $fanout
  collect_rows
  set orders [order $records [second_stages $records] $chain_count $lockup_worth [find_master $lockup_master_name] \
    $end_clock [file rootname $json]_flops.txt]
  set chains [link $orders $records [find_master $lockup_master_name] [find_master $tie_master_name] \
    [find_master $gate_master_name] $end_clock scan::leaf_clock scan::place_in_gap]
  write_chains $json $chains
  utl::info FLW 906 "Restitched [llength $records] flops into $chain_count chains with [lockup_count $chains] lockup latches, $before before."
}

proc scan::write_chains {path chains} {
  set out [open $path w]
  puts $out "\{"
  puts $out "  \"design\": \"[[ord::get_db_block] getName]\","
  puts $out "  \"scan_enable\": \"scan_en\","
  puts $out "  \"test_mode\": \"test_mode\","
  puts $out "  \"shift_period_ns\": 40.0,"
  puts $out "  \"capture_rule\": \"one clock port pulsed per capture cycle\","
  puts $out "  \"chains\": \["
  set chain_items {}
  foreach chain $chains {
    lassign $chain index length cells
    set cell_items [lmap cell $cells {
      lassign $cell name kind clock edge branch
      format {        {"name": "%s", "kind": "%s", "clock": "%s", "edge": "%s", "branch": "%s"}} $name $kind $clock $edge $branch
    }]
    lappend chain_items [join [list \
      "    \{" \
      "      \"index\": $index," \
      "      \"scan_in\": \"scan_in\[$index\]\"," \
      "      \"scan_out\": \"scan_out\[$index\]\"," \
      "      \"length\": $length," \
      "      \"cells\": \[" \
      [join $cell_items ",\n"] \
      "      \]" \
      "    \}"] "\n"]
  }
  puts $out [join $chain_items ",\n"]
  puts $out "  \]"
  puts $out "\}"
  close $out
}
