# copied by mk/views.mk from constraints/bist.sdc
source [file join [file dirname [file normalize [info script]]] ports.tcl]

define_clocks

# at-speed bist runs with test_mode low, which keeps every reset behind its synchronizer
set_case_analysis 0 [matched ports test_mode]
# scan_en low: the clock gates follow their enables and the scan flops take D
set_case_analysis 0 [matched ports scan_en]
# the chip holds scan_in low outside test, and with scan_en low the scan inputs it feeds carry no path
set_case_analysis 0 [matched ports scan_in*]
# the controller drives every macro through its bist port; the select nets then carry no path, so their bound stands in the jtag and scan modes
set_case_analysis 1 [bist_select_pin]

define_environment
define_port_delays
bound_resets
bound_crossings
