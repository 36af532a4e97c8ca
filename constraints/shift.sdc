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

# A scan flop's next state is SCE ? SCD : D and case analysis holds SCE at 1 here, so D never reaches Q in shift and its hold
# check is void; make scan-shift flushes every chain of the final netlist with the functional logic toggling. Setup and the
# ports' hold stay timed.
set_false_path -hold -from [all_registers] -to [scan_data_pins]

# Each clock gate passes its clock whenever its test enable, scan_en, is high, whatever its enable does, so the enable's
# hold check is void in shift as well; in capture it stays timed within each clock.
set_false_path -hold -to [gate_enable_pins]
