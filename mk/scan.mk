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
