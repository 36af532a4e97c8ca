namespace eval dac {
  variable last_stitch {}
  variable lockups 0
}

proc dac::step_db {step} {
  set folder [file join [file dirname $::env(RESULTS_DIR)] $step]
  file mkdir $folder
  return [file join $folder 6_final.odb]
}

proc dac::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc dac::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc dac::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc dac::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc dac::pin_sets {} {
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

proc dac::unroute_changed {before} {
  set block [ord::get_db_block]
  set count 0
  dict for {name pins} [pin_sets] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr count
    }
  }
  return $count
}

# a cell is dead when no pin takes its output; registers, macros and clock cells never are
proc dac::remove_dead {nets} {
  set removed {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$net getBTerms] ne "" || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend nets $input
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [$net getBTerms] eq ""} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# each new cell goes to the mean of the placed pins on its nets, in rounds, so that a cell between
# two new ones settles between their anchors
proc dac::spread {insts rounds} {
  set places [dict create]
  foreach inst $insts {
    dict set places [$inst getName] {}
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} {
            continue
          }
          if {[dict exists $places [$peer getName]]} {
            set place [dict get $places [$peer getName]]
          } else {
            set place [centre $peer]
          }
          if {[llength $place]} {
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
          }
        }
      }
      if {[llength $xs]} {
        dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  foreach inst $insts {
    set place [dict get $places [$inst getName]]
    if {![llength $place]} {
      utl::error FLW 957 "DAC ECO: [$inst getName] has no placed neighbour."
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}

proc dac::tree_root {net} {
  while 1 {
    set driver [driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# the net of a buffer tree with a pin nearest the cell; with a limit, only a net that drives fewer
# loads than the limit
proc dac::nearest_tree_net {root inst {limit 0}} {
  set place [centre $inst]
  set nets [list $root]
  set best $root
  set best_gap -1
  for {set k 0} {$k < [llength $nets]} {incr k} {
    set net [lindex $nets $k]
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst} {
        continue
      }
      set gap [distance $place [centre $other]]
      if {$limit > 0 && [loads $net] >= $limit} {
        # no room on this net
      } elseif {$best_gap < 0 || $gap < $best_gap} {
        set best_gap $gap
        set best $net
      }
      if {[$iterm isInputSignal] && [is_buffer $other]} {
        lappend nets [[$other findITerm X] getNet]
      }
    }
  }
  if {$limit > 0 && $best_gap < 0} {
    utl::error FLW 966 "DAC ECO: no net of the tree of [$root getName] with room for [$inst getName]."
  }
  return $best
}

# the pins that a net drives
proc dac::loads {net} {
  return [expr {[llength [$net getITerms]] - ([driver $net] eq "NULL" ? 0 : 1)}]
}

# chains as make exports them: one line per cell, chain index, name, kind and clock branch
proc dac::read_chains {path} {
  set chains [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign $line chain name kind branch
    dict lappend chains $chain [list $name $kind $branch]
  }
  close $file
  return $chains
}

proc dac::write_chains {chains path} {
  set file [open $path w]
  dict for {chain cells} $chains {
    foreach cell $cells {
      puts $file [list $chain {*}$cell]
    }
  }
  close $file
}

proc dac::clock_leaf {flop chains} {
  set block [ord::get_db_block]
  set place [centre $flop]
  set best NULL
  set best_gap -1
  set seen [dict create]
  dict for {chain cells} $chains {
    foreach cell $cells {
      lassign $cell name kind branch
      if {$kind ne "flop" || $branch ne "clk_sample"} {
        continue
      }
      set net [[[$block findInst $name] findITerm CLK] getNet]
      if {[dict exists $seen [$net getName]] || ![string match clknet_leaf_* [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {[loads $net] >= 7} {
        continue
      }
      set gap [distance $place [centre [[driver $net] getInst]]]
      if {$best_gap < 0 || $gap < $best_gap} {
        set best_gap $gap
        set best $net
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 958 "DAC ECO: no clock leaf with room for [$flop getName]."
  }
  return $best
}

# a lockup latch, open while the clock of the flop before it is low, on a tie of its own
proc dac::lockup {source clock flop} {
  variable lockups
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_dac_$lockups]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_tiehi_dac_$lockups]
  set tie_net [scan::new_net scan_tiehi_net_dac_$lockups]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $source
  [$latch findITerm GATE_N] connect $clock
  set output [scan::new_net scan_lockup_dac_${lockups}_q]
  [$latch findITerm Q] connect $output
  foreach inst [list $latch $tie] {
    lassign [centre $flop] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr lockups
  return [list $latch $output]
}

# The flop goes between the consecutive chain cells A and B (B a flop) whose detour through it is
# shortest, on a chain not yet used. A lockup goes wherever the flop's branch meets another.
proc dac::stitch {flop chains used} {
  variable last_stitch
  set block [ord::get_db_block]
  set place [centre $flop]
  set best {}
  dict for {chain cells} $chains {
    if {$chain in $used} {
      continue
    }
    for {set k 1} {$k < [llength $cells]} {incr k} {
      lassign [lindex $cells $k] name kind
      if {$kind ne "flop"} {
        continue
      }
      lassign [lindex $cells [expr {$k - 1}]] a_name a_kind a_branch
      if {$a_kind eq "flop" && $a_branch ne "clk_sample" && \
          [loads [[[$block findInst $a_name] findITerm CLK] getNet]] >= 8} {
        continue
      }
      set a [centre [$block findInst $a_name]]
      set b [centre [$block findInst $name]]
      set detour [expr {[distance $a $place] + [distance $place $b] - [distance $a $b]}]
      if {![llength $best] || $detour < [lindex $best 0]} {
        set best [list $detour $chain $k]
      }
    }
  }
  lassign $best detour chain k
  set cells [dict get $chains $chain]
  lassign [lindex $cells [expr {$k - 1}]] a_name a_kind a_branch
  lassign [lindex $cells $k] b_name b_kind b_branch
  set a_inst [$block findInst $a_name]
  set b_inst [$block findInst $b_name]
  set b_scan [$b_inst findITerm SCD]
  set source [$b_scan getNet]
  set branch clk_sample
  set entries {}

  # A to the new flop
  if {$a_kind eq "flop" && $a_branch ne $branch} {
    lassign [lockup $source [[$a_inst findITerm CLK] getNet] $flop] latch source
    lappend entries [list [$latch getName] lockup $a_branch]
  }
  [$flop findITerm SCD] connect $source
  lappend entries [list [$flop getName] flop $branch]

  # the new flop to B
  set output [[$flop findITerm Q] getNet]
  if {$b_branch ne $branch} {
    lassign [lockup $output [[$flop findITerm CLK] getNet] $b_inst] latch output
    lappend entries [list [$latch getName] lockup $branch]
  }
  $b_scan disconnect
  $b_scan connect $output
  [$flop findITerm SCE] connect [nearest_tree_net [tree_root [[$b_inst findITerm SCE] getNet]] $flop]

  dict set chains $chain [concat [lrange $cells 0 [expr {$k - 1}]] $entries [lrange $cells $k end]]
  set last_stitch [dict create chain $chain]
  utl::info FLW 959 [format "DAC ECO: %s joins chain %s between %s and %s, detour %.1f um, %d lockups." \
    [$flop getName] $chain $a_name $b_name [geometry::um $detour] [expr {[llength $entries] - 1}]]
  return $chains
}
