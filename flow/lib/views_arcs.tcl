read_liberty $::env(VIEWS_MODEL)
set cell [lindex [get_lib_cells */gnss_rre] 0]
if {$cell eq ""} {
  error "views: $::env(VIEWS_MODEL) holds no cell gnss_rre"
}

# one instance of the model, every port wired to a top port of its name
set declarations {}
set connections {}
set names {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} continue
  set range ""
  if {[$port is_bus]} {
    regexp {\[\d+:\d+\]$} [$port bus_name] range
  }
  lappend names [$port name]
  lappend declarations "  [sta::liberty_port_direction $port] $range [$port name];"
  lappend connections "    .[$port name]([$port name])"
}
$iterator finish

set wrapper $::env(VIEWS_WRAPPER)
set channel [open $wrapper w]
puts $channel "// written by flow/lib/views_arcs.tcl from [file tail $::env(VIEWS_MODEL)]"
puts $channel "module views_top ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  gnss_rre u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design views_top

# the spec's clocks and output load, so that the arcs below read at the budgets' conditions
create_clock -name clk_sample -period 8.4268 [get_ports clk_sample]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]
set_load 0.020 [all_outputs]

set wanted {
  clk_sample rec_axis_tdata[0]
  clk_sample rec_axis_tvalid
  clk_sample dac_i[0]
  clk_sample cap_i[0]
  clk_sample rec_axis_tready
  clk_sample rpl_axis_tdata[0]
  clk_sample replay_start
  apb_pclk apb_prdata[0]
  apb_pclk apb_pwdata[0]
  apb_pclk apb_psel
  jtag_tck jtag_tdo
  jtag_tck jtag_tdi
}
set missing {}
foreach {from to} $wanted {
  if {![llength [concat {*}[get_timing_edges -from u_block/$from -to u_block/$to]]]} {
    lappend missing "$from -> $to"
    continue
  }
  report_edges -from u_block/$from -to u_block/$to
}

# ports the model leaves without any arc, to compare between corners
set edges [concat {*}[get_timing_edges -of_objects [get_cells u_block]]]
set timed {}
foreach edge $edges {
  dict set timed [get_full_name [$edge from_pin]] 1
  dict set timed [get_full_name [$edge to_pin]] 1
}
set untimed {}
foreach pin [get_pins u_block/*] {
  set name [get_full_name $pin]
  if {![dict exists $timed $name]} {
    lappend untimed [string range $name [string length u_block/] end]
  }
}
puts "untimed: [lsort -dictionary $untimed]"
puts "arcs: [llength $edges] edges on [expr {[llength [get_pins u_block/*]] - [llength $untimed]}] of [llength [get_pins u_block/*]] ports"

if {[llength $missing]} {
  error "views: $::env(VIEWS_MODEL) lacks [join $missing {, }]"
}
