# Protocol models

RUMUR ?= rumur
# Unpacked states check faster, and each run needs under 700 MB
RUMUR_FLAGS ?= --pack-state off
MODEL_CC ?= cc
MODEL_BUILD ?= $(abspath ../build/model)
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300

MODELS := rtp_messages rtp_admit_pipe rtp_admit_bucket

# Each model is its source with sed edits, one changed line for each
SOURCE_rtp_messages := rtp_messages
SOURCE_rtp_admit_pipe := rtp_admit_pipe
SOURCE_rtp_admit_bucket := rtp_admit_pipe

# The bucket run adds the rate limit of function 0 and gives up the tag
# reservation, function 1's larger cap and one of the three tags, to stay
# inside the time limit.
EDIT_rtp_admit_bucket := -e 's/^  RATED: 0;/  RATED: 1;/' \
	-e 's/^  TAG_RESERVE: 1;/  TAG_RESERVE: 0;/' \
	-e 's/^  CAP1: 3;/  CAP1: 2;/' \
	-e 's/^  TAGS: 3;/  TAGS: 2;/'

# The pointer runs take the hold by the design's pointer after three misses,
# which the free take after one miss covers, at about twice the states.
POINTER_MODELS := $(addsuffix _pointer,$(MODELS))
POINTER_EDIT := -e 's/^  POINTER: 0;/  POINTER: 1;/' -e 's/^  MISS_HOLD: 1;/  MISS_HOLD: 3;/'
SOURCE_rtp_messages_pointer := rtp_messages
SOURCE_rtp_admit_pipe_pointer := rtp_admit_pipe
SOURCE_rtp_admit_bucket_pointer := rtp_admit_pipe
EDIT_rtp_messages_pointer := $(POINTER_EDIT)
EDIT_rtp_admit_pipe_pointer := $(POINTER_EDIT)
EDIT_rtp_admit_bucket_pointer := $(EDIT_rtp_admit_bucket) $(POINTER_EDIT)

# Seeded faults: model, sed edits and the error that the copy must report
MODEL_tail_join := rtp_messages
EDIT_tail_join := -e 's/^    if listed\[f\] > 0 then$$/    if false then/'
EXPECT_tail_join := grant out of order within a function

MODEL_next_wake := rtp_messages
EDIT_next_wake := -e 's/^        keep_record(f, WAIT_NOW);$$/        list_state[f] := LIST_IDLE;/'
EXPECT_next_wake := tail deferral on an idle list

MODEL_bank_taken := rtp_admit_pipe
EDIT_bank_taken := -e 's/^          blocked\[bank(a2\.tag)\] := true;$$/          blocked[bank(a2.tag)] := blocked[bank(a2.tag)];/'
EXPECT_bank_taken := tag granted twice while outstanding

MODEL_forward := rtp_admit_pipe
EDIT_forward := -e 's/^      if a2\.valid & a2\.func = f then$$/      if false then/'
EXPECT_forward := in-use count differs from the credits held

MODEL_relcopy := rtp_admit_pipe
EDIT_relcopy := -e 's/^      entering\.used := entering\.used - release\[rf\];$$/      entering.used := entering.used;/'
EXPECT_relcopy := in-use count differs from the credits held

MODEL_spec_twice := rtp_admit_pipe
EDIT_spec_twice := -e 's/^    return slot_state\[list_slot\[f\]\[0\]\] = SLOT_LISTED;$$/    return true;/'
EXPECT_spec_twice := one replay in flight a head

MODEL_hold_credits := rtp_admit_pipe
EDIT_hold_credits := -e 's/^  HOLD_TAGS: 1;$$/  HOLD_TAGS: 0;/'
EXPECT_hold_credits := held head misses on a pool that its hold does not keep

FAULTS := tail_join next_wake bank_taken forward relcopy spec_twice hold_credits

.PHONY: all pointer faults clean tool-check FORCE $(MODELS) $(POINTER_MODELS) $(addprefix fault-,$(FAULTS))

all: $(MODELS)

pointer: $(POINTER_MODELS)

.SECONDARY:
.SECONDEXPANSION:

tool-check:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# Write each model's source, keeping the old file when nothing changed
$(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODELS) $(POINTER_MODELS))): $(MODEL_BUILD)/%.m: $$(SOURCE_$$*).m FORCE | tool-check
	@sed -e '' $(EDIT_$*) $< > $@.new; \
	want=$(words $(filter -e,$(EDIT_$*))); \
	got=$$(diff $< $@.new | grep -c '^>'); \
	[ "$$want" = "$$got" ] || { echo "model $*: $$got lines edited, $$want expected"; rm -f $@.new; exit 1; }; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Run a model, pass only on a clean finish inside the time limit
$(MODELS) $(POINTER_MODELS): %: $(MODEL_BUILD)/%.bin | tool-check
	@echo "model $@: running, log in $(MODEL_BUILD)/$@.log"
	@status=0; timeout $(MODEL_TIME_LIMIT) /usr/bin/time -f "elapsed %e s, peak %M KB" \
		$(MODEL_BUILD)/$@.bin > $(MODEL_BUILD)/$@.log 2>&1 || status=$$?; \
	grep -A2 "^State Space Explored" $(MODEL_BUILD)/$@.log | tail -1; \
	tail -1 $(MODEL_BUILD)/$@.log; \
	if [ $$status -eq 124 ]; then echo "model $@: FAIL, time limit of $(MODEL_TIME_LIMIT) s reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$@.log; then \
		grep -A2 "error trace for the error" $(MODEL_BUILD)/$@.log; \
		grep "not hit" $(MODEL_BUILD)/$@.log; echo "model $@: FAIL"; exit 1; fi; \
	echo "model $@: PASS"

# Seed one fault into a copy and expect its own counterexample. One thread
# keeps the search order fixed, so the copy reports the same first error on
# every run, with its shortest trace.
faults: $(addprefix fault-,$(FAULTS))

$(addprefix fault-,$(FAULTS)): fault-%: | tool-check
	@model=$(MODEL_$*); copy=$(MODEL_BUILD)/fault_$*; \
	echo "fault $*: seeding $$model.m"; \
	sed $(EDIT_$*) $$model.m > $$copy.m; \
	want=$(words $(filter -e,$(EDIT_$*))); \
	got=$$(diff $$model.m $$copy.m | grep -c '^>'); \
	[ "$$got" -ge "$$want" ] || { echo "fault $*: $$got lines edited, $$want expected"; exit 1; }; \
	$(RUMUR) $(RUMUR_FLAGS) --quiet --threads 1 --output $$copy.c $$copy.m && \
	$(MODEL_CC) -O2 -mcx16 -o $$copy.bin $$copy.c -lpthread || exit 1; \
	status=0; timeout $(MODEL_TIME_LIMIT) $$copy.bin > $$copy.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ] || ! grep -A2 "error trace for the error" $$copy.log | grep -q "$(EXPECT_$*)"; then \
		echo "fault $*: FAIL, no counterexample from the check \"$(EXPECT_$*)\""; exit 1; fi; \
	grep -A2 "error trace for the error" $$copy.log | tail -1; \
	echo "fault $*: counterexample found, trace in $$copy.log"

clean:
	rm -rf $(MODEL_BUILD)
