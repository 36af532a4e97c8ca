TAPS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/gnss_rre.toml
TAPS_CONFIG := signoff/gnss_rre_taps.toml
JOBS ?= 8

.PHONY: all test ci cases model bench mutants coverage early floorplan-check signoff views clean

all: place

# test command of the repository, also run by CI
test: ci

ci: cases-check bench mutants coverage flow-ci early floorplan-check own-check-cases

# the own checks fail on their bad inputs
own-check-cases: scan-shift-cases scan-capture-cases checks-cases views-cases views-abstract-cases \
  views-abstract-taps-cases tap-currents-cases sdc-check-cases power-groups-cases

cases:
	$(PYTHON) model/gen_cases.py --taps $(TAPS)

# the committed cases must equal what the model writes today; the other folders hold the own checks' inputs
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --taps $(TAPS) --out build/cases
	for folder in build/cases/*; do diff -r -q tests/cases/$$(basename $$folder) $$folder || exit 1; done
	rm -rf build/bench-cases
	$(PYTHON) tests/cases/gen_bench_cases.py --taps $(TAPS) --out build/bench-cases
	for folder in build/bench-cases/*; do diff -r -q tests/cases/$$(basename $$folder) $$folder || exit 1; done

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

early: build/gnss_rre/placed.odb
	$(SIGNOFF) run $(CONFIG) --early build/gnss_rre/placed.odb -j $(JOBS) --out build/signoff/early

floorplan-check: build/gnss_rre/placed.odb
	$(PYTHON) scripts/check_floorplan.py build/gnss_rre/placed.odb

# the design from its sources to GDS, through the timing ECO and the tap ECO; the hand-off views of
# the tap ECO's layout; the whole sign-off of release 1.0's layout and of release 1.1's beside each
# other, with the BIST power run of release 1.1; and the own checks on release 1.1's layout. Every step
# runs, and the target fails at the end if one did. SIGNOFF_FLAGS go to release 1.1's run only, so
# release 1.0's run is held to its own committed record.
OWN_CHECKS := utilization-freeze utilization tm2-spacing reset-xcheck scan-check scan-shift scan-capture \
  bist-power-compare sdc-check tap-currents
SIGNOFF_FLAGS ?=
RELEASE_1_0_JOBS ?= 4
TAPS_CHECK_FILES = CONFIG=$(TAPS_CONFIG) DB=$(TAPS_ODB) NETLIST=$(TAPS_HANDOFF)/final.v CHAINS=$(TAPS_HANDOFF)/scan_chains.json

signoff: taps
	status=0; \
	$(MAKE) --no-print-directory views-taps || { echo "make signoff: views-taps failed"; status=1; }; \
	mkdir -p build/signoff; rm -f build/signoff/bist-power.rc build/signoff/gnss_rre.rc; \
	{ $(MAKE) --no-print-directory bist-power-run CONFIG=$(TAPS_CONFIG) > build/signoff/bist-power.log 2>&1; \
	  echo $$? > build/signoff/bist-power.rc; } & \
	{ $(SIGNOFF) run $(CONFIG) -j $(RELEASE_1_0_JOBS) --out build/signoff/gnss_rre > build/signoff/gnss_rre.log 2>&1; \
	  echo $$? > build/signoff/gnss_rre.rc; } & \
	$(SIGNOFF) run $(TAPS_CONFIG) $(SIGNOFF_FLAGS) -j $(JOBS) --out build/signoff/gnss_rre_taps || status=1; \
	wait; \
	tail -3 build/signoff/bist-power.log; \
	[ "$$(cat build/signoff/bist-power.rc)" = 0 ] || { echo "make signoff: bist-power-run failed"; status=1; }; \
	echo "release 1.0's layout:"; tail -1 build/signoff/gnss_rre.log; \
	[ "$$(cat build/signoff/gnss_rre.rc)" = 0 ] || { echo "make signoff: sign-off of $(CONFIG) failed"; status=1; }; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(TAPS_CHECK_FILES) || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory tm2-spacing || { echo "make signoff: tm2-spacing of release 1.0's layout failed"; status=1; }; \
	exit $$status

include flow.mk
include mk/model.mk
include mk/scan.mk
include mk/checks.mk
include mk/views.mk
include mk/taps.mk
include mk/abstract_taps.mk
include mk/sdc.mk
include mk/power.mk

clean:
	rm -rf build/*
