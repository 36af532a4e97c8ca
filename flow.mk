FLOW_MAKEFILE := $(lastword $(MAKEFILE_LIST))

FLOW_VARIANT ?= base
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 8
FLOW_HANDOFF ?= build/gnss_rre
TAPS ?= 4
DIE_WIDTH ?= 3056.16
DIE_HEIGHT ?= 2037.42

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/$(FLOW_VARIANT)

# stages follow their inputs' content, not their dates
ORFS_MAKE = python3 $(CURDIR)/scripts/flow_inputs.py $(FLOW_WORK)/inputs.json && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/gnss_rre/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) TAPS=$(TAPS) DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT)
ORFS = $(ORFS_MAKE) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: synth floorplan place place-timing cts route final flow-ci flow-clean eco eco-round

synth:
	$(ORFS) synth
	mkdir -p $(FLOW_HANDOFF)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_HANDOFF)/synth.v
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/cell_count.tcl RUN_LOG_NAME_STEM=1_3_cell_count

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	mkdir -p $(FLOW_HANDOFF)
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_HANDOFF)/placed.odb
	cp $(FLOW_RESULTS)/scan_chains.json $(FLOW_HANDOFF)/scan_chains.json
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) place-timing

place-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/place_timing.tcl RUN_LOG_NAME_STEM=3_6_place_timing

# global placement and legalization only; the stage checks stop the run on a fault
flow-ci: floorplan
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/legalize.tcl RUN_LOG_NAME_STEM=3_3_legalize
	mkdir -p $(FLOW_HANDOFF)
	cp $(FLOW_RESULTS)/3_3_place_legal.odb $(FLOW_HANDOFF)/placed.odb
	cp $(FLOW_RESULTS)/scan_chains.json $(FLOW_HANDOFF)/scan_chains.json

$(FLOW_HANDOFF)/placed.odb:
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-ci

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_HANDOFF)/final.odb
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_HANDOFF)/final.gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_HANDOFF)/final.v
	cp $(FLOW_RESULTS)/scan_chains.json $(FLOW_HANDOFF)/scan_chains.json

flow-clean:
	rm -rf $(FLOW_WORK)/*/ihp-sg13g2/gnss_rre/$(FLOW_VARIANT)

# timing ECO on the routed database: sign-off's parasitics of the final layout drive one round
# of repair in a variant of its own, whose layout becomes the hand-off
SIGNOFF ?= signoff
CONFIG ?= signoff/gnss_rre.toml
JOBS ?= 8
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/$(ECO_VARIANT)
ECO_PARASITICS ?= $(CURDIR)/build/signoff/eco-parasitics/parasitics
ORFS_ECO = $(ORFS_MAKE) FLOW_VARIANT=$(ECO_VARIANT)
# setup margin in ns, for the nets whose routed length the round can only estimate
ECO_SETUP_MARGIN ?= 0.2

eco: final
	$(SIGNOFF) run $(CONFIG) --only parasitics -j $(JOBS) --out $(dir $(ECO_PARASITICS))
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) eco-round

eco-round:
	mkdir -p $(ECO_RESULTS) $(FLOW_HANDOFF)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	cp $(FLOW_RESULTS)/scan_chains.json $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/gnss_rre/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_PARASITICS=$(ECO_PARASITICS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(FLOW_HANDOFF)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(FLOW_HANDOFF)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(FLOW_HANDOFF)/final.v
	cp $(ECO_RESULTS)/scan_chains.json $(FLOW_HANDOFF)/scan_chains.json
