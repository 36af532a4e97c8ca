# hand-off views of the routed block for chip integration, from an extraction of their own

FLOW_HANDOFF ?= build/gnss_rre
PYTHON ?= python3
VIEWS_ODB ?= $(FLOW_HANDOFF)/final.odb
VIEWS_NETLIST ?= $(FLOW_HANDOFF)/final.v
VIEWS_GDS ?= $(FLOW_HANDOFF)/final.gds
VIEWS_CHAINS ?= $(FLOW_HANDOFF)/scan_chains.json
VIEWS_EXTRACTION ?= build/signoff/views-parasitics
VIEWS_PARASITICS ?= $(VIEWS_EXTRACTION)/parasitics
VIEWS_DIR ?= $(FLOW_HANDOFF)/views
VIEWS_WORK ?= build/views
VIEWS_COMMITTED ?= views
VIEWS_RUN ?= $(FLOW_VARIANT)
VIEWS_MODES := func bist jtag shift capture
VIEWS_CORNERS := slow typ fast

# sign-off's extraction corners, which name the standard-cell views too
VIEWS_EXTRACTION_slow := slow_1p08V_125C
VIEWS_EXTRACTION_typ := typ_1p20V_25C
VIEWS_EXTRACTION_fast := fast_1p32V_m40C
VIEWS_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(VIEWS_EXTRACTION_$(1)).lib

# the macros' views of each corner as the flow's configuration lists them
VIEWS_MACROS = $(shell $(MAKE) -s --no-print-directory -f flow/gnss_rre/config.mk \
  --eval 'views-macros: ; @echo $$(ADDITIONAL_$(1)_LIBS)' views-macros)

VIEWS_OPENROAD = openroad -no_splash -no_init -threads 1 -exit
VIEWS_STA = sta -no_splash -exit

# the gds and spef writers stamp the time of writing, so the hand-off copies carry this date instead
# and their checksums repeat from build to build
VIEWS_DATE ?= 2026-12-27T00:00:00

VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gnss_rre_$(corner).lib)
VIEWS_PORT_TIMING := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/ports_$(corner).txt)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gnss_rre_$(corner).spef)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner).sdc))

# the small text views are committed, the netlist, GDS and SPEF are built again by make views
VIEWS_SMALL := gnss_rre.lef $(notdir $(VIEWS_LIBERTY)) $(VIEWS_SDC) scan_chains.json gnss_rre_bist.json
VIEWS_HANDOFF := $(VIEWS_SMALL) $(notdir $(VIEWS_SPEF)) gnss_rre.v gnss_rre.gds

.PHONY: views views-extraction views-lef views-liberty views-dated views-bist views-cases views-liberty-cases \
  views-abstract-cases views-abstract-taps-cases views-commit views-release views-release-cases views-notes \
  views-notes-cases

views: views-extraction
	$(MAKE) --no-print-directory views-lef views-liberty views-bist $(VIEWS_DIR)/scan_chains.json \
	  $(VIEWS_DIR)/gnss_rre.v views-dated
	$(MAKE) --no-print-directory sdc-views SDC_ODB=$(VIEWS_ODB) SDC_PARASITICS=$(VIEWS_PARASITICS) SDC_VIEWS_DIR=$(VIEWS_DIR)

views-extraction:
	$(SIGNOFF) run $(CONFIG) --only parasitics -j $(JOBS) --out $(VIEWS_EXTRACTION)

views-lef: $(VIEWS_DIR)/gnss_rre.lef

views-liberty: $(VIEWS_WORK)/untimed.txt

views-dated: $(VIEWS_DIR)/gnss_rre.gds $(VIEWS_SPEF)

views-bist: $(VIEWS_DIR)/gnss_rre_bist.json

# written from the database's own supply pins, read back into openroad against its ports, then held to
# the notch, the pin plan and the stubs
$(VIEWS_DIR)/gnss_rre.lef: $(VIEWS_ODB) flow/lib/views_lef.tcl scripts/check_abstract.py flow/gnss_rre/floorplan_1_1.txt \
  signoff/gnss_rre.toml
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_WORK)/gnss_rre.lef \
	  $(VIEWS_OPENROAD) flow/lib/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 || { tail -20 $(VIEWS_WORK)/lef.log; exit 1; }
	grep "^views lef:" $(VIEWS_WORK)/lef.log
	$(PYTHON) scripts/check_abstract.py $(VIEWS_WORK)/gnss_rre.lef --odb $(VIEWS_ODB) \
	  > $(VIEWS_WORK)/abstract.txt || { cat $(VIEWS_WORK)/abstract.txt; exit 1; }
	cat $(VIEWS_WORK)/abstract.txt
	mv $(VIEWS_WORK)/gnss_rre.lef $@

# masters whose only view is the typical one, so that figures resting on them are estimates
VIEWS_TYPICAL_ONLY = $(if $(filter typ,$(1)),,$(patsubst %_$(VIEWS_EXTRACTION_typ).lib,%,$(notdir \
  $(filter %_$(VIEWS_EXTRACTION_typ).lib,$(call VIEWS_MACROS,$(shell echo $(1) | tr a-z A-Z))))))
VIEWS_LIBERTY_CHECK = $(PYTHON) scripts/check_liberty.py $(1) --ports $(2) --corner $(3) \
  --typical-only $(call VIEWS_TYPICAL_ONLY,$(3))

# one openroad session for each corner, since with several corners loaded the fast model
# takes the slow clock-to-output; each model is read back by opensta and held to the
# block's own port timing before it is kept
.SECONDEXPANSION:

$(VIEWS_DIR)/gnss_rre_%.lib: $(VIEWS_ODB) $(VIEWS_PARASITICS)/$$(VIEWS_EXTRACTION_$$*).spef \
  constraints/func.sdc constraints/ports.tcl flow/lib/views_liberty.tcl flow/lib/views_arcs.tcl \
  $(VIEWS_WORK)/ports_%.txt scripts/check_liberty.py
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_LIBERTY="$(call VIEWS_CELLS,$*) $(call VIEWS_MACROS,$(shell echo $* | tr a-z A-Z))" \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_PARASITICS)/$(VIEWS_EXTRACTION_$*).spef \
	VIEWS_CONSTRAINTS=constraints/func.sdc VIEWS_SDC=$(VIEWS_WORK)/func_$*.sdc \
	VIEWS_LIBRARY=gnss_rre_$* VIEWS_MODEL=$(VIEWS_WORK)/gnss_rre_$*.lib \
	  $(VIEWS_OPENROAD) flow/lib/views_liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }
	VIEWS_MODEL=$(VIEWS_WORK)/gnss_rre_$*.lib VIEWS_WRAPPER=$(VIEWS_WORK)/wrapper_$*.v \
	  $(VIEWS_STA) flow/lib/views_arcs.tcl > $(VIEWS_WORK)/arcs_$*.txt 2>&1 \
	  || { cat $(VIEWS_WORK)/arcs_$*.txt; exit 1; }
	cat $(VIEWS_WORK)/arcs_$*.txt
	$(call VIEWS_LIBERTY_CHECK,$(VIEWS_WORK)/gnss_rre_$*.lib,$(VIEWS_WORK)/ports_$*.txt,$*) \
	  --table $(VIEWS_WORK)/liberty_check_$*.tsv > $(VIEWS_WORK)/liberty_check_$*.txt \
	  || { cat $(VIEWS_WORK)/liberty_check_$*.txt; exit 1; }
	cat $(VIEWS_WORK)/liberty_check_$*.txt
	mv $(VIEWS_WORK)/gnss_rre_$*.lib $@

# the block's own port timing of the same layout and corner, which each model is held to
$(VIEWS_WORK)/ports_%.txt: $(VIEWS_ODB) $(VIEWS_PARASITICS)/$$(VIEWS_EXTRACTION_$$*).spef \
  constraints/func.sdc constraints/ports.tcl flow/lib/views_ports.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_LIBERTY="$(call VIEWS_CELLS,$*) $(call VIEWS_MACROS,$(shell echo $* | tr a-z A-Z))" \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_PARASITICS)/$(VIEWS_EXTRACTION_$*).spef \
	VIEWS_CONSTRAINTS=constraints/func.sdc VIEWS_PORT_TIMING=$@.part \
	  $(VIEWS_OPENROAD) flow/lib/views_ports.tcl > $(VIEWS_WORK)/ports_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/ports_$*.log; exit 1; }
	mv $@.part $@

# the model check passes on a cut-down model and fails on it with one clock-to-output arc 20% slower
views-cases: views-liberty-cases

views-liberty-cases:
	mkdir -p $(VIEWS_WORK)/cases
	$(call VIEWS_LIBERTY_CHECK,tests/cases/liberty/gnss_rre_slow.lib,tests/cases/liberty/ports_slow.txt,slow) \
	  > $(VIEWS_WORK)/cases/liberty.log
	$(PYTHON) tests/cases/liberty/scale_arc.py tests/cases/liberty/gnss_rre_slow.lib $(VIEWS_WORK)/cases/scaled_slow.lib \
	  --pin "dac_i[0]" --timing-type rising_edge --related-pin clk_sample --factor 1.2
	! $(call VIEWS_LIBERTY_CHECK,$(VIEWS_WORK)/cases/scaled_slow.lib,tests/cases/liberty/ports_slow.txt,slow) \
	  > $(VIEWS_WORK)/cases/liberty_scaled.log
	grep -q "^FAIL  DAC out: dac_i\[0\] output rise against clk_sample rise: model .* beyond 0.169 ns$$" \
	  $(VIEWS_WORK)/cases/liberty_scaled.log
	grep -q "^slow: .* arcs compared, 2 problems$$" $(VIEWS_WORK)/cases/liberty_scaled.log

# every corner's model must time the same ports
$(VIEWS_WORK)/untimed.txt: $(VIEWS_LIBERTY) $(VIEWS_PORT_TIMING)
	for corner in $(VIEWS_CORNERS); do grep "^untimed:" $(VIEWS_WORK)/arcs_$$corner.txt > $(VIEWS_WORK)/untimed_$$corner.txt; done
	for corner in $(VIEWS_CORNERS); do diff $(VIEWS_WORK)/untimed_slow.txt $(VIEWS_WORK)/untimed_$$corner.txt || exit 1; done
	cp $(VIEWS_WORK)/untimed_slow.txt $@

$(VIEWS_DIR)/gnss_rre_%.spef: $(VIEWS_PARASITICS)/$$(VIEWS_EXTRACTION_$$*).spef scripts/fixed_date.py
	mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/fixed_date.py $< $@ --date $(VIEWS_DATE)

$(VIEWS_DIR)/gnss_rre.gds: $(VIEWS_GDS) scripts/fixed_date.py
	mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/fixed_date.py $< $@ --date $(VIEWS_DATE)

# the netlist keeps the antenna diodes that the spef names
$(VIEWS_DIR)/gnss_rre.v: $(VIEWS_ODB) flow/lib/views_netlist.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$@.part $(VIEWS_OPENROAD) flow/lib/views_netlist.tcl \
	  > $(VIEWS_WORK)/netlist.log 2>&1 || { tail -20 $(VIEWS_WORK)/netlist.log; exit 1; }
	grep "^views netlist:" $(VIEWS_WORK)/netlist.log
	mv $@.part $@

# the stitch writes the definition without a marker, so the key is put in as the second line and
# the rest is kept byte for byte
$(VIEWS_DIR)/scan_chains.json: $(VIEWS_CHAINS)
	mkdir -p $(VIEWS_DIR)
	head -1 $< | grep -qx "{" || { echo "views: $< does not open with a line of its own brace"; exit 1; }
	{ echo "{"; echo '  "generated_by": "written by flow/lib/scan.tcl at the stitch, copied by mk/views.mk",'; \
	  tail -n +2 $<; } > $@.part
	$(PYTHON) -c 'import json, sys; json.load(open(sys.argv[1]))' $@.part
	mv $@.part $@

# bist definition from the rtl and the final netlist
$(VIEWS_DIR)/gnss_rre_bist.json: $(VIEWS_NETLIST) scripts/views_bist.py design.json doc/specification.rst doc/interface.rst $(wildcard rtl/*.sv)
	mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/views_bist.py --netlist $(VIEWS_NETLIST) --out $@

views-commit: $(addprefix $(VIEWS_DIR)/,$(VIEWS_SMALL)) $(VIEWS_WORK)/untimed.txt
	mkdir -p $(VIEWS_COMMITTED)
	rm -f $(VIEWS_COMMITTED)/*.sdc
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_SMALL)) $(VIEWS_COMMITTED)/

# file table of the hand-off for the release document
VIEWS_RELEASE_TABLE ?= doc/generated/release_files_2_0.rst
views-release:
	$(PYTHON) scripts/release_files.py --folder $(VIEWS_DIR) --run $(VIEWS_RUN) --out $(VIEWS_RELEASE_TABLE) \
	  $(VIEWS_HANDOFF)

# the file table is written for a complete hand-off and not for one without its abstract
VIEWS_RELEASE_CASE = $(PYTHON) scripts/release_files.py --folder tests/cases/release_files/$(1) --run case \
  --out $(VIEWS_WORK)/cases/release_$(1).rst gnss_rre.lef gnss_rre_slow.lib func.sdc scan_chains.json \
  > $(VIEWS_WORK)/cases/release_$(1).log

views-cases: views-release-cases

views-release-cases:
	mkdir -p $(VIEWS_WORK)/cases
	rm -f $(VIEWS_WORK)/cases/release_*.rst
	$(call VIEWS_RELEASE_CASE,complete)
	diff tests/cases/release_files/complete.rst $(VIEWS_WORK)/cases/release_complete.rst
	! $(call VIEWS_RELEASE_CASE,missing_lef)
	grep -q "^release_files: FAIL tests/cases/release_files/missing_lef/gnss_rre.lef missing$$" \
		$(VIEWS_WORK)/cases/release_missing_lef.log
	test ! -e $(VIEWS_WORK)/cases/release_missing_lef.rst

# model check table of the integration notes, from the model checks of the last make views
views-notes: $(VIEWS_WORK)/untimed.txt
	$(PYTHON) scripts/model_check_table.py --work $(VIEWS_WORK) --run $(VIEWS_RUN) --out doc/generated/model_check.rst

# the table is written from all three corners and not from two
views-cases: views-notes-cases

views-notes-cases:
	mkdir -p $(VIEWS_WORK)/cases
	$(PYTHON) scripts/model_check_table.py --work tests/cases/model_check/complete --run case \
	  --out $(VIEWS_WORK)/cases/model_check.rst
	diff tests/cases/model_check/complete.rst $(VIEWS_WORK)/cases/model_check.rst
	! $(PYTHON) scripts/model_check_table.py --work tests/cases/model_check/missing_typ --run case \
	  --out $(VIEWS_WORK)/cases/model_check_missing.rst > $(VIEWS_WORK)/cases/model_check_missing.log
	grep -q "^model_check_table: FAIL tests/cases/model_check/missing_typ/liberty_check_typ.tsv missing$$" \
	  $(VIEWS_WORK)/cases/model_check_missing.log
	test ! -e $(VIEWS_WORK)/cases/model_check_missing.rst

# the bist definition passes on the netlist's macros and stops when one is missing
views-cases:
	mkdir -p $(VIEWS_WORK)/cases
	$(PYTHON) scripts/views_bist.py --netlist tests/cases/views/macros.v --out $(VIEWS_WORK)/cases/bist.json
	! $(PYTHON) scripts/views_bist.py --netlist tests/cases/views/missing_aligner.v \
		--out $(VIEWS_WORK)/cases/missing_aligner.json > $(VIEWS_WORK)/cases/missing_aligner.log
	grep -q "FAIL .*macro instance u_encoder.u_aligner_collar.g_tp256.u_sram.u_macro not in the netlist" \
		$(VIEWS_WORK)/cases/missing_aligner.log
	test ! -e $(VIEWS_WORK)/cases/missing_aligner.json

# The stub check passes on a cut-down abstract of release 1.1 against the placed database, whose grid must
# carry the same stubs, and fails on release 1.0's abstract, on an obstruction between two stubs and on
# release 1.0's grid with its outer straps not yet opened.
VIEWS_FLOORPLAN ?= $(FLOW_HANDOFF)/placed.odb
VIEWS_STUB_CASES = tests/cases/abstract_taps
VIEWS_STUB_CHECK = $(PYTHON) scripts/check_abstract.py $(VIEWS_STUB_CASES)/$(1).lef --odb $(VIEWS_FLOORPLAN) \
  $(2) > $(VIEWS_WORK)/cases/taps_$(1)$(3).log

views-abstract-taps-cases: $(VIEWS_FLOORPLAN)
	mkdir -p $(VIEWS_WORK)/cases
	$(call VIEWS_STUB_CHECK,stubs)
	grep -q "^16 passed, 0 failed$$" $(VIEWS_WORK)/cases/taps_stubs.log
	! $(call VIEWS_STUB_CHECK,release_1_0)
	grep -q "^FAIL  VDD is five TopMetal2 stubs, three on the south edge and two on the north edge: (506.96, 38.94, 511.76, 43.74) not on the die edge;" \
		$(VIEWS_WORK)/cases/taps_release_1_0.log
	grep -q "^9 passed, 7 failed$$" $(VIEWS_WORK)/cases/taps_release_1_0.log
	! $(call VIEWS_STUB_CHECK,closed_stub)
	grep -q "^FAIL  VDD stubs clear of the abstract's other TopMetal2 shapes by 2.0 um: 1 too close: OBS (482.48, 0.0, 487.68, 28.94) by (487.68, 0.0, 492.48, 43.74)$$" \
		$(VIEWS_WORK)/cases/taps_closed_stub.log
	grep -q "^14 passed, 2 failed$$" $(VIEWS_WORK)/cases/taps_closed_stub.log
	! $(call VIEWS_STUB_CHECK,stubs,--grid $(VIEWS_STUB_CASES)/release_1_0_grid.txt,_unopened)
	grep -q "^FAIL  VDD stubs clear of other nets' TopMetal2 in the database by 2.0 um: 3 too close: VSS (0.0, 28.94, 3056.16, 33.74) by" \
		$(VIEWS_WORK)/cases/taps_stubs_unopened.log
	grep -q "^14 passed, 2 failed$$" $(VIEWS_WORK)/cases/taps_stubs_unopened.log

# the other rules of the abstract check fail on each fault put into the same abstract
VIEWS_ABSTRACT_CHECK = $(PYTHON) scripts/check_abstract.py tests/cases/abstract/$(1).lef --odb $(VIEWS_FLOORPLAN) \
  > $(VIEWS_WORK)/cases/$(1).log

views-abstract-cases: $(VIEWS_FLOORPLAN)
	mkdir -p $(VIEWS_WORK)/cases
	! $(call VIEWS_ABSTRACT_CHECK,shape_in_notch)
	grep -q "^FAIL  keep-out empty on every layer .*: 1 inside: OBS Metal3 (2600.0, 1700.0, 2610.0, 1710.0)$$" \
		$(VIEWS_WORK)/cases/shape_in_notch.log
	! $(call VIEWS_ABSTRACT_CHECK,pin_in_notch)
	grep -q "^FAIL  keep-out empty on every layer .*: 1 inside: PIN rpl_axis_tdata\[0\] Metal3" $(VIEWS_WORK)/cases/pin_in_notch.log
	! $(call VIEWS_ABSTRACT_CHECK,missing_overlap)
	grep -q "^FAIL  OVERLAP outline is the die less the keep-out: 1 rectangles" $(VIEWS_WORK)/cases/missing_overlap.log
	! $(call VIEWS_ABSTRACT_CHECK,wrong_edge)
	grep -q "^FAIL  13 signal pins on their planned edges: apb_paddr\[0\] not on the north edge$$" \
		$(VIEWS_WORK)/cases/wrong_edge.log
	for log in shape_in_notch pin_in_notch missing_overlap wrong_edge; do \
		grep -q "^15 passed, 1 failed$$" $(VIEWS_WORK)/cases/$$log.log || exit 1; done
	! $(call VIEWS_ABSTRACT_CHECK,missing_stub)
	grep -q "^FAIL  VSS is five TopMetal2 stubs, three on the south edge and two on the north edge: 4 shapes; 3 on the south edge and 1 on the north edge$$" \
		$(VIEWS_WORK)/cases/missing_stub.log
	grep -q "^FAIL  VSS stubs hold one sign-off feed point each: sign-off feed point TopMetal2 (1830.08, 2035.02) in 0 stubs$$" \
		$(VIEWS_WORK)/cases/missing_stub.log
	grep -q "^14 passed, 2 failed$$" $(VIEWS_WORK)/cases/missing_stub.log
