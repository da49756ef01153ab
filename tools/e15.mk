# Shared-pool hold trials of design review E15
#
# Each trial is one RTL patch on top of change 1. make -f tools/e15.mk
# copies change 1 alone and each trial, runs the whole testbench on every
# copy and writes a table of verdicts and slow-host rates.

include tools/tools.mk
include eco/eco.mk

TRIAL_ROOT ?= build/e15
TRIALS := beside equal first-turn overlap
TRIAL_JOBS ?= $(THREADS)

.PHONY: trials trial-change1 $(addprefix trial-,$(TRIALS))
.DEFAULT_GOAL := trials

trials: trial-change1 $(addprefix trial-,$(TRIALS))
	@python3 scripts/trial_table.py $(TRIAL_ROOT) change1 $(TRIALS) | tee $(TRIAL_ROOT)/summary.txt

# change 1 as it is, the reference of the table
trial-change1:
	$(call eco_apply,$(TRIAL_ROOT)/change1,1)
	@echo "e15: testbench on change 1"
	tools/bench_runs.sh $(TRIAL_ROOT)/change1/design.json $(TRIAL_ROOT)/change1/runs $(TRIAL_JOBS)

$(addprefix trial-,$(TRIALS)): trial-%:
	$(call eco_apply,$(TRIAL_ROOT)/$*,1 e15/$*)
	@echo "e15: testbench on trial $*"
	tools/bench_runs.sh $(TRIAL_ROOT)/$*/design.json $(TRIAL_ROOT)/$*/runs $(TRIAL_JOBS)
