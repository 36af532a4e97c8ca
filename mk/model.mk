# ownership models, run outside ci: make model, make model-faults

MODEL_SRC     := model/ownership
MODEL_OUT     := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_RUMUR   := rumur --deadlock-detection stuck
MODEL_CC      := cc -O2 -mcx16

# the pipeline runs exhaustively with one band and to a depth of 14 cycles with two bands. The bounded run
# has no liveness and uses one thread, because a bounded search on several threads leaves breadth-first order.
MODEL_PASS := record replay pipeline1 pipeline2

MODEL_FAULTS := \
	record:CLOSE_WITH_ROUND record:CLOSE_WITHOUT_ROUND record:ENABLE_REFUSED_IN_BIST \
	record:ENABLE_REFUSED_AT_START record:BIST_NEEDS_EMPTY \
	replay:SHORT_BANK_RETURNED replay:FREE_COUNT_AT_PORT replay:LOAD_AFTER_QUIET \
	replay:FLUSH_QUEUE replay:HOST_BANK_RULE \
	pipeline1:WRITE_BYPASS pipeline1:MASK_AFTER_FLUSH pipeline1:FLUSH_CANCELS_READ \
	pipeline1:TREADY_SEES_START pipeline1:HOST_BANK_RULE

.PHONY: model model-faults

model: $(MODEL_PASS:%=$(MODEL_OUT)/%.pass)

model-faults: $(subst :,.,$(MODEL_FAULTS:%=$(MODEL_OUT)/%.fault))

# model sources per configuration
$(MODEL_OUT)/record.m: $(MODEL_SRC)/record.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_OUT)/replay.m: $(MODEL_SRC)/replay.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_OUT)/pipeline1.m: $(MODEL_SRC)/pipeline.m
	@mkdir -p $(@D)
	sed 's/^  BANDS *: 2;/  BANDS       : 1;/' $< > $@

$(MODEL_OUT)/pipeline2.m: $(MODEL_SRC)/pipeline.m
	@mkdir -p $(@D)
	awk '/^liveness/ { skip = 1 } !skip { print } skip && /;$$/ { skip = 0 }' $< > $@

$(MODEL_OUT)/pipeline2.options := --threads 1 --bound 14

# fault configurations switch one decision off
.SECONDEXPANSION:
$(MODEL_OUT)/%.m: $(MODEL_OUT)/$$(firstword $$(subst ., ,$$*)).m
	sed 's/^\(  $(lastword $(subst ., ,$*)) *: \)true;/\1false;/' $< > $@
	grep -q '^  $(lastword $(subst ., ,$*)) *: false;' $@

$(MODEL_OUT)/%: $(MODEL_OUT)/%.m
	$(MODEL_RUMUR) $(or $($(MODEL_OUT)/$(firstword $(subst ., ,$*)).options),--threads $(MODEL_THREADS)) -o $@.c $<
	$(MODEL_CC) -o $@ $@.c -lpthread

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1 || { tail -40 $(MODEL_OUT)/$*.log; exit 1; }
	grep -A4 '^State Space Explored' $(MODEL_OUT)/$*.log | tail -1 | sed 's/^\s*/$*: /' | tee $@

$(MODEL_OUT)/%.fault: $(MODEL_OUT)/%
	if timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1; then \
		echo "$*: no error found, the check does not see this fault"; exit 1; fi
	grep -m1 -E 'Assertion failed|invariant .* failed|liveness .* violated|deadlock|read of undefined|out-of-range' \
		$(MODEL_OUT)/$*.log > $@.first
	sed 's/^\s*/$*: /' $@.first > $@
	rm $@.first
	cat $@
