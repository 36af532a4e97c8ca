# The flow's final netlist leaves out every physical-only master, antenna diodes included, while the
# extraction names the diodes' pins. A chip's STA that reads the hand-off netlist with the hand-off
# parasitics would then lose the diodes' pin capacitance, so this netlist keeps every cell with a
# signal pin and leaves out only fill, decap and other cells without one.

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}

set removed {}
dict for {name count} $used {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend removed $name
    puts "views netlist: $count instances of $name left out"
  }
}

write_verilog -remove_cells $removed $::env(VIEWS_NETLIST)
puts "views netlist: [expr {[llength [$block getInsts]] - [tcl::mathop::+ 0 {*}[lmap name $removed { dict get $used $name }]]}] instances written"
