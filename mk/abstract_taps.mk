# abstract of the tap ECO's layout, whose supply pins are the stubs to the die edge; read after
# mk/views.mk and mk/taps.mk, whose openroad command, floorplan database and folders it takes

.PHONY: taps-views-lef views-abstract-taps-cases

taps-views-lef: $(TAPS_VIEWS_DIR)/gnss_rre.lef

# written from the database's own supply pins, read back into openroad against its ports, then held to
# the notch, the pin plan and the stubs
$(TAPS_VIEWS_DIR)/gnss_rre.lef: $(TAPS_ODB) eco/views_lef.tcl scripts/check_abstract.py flow/gnss_rre/pins.tcl \
  signoff/gnss_rre_taps.toml
	mkdir -p $(TAPS_VIEWS_DIR) $(TAPS_VIEWS_WORK)
	VIEWS_ODB=$(TAPS_ODB) VIEWS_LEF=$(TAPS_VIEWS_WORK)/gnss_rre.lef \
	  $(VIEWS_OPENROAD) eco/views_lef.tcl > $(TAPS_VIEWS_WORK)/lef.log 2>&1 || { tail -20 $(TAPS_VIEWS_WORK)/lef.log; exit 1; }
	grep "^views lef:" $(TAPS_VIEWS_WORK)/lef.log
	$(PYTHON) scripts/check_abstract.py $(TAPS_VIEWS_WORK)/gnss_rre.lef --odb $(TAPS_ODB) --taps stubs \
	  > $(TAPS_VIEWS_WORK)/abstract.txt || { cat $(TAPS_VIEWS_WORK)/abstract.txt; exit 1; }
	cat $(TAPS_VIEWS_WORK)/abstract.txt
	mv $(TAPS_VIEWS_WORK)/gnss_rre.lef $@

# the stub check passes on a cut-down abstract of the tap ECO and fails on release 1.0's and on the ECO's
# with an obstruction between two stubs. The placed database gives the floorplan, and a file of the ECO's
# TopMetal2 near the stubs stands in for its grid, whose outer straps are not yet opened. Without that file
# the check must fail on those straps.
TAPS_ABSTRACT_CASES = tests/cases/abstract_taps
TAPS_ABSTRACT_CHECK = $(PYTHON) scripts/check_abstract.py $(TAPS_ABSTRACT_CASES)/$(1).lef --odb $(VIEWS_FLOORPLAN) \
  --taps stubs $(2) > $(VIEWS_WORK)/cases/taps_$(1)$(3).log

views-abstract-taps-cases: $(VIEWS_FLOORPLAN)
	mkdir -p $(VIEWS_WORK)/cases
	$(call TAPS_ABSTRACT_CHECK,stubs,--grid $(TAPS_ABSTRACT_CASES)/grid.txt)
	grep -q "^17 passed, 0 failed$$" $(VIEWS_WORK)/cases/taps_stubs.log
	! $(call TAPS_ABSTRACT_CHECK,release_1_0,--grid $(TAPS_ABSTRACT_CASES)/grid.txt)
	grep -q "^FAIL  VDD is five TopMetal2 stubs, three on the south edge and two on the north edge: (506.96, 38.94, 511.76, 43.74) not on the die edge;" \
		$(VIEWS_WORK)/cases/taps_release_1_0.log
	grep -q "^10 passed, 7 failed$$" $(VIEWS_WORK)/cases/taps_release_1_0.log
	! $(call TAPS_ABSTRACT_CHECK,closed_stub,--grid $(TAPS_ABSTRACT_CASES)/grid.txt)
	grep -q "^FAIL  VDD stubs clear of the abstract's other TopMetal2 shapes by 2.0 um: 1 too close: OBS (482.48, 0.0, 487.68, 28.94) by (487.68, 0.0, 492.48, 43.74)$$" \
		$(VIEWS_WORK)/cases/taps_closed_stub.log
	grep -q "^15 passed, 2 failed$$" $(VIEWS_WORK)/cases/taps_closed_stub.log
	! $(call TAPS_ABSTRACT_CHECK,stubs,,_unopened)
	grep -q "^FAIL  VDD stubs clear of other nets' TopMetal2 in the database by 2.0 um: 3 too close: VSS (0.0, 28.94, 3056.16, 33.74) by" \
		$(VIEWS_WORK)/cases/taps_stubs_unopened.log
	grep -q "^15 passed, 2 failed$$" $(VIEWS_WORK)/cases/taps_stubs_unopened.log
