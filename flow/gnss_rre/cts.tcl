source $::env(GNSS_RRE_ROOT)/flow/lib/geometry.tcl
source $::env(GNSS_RRE_ROOT)/flow/lib/clock_tree.tcl

# The chains come apart before the constraints are read on the tree. The port delays count from
# the register nearest each clock's mean, and a lockup latch can be that register; the restitch
# below deletes every lockup, and in r7 and r10 a delay left on a deleted latch's pin crashed the
# timer once it seeded the input arrivals.
source $::env(GNSS_RRE_ROOT)/flow/lib/scan.tcl
scan::unstitch sg13g2_dllrq_1

set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# registers left at the end of long leaf wires
foreach clock {clk_sample apb_pclk jtag_tck} {
  clock_tree::gather_sinks $clock sg13g2_buf_16 200.0
}

# port registers on leaves of their own, at the clock's mean
clock_tree::port_leaves sg13g2_buf_16 0.03 2000.0 $::env(REPORTS_DIR)/4_port_clock_leaves.txt

# macros clocked ahead of their spine registers, for the read path and the macros' input hold
clock_tree::hang_macros clk_sample 0.7 0.04 150.0 900.0 $::env(REPORTS_DIR)/4_macro_clock_lead.txt

# scan chains ordered again on the built tree, whose leaves decide the lockups
source $::env(GNSS_RRE_ROOT)/flow/gnss_rre/restitch.tcl
detailed_placement

# port budgets count from the built tree, so the constraints are read again before repair
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Long nets whose slew stays under the Liberty limit still cost up to 1.8 ns at the slow
# corner (a clock gate's enable among them), so repair works to half the limit first.
repair_design -slew_margin 50
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns

# clock arrival over each port interface, at both repair corners
clock_tree::report_port_spread $::env(REPORTS_DIR)/4_port_clock_spread.txt
