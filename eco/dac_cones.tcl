source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# The registers whose next state the patches change: the DAC outputs, the two format fields and
# the read data bits at their position, and the replay state and band enables in force, which
# now wait for the DAC pipeline to drain. Their fan-in back to registers, macros, ports and ties
# is written out for the ECO on the routed database.
set block [ord::get_db_block]
set root_pattern {^(u_rotator\.dac_[iq]\[\d+\]|u_regfile\.dac_(offset_binary|swap_iq)|u_regfile\.reg_rdata\[(9|10)\]|u_resampler\.(replay_state\[[01]\]|band_active\[[0-3]\]))\$}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend iterms $iterm
  }
  return $iterms
}

# synthesis fanout buffers are left out: the net before them stands for the nets after them, and
# the timing round buffers the copied cones as their routed loads need
proc source_net {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc buffered_nets {net} {
  set nets [list $net]
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

proc stops_cone {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [regexp {^sg13g2_tie} [$master getName]]}]
}

set roots {}
foreach inst [$block getInsts] {
  if {[regexp $root_pattern [string map {\\ ""} [$inst getName]]]} {
    lappend roots $inst
  }
}
set expected 38
if {[llength $roots] != $expected} {
  utl::error FLW 940 "DAC cones: [llength $roots] registers match, $expected expected."
}

# fan-in of every root, one cell at a time
set cells [dict create]
set leaves [dict create]
set pending {}
foreach root $roots {
  lappend pending [source_net [[$root findITerm D] getNet]]
}
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      utl::error FLW 941 "DAC cones: net [$net getName] has no driver."
    }
    dict set leaves [$net getName] [list port [[lindex $bterms 0] getName]]
    continue
  }
  set inst [$driver getInst]
  if {[stops_cone $inst]} {
    dict set leaves [$net getName] [list [expr {[regexp {^sg13g2_tie} [[$inst getMaster] getName]] ? "tie" : "inst"}] \
      [$inst getName] [[$driver getMTerm] getName] [[$inst getMaster] getName]]
    continue
  }
  dict set cells [$inst getName] $inst
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal]} {
      lappend pending [source_net [$iterm getNet]]
    }
  }
}

# The roots' other inputs, which the two new registers need. A net that logic drives (the reset
# gate of the scan mode) is found on the routed layout through other registers on it.
set peers [dict create]
foreach root $roots {
  foreach iterm [signal_iterms $root] {
    set pin [[$iterm getMTerm] getName]
    set net [source_net [$iterm getNet]]
    if {![$iterm isInputSignal] || $pin eq "D" || [dict exists $leaves [$net getName]]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      dict set leaves [$net getName] [list port [$bterm getName]]
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [stops_cone [$other getInst]]} {
        dict set leaves [$net getName] [list inst [[$other getInst] getName] [[$other getMTerm] getName] \
          [[[$other getInst] getMaster] getName]]
      }
    }
    if {![dict exists $leaves [$net getName]]} {
      foreach other [concat {*}[lmap sink [buffered_nets $net] {$sink getITerms}]] {
        set inst [$other getInst]
        if {[[$other getMTerm] getName] eq $pin && [[$inst getMaster] isSequential] && $inst ni $roots
            && [llength [dict get [dict merge [dict create [$net getName] {}] $peers] [$net getName]]] < 50} {
          dict lappend peers [$net getName] [list [$inst getName] $pin]
        }
      }
    }
  }
}

set out [open $::env(RESULTS_DIR)/dac_cones.txt w]
foreach root $roots {
  puts $out [list root [$root getName] [[$root getMaster] getName]]
  foreach iterm [signal_iterms $root] {
    set net [expr {[$iterm isInputSignal] ? [source_net [$iterm getNet]] : [$iterm getNet]}]
    puts $out [list pin [$root getName] [[$iterm getMTerm] getName] [$net getName]]
  }
}
dict for {name inst} $cells {
  puts $out [list cell $name [[$inst getMaster] getName]]
  foreach iterm [signal_iterms $inst] {
    set net [expr {[$iterm isInputSignal] ? [source_net [$iterm getNet]] : [$iterm getNet]}]
    puts $out [list pin $name [[$iterm getMTerm] getName] [$net getName]]
  }
}
dict for {net leaf} $leaves {
  puts $out [list leaf $net {*}$leaf]
}
dict for {net list} $peers {
  foreach peer $list {
    puts $out [list peer $net {*}$peer]
  }
}
close $out
utl::info FLW 942 "DAC cones: [llength $roots] registers, [dict size $cells] cells, [dict size $leaves] leaf nets."
