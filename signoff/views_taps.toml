# hand-off views of release 1.1, committed under views/, and the ones make views-taps builds from the
# tap ECO's layout, which sign-off holds equal

[[rebuilt]]
committed = "views/gnss_rre.lef"
built = "build/gnss_rre_taps/views/gnss_rre.lef"

[[rebuilt]]
committed = "views/gnss_rre_*.lib"
built = "build/gnss_rre_taps/views/gnss_rre_*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/gnss_rre_taps/views/*.sdc"

[[rebuilt]]
committed = "views/scan_chains.json"
built = "build/gnss_rre_taps/views/scan_chains.json"

[[rebuilt]]
committed = "views/gnss_rre_bist.json"
built = "build/gnss_rre_taps/views/gnss_rre_bist.json"
