namespace eval taps {
  # shares of the die width, three on the south edge and two on the north edge west of the keep-out
  variable positions {south 1 6 south 1 2 south 5 6 north 1 5 north 3 5}
}

proc taps::um {value} {
  variable dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc taps::rect_um {rect} {
  return [join [lmap value $rect { um $value }] { }]
}

proc taps::overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# via array for a stub over its own topmetal1 strap, from the grid's own topmetal1 to topmetal2
# via with as many cut columns as the stub's width takes
proc taps::stub_via {stub length} {
  variable block
  variable grid_via
  variable rail_width
  set params [$grid_via getViaParams]
  set cut [$params getXCutSize]
  set cut_spacing [$params getXCutSpacing]
  set top_enclosure [$params getXTopEnclosure]
  set end_enclosure [$params getYBottomEnclosure]

  set pitch [expr {$cut + $cut_spacing}]
  set stub_width [expr {[lindex $stub 2] - [lindex $stub 0]}]
  set columns [expr {($stub_width - 2 * $top_enclosure + $cut_spacing) / $pitch}]
  set rows [expr {($length - 2 * $end_enclosure + $cut_spacing) / $pitch}]
  set name "taps_via_${columns}x${rows}_$length"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set array_width [expr {$columns * $pitch - $cut_spacing}]
  set array_height [expr {$rows * $pitch - $cut_spacing}]
  $params setXTopEnclosure [expr {($stub_width - $array_width) / 2}]
  $params setYTopEnclosure [expr {($length - $array_height) / 2}]
  $params setXBottomEnclosure [expr {($rail_width - $array_width) / 2}]
  $params setYBottomEnclosure [expr {($length - $array_height) / 2}]
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$grid_via getViaGenerateRule]
  $via setViaParams $params
  return $via
}

proc taps::draw {} {
  variable positions
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable grid_via ""
  variable rail_width
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set width [$die dx]
  set grid [$tech getManufacturingGrid]
  set strap_layer [$tech findLayer TopMetal2]
  set rail_layer [$tech findLayer TopMetal1]
  set spacing [$strap_layer getSpacing]

  # grid shapes of each rail: topmetal2 straps across the die, topmetal1 straps down it
  set straps {}
  set rails {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "taps: no supply net $name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getTechLayer] eq $strap_layer && [$box getDX] > [$box getDY]} {
          lappend straps [list $name $rect $box]
        } elseif {[$box getTechLayer] eq $rail_layer && [$box getDY] > [$box getDX]} {
          dict lappend rails $name $rect
        }
      }
    }
  }
  puts "taps: [llength $straps] TopMetal2 straps, [llength [dict get $rails VDD]] VDD and\
    [llength [dict get $rails VSS]] VSS TopMetal1 straps"

  # keep-out at the north-east corner
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$keepout eq ""} {
    error "taps: no hard placement blockage at the north-east corner"
  }

  # topmetal1 pairs, each vss strap with the nearest vdd strap
  set pairs {}
  foreach vss [dict get $rails VSS] {
    set vss_centre [expr {([lindex $vss 0] + [lindex $vss 2]) / 2}]
    set nearest {}
    foreach vdd [dict get $rails VDD] {
      set vdd_centre [expr {([lindex $vdd 0] + [lindex $vdd 2]) / 2}]
      set distance [expr {abs($vdd_centre - $vss_centre)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $vdd_centre]
      }
    }
    lappend pairs [dict create VSS $vss_centre VDD [lindex $nearest 1]]
  }

  foreach via [$block getVias] {
    if {[$via getBottomLayer] eq $rail_layer && [$via getTopLayer] eq $strap_layer && [$via hasParams]} {
      set grid_via $via
      break
    }
  }
  if {$grid_via eq ""} {
    error "taps: the grid has no generated TopMetal1 to TopMetal2 via"
  }
  set rail [lindex [dict get $rails VDD] 0]
  set rail_width [expr {[lindex $rail 2] - [lindex $rail 0]}]

  set stubs {}
  set openings 0
  foreach {edge numerator denominator} $positions {
    set x [expr {round(double($width) * $numerator / $denominator / $grid) * $grid}]

    # outer strap of this edge and the other rail's strap next to it
    set covering [lmap strap $straps {
      lassign [lindex $strap 1] x0 y0 x1 y1
      if {$x0 > $x || $x1 < $x} continue
      set strap
    }]
    set order [lsort -integer -index {1 1} $covering]
    if {$edge eq "north"} {
      set order [lreverse $order]
    }
    set outer [lindex $order 0]
    set outer_net [lindex $outer 0]
    set inner ""
    foreach strap [lrange $order 1 end] {
      if {[lindex $strap 0] ne $outer_net} {
        set inner $strap
        break
      }
    }
    if {$inner eq ""} {
      error "taps: no strap of the other rail inside the $outer_net strap at x = [um $x] on the $edge edge"
    }
    set inner_net [lindex $inner 0]

    # topmetal1 pair nearest the position
    set pair ""
    foreach candidate $pairs {
      set centre [expr {([dict get $candidate VDD] + [dict get $candidate VSS]) / 2.0}]
      if {$pair eq "" || abs($centre - $x) < abs([dict get $pair centre] - $x)} {
        set pair [dict merge $candidate [dict create centre $centre]]
      }
    }

    # one stub per rail, as wide as the straps, from its strap to the die edge
    set outer_rect [lindex $outer 1]
    set half [expr {([lindex $outer_rect 3] - [lindex $outer_rect 1]) / 2}]
    foreach strap [list $outer $inner] {
      lassign $strap name rect
      set centre [dict get $pair $name]
      if {$edge eq "south"} {
        set stub [list [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [lindex $rect 3]]
        set via_span [list [$die yMin] [lindex $rect 1]]
      } else {
        set stub [list [expr {$centre - $half}] [lindex $rect 1] [expr {$centre + $half}] [$die yMax]]
        set via_span [list [lindex $rect 3] [$die yMax]]
      }
      if {[overlaps $stub $keepout]} {
        error "taps: $name stub [rect_um $stub] enters the keep-out"
      }
      set own_rail [lmap rail [dict get $rails $name] { if {![overlaps $rail $stub]} continue; set rail }]
      if {[llength $own_rail] != 1 || [lindex $own_rail 0 0] > [lindex $stub 0]
          || [lindex $own_rail 0 2] < [lindex $stub 2]} {
        error "taps: $name stub [rect_um $stub] does not lie over one $name TopMetal1 strap"
      }
      lappend stubs [list $name $edge $stub $via_span [lindex $own_rail 0]]
    }

    # the outer strap opens around the inner stub by the layer's spacing on each side
    set inner_stub [lindex $stubs end 2]
    set gap [list [expr {[lindex $inner_stub 0] - $spacing}] [lindex $outer_rect 1] \
      [expr {[lindex $inner_stub 2] + $spacing}] [lindex $outer_rect 3]]
    foreach rail [dict get $rails $outer_net] {
      if {[overlaps $rail $gap]} {
        error "taps: the opening [rect_um $gap] in the $outer_net strap lies over $outer_net TopMetal1 [rect_um $rail]"
      }
    }
    set outer_box [lindex $outer 2]
    set swire [$outer_box getSWire]
    foreach box [$swire getWires] {
      if {[$box isVia] && [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $gap]} {
        error "taps: the opening [rect_um $gap] cuts a via of $outer_net"
      }
    }
    lassign $outer_rect x0 y0 x1 y1
    set type [$outer_box getWireShapeType]
    odb::dbSBox_destroy $outer_box
    set west [odb::dbSBox_create $swire $strap_layer $x0 $y0 [lindex $gap 0] $y1 $type]
    set east [odb::dbSBox_create $swire $strap_layer [lindex $gap 2] $y0 $x1 $y1 $type]
    incr openings
    puts "taps: $edge edge at x = [um $x], $outer_net strap opened at [rect_um $gap] around the $inner_net stub"

    # the pieces stand in for the strap at the next position on the same edge
    set straps [lmap strap $straps {
      if {[lindex $strap 2] eq $outer_box} continue
      set strap
    }]
    lappend straps [list $outer_net [list $x0 $y0 [lindex $gap 0] $y1] $west]
    lappend straps [list $outer_net [list [lindex $gap 2] $y0 $x1 $y1] $east]
  }

  # stubs with their vias, and pdngen's supply pins replaced by the stubs
  set vias 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "taps: no block pin $name"
    }
    set removed 0
    foreach bpin [$bterm getBPins] {
      incr removed [llength [$bpin getBoxes]]
      odb::dbBPin_destroy $bpin
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set created 0
    foreach entry $stubs {
      lassign $entry stub_net edge stub via_span rail
      if {$stub_net ne $name} continue
      odb::dbSBox_create $swire $strap_layer {*}$stub STRIPE
      lassign $via_span via_low via_high
      set via [stub_via $stub [expr {$via_high - $via_low}]]
      set via_x [expr {([lindex $stub 0] + [lindex $stub 2]) / 2}]
      set via_y [expr {($via_low + $via_high) / 2}]
      odb::dbSBox_create $swire $via $via_x $via_y STRIPE
      incr vias

      # the array's topmetal1 plate must lie inside the strap it sits on, so the topmetal1 mask is unchanged
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $rail_layer} continue
        set plate [list [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
          [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
        lassign $plate x0 y0 x1 y1
        lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
        if {$x0 < $rail_x0 || $y0 < $rail_y0 || $x1 > $rail_x1 || $y1 > $rail_y1} {
          error "taps: TopMetal1 plate [rect_um $plate] of the $name via leaves its strap [rect_um $rail]"
        }
      }

      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $strap_layer {*}$stub
      $bpin setPlacementStatus FIRM
      incr created
      puts "taps: $name stub on the $edge edge at [rect_um $stub], via [$via getName] at ([um $via_x], [um $via_y])"
    }
    puts "taps: $name block pin shapes, $removed removed, $created created"
  }
  puts "taps: [llength $stubs] stubs, $openings openings, $vias via arrays"
}

taps::draw
source $::env(GNSS_RRE_ROOT)/flow/gnss_rre/check_floorplan.tcl
