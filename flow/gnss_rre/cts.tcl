source $::env(GNSS_RRE_ROOT)/flow/lib/geometry.tcl
source $::env(GNSS_RRE_ROOT)/flow/lib/clock_tree.tcl

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# macros clocked ahead of their spine registers, for the read path and the macros' input hold
clock_tree::lead_macros clk_sample 0.7 0.3 150.0 $::env(REPORTS_DIR)/4_macro_clock_lead.txt

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
