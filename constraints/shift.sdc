source [file join [file dirname [file normalize [info script]]] ports.tcl]

define_clocks 40.0

# the tester drives every reset directly through the reset_sync bypass
set_case_analysis 1 [matched ports test_mode]
# shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [matched ports scan_en]

define_environment
define_port_delays 1
bound_resets
bound_bist_select
