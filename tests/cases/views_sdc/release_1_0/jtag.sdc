# copied by mk/views.mk from constraints/jtag.sdc
source [file join [file dirname [file normalize [info script]]] ports.tcl]

define_clocks

# jtag access runs with test_mode low, which keeps every reset behind its synchronizer
set_case_analysis 0 [matched ports test_mode]
# scan_en low: the clock gates follow their enables and the scan flops take D
set_case_analysis 0 [matched ports scan_en]
# the chip holds scan_in low outside test, and with scan_en low the scan inputs it feeds carry no path
set_case_analysis 0 [matched ports scan_in*]

define_environment
define_port_delays
bound_resets
bound_crossings
bound_bist_select
