source $::env(GNSS_RRE_ROOT)/flow/lib/scan.tcl

# The chains are ordered again on the built tree. A lockup placed here abuts its own tie at the
# link and costs less wire than at the first stitch, so it is valued at 15 um instead of 20. A new
# lockup takes a leaf net of its own clock, branch and edge that stays within the kit's fanout
# limit of 8, so the tree needs no repair for it.
scan::restitch 12 sg13g2_dllrq_1 sg13g2_and2_1 sg13g2_tiehi 15.0 clk_sample 8 \
  $::env(RESULTS_DIR)/scan_chains.json
