# layout checks of a database, the routed one unless DB names another
DB ?= build/gnss_rre/final.odb
UTILIZATION_TOLERANCE ?= 0.5

.PHONY: utilization utilization-freeze tm2-spacing

# utilization by the plan, with sign-off's figure beside it; the plan's 52% holds at RTL freeze,
# which the floorplan database measures before the flow adds buffers
utilization: $(DB)
	$(PYTHON) scripts/utilization.py $(DB)

utilization-freeze: $(FLOW_RESULTS)/2_floorplan.odb
	$(PYTHON) scripts/utilization.py $(FLOW_RESULTS)/2_floorplan.odb --target --tolerance $(UTILIZATION_TOLERANCE)

tm2-spacing: $(DB)
	$(PYTHON) scripts/tm2_spacing.py $(DB)

# four-state reset check of a gate-level netlist, the final one unless NETLIST names another
NETLIST ?= build/gnss_rre/final.v

.PHONY: reset-xcheck bist-power bist-power-run bist-power-compare

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py $(NETLIST)

# power and IR drop of the BIST run's March C- window on the layout of the whole run, against the workload's
bist-power: bist-power-run
	$(MAKE) --no-print-directory bist-power-compare

BIST_WORKLOAD_REPORT = build/signoff/gnss_rre/report.json

bist-power-run:
	$(SIGNOFF) run $(CONFIG) --only power,ir -D powerrun="test=bist" -D powerfrom=bist_start_ns \
		-D powerto=bist_end_ns -j $(JOBS) --out build/signoff/bist-power

bist-power-compare:
	$(PYTHON) scripts/bist_power.py $(BIST_WORKLOAD_REPORT) build/signoff/bist-power/report.json

# current of each tap at the workload's power, from the whole run's IR result; the rail's taps must add up
# to its current, and a feed point off its stub must fail
.PHONY: tap-currents tap-currents-cases

tap-currents:
	$(PYTHON) scripts/tap_currents.py build/signoff/gnss_rre --config $(CONFIG)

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

checks-cases: $(PLACED)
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
	$(PYTHON) tests/cases/floorplan_row_end/long_row.py $(PLACED) build/checks-cases/long_row.odb
	! $(PYTHON) scripts/check_floorplan.py build/checks-cases/long_row.odb > build/checks-cases/floorplan.log
	grep -q "^FAIL  rows end 1.80 um (NW.b1) beyond their n-well short of the keep-out: ROW_401" build/checks-cases/floorplan.log
	$(PYTHON) scripts/compare_supply.py $(PLACED) $(PLACED)
	$(PYTHON) tests/cases/compare_supply/moved_stub.py $(PLACED) build/checks-cases/moved_stub.odb
	! $(PYTHON) scripts/compare_supply.py build/checks-cases/moved_stub.odb $(PLACED) > build/checks-cases/supply.log
	grep -q "^FAIL  supply pin shapes: VDD 5, VSS 5, 10 in placed.odb$$" build/checks-cases/supply.log
	grep -q "^compare_supply: FAIL, 1 of 3 sets equal$$" build/checks-cases/supply.log
