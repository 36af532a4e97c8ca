source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# setup at the slow corner in the flow's mode
set report $::env(REPORTS_DIR)/3_place_timing_slow.txt
set scene [lindex [sta::scenes] 0]
if {"slow" in [sta::scenes]} {
  set scene slow
}
set out [open $report w]
puts $out "mode $::env(FLOW_MODE), corner $scene, placement parasitics"
close $out
report_wns -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -scenes $scene -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -scenes $scene -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
puts [exec cat $report]
