# Project checks beyond sign-off
# Include after the root Makefile has set BUILD, TOP, PLATFORM_DIR, RTL_DIR, RTL_FILES and SLOW_LIBS.

include tools/check_sim.mk

CHECK_DIR ?= $(BUILD)/checks
CHECK_FLOORPLAN ?= $(BUILD)/2_1_floorplan.def
CHECK_LEF_DIR = $(PLATFORM_DIR)/lef
CHECK_CELL_LEFS = $(foreach vt,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_MODELS = $(CHECK_DIR)/models/cells.v
SRAM_MODEL = macros/fakeregfile_128x64.sv
ICG_MODEL = tb/unit/icg_model.sv

.PHONY: cell-models check-scan-shift check-scan-shift-fails check-reset-x check-reset-x-fails \
	check-placed-figures check-placed-figures-fails project-checks project-checks-fails \
	replay-mutants replay-mutants-fails hazard-run hazard-run-fails

project-checks: check-scan-shift check-reset-x check-placed-figures hazard-run

project-checks-fails: check-scan-shift-fails check-reset-x-fails check-placed-figures-fails

# cell functions from the slow Liberty of every Vt, for the netlist runs
cell-models:
	python3 scripts/cell_models.py --out $(CELL_MODELS) $(addprefix --lef ,$(CHECK_CELL_LEFS)) $(SLOW_LIBS)

# Scan shift of $$netlist in the chain order of $$layout, in folder $$out
SCAN_SHIFT_RUN = python3 scripts/scan_shift.py prepare --netlist $$netlist --layout $$layout --top $(TOP) --out $$out \
	&& { scripts/sim_check.sh $$out/sim.log -- $(CHECK_GATE_SIM) scan_shift_tb $(CELL_MODELS) $(SRAM_MODEL) \
		$$netlist $$out/scan_shift_tb.sv; \
	python3 scripts/scan_shift.py judge --out $$out --log $$out/sim.log --status $$?; }

# Take the final netlist with SCAN_STAGE=6_final.
SCAN_STAGE ?= 3_2_scan_stitch
check-scan-shift: cell-models
	@netlist=$(BUILD)/$(SCAN_STAGE).v; layout=$(BUILD)/$(SCAN_STAGE).def; out=$(CHECK_DIR)/scan_$(SCAN_STAGE); \
	$(SCAN_SHIFT_RUN)

# Each case edits a copy of the netlist, and the chain that it names must fail.
SCAN_BAD_CASES = scan_link_broken scan_flops_swapped
check-scan-shift-fails: cell-models
	python3 scripts/scan_shift.py prepare --netlist $(BUILD)/$(SCAN_STAGE).v --layout $(BUILD)/$(SCAN_STAGE).def \
		--top $(TOP) --out $(CHECK_DIR)/scan_reference > /dev/null
	@layout=$(BUILD)/$(SCAN_STAGE).def; \
	for case in $(SCAN_BAD_CASES); do \
		out=$(CHECK_DIR)/$$case; netlist=$$out/netlist.v; mkdir -p $$out; \
		python3 scripts/scan_shift.py edit --netlist $(BUILD)/$(SCAN_STAGE).v --out $(CHECK_DIR)/scan_reference \
			--edits tests/cases/$$case/edits.txt --output $$netlist || exit 1; \
		chain=$$(awk '!/^#/ && NF { print $$2; exit }' tests/cases/$$case/edits.txt); \
		( $(SCAN_SHIFT_RUN) ) > $$out/check.log 2>&1; status=$$?; \
		grep -E "^FAIL" $$out/check.log; \
		if [ $$status -ne 0 ] && grep -q "^FAIL  chain $$chain " $$out/check.log; then \
			echo "check-scan-shift-fails: $$case refused at chain $$chain, as it must be"; \
		else \
			echo "check-scan-shift-fails: $$case was not refused at chain $$chain, see $$out/check.log"; exit 1; \
		fi; \
	done

# Control outputs after reset, on the RTL and on netlists
RESET_X_NETLISTS ?= $(BUILD)/1_synth.v $(BUILD)/3_2_scan_stitch.v
check-reset-x: cell-models
	scripts/sim_check.sh $(CHECK_DIR)/reset_x/rtl.log reset_x -- $(CHECK_RTL_SIM) reset_x_tb \
		$(RTL_FILES) $(SRAM_MODEL) $(ICG_MODEL) scripts/reset_x_tb.sv
	@for netlist in $(RESET_X_NETLISTS); do \
		echo "check-reset-x: $$netlist"; \
		scripts/sim_check.sh $(CHECK_DIR)/reset_x/$$(basename $$netlist .v).log reset_x -- \
			$(CHECK_GATE_SIM) reset_x_tb $(CELL_MODELS) $(SRAM_MODEL) $$netlist scripts/reset_x_tb.sv || exit 1; \
	done

# A unit copied with a register's reset taken out must give an unknown output.
RESET_X_CASE = tests/cases/reset_x_bad
check-reset-x-fails:
	@mkdir -p $(CHECK_DIR)/reset_x_bad
	@files="$(RTL_FILES)"; \
	for patch in $(RESET_X_CASE)/*.patch; do \
		unit=$(RTL_DIR)/$$(basename $$patch .patch).sv; \
		patch -s -o $$(realpath $(CHECK_DIR))/reset_x_bad/$$(basename $$unit) $$unit $$patch || exit 1; \
		files=$$(echo " $$files " | sed "s| $$unit | $(CHECK_DIR)/reset_x_bad/$$(basename $$unit) |"); \
	done; \
	scripts/sim_check.sh $(CHECK_DIR)/reset_x_bad/rtl.log reset_x -- $(CHECK_RTL_SIM) reset_x_tb \
		$$files $(SRAM_MODEL) $(ICG_MODEL) scripts/reset_x_tb.sv; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL reset_x: .* unknown samples" $(CHECK_DIR)/reset_x_bad/rtl.log; then \
		echo "check-reset-x-fails: the unit without its reset was refused, as it must be"; \
	else \
		echo "check-reset-x-fails: the unit without its reset was not refused"; exit 1; \
	fi

# Placed utilization against the floorplan's 46%, and the SLVT share
PLACED_STAGE ?= 3_4_detail_place
FIGURES_RUN = python3 scripts/placed_figures.py --floorplan $(CHECK_FLOORPLAN) \
	$(addprefix --lef ,$(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef $(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeregfile_128x64.lef)
check-placed-figures:
	$(FIGURES_RUN) --placed $(BUILD)/$(PLACED_STAGE).def

# The placed DEF with every RVT cell made SLVT, and a starting target the
# floorplan was not sized for, must both fail.
check-placed-figures-fails:
	@mkdir -p $(CHECK_DIR)/placed_bad
	@sed -f tests/cases/slvt_swapped/to_slvt.sed $(BUILD)/$(PLACED_STAGE).def > $(CHECK_DIR)/placed_bad/slvt.def
	@$(FIGURES_RUN) --placed $(CHECK_DIR)/placed_bad/slvt.def > $(CHECK_DIR)/placed_bad/slvt.log 2>&1; \
	status=$$?; tail -1 $(CHECK_DIR)/placed_bad/slvt.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL placed_figures: SLVT" $(CHECK_DIR)/placed_bad/slvt.log; then \
		echo "check-placed-figures-fails: the SLVT-swapped DEF was refused, as it must be"; \
	else \
		echo "check-placed-figures-fails: the SLVT-swapped DEF was not refused"; exit 1; \
	fi
	@$(FIGURES_RUN) --placed $(BUILD)/$(PLACED_STAGE).def --target 40 --pending /dev/null \
		> $(CHECK_DIR)/placed_bad/target.log 2>&1; \
	status=$$?; tail -1 $(CHECK_DIR)/placed_bad/target.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL placed_figures: floorplan sized at" $(CHECK_DIR)/placed_bad/target.log; then \
		echo "check-placed-figures-fails: a 40% target was refused, as it must be"; \
	else \
		echo "check-placed-figures-fails: a 40% target was not refused"; exit 1; \
	fi

# Mutants of the replay and hold logic, each run through the whole bench
REPLAY_MUTANT_RUNS ?= tools/bench_runs.sh
REPLAY_MUTANT_DIR ?= $(CHECK_DIR)/replay_mutants
REPLAY_MUTANT_JOBS ?= 6
REPLAY_MUTANTS = python3 scripts/replay_mutants.py --runner "$(REPLAY_MUTANT_RUNS)" --design design.json \
	--jobs $(REPLAY_MUTANT_JOBS)
replay-mutants:
	$(REPLAY_MUTANTS) --out $(REPLAY_MUTANT_DIR)

# A mutation whose text is missing must stop the script, and one that
# changes nothing must survive.
REPLAY_MUTANT_CASES = tests/cases/replay_mutants_bad
replay-mutants-fails:
	@mkdir -p $(REPLAY_MUTANT_DIR)_bad
	@$(REPLAY_MUTANTS) --out $(REPLAY_MUTANT_DIR)_bad --list $(REPLAY_MUTANT_CASES)/missing.json \
		> $(REPLAY_MUTANT_DIR)_bad/missing.log 2>&1; status=$$?; tail -1 $(REPLAY_MUTANT_DIR)_bad/missing.log; \
	if [ $$status -eq 2 ] && grep -q "^ERROR replay_mutants: mutant .* not found" $(REPLAY_MUTANT_DIR)_bad/missing.log; then \
		echo "replay-mutants-fails: the missing text stopped the script, as it must"; \
	else \
		echo "replay-mutants-fails: the missing text did not stop the script"; exit 1; \
	fi
	@$(REPLAY_MUTANTS) --out $(REPLAY_MUTANT_DIR)_bad --list $(REPLAY_MUTANT_CASES)/no_change.json \
		> $(REPLAY_MUTANT_DIR)_bad/no_change.log 2>&1; status=$$?; tail -1 $(REPLAY_MUTANT_DIR)_bad/no_change.log; \
	if [ $$status -eq 1 ] && grep -q "^replay_mutants: 1/1 .*: SURVIVED" $(REPLAY_MUTANT_DIR)_bad/no_change.log; then \
		echo "replay-mutants-fails: the mutant that changes nothing survived, as it must"; \
	else \
		echo "replay-mutants-fails: the mutant that changes nothing was not reported as a survivor"; exit 1; \
	fi

# The hazard run of the testbench, outside the sign-off bench's twelve. The
# bad input is the RTL without the term that keeps the hold pointer off a
# head that the scanner wakes.
HAZARD_DESIGN ?= design.json
HAZARD_DIR ?= $(CHECK_DIR)/hazard
HAZARD_FIX = && !(wake_go && (scan_slot == hold_ptr))
hazard-run:
	@mkdir -p $(HAZARD_DIR)
	python3 scripts/bench_subset.py $(HAZARD_DESIGN) $(HAZARD_DIR)/design.json --run hazard
	$(REPLAY_MUTANT_RUNS) $(HAZARD_DIR)/design.json $(HAZARD_DIR)/runs 1
	@cat $(HAZARD_DIR)/runs/verdicts.txt
	@grep -qx "hazard PASS" $(HAZARD_DIR)/runs/verdicts.txt

hazard-run-fails:
	@mkdir -p $(HAZARD_DIR)_bad
	python3 scripts/bench_subset.py $(HAZARD_DESIGN) $(HAZARD_DIR)_bad/design.json --run hazard \
		--swap $(RTL_DIR)/rtp_defer.sv $(HAZARD_DIR)_bad/rtp_defer.sv --cut "$(HAZARD_FIX)"
	$(REPLAY_MUTANT_RUNS) $(HAZARD_DIR)_bad/design.json $(HAZARD_DIR)_bad/runs 1
	@cat $(HAZARD_DIR)_bad/runs/verdicts.txt
	@if grep -q "^hazard FAIL .*matches no pending request" $(HAZARD_DIR)_bad/runs/verdicts.txt; then \
		echo "hazard-run-fails: the RTL without the fix granted one request twice, as it must"; \
	else \
		echo "hazard-run-fails: the RTL without the fix was not refused"; exit 1; \
	fi
