# release 1.1: supply taps that reach the die edge, as a metal-only ECO on the hand-off layout of
# the timing ECO's second round, in a variant of its own

TAPS_VARIANT ?= $(FLOW_VARIANT)_taps
TAPS_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/$(TAPS_VARIANT)
TAPS_START = $(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/$(ECO_VARIANT)2
TAPS_HANDOFF ?= build/gnss_rre_taps
TAPS_CONFIG ?= signoff/gnss_rre_taps.toml
ORFS_TAPS = $(ORFS_MAKE) FLOW_VARIANT=$(TAPS_VARIANT)

.PHONY: taps taps-round taps-handoff

# redone only when the content of its inputs changes, like the timing ECO
TAPS_KEY = $(FLOW_WORK)/taps_$(FLOW_VARIANT).key
TAPS_KEY_INPUTS = $(TAPS_START)/6_final.odb $(TAPS_START)/6_final.sdc eco/taps.tcl mk/taps.mk $(sort $(wildcard flow/*/*))

taps: eco
	key=$$( { echo $(TAPS_VARIANT) $(FLOW_CORES); cat $(TAPS_KEY_INPUTS); } | sha256sum | cut -d' ' -f1) \
	  && test -n "$$key" || exit 1; \
	if [ -f $(TAPS_KEY) ] && [ "$$(cat $(TAPS_KEY))" = "$$key" ] && [ -f $(TAPS_RESULTS)/6_final.gds ]; then \
	  echo "taps: inputs unchanged since the last round of $(TAPS_VARIANT)"; \
	  $(MAKE) --no-print-directory taps-handoff; \
	else \
	  rm -f $(TAPS_KEY) \
	  && $(MAKE) --no-print-directory taps-round \
	  && echo $$key > $(TAPS_KEY); \
	fi

taps-round:
	rm -rf $(TAPS_RESULTS)
	mkdir -p $(TAPS_RESULTS)
	cp $(TAPS_START)/6_final.odb $(TAPS_RESULTS)/6_taps_start.odb
	cp $(TAPS_START)/6_final.sdc $(TAPS_RESULTS)/6_1_fill.sdc
	cp $(TAPS_START)/6_final.sdc $(TAPS_RESULTS)/6_final.sdc
	cp $(TAPS_START)/scan_chains.json $(TAPS_START)/1_2_yosys.v $(TAPS_RESULTS)/
	$(ORFS_TAPS) run RUN_SCRIPT=$(CURDIR)/eco/taps.tcl RUN_LOG_NAME_STEM=6_0_taps
	$(ORFS_TAPS) do-6_report do-gds
	$(MAKE) --no-print-directory taps-handoff

taps-handoff:
	mkdir -p $(TAPS_HANDOFF)
	cp $(TAPS_RESULTS)/6_final.odb $(TAPS_HANDOFF)/final.odb
	cp $(TAPS_RESULTS)/6_final.gds $(TAPS_HANDOFF)/final.gds
	cp $(TAPS_RESULTS)/6_final.v $(TAPS_HANDOFF)/final.v
	cp $(TAPS_RESULTS)/scan_chains.json $(TAPS_HANDOFF)/scan_chains.json

# hand-off views of the tap ECO's layout, from an extraction of their own; the standard-cell and
# macro views, netlist, chains and bist definition are made by the rules of mk/views.mk
TAPS_VIEWS_DIR ?= $(TAPS_HANDOFF)/views
TAPS_VIEWS_WORK ?= build/views_taps
TAPS_EXTRACTION ?= build/signoff/taps-views-parasitics
TAPS_PARASITICS ?= $(TAPS_EXTRACTION)/parasitics
TAPS_ODB = $(TAPS_HANDOFF)/final.odb
TAPS_VIEWS_MODES := func bist jtag shift capture

# the gds and spef writers stamp the time of writing, so the hand-off copies carry this date instead
# and their checksums repeat from build to build
TAPS_DATE ?= 2026-12-27T00:00:00

TAPS_VIEWS_SDC := $(foreach mode,$(TAPS_VIEWS_MODES),$(foreach corner,slow typ fast,$(mode)_$(corner).sdc))
TAPS_VIEWS_SMALL := gnss_rre.lef gnss_rre_slow.lib gnss_rre_typ.lib gnss_rre_fast.lib $(TAPS_VIEWS_SDC) \
  scan_chains.json gnss_rre_bist.json
TAPS_VIEWS_HANDOFF := $(TAPS_VIEWS_SMALL) gnss_rre_slow.spef gnss_rre_typ.spef gnss_rre_fast.spef gnss_rre.v gnss_rre.gds

# plain mode constraints of the hand-off, written by mk/sdc.mk on this layout and checked against its sign-off
SDC_ODB ?= $(TAPS_ODB)
SDC_NETLIST ?= $(TAPS_VIEWS_DIR)/gnss_rre.v
SDC_PARASITICS ?= build/signoff/gnss_rre_taps/parasitics
SDC_REPORT ?= build/signoff/gnss_rre_taps/report.json
SDC_VIEWS_DIR ?= $(TAPS_VIEWS_DIR)
SDC_WORK ?= build/sdc_taps

TAPS_VIEWS_MAKE = $(MAKE) --no-print-directory VIEWS_ODB=$(TAPS_ODB) VIEWS_NETLIST=$(TAPS_HANDOFF)/final.v \
  VIEWS_GDS=$(TAPS_HANDOFF)/final.gds VIEWS_CHAINS=$(TAPS_HANDOFF)/scan_chains.json VIEWS_DIR=$(TAPS_VIEWS_DIR) \
  VIEWS_WORK=$(TAPS_VIEWS_WORK) VIEWS_PARASITICS=$(TAPS_PARASITICS) CONFIG=$(TAPS_CONFIG)

.PHONY: views-taps views-taps-extraction views-taps-dated views-taps-commit views-taps-release views-taps-notes

views-taps: views-taps-extraction
	$(TAPS_VIEWS_MAKE) views-liberty views-bist $(TAPS_VIEWS_DIR)/scan_chains.json
	$(MAKE) --no-print-directory $(TAPS_VIEWS_DIR)/gnss_rre.lef $(TAPS_VIEWS_DIR)/gnss_rre.v views-taps-dated
	$(MAKE) --no-print-directory sdc-views SDC_PARASITICS=$(TAPS_PARASITICS)

views-taps-extraction:
	$(SIGNOFF) run $(TAPS_CONFIG) --only parasitics -j $(JOBS) --out $(TAPS_EXTRACTION)

$(TAPS_VIEWS_DIR)/gnss_rre.v: $(TAPS_ODB) eco/views_netlist.tcl
	mkdir -p $(TAPS_VIEWS_DIR) $(TAPS_VIEWS_WORK)
	VIEWS_ODB=$(TAPS_ODB) VIEWS_NETLIST=$@.part $(VIEWS_OPENROAD) eco/views_netlist.tcl > $(TAPS_VIEWS_WORK)/netlist.log 2>&1 \
	  || { tail -20 $(TAPS_VIEWS_WORK)/netlist.log; exit 1; }
	grep "^views netlist:" $(TAPS_VIEWS_WORK)/netlist.log
	mv $@.part $@

views-taps-dated: $(TAPS_VIEWS_DIR)/gnss_rre.gds $(foreach corner,slow typ fast,$(TAPS_VIEWS_DIR)/gnss_rre_$(corner).spef)

$(TAPS_VIEWS_DIR)/gnss_rre.gds: $(TAPS_HANDOFF)/final.gds scripts/fixed_date.py
	mkdir -p $(TAPS_VIEWS_DIR)
	$(PYTHON) scripts/fixed_date.py $< $@ --date $(TAPS_DATE)

$(TAPS_VIEWS_DIR)/gnss_rre_slow.spef: $(TAPS_PARASITICS)/slow_1p08V_125C.spef scripts/fixed_date.py
	$(PYTHON) scripts/fixed_date.py $< $@ --date $(TAPS_DATE)

$(TAPS_VIEWS_DIR)/gnss_rre_typ.spef: $(TAPS_PARASITICS)/typ_1p20V_25C.spef scripts/fixed_date.py
	$(PYTHON) scripts/fixed_date.py $< $@ --date $(TAPS_DATE)

$(TAPS_VIEWS_DIR)/gnss_rre_fast.spef: $(TAPS_PARASITICS)/fast_1p32V_m40C.spef scripts/fixed_date.py
	$(PYTHON) scripts/fixed_date.py $< $@ --date $(TAPS_DATE)

# the committed views of release 1.1; release 1.0's views stay in its release commit
views-taps-commit:
	mkdir -p $(VIEWS_COMMITTED)
	rm -f $(VIEWS_COMMITTED)/ports.tcl $(VIEWS_COMMITTED)/*.sdc
	cp $(addprefix $(TAPS_VIEWS_DIR)/,$(TAPS_VIEWS_SMALL)) $(VIEWS_COMMITTED)/

views-taps-release:
	$(PYTHON) scripts/release_files.py --folder $(TAPS_VIEWS_DIR) --run $(VIEWS_RUN) --out doc/generated/release_files_1_1.rst \
	  $(TAPS_VIEWS_HANDOFF)

views-taps-notes:
	$(PYTHON) scripts/model_check_table.py --work $(TAPS_VIEWS_WORK) --run $(VIEWS_RUN) --out doc/generated/model_check.rst

# current of each tap at the workload's power, from release 1.1's sign-off; the rail's taps must add up
# to its current, and a feed point off its stub must fail
.PHONY: tap-currents tap-currents-cases

tap-currents:
	$(PYTHON) scripts/tap_currents.py build/signoff/gnss_rre_taps --config $(TAPS_CONFIG)

tap-currents-cases:
	mkdir -p build/checks-cases
	$(PYTHON) scripts/tap_currents.py tests/cases/tap_currents/run --config tests/cases/tap_currents/taps.toml
	! $(PYTHON) scripts/tap_currents.py tests/cases/tap_currents/run --config tests/cases/tap_currents/moved_tap.toml \
	  > build/checks-cases/tap_currents.log
	grep -q "^FAIL  VSS tap at (50.00, 97.60) um has 0 TopMetal2 nodes in its square, not one$$" build/checks-cases/tap_currents.log
	grep -q "^FAIL  VSS taps carry 5.00 mA in all, 50.0% from the rail's 10.00 mA$$" build/checks-cases/tap_currents.log
