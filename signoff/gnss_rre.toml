include = ["signoff/gnss_rre.limits.toml", "signoff/crossings.toml", "signoff/views.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/gnss_rre/synth.v"
odb = "$layout_odb"
gds = "build/gnss_rre/final.gds"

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

# scan chains are stitched after global placement, so the RTL only declares the ports
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chain wiring and the scan_out gating are added by the flow after global placement"

# corner cases that the locked bench never drives: a band order error ahead of rounds that end on band 0,
# and BIST status changes made while TCK is stopped ahead of a TAP capture
[[extra_bench]]
top = "gnss_rre_corner_tb"
files = ["tb/gnss_rre_corner_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=band_order", "+test=tap_status"]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts a transfer on apb_psel in its setup phase and raises apb_pready one cycle later at the earliest, which is always an access phase"

[vars]
# -D layout_odb=... runs single checks on another database, such as the power estimate ahead of routing
layout_odb = "build/gnss_rre/final.odb"
# -D powerrun="test=bist" takes the power of the bist run on the same netlist
powerrun = "test=workload"
# the grid is sized for concurrent record and replay, the stretch of the workload run between these figures
powerfrom = "workload_start_ns"
powerto = "workload_end_ns"

[power]
workload = "$powerrun"
from_ns = "$powerfrom"
to_ns = "$powerto"
mode = "func"
# each rail is fed at the die-edge end of its five stubs, printed by scripts/power_sources.py on the floorplan
sources.VDD = [["TopMetal2", 490.08, 2.4], ["TopMetal2", 1570.08, 2.4], ["TopMetal2", 2560.08, 2.4], ["TopMetal2", 580.08, 2035.02], ["TopMetal2", 1840.08, 2035.02]]
sources.VSS = [["TopMetal2", 480.08, 2.4], ["TopMetal2", 1560.08, 2.4], ["TopMetal2", 2550.08, 2.4], ["TopMetal2", 570.08, 2035.02], ["TopMetal2", 1830.08, 2035.02]]

[[goal]]
figure = "power_mw"
max = 95.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan chain cells of different clocks or clock-gate branches, transparent while the clock of the cell before them is low, added when the chains are stitched after global placement and again when they are ordered anew on the built clock tree"

[[coverage.exclude]]
module = "bfp_encoder"
text = ["default: begin"]
reason = "the record state is only ever assigned IDLE, RUN or CLOSE, and the mantissa index copies the aligner read index, which wraps after 19, so neither default arm is reached by any input"

[[coverage.exclude]]
module = "resampler"
text = ["default: begin"]
reason = "the replay state is only ever assigned idle, armed or running, so code 3 never occurs"

[[coverage.exclude]]
module = "mbist_controller"
text = ["default: begin"]
reason = "the BIST state is only ever assigned its six named codes, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "mbist_collar"
text = ["check2_q && mismatch && !fail"]
reason = "a fail flag needs a miscompare, which only a faulty macro gives: the macro models keep what March C- writes, functional accesses are blocked while BIST runs, and the bench cannot reach inside the design to inject a fault"
