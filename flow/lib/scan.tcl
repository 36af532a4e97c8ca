namespace eval scan {}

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
    set tie_net [odb::dbNet_create $block scan_tie_$replaced]
    [$tie findITerm $tie_pin] connect $tie_net
    [$flop findITerm SCD] connect $tie_net
    [$flop findITerm SCE] connect $tie_net
    $flop setDoNotTouch $dont_touch
    incr replaced
  }
  utl::info FLW 901 "Replaced $replaced flops by $scan_master_name, $inverted with an inverter for Q_N."
  return $replaced
}
