# plain SDC of each mode and corner for the hand-off views, written from the mode's constraints on the final
# layout with the corner's extraction, and the check of those files against sign-off's slack

PYTHON ?= python3
SDC_ODB ?= build/gnss_rre/final.odb
SDC_NETLIST ?= build/gnss_rre/views/gnss_rre.v
SDC_PARASITICS ?= build/signoff/gnss_rre/parasitics
SDC_REPORT ?= build/signoff/gnss_rre/report.json
SDC_VIEWS_DIR ?= build/gnss_rre/views
SDC_WORK ?= build/sdc
SDC_JOBS ?= 4
SDC_MODES ?= func bist jtag shift capture
SDC_CORNERS ?= slow typ fast
SDC_MODES_CORNERS := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(mode)_$(corner)))

# sign-off's extraction corners, which name the standard-cell views too
SDC_EXTRACTION_slow := slow_1p08V_125C
SDC_EXTRACTION_typ := typ_1p20V_25C
SDC_EXTRACTION_fast := fast_1p32V_m40C
SDC_SPEF = $(SDC_PARASITICS)/$(SDC_EXTRACTION_$(1)).spef

# the cells' and the macros' views of each corner, the macros' as the flow's configuration lists them
SDC_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(SDC_EXTRACTION_$(1)).lib
SDC_MACROS_OF = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f flow/gnss_rre/config.mk \
  --eval 'sdc-macros: ; @echo $$(ADDITIONAL_$(1)_LIBS)' sdc-macros)
SDC_LIBERTY = $(call SDC_CELLS,$(1)) $(call SDC_MACROS_OF,$(shell echo $(1) | tr a-z A-Z))

SDC_OPENROAD = openroad -no_splash -no_init -threads 1 -exit
SDC_FILES := $(foreach name,$(SDC_MODES_CORNERS),$(SDC_VIEWS_DIR)/$(name).sdc)

.PHONY: sdc-views sdc-check sdc-check-cases

# at most SDC_JOBS sessions at once, each of about 1 GB
sdc-views:
	$(MAKE) --no-print-directory -j$(SDC_JOBS) $(SDC_FILES)

# one openroad session per mode and corner with that corner alone loaded, as sign-off reads it, so that each
# clock's reference register is the one nearest its mean arrival at that corner
define SDC_CORNER_RULE
$(SDC_VIEWS_DIR)/%_$(1).sdc: constraints/%.sdc constraints/ports.tcl scripts/views_sdc.tcl $(SDC_ODB) $(call SDC_SPEF,$(1))
	mkdir -p $(SDC_VIEWS_DIR) $(SDC_WORK)
	SDC_MODE=$$* SDC_CORNER=$(1) SDC_CONSTRAINTS=constraints/$$*.sdc SDC_OUT=$(SDC_WORK)/$$*_$(1).sdc \
	SDC_ODB=$(SDC_ODB) SDC_LIBERTY="$$(call SDC_LIBERTY,$(1))" SDC_SPEF=$(call SDC_SPEF,$(1)) \
	TMPDIR=$$$${TMPDIR:-/tmp} $(SDC_OPENROAD) scripts/views_sdc.tcl > $(SDC_WORK)/$$*_$(1).log 2>&1 \
	  || { tail -20 $(SDC_WORK)/$$*_$(1).log; exit 1; }
	grep "^views_sdc:" $(SDC_WORK)/$$*_$(1).log
	mv $(SDC_WORK)/$$*_$(1).sdc $$@
endef
$(foreach corner,$(SDC_CORNERS),$(eval $(call SDC_CORNER_RULE,$(corner))))

# each mode and corner in a fresh OpenSTA session on its file in SDC_VIEWS_DIR alone, against sign-off's worst
# setup and hold slack; the files are checked as they stand, make sdc-views writes them
SDC_CHECK = $(PYTHON) scripts/check_views_sdc.py --modes $(SDC_MODES) --corners $(SDC_CORNERS)

sdc-check:
	$(SDC_CHECK) --views $(SDC_VIEWS_DIR) --work $(SDC_WORK)/check --report $(SDC_REPORT) \
	  --netlist $(SDC_NETLIST) --parasitics $(SDC_PARASITICS) --liberty-slow $(call SDC_LIBERTY,slow) \
	  --liberty-typ $(call SDC_LIBERTY,typ) --liberty-fast $(call SDC_LIBERTY,fast) --jobs $(SDC_JOBS)

# the text check alone, which needs no layout: release 1.0's mode files source the sign-off tool's sdc.tcl
# and call the constraints' procs, so each must fail, and a generated file must pass
SDC_CASES := tests/cases/views_sdc

sdc-check-cases:
	mkdir -p $(SDC_WORK)/cases
	! $(SDC_CHECK) --text-only --views $(SDC_CASES)/release_1_0 \
	  --files func.sdc bist.sdc jtag.sdc shift.sdc capture.sdc missing.sdc > $(SDC_WORK)/cases/release_1_0.log
	cat $(SDC_WORK)/cases/release_1_0.log
	grep -q "^func.sdc: FAIL line 2: source is no plain SDC command$$" $(SDC_WORK)/cases/release_1_0.log
	grep -q "^func.sdc: FAIL line 16: define_port_delays is no plain SDC command$$" $(SDC_WORK)/cases/release_1_0.log
	grep -q "^shift.sdc: FAIL line 19: set_false_path calls scan_data_pins, which is no object query$$" \
	  $(SDC_WORK)/cases/release_1_0.log
	grep -q "^missing.sdc: FAIL .*/missing.sdc missing$$" $(SDC_WORK)/cases/release_1_0.log
	test $$(grep -c "^[a-z]*.sdc: [0-9]* lines are no plain SDC$$" $(SDC_WORK)/cases/release_1_0.log) -eq 5
	grep -q "^check_views_sdc: FAIL, text only, 0 of 6 files plain SDC$$" $(SDC_WORK)/cases/release_1_0.log
	$(SDC_CHECK) --text-only --views $(SDC_CASES)/good --files shift_typ.sdc > $(SDC_WORK)/cases/good.log
	cat $(SDC_WORK)/cases/good.log
	grep -q "^check_views_sdc: PASS, text only, 1 of 1 files plain SDC$$" $(SDC_WORK)/cases/good.log
