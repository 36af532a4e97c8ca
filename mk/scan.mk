# scan shift simulation of the final netlist against the chain definition

NETLIST ?= build/gnss_rre/final.v
CHAINS ?= build/gnss_rre/scan_chains.json
SCAN_CASES := tests/cases/scan
SCAN_WORK := build/scanshift

.PHONY: scan-shift scan-shift-cases scan-order-cases

scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --work $(SCAN_WORK)/final

# the good case must pass, each faulty one must fail its flush (exit 1), and the bad inputs must stop the run (exit 2)
SCAN_FAULTS := long:good broken:good midfall:midfall
SCAN_BAD_INPUTS := good:truncated truncated:good missing:good

scan-shift-cases:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_CASES)/good.v --chains $(SCAN_CASES)/good.json --work $(SCAN_WORK)/good
	for pair in $(SCAN_FAULTS) $(SCAN_BAD_INPUTS); do \
		netlist=$${pair%%:*}; chains=$${pair##*:}; \
		case " $(SCAN_FAULTS) " in *" $$pair "*) expected=1 ;; *) expected=2 ;; esac; \
		$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_CASES)/$$netlist.v --chains $(SCAN_CASES)/$$chains.json \
			--work $(SCAN_WORK)/$$netlist-$$chains; \
		status=$$?; \
		if [ $$status -ne $$expected ]; then echo "$$pair: exit $$status, expected $$expected"; exit 1; fi; \
		echo "$$pair: exit $$status as expected"; \
	done

# chain balance and stitch wire share on the routed database
scan-check: $(CHAINS)
	$(PYTHON) scripts/check_scan.py $(CHAINS) $(DB)

# scan capture of the final netlist, one capture on each clock, checked flop by flop against the definition
CAPTURE_CASES := tests/cases/scan_capture
CAPTURE_WORK := build/scancapture

.PHONY: scan-capture scan-capture-cases

scan-capture:
	$(PYTHON) scripts/scan_capture.py --netlist $(NETLIST) --chains $(CHAINS) --work $(CAPTURE_WORK)/final

# the small netlist must pass, a swap of two flops, a wrong edge, a definition without the clock gates
# and a clock taken as data must fail their comparison (exit 1), and a missing netlist must stop the run
# (exit 2); the swap and the missing gates are also shown on the final netlist where it has been built
CAPTURE_FAULTS := good.v:$(CAPTURE_WORK)/good-swapped.json:1 good.v:$(CAPTURE_CASES)/edge.json:1 \
	good.v:$(CAPTURE_WORK)/good-nogates.json:1 \
	race.v:$(CAPTURE_CASES)/good.json:1 missing.v:$(CAPTURE_CASES)/good.json:2

scan-capture-cases:
	mkdir -p $(CAPTURE_WORK)
	$(PYTHON) scripts/scan_capture.py --netlist $(CAPTURE_CASES)/good.v --chains $(CAPTURE_CASES)/good.json --work $(CAPTURE_WORK)/good
	$(PYTHON) $(CAPTURE_CASES)/swap_flops.py $(CAPTURE_CASES)/good.json $(CAPTURE_WORK)/good-swapped.json
	$(PYTHON) $(CAPTURE_CASES)/drop_gates.py $(CAPTURE_CASES)/good.json $(CAPTURE_WORK)/good-nogates.json
	targets="$(CAPTURE_FAULTS)"; \
	if [ -f $(NETLIST) ] && [ -f $(CHAINS) ]; then \
		$(PYTHON) $(CAPTURE_CASES)/swap_flops.py $(CHAINS) $(CAPTURE_WORK)/final-swapped.json || exit 1; \
		$(PYTHON) $(CAPTURE_CASES)/drop_gates.py $(CHAINS) $(CAPTURE_WORK)/final-nogates.json || exit 1; \
		targets="$$targets $(abspath $(NETLIST)):$(CAPTURE_WORK)/final-swapped.json:1"; \
		targets="$$targets $(abspath $(NETLIST)):$(CAPTURE_WORK)/final-nogates.json:1"; \
	else \
		echo "no $(NETLIST): the swap is shown on the small netlist only"; \
	fi; \
	for target in $$targets; do \
		netlist=$${target%%:*}; rest=$${target#*:}; chains=$${rest%%:*}; expected=$${rest##*:}; \
		case $$netlist in /*) ;; *) netlist=$(CAPTURE_CASES)/$$netlist ;; esac; \
		name=$$(basename $$netlist .v)-$$(basename $$chains .json); \
		$(PYTHON) scripts/scan_capture.py --netlist $$netlist --chains $$chains --work $(CAPTURE_WORK)/$$name; \
		status=$$?; \
		if [ $$status -ne $$expected ]; then echo "$$name: exit $$status, expected $$expected"; exit 1; fi; \
		echo "$$name: exit $$status as expected"; \
	done

# link costs and chain balance of the stitch's ordering step
scan-order-cases:
	$(PYTHON) tests/cases/scan_order/run.py build/scan_order_cases

# delay from scan_en to every scan enable pin at the slow and fast corners, on the views' extraction of DB,
# against the tester's settle time
ENABLE_WORK := build/scan-enable-timing
ENABLE_CHECK = $(PYTHON) scripts/scan_enable_timing.py $(1) --liberty-slow $(call SDC_LIBERTY,slow) \
  --liberty-fast $(call SDC_LIBERTY,fast)

.PHONY: scan-enable-timing scan-enable-timing-cases

scan-enable-timing:
	$(call ENABLE_CHECK,$(DB)) --parasitics $(VIEWS_PARASITICS) --work $(ENABLE_WORK)/final

# On the placed database and the flow's estimates the check must fail against a settle time of 5 ns at
# the slow corner and pass at both corners against 100 us; the tree's delay there depends on how far
# the flow has buffered it (7 to 9 ns on a placement after repair, over 60 ns on the test command's
# placement). It must fail with the port cut from its tree, and stop without an extraction.
scan-enable-timing-cases: $(PLACED)
	mkdir -p $(ENABLE_WORK)
	! $(call ENABLE_CHECK,$(PLACED)) --parasitics placement --settle 5 --work $(ENABLE_WORK)/placed \
	  > $(ENABLE_WORK)/placed.log
	cat $(ENABLE_WORK)/placed.log
	grep -q "^FAIL  slow corner: scan enable tree settles within 5 ns: [0-9.]* ns at " $(ENABLE_WORK)/placed.log
	$(call ENABLE_CHECK,$(PLACED)) --parasitics placement --settle 100000 --work $(ENABLE_WORK)/placed_long \
	  > $(ENABLE_WORK)/placed_long.log
	grep -q "^pass  slow corner: scan enable tree settles within 100000 ns: " $(ENABLE_WORK)/placed_long.log
	grep -q "^pass  fast corner: scan enable tree settles within 100000 ns: " $(ENABLE_WORK)/placed_long.log
	$(PYTHON) tests/cases/scan_enable/cut_port.py $(PLACED) $(ENABLE_WORK)/cut_port.odb
	! $(call ENABLE_CHECK,$(ENABLE_WORK)/cut_port.odb) --parasitics placement --work $(ENABLE_WORK)/cut_port \
	  > $(ENABLE_WORK)/cut_port.log
	grep -q "^FAIL  slow corner: every scan enable pin driven from scan_en: \([0-9]*\) of \1 not reached" \
	  $(ENABLE_WORK)/cut_port.log
	$(call ENABLE_CHECK,$(PLACED)) --parasitics $(ENABLE_WORK)/missing --work $(ENABLE_WORK)/missing \
	  > $(ENABLE_WORK)/missing.log; test $$? -eq 2
	grep -q "^FAIL  slow corner timed: $(ENABLE_WORK)/missing/slow_1p08V_125C.spef missing$$" $(ENABLE_WORK)/missing.log
