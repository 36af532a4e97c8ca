# layout checks of a database, the routed one unless DB names another
DB ?= build/gnss_rre/final.odb

.PHONY: utilization utilization-freeze floorplan-reference tm2-spacing

# utilization by the plan, with sign-off's figure beside it
utilization: $(DB)
	$(PYTHON) scripts/utilization.py $(DB)

# Release 2.0 keeps release 1.1's die, so the utilization of the floorplan database, before the flow adds
# buffers, is reported and no longer held to 52%. The database's die, keep-out and macros are held to
# release 1.1's instead. The pins are placed later and compared by make floorplan-check.
utilization-freeze: $(FLOW_RESULTS)/2_floorplan.odb
	$(PYTHON) scripts/utilization.py $(FLOW_RESULTS)/2_floorplan.odb
	$(PYTHON) scripts/floorplan_release.py $(FLOW_RESULTS)/2_floorplan.odb --stage floorplan

# release 1.1's floorplan, written only from a build of release 1.1: its placed database, and the tap
# ECO layout for the supply stubs
FLOORPLAN_REFERENCE := flow/gnss_rre/floorplan_1_1.txt

floorplan-reference:
	test -n "$(RELEASE_1_1_BUILD)" || { echo "floorplan-reference: RELEASE_1_1_BUILD must name a build folder of release 1.1"; exit 1; }
	$(PYTHON) scripts/floorplan_release.py $(RELEASE_1_1_BUILD)/gnss_rre/placed.odb \
	  --stubs $(RELEASE_1_1_BUILD)/gnss_rre_taps/final.odb --write --reference $(FLOORPLAN_REFERENCE)

tm2-spacing: $(DB)
	$(PYTHON) scripts/tm2_spacing.py $(DB)

# the built abstract against release 1.1's, pin by pin
ABSTRACT ?= $(VIEWS_DIR)/gnss_rre.lef
ABSTRACT_REFERENCE ?= views/release_1_1/gnss_rre.lef

.PHONY: abstract-compare abstract-compare-cases

abstract-compare:
	$(PYTHON) scripts/compare_abstract.py $(ABSTRACT) --reference $(ABSTRACT_REFERENCE)

# the comparison passes on release 1.1's abstract against itself and fails on copies of it with a pin
# moved along its edge, a VDD stub moved and a stream pin moved into the notch
ABSTRACT_CASES := build/checks-cases/abstract
ABSTRACT_MOVED = $(PYTHON) tests/cases/abstract_compare/move_pin.py $(ABSTRACT_REFERENCE) $(ABSTRACT_CASES)/$(1).lef $(2)
ABSTRACT_COMPARE = $(PYTHON) scripts/compare_abstract.py $(ABSTRACT_CASES)/$(1).lef --reference $(ABSTRACT_REFERENCE) \
  > $(ABSTRACT_CASES)/$(1).log

abstract-compare-cases:
	mkdir -p $(ABSTRACT_CASES)
	$(PYTHON) scripts/compare_abstract.py $(ABSTRACT_REFERENCE) --reference $(ABSTRACT_REFERENCE) > $(ABSTRACT_CASES)/same.log
	grep -q "^6 passed, 0 failed$$" $(ABSTRACT_CASES)/same.log
	$(call ABSTRACT_MOVED,moved_pin,--pin apb_pclk --dx 0.96)
	! $(call ABSTRACT_COMPARE,moved_pin)
	grep -q "^FAIL  312 signal pins as in release 1.1: 1 differ: apb_pclk Metal2 (1947.26, 2036.7, 1947.46, 2037.42), \
	release 1.1 Metal2 (1946.3, 2036.7, 1946.5, 2037.42)$$" $(ABSTRACT_CASES)/moved_pin.log
	grep -q "^5 passed, 1 failed$$" $(ABSTRACT_CASES)/moved_pin.log
	$(call ABSTRACT_MOVED,moved_stub,--pin VDD --port 4 --dx 2.0)
	! $(call ABSTRACT_COMPARE,moved_stub)
	grep -q "^FAIL  VDD and VSS as in release 1.1, 10 ports: VDD TopMetal2 (489.68, 0, 494.48, 43.74), \
	release 1.1 TopMetal2 (487.68, 0, 492.48, 43.74)$$" $(ABSTRACT_CASES)/moved_stub.log
	grep -q "^5 passed, 1 failed$$" $(ABSTRACT_CASES)/moved_stub.log
	$(call ABSTRACT_MOVED,pin_in_notch,--pin rpl_axis_tready --dy 500)
	! $(call ABSTRACT_COMPARE,pin_in_notch)
	grep -q "^FAIL  release 1.1's notch empty (15781 shapes): 1 inside: PIN rpl_axis_tready Metal3 (3055.44, 1636.84, 3056.16, 1637.04)$$" \
		$(ABSTRACT_CASES)/pin_in_notch.log
	grep -q "^4 passed, 2 failed$$" $(ABSTRACT_CASES)/pin_in_notch.log

# four-state reset check of a gate-level netlist, the final one unless NETLIST names another
NETLIST ?= build/gnss_rre/final.v

.PHONY: reset-xcheck bist-power bist-power-run bist-power-compare

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py $(NETLIST)

# power and IR drop of the BIST run's March C- window on the layout of the whole run, against the workload's
bist-power: bist-power-run
	$(MAKE) --no-print-directory bist-power-compare

SIGNOFF_OUT ?= build/signoff/gnss_rre
BIST_WORKLOAD_REPORT = $(SIGNOFF_OUT)/report.json

bist-power-run:
	$(SIGNOFF) run $(CONFIG) --only power,ir -D powerrun="test=bist" -D powerfrom=bist_start_ns \
		-D powerto=bist_end_ns -j $(JOBS) --out build/signoff/bist-power

bist-power-compare:
	$(PYTHON) scripts/bist_power.py $(BIST_WORKLOAD_REPORT) build/signoff/bist-power/report.json

# current of each tap at the workload's power, from the whole run's IR result; the rail's taps must add up
# to its current, and a feed point off its stub must fail
.PHONY: tap-currents tap-currents-cases

tap-currents:
	$(PYTHON) scripts/tap_currents.py $(SIGNOFF_OUT) --config $(CONFIG)

tap-currents-cases:
	mkdir -p build/checks-cases
	$(PYTHON) scripts/tap_currents.py tests/cases/tap_currents/run --config tests/cases/tap_currents/taps.toml
	! $(PYTHON) scripts/tap_currents.py tests/cases/tap_currents/run --config tests/cases/tap_currents/moved_tap.toml \
	  > build/checks-cases/tap_currents.log
	grep -q "^FAIL  VSS tap at (50.00, 97.60) um has 0 TopMetal2 nodes in its square, not one$$" build/checks-cases/tap_currents.log
	grep -q "^FAIL  VSS taps carry 5.00 mA in all, 50.0% from the rail's 10.00 mA$$" build/checks-cases/tap_currents.log

# supply stubs, straps and pins of DB against a reference layout, for example release 1.1's signed-off one
SUPPLY_REFERENCE ?=

.PHONY: supply-compare

supply-compare: $(DB)
	test -n "$(SUPPLY_REFERENCE)" || { echo "supply-compare: give the reference layout as SUPPLY_REFERENCE"; exit 1; }
	$(PYTHON) scripts/compare_supply.py $(DB) $(SUPPLY_REFERENCE)

# each own check fails on its bad input, and the TopMetal2 spacing passes on the placed database
PLACED ?= build/gnss_rre/placed.odb

.PHONY: checks-cases

checks-cases: $(PLACED) floorplan-release-cases
	mkdir -p build/checks-cases
	! $(PYTHON) scripts/reset_xcheck.py tests/cases/reset_xcheck/tvalid_reset_tied.v > build/checks-cases/reset.log
	grep -q "FAIL (1 of 9 outputs unknown or wrong: rec_axis_tvalid)" build/checks-cases/reset.log
	$(PYTHON) scripts/tm2_spacing.py $(PLACED)
	$(PYTHON) tests/cases/tm2_spacing/wide_strap.py $(PLACED) build/checks-cases/wide_strap.odb
	! $(PYTHON) scripts/tm2_spacing.py build/checks-cases/wide_strap.odb > build/checks-cases/tm2.log
	grep -q "^4 violations of 5.0 um spacing" build/checks-cases/tm2.log
	! $(PYTHON) scripts/check_scan.py --estimate hpwl tests/cases/scan_check/unbalanced_chains.json $(PLACED) \
		> build/checks-cases/scan.log
	grep -q "FAIL  chain lengths within one flop: 1 to 3" build/checks-cases/scan.log
	! $(PYTHON) scripts/bist_power.py tests/cases/bist_power/workload.json tests/cases/bist_power/bist_over_margin.json \
		> build/checks-cases/bist_power.log
	grep -q "FAIL  BIST draws 1.300 times" build/checks-cases/bist_power.log
	$(PYTHON) tests/cases/scan_trace/run.py build/checks-cases/scan_trace
	$(PYTHON) tests/cases/scan_leaf/run.py build/checks-cases/scan_leaf
	$(PYTHON) tests/cases/floorplan_row_end/long_row.py $(PLACED) build/checks-cases/long_row.odb
	! $(PYTHON) scripts/check_floorplan.py build/checks-cases/long_row.odb > build/checks-cases/floorplan.log
	grep -q "^FAIL  rows end 1.80 um (NW.b1) beyond their n-well short of the keep-out: ROW_401" build/checks-cases/floorplan.log
	$(PYTHON) scripts/compare_supply.py $(PLACED) $(PLACED)
	$(PYTHON) tests/cases/compare_supply/moved_stub.py $(PLACED) build/checks-cases/moved_stub.odb
	! $(PYTHON) scripts/compare_supply.py build/checks-cases/moved_stub.odb $(PLACED) > build/checks-cases/supply.log
	grep -q "^FAIL  supply pin shapes: VDD 5, VSS 5, 10 in placed.odb$$" build/checks-cases/supply.log
	grep -q "^compare_supply: FAIL, 1 of 3 sets equal$$" build/checks-cases/supply.log

# the floorplan check against release 1.1's passes on the placed database, whose supply pins it compares
# only once they are stubs, and on the database with release 1.1's stubs drawn as its supply pins. On that
# database it fails with one macro, one signal pin or one stub moved.
FLOORPLAN_EDIT = $(PYTHON) tests/cases/floorplan_release/edit.py $(PLACED) build/checks-cases/$(1).odb \
  --stubs $(FLOORPLAN_REFERENCE) $(2)
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py build/checks-cases/$(1).odb > build/checks-cases/$(1).log

.PHONY: floorplan-release-cases

floorplan-release-cases: $(PLACED)
	mkdir -p build/checks-cases
	$(PYTHON) scripts/check_floorplan.py $(PLACED) > build/checks-cases/placed.log
	grep -q -E "^(supply pins not compared: none of the database's [0-9]+ supply pin shapes is a TopMetal2 stub|\
	pass  supply pins are release 1.1's 10 TopMetal2 stubs$$)" build/checks-cases/placed.log
	$(call FLOORPLAN_EDIT,stubs)
	$(call FLOORPLAN_CHECK,stubs)
	grep -q "^pass  supply pins are release 1.1's 10 TopMetal2 stubs$$" build/checks-cases/stubs.log
	$(call FLOORPLAN_EDIT,moved_macro,--macro u_encoder.u_aligner_collar.g_tp256.u_sram.u_macro --dx 0.48)
	! $(call FLOORPLAN_CHECK,moved_macro)
	grep -q "^FAIL  15 macros placed as in release 1.1: 1 differ: u_encoder.u_aligner_collar.g_tp256.u_sram.u_macro \
	RM_IHPSG13_2P_256x32_c2_bm_bist at (1556.64, 189) R0, release 1.1 RM_IHPSG13_2P_256x32_c2_bm_bist at (1556.16, 189) R0$$" \
		build/checks-cases/moved_macro.log
	grep -q "^33 passed, 2 failed$$" build/checks-cases/moved_macro.log
	! $(PYTHON) scripts/floorplan_release.py build/checks-cases/moved_macro.odb --stage floorplan \
		> build/checks-cases/moved_macro_floorplan.log
	grep -q "^FAIL  15 macros placed as in release 1.1: 1 differ:" build/checks-cases/moved_macro_floorplan.log
	grep -q "^signal pins not compared: the flow places them after the floorplan stage$$" \
		build/checks-cases/moved_macro_floorplan.log
	grep -q "^4 passed, 1 failed$$" build/checks-cases/moved_macro_floorplan.log
	$(call FLOORPLAN_EDIT,moved_pin,--pin apb_pclk --dx 0.96)
	! $(call FLOORPLAN_CHECK,moved_pin)
	grep -q "^FAIL  312 signal pins as in release 1.1: 1 differ: apb_pclk Metal2 (1947.26, 2036.7, 1947.46, 2037.42), \
	release 1.1 Metal2 (1946.3, 2036.7, 1946.5, 2037.42)$$" build/checks-cases/moved_pin.log
	grep -q "^34 passed, 1 failed$$" build/checks-cases/moved_pin.log
	$(call FLOORPLAN_EDIT,moved_stub,--pin VDD --dy 1.0)
	! $(call FLOORPLAN_CHECK,moved_stub)
	grep -q "^FAIL  supply pins are release 1.1's 10 TopMetal2 stubs: VDD TopMetal2 (487.68, 1, 492.48, 44.74) not in release 1.1;" \
		build/checks-cases/moved_stub.log
	grep -q "^34 passed, 1 failed$$" build/checks-cases/moved_stub.log

# Power of a placed or tree-stage database at the bench's activity, ahead of routing. Sign-off's power
# check simulates the workload on the database's own netlist and then stops at its extraction, which
# finds no routed net; the estimate takes that activity and the flow's wire figures at the typical
# corner. On release 1.1's tree-stage database it read 111.2 mW against sign-off's 112.3 mW on the
# routed layout (runs/power_recovery.rst).
ESTIMATE_DB ?= $(FLOW_RESULTS)/4_cts.odb
ESTIMATE_OUT := build/signoff/estimate

.PHONY: power-estimate

power-estimate: $(ESTIMATE_DB)
	$(SIGNOFF) run $(CONFIG) --only power -D layout_odb=$(abspath $(ESTIMATE_DB)) -j $(JOBS) --out $(ESTIMATE_OUT) \
	  > build/power-estimate-signoff.log 2>&1; \
	grep -q "error run: extraction found no routed net" build/power-estimate-signoff.log \
	  || { tail -5 build/power-estimate-signoff.log; echo "power-estimate: FAIL sign-off's power run did not stop at the extraction"; exit 1; }
	test -s $(ESTIMATE_OUT)/activity/activity.tcl || { echo "power-estimate: FAIL no simulated activity"; exit 1; }
	ESTIMATE_ODB=$(abspath $(ESTIMATE_DB)) ESTIMATE_ACTIVITY=$(abspath $(ESTIMATE_OUT))/activity/activity.tcl \
	  GNSS_RRE_ROOT=$(CURDIR) openroad -exit -no_splash -threads $(JOBS) scripts/power_estimate.tcl \
	  > build/power-estimate.log 2>&1 || { tail -20 build/power-estimate.log; exit 1; }
	grep -v "^\[WARNING" build/power-estimate.log | grep -A12 "^Group\|^power estimate:"
