# a verilog netlist can't declare a wire and a cell of one name, so a net that shares its name
# with an instance is renamed before the final database and netlist are written
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
utl::info FLW 910 "Renamed $renamed nets that shared a name with an instance."

# the grid stage's stubs must reach the final layout and every eco round's
source $::env(GNSS_RRE_ROOT)/flow/lib/geometry.tcl
source $::env(GNSS_RRE_ROOT)/flow/lib/checks.tcl
checks::taps
checks::finish final
