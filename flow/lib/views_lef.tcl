read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set lef $::env(VIEWS_LEF)
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "views: die does not start at the origin"
}

proc um {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  return [string trimright [string trimright $text 0] .]
}

proc rect_text {rect} {
  return "RECT  [join [lmap value $rect { um $value }] { }] ;"
}

# rectangle less a hole, in up to four pieces
proc subtract {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$y0 < $hy0} {
    lappend pieces [list $x0 $y0 $x1 $hy0]
  }
  if {$hy1 < $y1} {
    lappend pieces [list $x0 $hy1 $x1 $y1]
  }
  set bottom [expr {max($y0, $hy0)}]
  set top [expr {min($y1, $hy1)}]
  if {$x0 < $hx0} {
    lappend pieces [list $x0 $bottom $hx0 $top]
  }
  if {$hx1 < $x1} {
    lappend pieces [list $hx1 $bottom $x1 $top]
  }
  return $pieces
}

# overlap of two rectangles, empty if they only abut
proc intersect {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list [list $x0 $y0 $x1 $y1]]
}

proc subtract_all {rects holes} {
  foreach hole $holes {
    set rects [concat {*}[lmap rect $rects { subtract $rect $hole }]]
  }
  return $rects
}

# keep-out: the hard placement blockage at the north-east corner
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == $width && [$box yMax] == $height} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  error "views: no hard placement blockage at the north-east corner"
}
lassign $keepout keep_x0 keep_y0

set overlap_layer ""
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "OVERLAP"} {
    set overlap_layer [$layer getName]
  }
}
if {$overlap_layer eq ""} {
  error "views: the technology has no overlap layer"
}
set outline [list [list 0 0 $width $keep_y0] [list 0 $keep_y0 $keep_x0 $height]]

# supply pins: the grid's stubs to the die edge, kept as written, and every topmetal2 shape of their rails
set tap_layer TopMetal2
set spacing [[$tech findLayer $tap_layer] getSpacing]
set stubs {}
set rail_shapes {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "views: no supply pin $name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set stub [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[[$box getTechLayer] getName] ne $tap_layer} {
        set layer [[$box getTechLayer] getName]
        error "views: $name pin shape [join [lmap value $stub { um $value }] { }] on $layer, not $tap_layer"
      }
      set edge "off the die edge"
      if {[$box yMin] == 0} {
        set edge "on the south edge"
      } elseif {[$box yMax] == $height} {
        set edge "on the north edge"
      }
      lappend stubs [list $name $stub]
      puts "views lef: $name stub $edge at [join [lmap value $stub { um $value }] { }]"
    }
  }
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $tap_layer} {
        dict lappend rail_shapes $name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
if {![llength $stubs]} {
  error "views: no supply pin shapes"
}
set stub_rects [lmap entry $stubs { lindex $entry 1 }]

# topmetal2 kept clear of every stub by the layer's spacing, except for the stub's own strap
set halos {}
set strap_pieces {}
foreach entry $stubs {
  lassign $entry name stub
  lassign $stub x0 y0 x1 y1
  set halo [list [expr {max(0, $x0 - $spacing)}] [expr {max(0, $y0 - $spacing)}] \
    [expr {min($width, $x1 + $spacing)}] [expr {min($height, $y1 + $spacing)}]]
  lappend halos $halo
  foreach strap [dict get $rail_shapes $name] {
    lappend strap_pieces {*}[subtract_all [intersect $strap $halo] $stub_rects]
  }
}

# write_abstract_lef covers the whole column of each stub down to the die edge, so the strips between
# the edges and the outermost straps are cleared and stay open, as in release 1.0's abstract
set low $height
set high 0
dict for {name rects} $rail_shapes {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x1 - $x0 > $y1 - $y0} {
      set low [expr {min($low, $y0)}]
      set high [expr {max($high, $y1)}]
    }
  }
}
set strips [list [list 0 0 $width $low] [list 0 $high $width $height]]
dict for {name rects} $rail_shapes {
  foreach rect $rects {
    foreach strip $strips {
      if {[llength [subtract_all [intersect $rect $strip] $stub_rects]]} {
        set where [join [lmap value $rect { um $value }] { }]
        error "views: $name $tap_layer $where lies between the die edge and the outermost strap"
      }
    }
  }
}

set raw $lef.raw
write_abstract_lef $raw

# notch: the keep-out leaves the abstract, so the overlap outline and obstructions of the
# database's write are redrawn around it
set channel [open $raw]
set lines [split [read $channel] "\n"]
close $channel
set obstructions {}
set layer_order {}
set text {}
set section ""
set clipped 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  switch -- $section {
    "" {
      if {$keyword eq "OBS"} {
        set section obs
      } elseif {$keyword eq "END" && [lindex $words 1] eq [$block getName]} {
        if {$tap_layer ni $layer_order} {
          error "views: $raw has no $tap_layer obstructions"
        }
        set opened [llength [dict get $obstructions $tap_layer]]
        set kept [subtract_all [dict get $obstructions $tap_layer] [concat $halos $strips]]
        dict set obstructions $tap_layer [concat $kept [subtract_all $strap_pieces [list $keepout]]]
        puts "views lef: $tap_layer obstructions opened by [um $spacing] um around the stubs and below y = [um $low]\
          and above y = [um $high] um, $opened shapes in, [llength $kept] out,\
          [llength $strap_pieces] pieces of the stubs' own straps put back"
        lappend text "  OBS" "    LAYER $overlap_layer ;"
        foreach rect $outline {
          lappend text "     [rect_text $rect]"
        }
        foreach layer $layer_order {
          lappend text "    LAYER $layer ;"
          foreach rect [dict get $obstructions $layer] {
            lappend text "     [rect_text $rect]"
          }
        }
        lappend text "  END" $line
      } else {
        lappend text $line
      }
    }
    obs {
      if {$keyword eq "LAYER"} {
        set layer [lindex $words 1]
        if {$layer ni $layer_order} {
          lappend layer_order $layer
          dict set obstructions $layer {}
        }
      } elseif {$keyword eq "RECT"} {
        set rect [lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]
        set pieces [subtract $rect $keepout]
        if {$pieces ne [list $rect]} {
          incr clipped
        }
        dict lappend obstructions $layer {*}$pieces
      } elseif {$keyword eq "END"} {
        set section ""
      } else {
        error "views: unexpected obstruction line in $raw: $line"
      }
    }
  }
}
if {$section ne ""} {
  error "views: $raw ends inside a $section section"
}
set channel [open $lef w]
puts $channel "# written by flow/lib/views_lef.tcl from [file tail $::env(VIEWS_ODB)]"
puts -nonewline $channel [join $text "\n"]
close $channel
file delete $raw
puts "views lef: keep-out [join [lmap value $keepout { um $value }] { }], $clipped obstruction shapes cut back to its edge"

# read back
read_lef -library $lef
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  error "views: $lef holds no macro [$block getName]"
}

proc boxes {shapes} {
  set found {}
  foreach shape $shapes {
    lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $found
}

set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] $bterm
}
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] $mterm
}

set missing {}
set faults {}
dict for {name bterm} $ports {
  if {![dict exists $pins $name]} {
    lappend missing $name
    continue
  }
  set mterm [dict get $pins $name]
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend faults "$name: direction [$mterm getIoType], port [$bterm getIoType]"
  }
  set written {}
  foreach mpin [$mterm getMPins] {
    lappend written {*}[boxes [$mpin getGeometry]]
  }
  set drawn {}
  foreach bpin [$bterm getBPins] {
    lappend drawn {*}[boxes [$bpin getBoxes]]
  }
  foreach box $drawn {
    if {$box ni $written} {
      lappend faults "$name: shape $box missing from the pin"
    }
  }
}
set extra [lmap name [dict keys $pins] { if {[dict exists $ports $name]} continue; set name }]

if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend faults "macro of [$master getWidth] x [$master getHeight], die of $width x $height"
}

# a block pin is reached from outside, so every signal pin shape must touch the die edge
dict for {name mterm} $pins {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [boxes [$mpin getGeometry]] {
      lassign $box layer x0 y0 x1 y1
      if {$x0 > 0 && $y0 > 0 && $x1 < $width && $y1 < $height} {
        lappend faults "$name: shape on $layer inside the die, not on its edge"
      }
    }
  }
}
set obstructions [boxes [$master getObstructions]]

set layers {}
foreach box $obstructions {
  dict incr layers [lindex $box 0]
}
puts "views lef: [file tail $lef], [file size $lef] bytes, $width x $height dbu ([um $width] x [um $height] um)"
puts "views lef: [dict size $ports] ports, [dict size $pins] pins, [llength $obstructions] obstruction shapes"
dict for {layer count} $layers {
  puts "views lef: obstructions on $layer: $count"
}
foreach name $missing {
  puts "views lef: port $name is no PIN"
}
foreach name $extra {
  puts "views lef: PIN $name is no port"
}
foreach fault $faults {
  puts "views lef: $fault"
}
if {[llength $missing] || [llength $extra] || [llength $faults]} {
  error "views: [llength $missing] ports without PIN, [llength $extra] extra PINs, [llength $faults] pin faults in $lef"
}
puts "views lef: every port is a PIN with its shapes and direction"
