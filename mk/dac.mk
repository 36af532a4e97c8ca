# release 2.1: the DAC format ECO on release 2.0's final layout

DAC_CONFIG := signoff/gnss_rre_dac.toml

.PHONY: eco-sources dac-bench dac-mutants dac-coverage

# the patched copies of the locked RTL and bench
eco-sources:
	rm -rf build/eco/rtl build/eco/tb
	mkdir -p build/eco
	cp -r rtl tb build/eco/
	patch -s -p1 -d build/eco < eco/dac_format_rtl.patch
	if [ -f eco/dac_format_tb.patch ]; then patch -s -p1 -d build/eco < eco/dac_format_tb.patch; fi

dac-bench: eco-sources
	$(SIGNOFF) run $(DAC_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/dac-bench

# Sign-off draws its mutants over the whole design and seldom reaches the ECO's few lines, so each added
# line is mutated on its own as well. The bench's jtag run alone must miss every one of them.
dac-mutants: eco-sources
	$(SIGNOFF) run $(DAC_CONFIG) --only mutants -j $(JOBS) --out build/signoff/dac-mutants
	$(PYTHON) scripts/eco_mutants.py -j $(JOBS)
	! $(PYTHON) scripts/eco_mutants.py -j $(JOBS) --runs test=jtag > build/eco/mutants/jtag_only.log
	grep -q "^eco-mutants: FAIL  0 of 15 mutants caught$$" build/eco/mutants/jtag_only.log

dac-coverage: eco-sources
	$(SIGNOFF) run $(DAC_CONFIG) --only coverage -j $(JOBS) --out build/signoff/dac-coverage

# The patched bench on release 2.0's RTL must fail in the format checks alone. Sign-off fails the bench
# there, so its verdict is inverted and the script then reads which runs failed and why.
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
