read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set lef $::env(VIEWS_LEF)
write_abstract_lef $lef

set channel [open $lef]
set text [read $channel]
close $channel
set channel [open $lef w]
puts $channel "# written by flow/lib/views_lef.tcl from [file tail $::env(VIEWS_ODB)]"
puts -nonewline $channel $text
close $channel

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
  set drawn {}
  foreach bpin [$bterm getBPins] {
    lappend drawn {*}[boxes [$bpin getBoxes]]
  }
  set written {}
  foreach mpin [$mterm getMPins] {
    lappend written {*}[boxes [$mpin getGeometry]]
  }
  foreach box $drawn {
    if {$box ni $written} {
      lappend faults "$name: shape $box missing from the pin"
    }
  }
}
set extra [lmap name [dict keys $pins] { if {[dict exists $ports $name]} continue; set name }]

set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "macro of [$master getWidth] x [$master getHeight], die of [$die dx] x [$die dy]"
}

# a block pin is reached from outside, so every signal pin shape must touch the die edge
set width [$master getWidth]
set height [$master getHeight]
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
set dbu [$block getDbUnitsPerMicron]
puts "views lef: [file tail $lef], [file size $lef] bytes, [$master getWidth] x [$master getHeight] dbu ([expr {double([$master getWidth]) / $dbu}] x [expr {double([$master getHeight]) / $dbu}] um)"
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
