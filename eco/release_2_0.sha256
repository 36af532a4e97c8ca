769d65f2dded1edea8e753d795e7006afa5649082d5fe3816473ad1d0e9c64aa  results/ihp-sg13g2/gnss_rre/base/1_2_yosys.v
9ebe36a75040c7684dbb339861415aace530254eeef3e23e07a76b5a22dd80d0  results/ihp-sg13g2/gnss_rre/base/1_synth.odb
7aceddc38d258f96bea027471d2e6b2d932758653aad620b4820573fb7ba1553  results/ihp-sg13g2/gnss_rre/base/2_floorplan.odb
337a486f60c6f57bdd3e0030157c454f2da5c29c5df22645fd30ec942c9f1c27  results/ihp-sg13g2/gnss_rre/base/3_place.odb
1444b0e5f174f17b34a8a1b6fd40ee2b7df9712e3e088c1426443532d64b908e  results/ihp-sg13g2/gnss_rre/base/4_cts.odb
05c37df54255bc922d011a1fe754b26ef3aa02e62a762e592925f638000787b0  results/ihp-sg13g2/gnss_rre/base/5_route.odb
15b764a05fda3ff066dc9cfdcd749832073705bb63410e03ee7371b08bef5eba  results/ihp-sg13g2/gnss_rre/base/6_final.odb
99cd153f93fe540f1a1125252c8524708b5c50185af686cf6f8ad4bd5228e3f0  results/ihp-sg13g2/gnss_rre/base/6_final.v
b27794cec5719c8604395decd165543fb1067a344068730b515706a27cadf518  results/ihp-sg13g2/gnss_rre/base/scan_chains.json
8246e09c0b885eebdd8018a31603568f860d8cd45504eb64dd4312e966602ebe  results/ihp-sg13g2/gnss_rre/base_eco/6_final.odb
75d32591fe96f135713065226a60841ab983e0266d47ba24f3fccf250078f9aa  results/ihp-sg13g2/gnss_rre/base_eco2/6_final.odb
83120f51fb3d2414f9b044fa91a6cd5a18e0af782ac674db7e4cc9926b5177f3  results/ihp-sg13g2/gnss_rre/base_eco2/6_final.v
b27794cec5719c8604395decd165543fb1067a344068730b515706a27cadf518  results/ihp-sg13g2/gnss_rre/base_eco2/scan_chains.json
