# supply nets, the macros' array supply on VDD too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid: metal1 rails, topmetal1 down the die, topmetal2 across it
# TopMetal2 stays at 4.8 um, below the 5 um width that calls for wide spacing, and the
# straps keep 5.2 um apart anyway. The keep-out obstructions end every strap at its edge.
# pdngen's supply pins are replaced by the ten stubs of taps.tcl once the grid is built.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 90.0 -offset 20.0 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 4.8 -spacing 5.2 -pitch 90.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram grid: metal5 across the macros' upright metal4 supply pins, joined to topmetal1
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $srams} {
    lappend srams $master
  }
}
define_pdn_grid -macro -name sram -cells $srams -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
