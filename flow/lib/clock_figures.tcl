# clock figures of a stage's database: insertion delay and skew over all registers, and the port
# interfaces' spread, at the slow and fast corners, on placement parasitics or a given SPEF per corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
source $::env(GNSS_RRE_ROOT)/flow/gnss_rre/flow.sdc
source $::env(GNSS_RRE_ROOT)/flow/lib/clock_tree.tcl
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  read_spef -corner slow $::env(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(CLOCK_SPEF_DIR)/fast_1p32V_m40C.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
clock_tree::report_registers $::env(CLOCK_REPORT)_registers.txt
clock_tree::report_port_spread $::env(CLOCK_REPORT)_ports.txt
