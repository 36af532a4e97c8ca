# the release 2.1 bench on release 2.0's RTL, which must fail only in the format checks (make dac-bench-old)
include = ["signoff/gnss_rre.limits.toml", "signoff/crossings.toml"]
name = "gnss_rre-dac-on-2-0"
design = "eco/design_2_0.json"
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
