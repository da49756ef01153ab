# wurren-rtp implementation

include tools/tools.mk

TOP := rtp_top
BUILD_ROOT ?= build
BUILD ?= $(BUILD_ROOT)/$(TOP)

# Levels: the base revision, change 1 laid on its routed database and
# change 2 on change 1's. LEVEL is the one that BUILD holds.
LEVELS ?= base eco1 eco2
LEVEL ?= base

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR ?= /opt/signoff
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
# extra options for the whole sign-off run, such as --record
SIGNOFF_FLAGS ?=
# sign-off's reports and parasitics, a folder for each configuration
SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff
SIGNOFF_DIR = $(SIGNOFF_OUT)/$(basename $(notdir $(SIGNOFF_CONFIG)))
OPENROAD ?= openroad

RTL_DIR ?= rtl
RTL_FILES := $(RTL_DIR)/rtp_pkg.sv $(sort $(filter-out $(RTL_DIR)/rtp_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
FUNC_SDC := constraints/rtp_top.func.sdc
SHIFT_SDC := constraints/rtp_top.shift.sdc

# slow corner libraries, every Vt, and the SRAM view
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib

# DFFHQx4 and DFFLQx4 have no scan twin, SDF cells come in at the scan swap,
# and the x1p and xp sizes have poor pin access.
DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

SYNTH_DIR := $(BUILD)
export TOP BUILD SYNTH_DIR PLATFORM_DIR SDC_HELPER_DIR RTL_FILES FUNC_SDC SHIFT_SDC SLOW_LIBS MACRO_LIBS \
	DONT_USE_CELLS THREADS
export SYNTH_SDC := $(FUNC_SDC)

include scripts/checks.mk

.PHONY: all synth synth-units floorplan pins macros pdn scan_swap global_place scan_stitch repair place \
	picture equiv early check-floorplan check-placed check-floorplan-fails ci ci-flow signoff signoff-checks \
	signoff-run check-final model bench clean-flow

all: place

# Run one stage script and keep its log beside its database.
STAGE_DEPS := flow/setup.tcl flow/wire_rc.tcl $(FUNC_SDC)
define stage
	@mkdir -p $(BUILD)/logs
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(PNR_CMD) flow/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }; \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s"
endef

include flow/backend.mk

# synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/sync_cells.tcl
	@mkdir -p $(BUILD)/logs
	@echo "flow: synthesis"
	$(SYNTH_CMD) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	$(SYNC_LIST_CMD) > $(BUILD)/logs/1_synth_syncs.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth_syncs.log; exit 1; }
	@grep -E "^(cells|registers|area) " $(BUILD)/logs/1_synth.log

# cell count by unit, from a synthesis that keeps the units
synth-units: $(BUILD)/units/units_cells.txt
$(BUILD)/units/units_cells.txt: $(RTL_FILES) $(FUNC_SDC) tools/synth_units.tcl
	@mkdir -p $(BUILD)/logs
	@echo "flow: synthesis by unit"
	SYNTH_UNITS_DIR=$(BUILD)/units $(SYNTH_UNITS_CMD) > $(BUILD)/logs/1_synth_units.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/1_synth_units.log; exit 1; }
	@grep -E "^(cells|registers|area) " $(BUILD)/logs/1_synth_units.log

# floorplan, pins, SRAMs with taps, power grid, scan swap
floorplan: $(BUILD)/2_1_floorplan.odb
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(STAGE_DEPS)
	$(call stage,floorplan,2_1_floorplan)

pins: $(BUILD)/2_2_pins.odb
$(BUILD)/2_2_pins.odb: $(BUILD)/2_1_floorplan.odb flow/pins.tcl $(STAGE_DEPS)
	$(call stage,pins,2_2_pins)

macros: $(BUILD)/2_3_macros.odb
$(BUILD)/2_3_macros.odb: $(BUILD)/2_2_pins.odb flow/macros.tcl $(STAGE_DEPS)
	$(call stage,macros,2_3_macros)

pdn: $(BUILD)/2_4_pdn.odb
$(BUILD)/2_4_pdn.odb: $(BUILD)/2_3_macros.odb flow/pdn.tcl $(STAGE_DEPS)
	$(call stage,pdn,2_4_pdn)

scan_swap: $(BUILD)/2_5_scan_swap.odb
$(BUILD)/2_5_scan_swap.odb: $(BUILD)/2_4_pdn.odb flow/scan_swap.tcl $(STAGE_DEPS)
	$(call stage,scan_swap,2_5_scan_swap)

# global placement, scan stitch, repair, detailed placement
global_place: $(BUILD)/3_1_global_place.odb
$(BUILD)/3_1_global_place.odb: $(BUILD)/2_5_scan_swap.odb flow/global_place.tcl $(STAGE_DEPS)
	$(call stage,global_place,3_1_global_place)

scan_stitch: $(BUILD)/3_2_scan_stitch.odb
$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl $(STAGE_DEPS)
	$(call stage,scan_stitch,3_2_scan_stitch)

repair: $(BUILD)/3_3_repair.odb
$(BUILD)/3_3_repair.odb: $(BUILD)/3_2_scan_stitch.odb flow/repair.tcl $(STAGE_DEPS)
	$(call stage,repair,3_3_repair)

place: $(BUILD)/3_4_detail_place.odb
$(BUILD)/3_4_detail_place.odb: $(BUILD)/3_3_repair.odb flow/detail_place.tcl $(STAGE_DEPS)
	$(call stage,detail_place,3_4_detail_place)

# congestion and placement pictures of the placed design
picture: $(BUILD)/3_4_detail_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/picture.log; exit 1; }

# netlist after scan stitch against the RTL
EQUIV_RUN = $(EQUIV_CMD) $(BUILD)/3_2_scan_stitch.v $(BUILD)/stages $(BUILD)/equiv
equiv: $(BUILD)/3_2_scan_stitch.odb
	$(EQUIV_RUN)

# constraints and taps on the placed DEF
EARLY_RUN = signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_2_scan_stitch.def
early: $(BUILD)/3_2_scan_stitch.odb
	$(EARLY_RUN)

# floorplan and scan targets, after global placement, detailed placement and routing
CHECK_RUN = FLOORPLAN_DEF=$(CHECK_FLOORPLAN) SYNCS=$(BUILD)/1_synth_syncs.txt \
	$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
check-floorplan: $(BUILD)/3_2_scan_stitch.odb
	PLACED_DEF=$(BUILD)/3_2_scan_stitch.def $(CHECK_RUN)

check-placed: $(BUILD)/3_4_detail_place.odb
	PLACED_DEF=$(BUILD)/3_4_detail_place.def CHECK_CELLS=1 $(CHECK_RUN)

check-final: $(BUILD)/6_final.def
	PLACED_DEF=$(BUILD)/6_final.def CHECK_CELLS=1 $(CHECK_RUN)

# The check must refuse a layout whose SRAM is turned the wrong way, and a
# utilization off its target when no open item lists it.
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-fails:
	@mkdir -p $(BUILD)/logs
	@PENDING_FILE=/dev/null FLOORPLAN_DEF=$(BAD_CASE)/floorplan.def PLACED_DEF=$(BAD_CASE)/placed.def \
		SYNCS=$(BAD_CASE)/syncs.txt \
		$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_bad.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|MISS) " $(BUILD)/logs/check_floorplan_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  macro_orientation" $(BUILD)/logs/check_floorplan_bad.log \
		&& grep -q "^FAIL  utilization" $(BUILD)/logs/check_floorplan_bad.log; then \
		echo "check-floorplan-fails: the SRAM turned MX and the utilization were refused, as they must be"; \
	else \
		echo "check-floorplan-fails: the check did not refuse the SRAM turned MX and the utilization"; exit 1; \
	fi

# CI: synthesis through global placement and scan stitch, then the proof and
# the checks on that one database, which nothing rebuilds in between
ci-flow: $(BUILD)/3_2_scan_stitch.odb
	$(EQUIV_RUN)
	$(EARLY_RUN)
	PLACED_DEF=$(BUILD)/3_2_scan_stitch.def $(CHECK_RUN)
	$(MAKE) check-floorplan-fails
	$(MAKE) project-checks PLACED_STAGE=3_2_scan_stitch

# CI: the function checks of sign-off, then the flow through placement
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) hazard-run hazard-run-fails
	$(MAKE) ci-flow

# Layout and settings of each level
LAYOUT_base = $(BUILD)
LAYOUT_eco1 = $(BUILD_ROOT)/eco1/$(TOP)
LAYOUT_eco2 = $(BUILD_ROOT)/eco2/$(TOP)
SIGNOFF_CONFIG_base = $(SIGNOFF_CONFIG)
SIGNOFF_CONFIG_eco1 ?= signoff/$(TOP)_eco1.toml
SIGNOFF_CONFIG_eco2 ?= signoff/$(TOP)_eco2.toml
HANDOFF_LEVELS := base eco2
level_layout = LEVEL=$(1) BUILD=$(LAYOUT_$(1))

# A change revision keeps the base's floorplan and has no placed or scan
# stage of its own. Its checks take its final layout and patched RTL, the
# base's floorplan, and the base's placed DEF as the clock report's bad case.
level_checks = $(level_layout) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_$(1)) $(if $(filter-out base,$(1)),\
	RTL_DIR=$(BUILD_ROOT)/$(1)/src/rtl HAZARD_DESIGN=$(BUILD_ROOT)/$(1)/design.json CHECK_FLOORPLAN=$(CHECK_FLOORPLAN) \
	CLOCK_BAD_DEF=$(CLOCK_BAD_DEF) SCAN_STAGE=6_final PLACED_STAGE=6_final)

# Build a level's revision. The change scripts rebuild the databases that
# they start from, and eco/eco.mk writes the design file of the revision.
.PHONY: revision-base revision-eco1 revision-eco2
revision-base: gds
revision-eco1 revision-eco2: revision-%:
	$(MAKE) --no-print-directory -f flow/eco.mk $*
	$(MAKE) --no-print-directory -f eco/eco.mk $* BUILD_ROOT=$(BUILD_ROOT)

# Sign-off of each level in LEVELS, with its revision and views, the
# sign-off command and the project's own checks on its final layout. Each
# level and each part of it runs even when one before it fails. A level
# whose build fails is not checked, to avoid judging the files of an
# earlier build.
FINAL_CHECKS = SCAN_STAGE=6_final PLACED_STAGE=6_final RESET_X_NETLISTS="$(BUILD)/1_synth.v $(BUILD)/6_final.v"
signoff:
	@status=0; \
	for level in $(LEVELS); do \
		$(MAKE) --no-print-directory signoff-$$level || status=1; \
	done; \
	exit $$status

.PHONY: signoff-base signoff-eco1 signoff-eco2
signoff-base signoff-eco1 signoff-eco2: signoff-%:
	@echo "signoff: level $* in $(LAYOUT_$*)"
	@$(MAKE) --no-print-directory revision-$* || { echo "signoff: $* was not built, so it was not checked"; exit 1; }
	@$(MAKE) --no-print-directory signoff-checks $(call level_checks,$*) \
		|| { echo "signoff: $* FAILED, see above"; exit 1; }
	@echo "signoff: $* done, no part failed"

# Each part is a make of its own. Make runs a line that names $(MAKE) even
# under -n, and a dry run must not start the sign-off command. The change
# scripts' bad cases run without the level's overrides, which would send
# change 1's rebuild to change 2's RTL. Make passes a variable set on its
# command line both in MAKEFLAGS and in the environment of every recipe, so
# both are cleared.
LEVEL_OVERRIDES := LEVEL BUILD SIGNOFF_CONFIG RTL_DIR HAZARD_DESIGN CHECK_FLOORPLAN CLOCK_BAD_DEF SCAN_STAGE PLACED_STAGE
signoff-checks: layout-picture $(if $(filter $(LEVEL),$(HANDOFF_LEVELS)),handoff-views)
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) closure-paths || status=1; \
	$(MAKE) check-final || status=1; \
	$(MAKE) -k project-checks $(FINAL_CHECKS) || status=1; \
	$(MAKE) -k project-checks-fails clock-report-fails closure-paths-fails check-floorplan-fails || status=1; \
	$(if $(filter eco2,$(LEVEL)),env $(addprefix -u ,$(LEVEL_OVERRIDES)) MAKEFLAGS= $(MAKE) -f flow/eco.mk eco-fails BUILD=$(BUILD_ROOT)/$(TOP) LEVEL=base || status=1;) \
	exit $$status

# The folder is named here so that the clock report and the closure figures
# read this run's parasitics.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)

# hand-off views of the base and of change 2
.PHONY: handoff handoff-base handoff-eco1 handoff-eco2
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff-base handoff-eco1 handoff-eco2: handoff-%: revision-%
	@$(MAKE) --no-print-directory handoff-views $(call level_layout,$*)

model:
	$(MAKE) -C model

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench

clean-flow:
	rm -rf $(BUILD)/[123]_* $(BUILD)/logs $(BUILD)/reports $(BUILD)/equiv

# The README's picture, change 2's routed layout scaled to 800 x 400
.PHONY: readme-picture
readme-picture:
	$(MAKE) --no-print-directory layout-picture LEVEL=eco2 BUILD=$(BUILD_ROOT)/eco2/$(TOP)
	convert $(BUILD_ROOT)/eco2/$(TOP)/reports/6_final.png -resize 800x400 -colors 256 PNG8:doc/images/routed-change2.png
