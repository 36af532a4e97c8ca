namespace eval checks {
  variable errors 0
  variable getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
}

proc checks::fail {message} {
  variable errors
  puts "ERROR: $message"
  incr errors
}

proc checks::finish {stage} {
  variable errors
  if {$errors} {
    puts "ERROR: $stage checks failed ($errors errors)"
    exit 1
  }
  puts "$stage checks passed"
}

# reads an sdc with every object query counted, so a pattern that matches nothing stops the run
proc checks::read_constraints {sdc} {
  variable getters
  foreach getter $getters {
    rename ::$getter ::checks::original_$getter
    proc ::$getter {args} [string map [list GETTER $getter] {
      set found [::checks::original_GETTER {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        set caller [info frame -1]
        set where ""
        if {[dict exists $caller file]} {
          set where " ([file tail [dict get $caller file]]:[dict get $caller line])"
        }
        ::checks::fail "constraint query GETTER $args matches nothing$where"
      }
      return $found
    }]
  }
  set status [catch {uplevel #0 [list source $sdc]} message]
  foreach getter $getters {
    rename ::$getter {}
    rename ::checks::original_$getter ::$getter
  }
  if {$status} {
    fail "reading $sdc: $message"
  }
}

# unconstrained endpoints, unclocked registers, loops and broken generated clocks stop the run
proc checks::timing_setup {} {
  set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
  foreach problem $problems {
    set title [lindex $problem 0]
    set objects [lrange $problem 1 end]

    # the timer counts an endpoint that only a set_max_delay from an unclocked port reaches
    # as unconstrained, though the bound times it
    if {[regexp -nocase {unconstrained endpoint} $title]} {
      set bounded {}
      foreach object $objects {
        set pin [get_pins -quiet $object]
        if {![llength $pin]} {
          set pin [get_ports -quiet $object]
        }
        if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} {
          lappend bounded $object
        }
      }
      if {[llength $bounded]} {
        puts "note: [llength $bounded] endpoints are timed by a set_max_delay alone: [lrange $bounded 0 9]"
      }
      set objects [lmap object $objects {expr {$object in $bounded ? [continue] : $object}}]
      if {![llength $objects]} {
        continue
      }
      set title "There are [llength $objects] unconstrained endpoints."
    }
    set shown [lrange $objects 0 9]
    if {[llength $objects] > 10} {
      lappend shown "..."
    }
    if {[regexp -nocase {missing set_(input|output)_delay} $title]} {
      puts "note: $title [join $shown { }]"
    } else {
      fail "check_setup: $title [join $shown { }]"
    }
  }
}

# every macro placed, fixed, on the manufacturing grid, inside the core, apart and out of the keep-out
proc checks::macros {keepout} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [geometry::rect_um [$block getCoreArea]]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set bbox [$inst getBBox]
    if {$grid > 0 && ([$bbox xMin] % $grid || [$bbox yMin] % $grid)} {
      fail "macro $name lies off the manufacturing grid"
    }
    set box [geometry::rect_um $bbox]
    if {![geometry::inside $box $core]} {
      fail "macro $name at $box leaves the core $core"
    }
    if {[geometry::overlap $box $keepout]} {
      fail "macro $name at $box enters the keep-out"
    }
    foreach {other other_box} $boxes {
      if {[geometry::overlap $box $other_box]} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
  if {![llength $boxes]} {
    fail "no macro in the design"
  }
}

# every supply pin on a net of its kind, and each grid joined to all it feeds
proc checks::supplies {args} {
  set block [ord::get_db_block]
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$unconnected < 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr unconnected
      }
    }
  }
  if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins are unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {[catch {check_power_grid -net [$net getName] {*}$args} message]} {
        fail "check_power_grid -net [$net getName] $args: $message"
      }
    }
  }
}

# nothing placed in the keep-out and no supply shape on any layer inside it
proc checks::keepout {keepout} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [geometry::overlap [geometry::rect_um [$inst getBBox]] $keepout]} {
      fail "instance [$inst getName] lies in the keep-out"
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[geometry::overlap [geometry::rect_um $sbox] $keepout]} {
          set layer [expr {[$sbox getTechLayer] eq "NULL" ? "via" : [[$sbox getTechLayer] getName]}]
          fail "supply shape of [$net getName] on $layer at [geometry::rect_um $sbox] lies in the keep-out"
        }
      }
    }
  }
}

# Each supply pin is five topmetal2 stubs, three reaching the south die edge and two the north,
# and each stub is a shape of its own net's grid. A stage that rebuilt the pins or the grid
# would lose them without any other check noticing.
proc checks::taps {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set net [$block findNet $name]
    if {$bterm eq "NULL" || $net eq "NULL"} {
      fail "no supply pin and net $name"
      continue
    }
    set grid {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
          lappend grid [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    set south 0
    set north 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set where [geometry::rect_um $box]
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
          fail "$name pin shape at $where on [[$box getTechLayer] getName], not TopMetal2"
        } elseif {$rect ni $grid} {
          fail "$name pin shape at $where is no TopMetal2 shape of $name"
        } elseif {[$box yMin] == [$die yMin]} {
          incr south
        } elseif {[$box yMax] == [$die yMax]} {
          incr north
        } else {
          fail "$name pin shape at $where reaches no die edge"
        }
      }
    }
    if {$south != 3 || $north != 2} {
      fail "$name has $south stubs on the south edge and $north on the north edge, not 3 and 2"
    }
  }
}

proc checks::placement {} {
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
}
