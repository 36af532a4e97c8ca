source $::env(GNSS_RRE_ROOT)/flow/lib/scan.tcl
source $::env(GNSS_RRE_ROOT)/flow/lib/port_registers.tcl

# the gated branches' rings from before global placement come apart ahead of the stitch
set rings {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match scan_branch_* [$net getName]]} {
    lappend rings $net
  }
}
foreach net $rings {
  odb::dbNet_destroy $net
}

# every flop on a branch's shared reset tie gets a tie of its own again, on top of the flop
set block [ord::get_db_block]
set untied 0
foreach net [$block getNets] {
  if {![string match scan_reset_branch_* [$net getName]]} {
    continue
  }
  set tie_master [[[scan::driver $net] getInst] getMaster]
  set tie_pin [[[scan::driver $net] getMTerm] getName]
  foreach iterm [lrange [lmap load [$net getITerms] {if {[$load isInputSignal]} {set load} else continue}] 1 end] {
    set flop [$iterm getInst]
    $iterm disconnect
    set tie [odb::dbInst_create $block $tie_master scan_reset_tie_$untied]
    set tie_net [scan::new_net scan_reset_tie_net_$untied]
    [$tie findITerm $tie_pin] connect $tie_net
    $iterm connect $tie_net
    scan::place_at $tie $flop
    incr untied
  }
}

# capture registers beside their pins, ahead of the stitch that orders by placement
port_registers::place_beside_pins {cap_*}

# A lockup latch placed at the flop it feeds costs about 15 um of stitch wire in its tie and
# its hop, and it is one more clock sink, so it is valued at 20 um. Chains end on clk_sample
# flops, because the scan_out port delays count from the clk_sample tree and a chain end on the
# earlier apb_pclk or jtag_tck tree fails scan_out hold in shift.
scan::stitch 12 sg13g2_dllrq_1 sg13g2_and2_1 sg13g2_tiehi 20.0 clk_sample \
  $::env(RESULTS_DIR)/scan_chains.json
