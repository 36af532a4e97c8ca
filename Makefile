TAPS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/gnss_rre.toml
JOBS ?= 8

.PHONY: all test ci cases model bench mutants coverage early floorplan-check floorplan-check-final signoff dac-signoff views clean

all: place

# test command of the repository, also run by CI
test: ci

ci: cases-check bench mutants coverage dac-bench dac-mutants dac-coverage dac-bench-old flow-ci early floorplan-check own-check-cases

# the own checks fail on their bad inputs
own-check-cases: scan-shift-cases scan-order-cases scan-capture-cases checks-cases views-cases views-abstract-cases \
  views-abstract-taps-cases abstract-compare-cases tap-currents-cases sdc-check-cases power-groups-cases \
  flow-inputs-cases scan-enable-timing-cases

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

# the same rules on a final database, the ECO's by default of DB
floorplan-check-final:
	$(PYTHON) scripts/check_floorplan.py $(DB)

# Release 2.1: release 2.0's stages and timing ECO rounds, held to release 2.0's digests, beside the
# synthesis of the patched copy; then the DAC format ECO and its timing round, the hand-off views of
# its layout, the whole sign-off of gnss_rre-dac beside the BIST power run, and the own checks on
# the ECO's layout. Release 2.0's own views, sign-off and checks stay in its release commit. Every
# step after the digest check runs, and the target fails at the end if one did. The BIST run takes
# half the threads of the whole run, so that the two together stay within the machine's 15 cores.
DAC_VIEWS_EXTRACTION := build/signoff/dac-views-parasitics
DAC_CHECK_VARS = CONFIG=$(DAC_CONFIG) SIGNOFF_OUT=build/signoff/gnss_rre_dac DB=$(DAC_HANDOFF)/final.odb \
  NETLIST=$(DAC_HANDOFF)/final.v CHAINS=$(DAC_HANDOFF)/scan_chains.json FLOW_HANDOFF=$(DAC_HANDOFF) \
  VIEWS_EXTRACTION=$(DAC_VIEWS_EXTRACTION) VIEWS_WORK=build/dac-views SDC_ODB=$(DAC_HANDOFF)/final.odb \
  SDC_NETLIST=$(DAC_HANDOFF)/views/gnss_rre.v SDC_PARASITICS=build/signoff/gnss_rre_dac/parasitics \
  SDC_REPORT=build/signoff/gnss_rre_dac/report.json SDC_VIEWS_DIR=$(DAC_HANDOFF)/views SDC_WORK=build/dac-sdc \
  SCAN_WORK=build/dac-scanshift CAPTURE_WORK=build/dac-scancapture
OWN_CHECKS := floorplan-check-final utilization tm2-spacing reset-xcheck scan-check scan-shift scan-capture \
  scan-enable-timing bist-power-compare sdc-check tap-currents abstract-compare dac-clock-figures
SIGNOFF_FLAGS ?=

signoff:
	mkdir -p build
	{ $(MAKE) --no-print-directory dac-synth dac-cones > build/dac-synth.log 2>&1; echo $$? > build/dac-synth.rc; } & \
	$(MAKE) --no-print-directory eco; status=$$?; \
	wait; \
	tail -3 build/dac-synth.log; \
	[ $$status = 0 ] && [ "$$(cat build/dac-synth.rc)" = 0 ] || { echo "make signoff: release 2.0 or the patched synthesis failed"; exit 1; }
	$(MAKE) --no-print-directory release-2-0-digests
	$(MAKE) --no-print-directory dac-eco dac-timing
	$(MAKE) --no-print-directory dac-signoff

# the views, sign-off beside the BIST power run, and the own checks, on the ECO's final layout
dac-signoff:
	status=0; \
	$(MAKE) --no-print-directory views VIEWS_RUN='"release 2.1"' $(DAC_CHECK_VARS) || { echo "make signoff: views failed"; status=1; }; \
	mkdir -p build/signoff; rm -f build/signoff/bist-power.rc; \
	{ $(MAKE) --no-print-directory bist-power-run $(DAC_CHECK_VARS) JOBS=$$(( $(JOBS) / 2 )) > build/signoff/bist-power.log 2>&1; \
	  echo $$? > build/signoff/bist-power.rc; } & \
	$(SIGNOFF) run $(DAC_CONFIG) $(SIGNOFF_FLAGS) -j $(JOBS) --out build/signoff/gnss_rre_dac || status=1; \
	wait; \
	tail -3 build/signoff/bist-power.log; \
	[ "$$(cat build/signoff/bist-power.rc)" = 0 ] || { echo "make signoff: bist-power-run failed"; status=1; }; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(DAC_CHECK_VARS) || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

include flow.mk
include mk/model.mk
include mk/scan.mk
include mk/checks.mk
include mk/views.mk
include mk/sdc.mk
include mk/power.mk
include mk/dac.mk

clean:
	rm -rf build/*
