# clock figures of a stage's database at one corner: insertion delay and skew over all registers, and the
# port interfaces' spread, on placement parasitics or the corner's SPEF
source $::env(SCRIPTS_DIR)/util.tcl

# one corner per session, as sign-off times them
if {$::env(CORNERS) ne $::env(CLOCK_CORNER)} {
  error "clock_figures: the session would load corners $::env(CORNERS), not $::env(CLOCK_CORNER) alone"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)

set ::clock_tree_built 1
source $::env(GNSS_RRE_ROOT)/flow/gnss_rre/flow.sdc
source $::env(GNSS_RRE_ROOT)/flow/lib/clock_tree.tcl

# sign-off's extraction names each SPEF by its corner
set extraction [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  set spef $::env(CLOCK_SPEF_DIR)/[dict get $extraction $corner].spef
  if {![file exists $spef]} {
    error "clock_figures: no $spef"
  }
  read_spef -corner $corner $spef
} else {
  # Alone in its session the fast corner would get the setup wire figures, so each corner is
  # given the figures that it has beside the other: setup at slow and hold at fast.
  source $::env(LAYER_PARASITICS_FILE)
  wire_rc::apply $corner [dict get {slow setup fast hold} $corner]
  estimate_parasitics -placement
}

clock_tree::report_registers $::env(CLOCK_REPORT)_registers.txt [list $corner]
clock_tree::report_port_spread $::env(CLOCK_REPORT)_ports.txt [list $corner]
