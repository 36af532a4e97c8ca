# copied by mk/views.mk from constraints/capture.sdc
source [file join [file dirname [file normalize [info script]]] ports.tcl]

define_clocks 40.0

# the tester drives every reset directly through the reset_sync bypass
set_case_analysis 1 [matched ports test_mode]
# capture: the scan flops take D and the clock gates follow their enables
set_case_analysis 0 [matched ports scan_en]

define_environment
define_port_delays 1
bound_resets
bound_bist_select
capture_one_clock
