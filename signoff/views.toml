# hand-off views committed under views/, and the ones make views builds from the final layout, which
# sign-off holds equal

[[rebuilt]]
committed = "views/gnss_rre.lef"
built = "build/gnss_rre/views/gnss_rre.lef"

[[rebuilt]]
committed = "views/gnss_rre_*.lib"
built = "build/gnss_rre/views/gnss_rre_*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/gnss_rre/views/*.sdc"

[[rebuilt]]
committed = "views/scan_chains.json"
built = "build/gnss_rre/views/scan_chains.json"

[[rebuilt]]
committed = "views/gnss_rre_bist.json"
built = "build/gnss_rre/views/gnss_rre_bist.json"
