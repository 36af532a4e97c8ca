# power of a signed-off layout by group, by unit and by enable group, with the saving of gating each group.
# POWER_RUN is sign-off's whole run of the layout and POWER_NETLIST its final netlist; both default to
# release 1.1's run of this build folder.
POWER_RUN ?= build/signoff/gnss_rre_taps
POWER_NETLIST ?= $(TAPS_HANDOFF)/final.v
POWER_OUT ?= build/power-groups
POWER_GOAL_MW ?= 95.0
POWER_JOBS ?= 4
POWER_TEST ?= workload

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MACROS = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f flow/gnss_rre/config.mk \
  --eval 'power-macros: ; @echo $$(SRAM_MASTERS)' power-macros)
POWER_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(POWER_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_MODELS = $(foreach macro,$(POWER_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
POWER_BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# the enables are counted over the window of sign-off's own activity run
POWER_FROM_NS = $(shell sed -n 's/^FIGURE workload_start_ns //p' $(POWER_RUN)/activity/run.log)
POWER_TO_NS = $(shell sed -n 's/^FIGURE workload_end_ns //p' $(POWER_RUN)/activity/run.log)

.PHONY: power-groups power-groups-cases

power-groups:
	@test -n "$(POWER_FROM_NS)" -a -n "$(POWER_TO_NS)" || \
	  { echo "power-groups: FAIL  no workload window in $(POWER_RUN)/activity/run.log"; exit 1; }
	rm -rf $(POWER_OUT)
	mkdir -p $(POWER_OUT)
	yosys -q -y scripts/enable_groups.py -- $(POWER_OUT) $(TAPS) $(POWER_LIBERTY) > $(POWER_OUT)/enables.log 2>&1 \
	  || { tail -20 $(POWER_OUT)/enables.log; exit 1; }
	tail -1 $(POWER_OUT)/enables.log
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --output-groups $(POWER_JOBS) --output-split-cfuncs 1000 --build-jobs $(POWER_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" --Mdir $(POWER_OUT)/obj --top-module power_groups_top \
	  -o bench -Itb $(POWER_MODELS) $(POWER_OUT)/enables.v $(POWER_BENCH_FILES) $(POWER_OUT)/enable_count.sv \
	  > $(POWER_OUT)/build.log 2>&1 || { tail -20 $(POWER_OUT)/build.log; exit 1; }
	$(POWER_OUT)/obj/bench +verilator+seed+1 +test=$(POWER_TEST) +period_ns=$(POWER_PERIOD_NS) \
	  +power_from_ns=$(POWER_FROM_NS) +power_to_ns=$(POWER_TO_NS) +power_counts=$(POWER_OUT)/counts.txt \
	  > $(POWER_OUT)/run.log 2>&1 || { tail -20 $(POWER_OUT)/run.log; exit 1; }
	POWER_LIBERTY="$(POWER_LIBERTY)" POWER_LAYOUT=$(POWER_RUN)/layout/final.odb \
	  POWER_SPEF=$(POWER_RUN)/parasitics/typ_1p20V_25C.spef POWER_PORTS=$(POWER_RUN)/power/ports.sdc \
	  POWER_PINS_OUT=$(POWER_OUT)/pins.tsv openroad -no_splash -no_init -threads 1 -exit scripts/power_pins.tcl \
	  > $(POWER_OUT)/pins.log 2>&1 || { tail -20 $(POWER_OUT)/pins.log; exit 1; }
	$(PYTHON) scripts/power_groups.py --report $(POWER_RUN)/report.json --instances $(POWER_RUN)/power/instances.tsv \
	  --activity $(POWER_RUN)/activity/activity.tcl --netlist $(POWER_NETLIST) --pins $(POWER_OUT)/pins.tsv \
	  --liberty $(POWER_LIBERTY) --groups $(POWER_OUT)/enables.json --counts $(POWER_OUT)/counts.txt \
	  --bench-log $(POWER_OUT)/run.log --goal-mw $(POWER_GOAL_MW) --out $(POWER_OUT)/tables

# the script passes on a hand-written layout of eight cells and fails when its power table misses 2% of the total
POWER_CASE = tests/cases/power_groups

power-groups-cases:
	mkdir -p build/checks-cases
	$(PYTHON) scripts/power_groups.py --design $(POWER_CASE)/design.json --report $(POWER_CASE)/report.json \
	  --instances $(POWER_CASE)/instances.tsv --activity $(POWER_CASE)/activity.tcl --netlist $(POWER_CASE)/case.v \
	  --pins $(POWER_CASE)/pins.tsv --liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --groups $(POWER_CASE)/enables.json --counts $(POWER_CASE)/counts.txt --bench-log $(POWER_CASE)/run.log \
	  --goal-mw 0.05 --out build/checks-cases/power_groups > build/checks-cases/power_groups_good.log
	! $(PYTHON) scripts/power_groups.py --design $(POWER_CASE)/design.json --report $(POWER_CASE)/report.json \
	  --instances $(POWER_CASE)/instances_short.tsv --activity $(POWER_CASE)/activity.tcl --netlist $(POWER_CASE)/case.v \
	  --pins $(POWER_CASE)/pins.tsv --liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --groups $(POWER_CASE)/enables.json --counts $(POWER_CASE)/counts.txt --bench-log $(POWER_CASE)/run.log \
	  --goal-mw 0.05 --out build/checks-cases/power_groups_short > build/checks-cases/power_groups.log
	grep -q "^power_groups: FAIL  the four groups add up to .* mW, -2.00% from sign-off's .* mW (at most 0.5%)$$" \
	  build/checks-cases/power_groups.log
