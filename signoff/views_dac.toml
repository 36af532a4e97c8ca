# release 2.1: hand-off views committed under views/, and the ones make views builds from the ECO's layout,
# sign-off holds equal

[[rebuilt]]
committed = "views/gnss_rre.lef"
built = "build/gnss_rre_dac/views/gnss_rre.lef"

[[rebuilt]]
committed = "views/gnss_rre_*.lib"
built = "build/gnss_rre_dac/views/gnss_rre_*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/gnss_rre_dac/views/*.sdc"

[[rebuilt]]
committed = "views/scan_chains.json"
built = "build/gnss_rre_dac/views/scan_chains.json"

[[rebuilt]]
committed = "views/gnss_rre_bist.json"
built = "build/gnss_rre_dac/views/gnss_rre_bist.json"
