include = ["signoff/gnss_rre.limits.toml", "signoff/crossings.toml", "signoff/views_dac.toml"]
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


# Release 2.0's final layout as make rebuilds it. The ECO adds the cones of the changed registers, the
# two format registers with their lockups and ties, and the timing round's buffers, removes the old
# cones and lays the fill again; it keeps every other cell, the ports, pins and the supply above
# TopMetal1.
[frozen]
start = "build/flow/results/ihp-sg13g2/gnss_rre/base_eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopVia2", "TopMetal2"]
reason = "the cells of the old cones of the DAC output registers, of RPL_CTRL's read data bits 9 and 10 and of the replay state and band enable registers, with the buffers that placement gave them, which the ECO removes once the copied cones of the patched netlist drive those registers; listed by eco/frozen_except.py from release 2.0's final layout and the ECO's (make dac-frozen-except)"
except = [
  "_73089_", "_73090_", "_73091_", "_73092_", "_73093_", "_73094_", "_73095_", "_73096_",
  "_73097_", "_73100_", "_73101_", "_73102_", "_73103_", "_73104_", "_73105_", "_73106_",
  "_73107_", "_73108_", "_73110_", "_73111_", "_73112_", "_73113_", "_73232_", "_73233_",
  "_73234_", "_73235_", "_73236_", "_73238_", "_73239_", "_73240_", "_73241_", "_73242_",
  "_73243_", "_73244_", "_73245_", "_75332_", "_75341_", "_75376_", "_75377_", "_75379_",
  "_75380_", "_75384_", "_75386_", "_75387_", "_75388_", "_75389_", "_75390_", "_75391_",
  "_75392_", "_75393_", "_75394_", "_75395_", "_75396_", "_75397_", "_75398_", "_75401_",
  "_75402_", "_75403_", "_75408_", "_75409_", "_75410_", "_75411_", "_75412_", "_75413_",
  "_75414_", "_75415_", "_75416_", "_75417_", "_75418_", "_75419_", "_75420_", "_75421_",
  "_75422_", "_79054_", "_79055_", "_84321_", "_84322_", "_84323_", "_84324_", "_84325_",
  "_84326_", "_84327_", "_84328_", "_84329_", "_84331_", "_84332_", "_84333_", "_84334_",
  "_84336_", "_84337_", "_84338_", "_84339_", "_84340_", "_84341_", "_84343_", "_84344_",
  "_84345_", "_84346_", "_84347_", "_84348_", "_84563_", "_84564_", "_84565_", "_84566_",
  "_88850_", "_88851_", "_88898_", "place19664", "place19665", "place19878", "place19908", "place19951",
  "place20268", "place20269", "place20270", "place20271", "place20561", "place21753", "place21754", "rebuffer26621",
  "rebuffer26622",
]

# corner cases that the locked bench never drives: a band order error ahead of rounds that end on band 0,
# and BIST status changes made while TCK is stopped ahead of a TAP capture
[[extra_bench]]
top = "gnss_rre_corner_tb"
files = ["build/eco/tb/gnss_rre_corner_tb.sv"]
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
# -D layout_odb=... runs single checks on another database, such as the timing round's extraction
layout_odb = "build/gnss_rre_dac/final.odb"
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
