source $::env(GNSS_RRE_ROOT)/flow/gnss_rre/setup.tcl
source $::env(GNSS_RRE_ROOT)/flow/lib/checks.tcl
floorplan::measure

# cells added since the grid was built get their supply pins here
global_connect

checks::macros $floorplan::keepout
checks::keepout $floorplan::keepout
checks::supplies
checks::taps
checks::placement
checks::timing_setup
checks::finish placement
