source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# synthesis cells without the mapper's buffers and the ties, flops at the scan flop's area
set block [ord::get_db_block]
set scan_area [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getArea]
array set count {logic 0 buffer 0 tie 0 flop 0 macro 0}
array set area {logic 0 buffer 0 tie 0 flop 0 macro 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [$master getArea]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_buf_* $name]} {
    set kind buffer
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} $name]} {
    set kind tie
  } elseif {[regexp {^sg13g2_s?df} $name]} {
    set kind flop
    set cell_area $scan_area
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
}

set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set report [open $::env(REPORTS_DIR)/1_3_cell_count.txt w]
foreach kind {logic flop buffer tie macro} {
  puts $report [format "%-8s %7d cells %12.1f um2" $kind $count($kind) [expr {$area($kind) / $dbu2}]]
}
set counted [expr {$count(logic) + $count(flop)}]
set counted_area [expr {($area(logic) + $area(flop)) / $dbu2}]
puts $report [format "counted  %7d cells %12.1f um2 (logic and scan flops, no buffers or ties)" $counted $counted_area]
close $report
puts [exec cat $::env(REPORTS_DIR)/1_3_cell_count.txt]
