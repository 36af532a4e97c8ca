export DESIGN_NAME = gnss_rre
export PLATFORM = ihp-sg13g2

export GNSS_RRE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(GNSS_RRE_ROOT)/flow/gnss_rre
LIBRARY_DIR := $(GNSS_RRE_ROOT)/flow/lib
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# sources and parameters
TAPS ?= 4
RTL_FILES ?= $(addprefix $(GNSS_RRE_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GNSS_RRE_ROOT)/design.json))
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_TOP_PARAMS = TAPS $(TAPS)

# constraints: the flow's merged mode, and the mode that the placement report shows
export SDC_FILE = $(BLOCK_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export REPORT_MODE ?= func
export ABC_CLOCK_PERIOD_IN_PS = 8426.8

# macros, with slow and fast views for the two repair corners
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# every flop becomes sg13g2_sdfrbpq_1, so its larger twin and the other scan flops stay unused
export DONT_USE_CELLS += sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1

# floorplan: a 3:2 die sized for the planned utilization of cells and macros over the core less the keep-out
export PLAN_UTILIZATION = 52
# fixed at RTL freeze: 935,227 um2 of cells with the scan flops and 2,083,857 um2 of macros
# give 52% on 3056.16 x 2037.42 um, in whole rows and sites
DIE_WIDTH ?= 3056.16
DIE_HEIGHT ?= 2037.42
CORE_MARGIN_X ?= 10.08
CORE_MARGIN_Y ?= 11.34
# the plan's channels; the wider die goes to the east column, which leaves tower B 109 um west of the keep-out
export WEST_CHANNEL ?= 500
export CENTRE_CHANNEL ?= 230
export KEEPOUT_FRACTION_X = 0.2
export KEEPOUT_FRACTION_Y = 0.25
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
  $(shell awk 'BEGIN { print $(DIE_WIDTH) - $(CORE_MARGIN_X), $(DIE_HEIGHT) - $(CORE_MARGIN_Y) }')
export MAKE_TRACKS = $(LIBRARY_DIR)/tracks.tcl
# every estimate takes wire figures fitted to sign-off's extraction of r2 (runs/correlation.rst)
export LAYER_PARASITICS_FILE = $(LIBRARY_DIR)/wire_rc.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan.tcl
export FASTROUTE_TCL = $(BLOCK_DIR)/routing.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
# the supply taps become stubs to the die edge on pdngen's grid, and the floorplan is checked with them
export POST_PDN_TCL = $(BLOCK_DIR)/taps.tcl

# placement
export PLACE_DENSITY ?= 0.50
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/branch_rings.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/check_placement.tcl

# clock tree: the kit's fanout limit of 8 holds on clock nets too, and trunk buffers every 400 um
# halve the register path depth (7 to 8 buffers, 14 to 15 at 200 um). The tree builder's own choice
# of sg13g2_buf_16 for every leaf drew 14.6 mW of internal power in release 1.1's 846 leaves
# (17.3 uW each); leaves of sg13g2_buf_4 with buf_8 and buf_16 above them took the clock network's
# estimate on release 1.1's placement from 42.3 to 26.6 mW at the same latency (runs/power_recovery.rst).
# The 142 clock gates are sinks of the tree's macro level, whose clusters the builder makes of up to
# 4 sinks over up to 1569 um by default; clusters of 8 within 200 um took the gated registers' tree
# on r8's placement from 3.11 to 2.78 ns earliest and 4.33 to 3.96 ns latest at the slow corner, and
# the 5 to 95% range from 0.81 to 0.52 ns (runs/r8.rst).
# CTS_ARGS replaces the stage's other tree settings, so all of them stand here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 400 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# routing and fill; the fill after routing leaves out decap cells
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
# global_route.tcl repairs on a global route of its own, hold on other wire figures than setup
export SKIP_INCREMENTAL_REPAIR = 1
# In r4 the stage's route ended with 2 gcells one track over on Metal5 at tower A's east edge, the
# count swinging between 4 and 11 over the 30 extra iterations, and the stage stopped after its hour
# of repair. The detailed router clears such overflow and must end with no violations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# final database and netlist
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl
