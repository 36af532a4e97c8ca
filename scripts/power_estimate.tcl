# Power of a placed or tree-stage database at the bench's activity, before there is a routed layout to
# extract. The activity is the one that sign-off's power check simulates on the database's own netlist
# (its activity/activity.tcl), and the wires are the flow's estimate at the typical corner.
set odb $::env(ESTIMATE_ODB)
set activity $::env(ESTIMATE_ACTIVITY)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $srams/${macro}_typ_1p20V_25C.lib
}
read_db $odb

# the setup figures hold at the slow corner, whose capacitance is 1.12 times the typical
source $::env(GNSS_RRE_ROOT)/flow/lib/wire_rc.tcl
wire_rc::apply "" setup [expr {1.0 / 1.12}]
estimate_parasitics -placement

# loads as sign-off sets them, then the simulated activity of every pin and port
set_load -pin_load 0.020 [all_outputs]
namespace eval ::so {}
source $activity

# pins of the database that the simulation did not see keep the tool's default activity
set unannotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "internal"} continue
  incr pins
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    incr unannotated
  }
}
puts [format "power estimate: %d of %d pins without simulated activity" $unannotated $pins]

report_power

# leaf and trunk buffers of the tree by size
foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_slgcp_1} {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  set power 0.0
  foreach inst $cells {
    set power [expr {$power + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  puts [format "power estimate: %-14s %6d cells %8.3f mW" $master [llength $cells] [expr {$power * 1e3}]]
}
