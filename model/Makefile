RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
BUILD ?= ../build/models/run

RUMURFLAGS = --threads $(THREADS) --deadlock-detection stuck
CFLAGS = -O2 -mcx16

PASSES = credit credit_liveness sched
FAULTS = credit_vcs credit_hold_core credit_hold_lane credit_fct_step credit_progress \
	sched_fill sched_priority sched_credit sched_urgency sched_queue

.PHONY: all faults clean
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.bin

all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(PASSES)))

faults: $(addprefix $(BUILD)/,$(addsuffix .fail,$(FAULTS)))

clean:
	rm -rf $(BUILD)

$(BUILD):
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $@

# MODELS AS WRITTEN

$(BUILD)/credit.m: spfi_credit.m | $(BUILD)
	cp $< $@

$(BUILD)/sched.m: spfi_sched.m | $(BUILD)
	cp $< $@

# The liveness pass of rumur is slow, so progress is checked with one fault
# and a shorter lane, and safety with two faults in the run above.
$(BUILD)/credit_liveness.m: spfi_credit.m | $(BUILD)
	sed -e 's/^  FAULT_BUDGET : 2;/  FAULT_BUDGET : 1;/' \
	    -e 's/^  CHECK_LIVENESS : false;/  CHECK_LIVENESS : true;/' \
	    -e 's/^  TAGS : 16;/  TAGS : 8;/' \
	    -e 's/^  LANE_DEPTH : 3;/  LANE_DEPTH : 2;/' $< > $@
	grep -q '^  CHECK_LIVENESS : true;' $@
	grep -q '^  LANE_DEPTH : 2;' $@

# RULES AS FIRST WRITTEN AND BROKEN CHECKS
# Each variant must change the model and must end in an error.

$(BUILD)/credit_vcs.m: spfi_credit.m | $(BUILD)
	sed 's/^  VCS_DISCARDED : true;/  VCS_DISCARDED : false;/' $< > $@
	! cmp -s $< $@

$(BUILD)/credit_hold_core.m: spfi_credit.m | $(BUILD)
	sed 's/^  HOLD_CORE : true;/  HOLD_CORE : false;/' $< > $@
	! cmp -s $< $@

$(BUILD)/credit_hold_lane.m: spfi_credit.m | $(BUILD)
	sed 's/^  HOLD_LANE : true;/  HOLD_LANE : false;/' $< > $@
	! cmp -s $< $@

$(BUILD)/credit_fct_step.m: spfi_credit.m | $(BUILD)
	sed 's/^  FCT_IN_STEP : true;/  FCT_IN_STEP : false;/' $< > $@
	! cmp -s $< $@

# VC 1 never sent, which only the liveness property can see
$(BUILD)/credit_progress.m: $(BUILD)/credit_liveness.m
	sed 's/^    core_run\[0\] & credit\[v\] > 0 & room/    v = 0 \& core_run[0] \& credit[v] > 0 \& room/' $< > $@
	! cmp -s $< $@

$(BUILD)/sched_fill.m: spfi_sched.m | $(BUILD)
	sed 's/^  FILL_AFTER_END : true;/  FILL_AFTER_END : false;/' $< > $@
	! cmp -s $< $@

# fixed priority instead of round robin
$(BUILD)/sched_priority.m: spfi_sched.m | $(BUILD)
	sed 's/^            pick := (current + step) % VC_COUNT;/            pick := step - 1;/' $< > $@
	! cmp -s $< $@

# grant without credit for the word that the cycle starts
$(BUILD)/sched_credit.m: spfi_sched.m | $(BUILD)
	sed 's/^       & (!starts_word(v, first) | credit\[v\] > 0);/       ;/' $< > $@
	! cmp -s $< $@

$(BUILD)/sched_urgency.m: spfi_sched.m | $(BUILD)
	sed 's/^    place_urgent := urgent();/    place_urgent := false;/' $< > $@
	! cmp -s $< $@

# txq_pop lost on its way back
$(BUILD)/sched_queue.m: spfi_sched.m | $(BUILD)
	sed 's/^    queue_credit := queue_credit + 1;/    queue_credit := queue_credit + 0;/' $< > $@
	! cmp -s $< $@

# BUILD AND RUN

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -30 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	@grep 'states,' $(BUILD)/$*.log | tail -1 | sed 's/^/$*: /'
	touch $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; test $$status -ne 0 -a $$status -ne 124
	grep -q 'error(s) found' $(BUILD)/$*.log
	@grep -A2 'error trace for' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/$*: /'
	@grep -m1 'liveness property' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /' || true
	touch $@
