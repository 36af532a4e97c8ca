source $::env(GNSS_RRE_ROOT)/flow/gnss_rre/setup.tcl
source $::env(GNSS_RRE_ROOT)/flow/lib/checks.tcl
floorplan::measure

checks::macros $floorplan::keepout
checks::keepout $floorplan::keepout
checks::supplies -floorplanning
checks::taps
checks::timing_setup
checks::finish floorplan
