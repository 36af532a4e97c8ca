source $::env(GNSS_RRE_ROOT)/flow/lib/scan.tcl
source $::env(GNSS_RRE_ROOT)/flow/lib/checks.tcl

# the scan flops go in ahead of the constraints, since a recreated instance drops out of
# the sdc, and after the tie fanout repair, so one tie holds both scan pins of a flop
scan::replace_flops {^sg13g2_dfrbpq?_[12]$} sg13g2_sdfrbpq_1 sg13g2_tielo L_LO sg13g2_inv_1

# the timer keeps the constants it found before the swap and the tie fanout repair
sta::network_changed_non_sdc
checks::read_constraints $::env(FLOW_SDC)
checks::timing_setup
checks::finish constraints
