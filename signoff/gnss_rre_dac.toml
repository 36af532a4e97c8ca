include = ["signoff/gnss_rre.limits.toml", "signoff/crossings.toml"]
name = "gnss_rre-dac"
design = "eco/design.json"
patience = 4

[files]
synth = "build/gnss_rre_dac/synth.v"
odb = "$layout_odb"
gds = "build/gnss_rre_dac/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chain wiring and the scan_out gating are added by the flow after global placement, and the two format registers by the ECO"

[vars]
layout_odb = "build/gnss_rre_dac/final.odb"
powerrun = "test=workload"
powerfrom = "workload_start_ns"
powerto = "workload_end_ns"
