# release 2.1: the DAC format ECO on release 2.0's final layout

DAC_CONFIG := signoff/gnss_rre_dac.toml

.PHONY: eco-sources dac-bench dac-mutants dac-coverage

# the patched copies of the locked RTL and bench
eco-sources:
	rm -rf build/eco/rtl build/eco/tb
	mkdir -p build/eco
	cp -r rtl tb build/eco/
	patch -s -p1 -d build/eco < eco/dac_format_rtl.patch
	patch -s -p1 -d build/eco < eco/replay_mask_rtl.patch
	if [ -f eco/dac_format_tb.patch ]; then patch -s -p1 -d build/eco < eco/dac_format_tb.patch; fi
	patch -s -p1 -d build/eco < eco/replay_mask_tb.patch

dac-bench: eco-sources
	$(SIGNOFF) run $(DAC_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/dac-bench

# Sign-off draws its mutants over the whole design and seldom reaches the ECO's few lines, so each added
# line is mutated on its own as well. The bench's jtag run alone must miss every one of them.
dac-mutants: eco-sources
	$(SIGNOFF) run $(DAC_CONFIG) --only mutants -j $(JOBS) --out build/signoff/dac-mutants
	$(PYTHON) scripts/eco_mutants.py -j $(JOBS)
	! $(PYTHON) scripts/eco_mutants.py -j $(JOBS) --runs test=jtag > build/eco/mutants/jtag_only.log
	grep -q "^eco-mutants: FAIL  0 of 18 mutants caught$$" build/eco/mutants/jtag_only.log

dac-coverage: eco-sources
	$(SIGNOFF) run $(DAC_CONFIG) --only coverage -j $(JOBS) --out build/signoff/dac-coverage

# The patched bench on release 2.0's RTL must fail in the format checks and in the arming after a stop
# alone. Sign-off fails the bench there, so its verdict is inverted and the script then reads which runs
# failed and why.
DAC_OLD_CONFIG := signoff/gnss_rre_dac_2_0.toml
DAC_OLD_OUT := build/signoff/dac-bench-old

.PHONY: dac-bench-old

dac-bench-old: eco-sources
	mkdir -p build/signoff
	! $(SIGNOFF) run $(DAC_OLD_CONFIG) --only design,bench -j $(JOBS) --out $(DAC_OLD_OUT) > $(DAC_OLD_OUT).log 2>&1
	tail -3 $(DAC_OLD_OUT).log
	$(PYTHON) scripts/dac_bench_old.py $(DAC_OLD_OUT) --design eco/design_2_0.json

# synthesis of the patched copy with the main flow's settings, in a work folder of its own so that
# it can run beside the rebuild of release 2.0
DAC_WORK := $(CURDIR)/build/eco/flow
DAC_SYNTH_RESULTS := $(DAC_WORK)/results/ihp-sg13g2/gnss_rre/dac
DAC_HANDOFF := build/gnss_rre_dac
DAC_SYNTH_CORES ?= 4
DAC_RTL_FILES = $(addprefix $(CURDIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/design.json))
ORFS_DAC = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/gnss_rre/config.mk WORK_HOME=$(DAC_WORK) FLOW_VARIANT=dac \
  NUM_CORES=$(DAC_SYNTH_CORES) TAPS=$(TAPS) DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT) \
  RTL_FILES="$(DAC_RTL_FILES)"

.PHONY: dac-synth

dac-synth: eco-sources
	rm -rf $(DAC_WORK)
	$(ORFS_DAC) synth
	$(ORFS_DAC) run RUN_SCRIPT=$(CURDIR)/flow/lib/cell_count.tcl RUN_LOG_NAME_STEM=1_3_cell_count
	mkdir -p $(DAC_HANDOFF)
	cp $(DAC_SYNTH_RESULTS)/1_2_yosys.v $(DAC_HANDOFF)/synth.v

.PHONY: dac-cones

dac-cones:
	$(ORFS_DAC) run RUN_SCRIPT=$(CURDIR)/eco/dac_cones.tcl RUN_LOG_NAME_STEM=1_4_dac_cones

# the functional ECO on release 2.0's final layout, each step's database in a variant of its own
DAC_START ?= $(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/$(FLOW_VARIANT)_eco2
DAC_ECO_VARIANT ?= dac_eco
DAC_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/$(DAC_ECO_VARIANT)

.PHONY: dac-eco

dac-eco:
	rm -rf $(DAC_ECO_RESULTS)
	mkdir -p $(DAC_ECO_RESULTS)
	cp $(DAC_START)/6_final.odb $(DAC_ECO_RESULTS)/6_eco_start.odb
	cp $(DAC_START)/6_final.sdc $(DAC_ECO_RESULTS)/6_eco_start.sdc
	$(PYTHON) eco/dac_chains.py export $(DAC_START)/scan_chains.json --out $(DAC_ECO_RESULTS)/chains_start.txt
	$(ORFS_MAKE) FLOW_VARIANT=$(DAC_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/dac_eco.tcl RUN_LOG_NAME_STEM=6_0_dac_eco \
	  DAC_CONES=$(DAC_SYNTH_RESULTS)/dac_cones.txt DAC_CHAINS=$(DAC_ECO_RESULTS)/chains_start.txt
	$(PYTHON) eco/dac_chains.py merge $(DAC_START)/scan_chains.json --stitched $(DAC_ECO_RESULTS)/scan_chains.txt \
	  --out $(DAC_ECO_RESULTS)/scan_chains.json

# Timing rounds on sign-off's extraction of the ECO's layout, and the layout's final files. The first
# round repairs on the extraction of the ECO's routed layout, where the nets that it changes carry no
# wire until they are routed; the second reads the first's layout on its own extraction, repairs what
# the first left and keeps it if nothing misses; the third does the same on the second's layout.
# Each round also buffers a net of release 2.0 that the new wires beside it took over a limit.
DAC_TIMING_ROUNDS := dac_timing dac_timing2 dac_timing3
DAC_TIMING_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/$(lastword $(DAC_TIMING_ROUNDS))
DAC_SETUP_MARGIN ?= 0.1
# an ECO net longer than this many um gets a strong buffer at its driver ahead of the repair
DAC_LONG_NET ?= 300

.PHONY: dac-timing dac-round dac-final dac-handoff

# one round: DAC_ROUND is its flow variant, DAC_ROUND_FROM the folder of the layout that it starts on
dac-round:
	$(SIGNOFF) run $(DAC_CONFIG) --only parasitics -D layout_odb=$(DAC_ROUND_FROM)/6_1_fill.odb -j $(JOBS) \
	  --out build/signoff/$(DAC_ROUND)-parasitics
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/$(DAC_ROUND)
	mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/$(DAC_ROUND)
	cp $(DAC_ROUND_FROM)/6_1_fill.odb $(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/$(DAC_ROUND)/6_eco_start.odb
	cp $(DAC_ROUND_FROM)/6_1_fill.sdc $(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/$(DAC_ROUND)/6_eco_start.sdc
	cp $(DAC_ROUND_FROM)/scan_chains.json $(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/$(DAC_ROUND)/
	cp $(DAC_SYNTH_RESULTS)/1_2_yosys.v $(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/$(DAC_ROUND)/
	$(ORFS_MAKE) FLOW_VARIANT=$(DAC_ROUND) run RUN_SCRIPT=$(CURDIR)/eco/dac_timing.tcl RUN_LOG_NAME_STEM=6_0_dac_timing \
	  DAC_PARASITICS=$(CURDIR)/build/signoff/$(DAC_ROUND)-parasitics/parasitics DAC_SETUP_MARGIN=$(DAC_SETUP_MARGIN) \
	  DAC_LONG_NET=$(DAC_LONG_NET)

dac-timing:
	$(MAKE) --no-print-directory dac-round DAC_ROUND=dac_timing DAC_ROUND_FROM=$(DAC_ECO_RESULTS)
	$(MAKE) --no-print-directory dac-round DAC_ROUND=dac_timing2 \
	  DAC_ROUND_FROM=$(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/dac_timing
	$(MAKE) --no-print-directory dac-round DAC_ROUND=dac_timing3 \
	  DAC_ROUND_FROM=$(FLOW_WORK)/results/ihp-sg13g2/gnss_rre/dac_timing2
	$(MAKE) --no-print-directory dac-final

# the last round's layout gets the final report and GDS, and the hand-off folder
dac-final:
	cp $(DAC_TIMING_RESULTS)/6_1_fill.sdc $(DAC_TIMING_RESULTS)/6_final.sdc
	$(ORFS_MAKE) FLOW_VARIANT=$(lastword $(DAC_TIMING_ROUNDS)) do-6_report do-gds
	$(MAKE) --no-print-directory dac-handoff

dac-handoff:
	mkdir -p $(DAC_HANDOFF)
	cp $(DAC_TIMING_RESULTS)/6_final.odb $(DAC_HANDOFF)/final.odb
	cp $(DAC_TIMING_RESULTS)/6_final.gds $(DAC_HANDOFF)/final.gds
	cp $(DAC_TIMING_RESULTS)/6_final.v $(DAC_HANDOFF)/final.v
	cp $(DAC_TIMING_RESULTS)/scan_chains.json $(DAC_HANDOFF)/scan_chains.json

# release 2.0's stage databases, rounds and hand-off netlist as its release run recorded them
.PHONY: release-2-0-digests dac-clock-figures

release-2-0-digests:
	cd $(FLOW_WORK) && sha256sum --check --strict $(CURDIR)/eco/release_2_0.sha256

# insertion delay, skew over all registers and port skew per clock on the ECO's final layout, on the
# views' extraction
dac-clock-figures:
	$(MAKE) --no-print-directory clock-figures FLOW_VARIANT=$(lastword $(DAC_TIMING_ROUNDS)) CLOCK_STAGE=6_final \
	  CLOCK_SPEF_DIR=$(CURDIR)/$(DAC_VIEWS_EXTRACTION)/parasitics

# the frozen table's except list, from release 2.0's final layout and the ECO's
.PHONY: dac-frozen-except

dac-frozen-except:
	$(PYTHON) eco/frozen_except.py $(DAC_START)/6_final.odb $(DAC_ECO_RESULTS)/6_1_fill.odb | grep -v "^\[WARNING"

# the hand-off views of the ECO's layout into views/, release 1.1's abstract kept under views/release_1_1
.PHONY: dac-views-commit

dac-views-commit:
	$(MAKE) --no-print-directory views-commit $(DAC_CHECK_VARS)

# the release document's file table and the integration notes' model check table, from the ECO's hand-off
.PHONY: dac-views-release dac-views-notes

dac-views-release:
	$(MAKE) --no-print-directory views-release VIEWS_RUN='"release 2.1"' \
	  VIEWS_RELEASE_TABLE=doc/generated/release_files_2_1.rst $(DAC_CHECK_VARS)

dac-views-notes:
	$(MAKE) --no-print-directory views-notes VIEWS_RUN='"release 2.1"' $(DAC_CHECK_VARS)
