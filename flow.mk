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

.PHONY: synth floorplan place place-timing cts route final flow-ci flow-clean flow-inputs-cases eco eco-round eco-handoff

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

# the stage key removes built stages whose hook scripts or configuration changed
flow-inputs-cases:
	python3 tests/cases/flow_inputs/run.py build/checks-cases/flow_inputs

flow-clean:
	rm -rf $(FLOW_WORK)/*/ihp-sg13g2/gnss_rre/$(FLOW_VARIANT)

# timing ECO on the routed database, in two rounds of repair, each in a variant of its own. The
# first takes sign-off's parasitics of the final layout, edits the clock (fanout, port subtrees,
# port buffers) and repairs; the second takes an extraction of the first's routed layout, since
# on r4 the first round's hold repair read +0.05 ns on its estimate of the edited clock and
# sign-off -0.117 ns. The second round's layout becomes the hand-off.
SIGNOFF ?= signoff
CONFIG ?= signoff/gnss_rre.toml
JOBS ?= 8
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/$(ECO_VARIANT)
ECO_START ?= $(FLOW_RESULTS)
ECO_PARASITICS ?= $(CURDIR)/build/signoff/eco-parasitics/parasitics
ECO2_PARASITICS = $(CURDIR)/build/signoff/eco2-parasitics/parasitics
ORFS_ECO = $(ORFS_MAKE) FLOW_VARIANT=$(ECO_VARIANT)
# setup margin in ns, for the nets whose routed length the round can only estimate
ECO_SETUP_MARGIN ?= 0.2
# a port subtree whose mean clock arrival lies more than this many ns after the clock's register
# mean gets a new tap; sign-off's port skew allows 0.5 ns
ECO_RETAP_LATE ?= 0.25

# a clock pin whose slew at the slow corner exceeds this many ns gets a buffer beside it;
# sign-off allows 0.15 ns at the typical corner
ECO_CLOCK_SLEW ?= 0.16

# The rounds are redone when the content of their inputs changes: the final layout, the flow's
# scripts and constraints, sign-off's configuration of the extraction and its version, and the
# settings; otherwise the hand-off takes the second round's layout again.
ECO_KEY = $(FLOW_WORK)/eco_$(FLOW_VARIANT).key
ECO_KEY_INPUTS = $(FLOW_RESULTS)/6_final.odb flow.mk design.json signoff/gnss_rre.toml signoff/gnss_rre.limits.toml \
  $(sort $(wildcard flow/*/* constraints/*))
ECO_SETTINGS = $(FLOW_CORES) $(ECO_SETUP_MARGIN) $(ECO_RETAP_LATE) $(ECO_CLOCK_SLEW) $(ECO_VARIANT)

eco: final
	key=$$( { $(SIGNOFF) --version; echo $(ECO_SETTINGS); cat $(ECO_KEY_INPUTS); } | sha256sum | cut -d' ' -f1) \
	  && test -n "$$key" || exit 1; \
	if [ -f $(ECO_KEY) ] && [ "$$(cat $(ECO_KEY))" = "$$key" ]; then \
	  echo "eco: inputs unchanged since the rounds of $(ECO_VARIANT)"; \
	  $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) eco-handoff ECO_VARIANT=$(ECO_VARIANT)2; \
	else \
	  rm -f $(ECO_KEY) \
	  && $(SIGNOFF) run $(CONFIG) --only parasitics -j $(JOBS) --out $(dir $(ECO_PARASITICS)) \
	  && $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) eco-round \
	  && $(SIGNOFF) run $(CONFIG) --only parasitics -j $(JOBS) --out $(dir $(ECO2_PARASITICS)) \
	  && $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) eco-round ECO_START=$(ECO_RESULTS) \
	    ECO_VARIANT=$(ECO_VARIANT)2 ECO_PARASITICS=$(ECO2_PARASITICS) \
	  && echo $$key > $(ECO_KEY); \
	fi

eco-round:
	mkdir -p $(ECO_RESULTS) $(FLOW_HANDOFF)
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	cp $(ECO_START)/scan_chains.json $(ECO_START)/1_2_yosys.v $(ECO_RESULTS)/
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/gnss_rre/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_PARASITICS=$(ECO_PARASITICS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_RETAP_LATE=$(ECO_RETAP_LATE) \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) eco-handoff

eco-handoff:
	mkdir -p $(FLOW_HANDOFF)
	cp $(ECO_RESULTS)/6_final.odb $(FLOW_HANDOFF)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(FLOW_HANDOFF)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(FLOW_HANDOFF)/final.v
	cp $(ECO_RESULTS)/scan_chains.json $(FLOW_HANDOFF)/scan_chains.json

# insertion delay and skew over all registers and the port interfaces' spread at both repair corners,
# on a stage's database (the tree stage unless CLOCK_STAGE names another), on placement parasitics
# or on the SPEF files of CLOCK_SPEF_DIR. Each corner is timed in an openroad session of its own,
# and the two reports of each kind are then joined.
CLOCK_STAGE ?= 4_cts
CLOCK_SPEF_DIR ?=
CLOCK_CORNERS := slow fast
CLOCK_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/gnss_rre/$(FLOW_VARIANT)
CLOCK_REPORT = $(CLOCK_REPORTS)/clock_$(CLOCK_STAGE)

.PHONY: clock-figures

clock-figures:
	rm -f $(CLOCK_REPORT)_*registers.txt* $(CLOCK_REPORT)_*ports.txt*
	for corner in $(CLOCK_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/clock_figures.tcl RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$$corner \
	    CORNERS=$$corner CLOCK_CORNER=$$corner CLOCK_DB=$(FLOW_RESULTS)/$(CLOCK_STAGE).odb \
	    CLOCK_REPORT=$(CLOCK_REPORT)_$$corner CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) || exit 1; \
	done
	head -1 $(CLOCK_REPORT)_slow_registers.txt > $(CLOCK_REPORT)_registers.txt.part
	for corner in $(CLOCK_CORNERS); do \
	  tail -n +2 $(CLOCK_REPORT)_$${corner}_registers.txt | grep . >> $(CLOCK_REPORT)_registers.txt.part || exit 1; \
	  grep . $(CLOCK_REPORT)_$${corner}_ports.txt >> $(CLOCK_REPORT)_ports.txt.part || exit 1; \
	done
	mv $(CLOCK_REPORT)_registers.txt.part $(CLOCK_REPORT)_registers.txt
	mv $(CLOCK_REPORT)_ports.txt.part $(CLOCK_REPORT)_ports.txt
	cat $(CLOCK_REPORT)_registers.txt $(CLOCK_REPORT)_ports.txt
