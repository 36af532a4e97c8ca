source $::env(GNSS_RRE_ROOT)/flow/lib/scan.tcl

# Through global placement the flops behind one clock gate form a ring of two-pin nets, each
# from one flop's SCE pin to the next flop's SCD pin, in place of their ties. The ring follows a
# nearest-neighbour tour over the placement without pins and pulls every flop towards its own
# branch, so the chains, stitched in placement order, cross fewer branches. The gated clock net
# alone cannot do this, because global_placement reads no odb net weight: at weight 4 on every
# gated clock net, its wirelength on r10's netlist stayed r10's to the first timing-driven step.
# The rings have no driver, so the scan pins float until the stitch takes the rings apart.
set block [ord::get_db_block]
set branches 0
set flops 0
set removed 0
set shared 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set clock [[$gate findITerm GCLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  set members {}
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {[scan::is_flop [$inst getMaster]] && [scan::tied [[$inst findITerm SCD] getNet]]} {
      lappend members $inst
    }
  }
  if {[llength $members] < 2} {
    continue
  }

  # the ties go
  foreach inst $members {
    set net [[$inst findITerm SCD] getNet]
    foreach pin {SCD SCE} {
      [$inst findITerm $pin] disconnect
    }
    odb::dbInst_destroy [[scan::driver $net] getInst]
    odb::dbNet_destroy $net
    incr removed
  }

  # The branch's flops without a reset also share one RESET_B tie, a third pull towards the
  # branch. The stitch gives each of them a tie of its own again, because a tie over the whole
  # branch breaks the fanout limit of 8 and the first stitch lends a flop's tie to its lockup.
  set reset NULL
  foreach inst $members {
    set iterm [$inst findITerm RESET_B]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![scan::tied $net] || [llength [$net getITerms]] != 2} {
      continue
    }
    if {$reset eq "NULL"} {
      set reset $net
      $reset rename scan_reset_branch_$branches
      incr shared
      continue
    }
    $iterm disconnect
    odb::dbInst_destroy [[scan::driver $net] getInst]
    odb::dbNet_destroy $net
    $iterm connect $reset
    incr shared
  }

  # nearest-neighbour tour
  set points [dict create]
  foreach inst $members {
    dict set points $inst [$inst getLocation]
  }
  set current [lindex $members 0]
  set tour [list $current]
  dict unset points $current
  while {[dict size $points]} {
    set best ""
    set best_gap 0
    lassign [$current getLocation] x0 y0
    dict for {inst point} $points {
      lassign $point x y
      set gap [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $inst
        set best_gap $gap
      }
    }
    lappend tour $best
    dict unset points $best
    set current $best
  }

  set count [llength $tour]
  for {set index 0} {$index < $count} {incr index} {
    set net [scan::new_net scan_branch_${branches}_$index]
    [[lindex $tour $index] findITerm SCE] connect $net
    [[lindex $tour [expr {($index + 1) % $count}]] findITerm SCD] connect $net
  }
  incr branches
  incr flops $count
}
utl::info FLW 911 "Ringed the scan pins of $flops flops in $branches gated branches, $removed ties removed, $shared resets on a shared tie."
