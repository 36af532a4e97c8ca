# Release 2.0 is a drop-in for release 1.1's abstract, so every signal pin stands exactly where
# release 1.1 put it, as its floorplan reference gives it, and the io placer finds none left to
# place. Release 1.1 placed them by interface and edge (west capture, replay start and dac, east
# streams below the keep-out, north apb, jtag, test and clocks, scan ports over their strips).
set reference [open $::env(GNSS_RRE_ROOT)/flow/gnss_rre/floorplan_1_1.txt]
set block [ord::get_db_block]
set placed 0
foreach line [split [read $reference] "\n"] {
  if {[lindex $line 0] ne "pin"} {
    continue
  }
  lassign $line - name layer x0 y0 x1 y1
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: release 1.1's pin $name is not a port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr placed
}
close $reference

set signal_ports [llength [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set bterm
}]]
if {$placed != $signal_ports} {
  error "pins: $placed pins placed from release 1.1's floorplan, the design has $signal_ports signal ports"
}
utl::info FLW 910 "Placed $placed pins where release 1.1 has them."
