# Back end: clock tree to GDS

include tools/backend_tools.mk

# fast corner libraries beside the slow ones
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))

# layouts of every Vt for the GDS merge
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The SRAM has no layout in the kit, so it stays an empty cell.
EMPTY_CELLS := fakeregfile_128x64

# clocks that the tree measurement must find
CLOCK_PORTS := clk ref_clk

export FAST_LIBS TECH_LEF CELL_LEFS CELL_GDS LAYER_MAP EMPTY_CELLS CLOCK_PORTS

.PHONY: cts route finish gds handoff-views layout-picture clock-report clock-report-fails

cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/3_4_detail_place.odb flow/cts.tcl flow/corners.tcl flow/wire_rc.tcl $(FUNC_SDC)
	$(call stage,cts,4_cts)

route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb flow/route.tcl flow/corners.tcl flow/wire_rc.tcl $(FUNC_SDC)
	$(call stage,route,5_route)

# The final DEF is written with the database. A change revision's database
# is laid by its own script, so the rule is left out for it. Otherwise make
# would run the whole flow into the revision's folder.
finish: $(BUILD)/6_final.odb
ifeq ($(LEVEL),base)
$(BUILD)/6_final.odb: $(BUILD)/5_route.odb flow/finish.tcl
	$(call stage,finish,6_final)
endif
$(BUILD)/6_final.def: $(BUILD)/6_final.odb

# The GDS follows the database too: the DEF's rule has no recipe, so make
# does not see the DEF change in the make that writes the database, and an
# earlier layout's GDS would stay.
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/6_final.def scripts/merge_gds.py
	@echo "flow: gds"
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) scripts/merge_gds.py $(BUILD)/6_final.def $@ > $(BUILD)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/6_gds.log; exit 1; }; \
	tail -1 $(BUILD)/logs/6_gds.log; \
	echo "flow: gds took $$(( $$(date +%s) - start )) s"

# Hand-off views: a timing model for each corner, each in a session of its
# own, and the LEF, SPEF, netlists, GDS and constraints beside them.
HANDOFF := $(BUILD)/handoff
define handoff_corner
	@mkdir -p $(BUILD)/logs
	@echo "flow: handoff $(1)"
	@start=$$(date +%s); \
	HANDOFF_CORNER=$(1) $(PNR_CMD) flow/handoff.tcl > $(BUILD)/logs/7_handoff_$(1).log 2>&1 \
		|| { tail -20 $(BUILD)/logs/7_handoff_$(1).log; exit 1; }; \
	echo "flow: handoff $(1) took $$(( $$(date +%s) - start )) s"
endef

# The models leave out the outside driving cell, which would otherwise be
# counted into every arc.
$(HANDOFF)/views.sdc: $(FUNC_SDC)
	@mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/$(TOP)_SS.lib: $(BUILD)/6_final.odb $(HANDOFF)/views.sdc flow/handoff.tcl
	$(call handoff_corner,SS)

# The other corners read the slow session's SPEF.
$(HANDOFF)/$(TOP)_TT.lib $(HANDOFF)/$(TOP)_FF.lib: $(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_SS.lib
	$(call handoff_corner,$*)

handoff-views: $(HANDOFF)/$(TOP)_SS.lib $(HANDOFF)/$(TOP)_TT.lib $(HANDOFF)/$(TOP)_FF.lib $(BUILD)/6_final.gds
	cp $(BUILD)/6_final.gds $(HANDOFF)/$(TOP).gds
	cp $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF)/
	@ls $(HANDOFF)

layout-picture: $(BUILD)/reports/6_final.png
$(BUILD)/reports/6_final.png: $(BUILD)/6_final.def scripts/layout_picture.tcl
	@mkdir -p $(BUILD)/reports
	@rm -f $@
	@echo "flow: picture"
	@start=$$(date +%s); \
	LAYOUT_DEF=$(BUILD)/6_final.def LAYOUT_PNG=$@ $(LAYOUT_VIEW_CMD) scripts/layout_picture.tcl \
		> $(BUILD)/logs/6_picture.log 2>&1; \
	grep -q "^layout_picture: wrote" $(BUILD)/logs/6_picture.log && test -s $@ \
		|| { tail -20 $(BUILD)/logs/6_picture.log; exit 1; }; \
	echo "flow: picture took $$(( $$(date +%s) - start )) s"

# skew and insertion delay of each clock on the routed design
# The measurement takes sign-off's parasitics of the layout where they exist.
CLOCK_SPEF ?= $(SIGNOFF_DIR)/parasitics/SS.spef
clock-report: $(BUILD)/6_final.def
	@echo "flow: clock report"
	@start=$$(date +%s); \
	CLOCK_DEF=$(BUILD)/6_final.def CLOCK_REPORT=$(BUILD)/reports/6_clocks.txt CLOCK_SPEF=$(CLOCK_SPEF) \
		$(PNR_CMD) scripts/clock_report.tcl > $(BUILD)/logs/6_clocks.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/6_clocks.log; exit 1; }; \
	cat $(BUILD)/reports/6_clocks.txt; \
	echo "flow: clock report took $$(( $$(date +%s) - start )) s"

# The measurement must refuse the placed design, whose clocks have no tree.
CLOCK_BAD_DEF ?= $(BUILD)/3_4_detail_place.def
clock-report-fails: $(CLOCK_BAD_DEF)
	@CLOCK_DEF=$(CLOCK_BAD_DEF) CLOCK_REPORT=$(BUILD)/reports/clocks_bad.txt \
		$(PNR_CMD) scripts/clock_report.tcl > $(BUILD)/logs/clocks_bad.log 2>&1; \
	status=$$?; grep "^clock_report:" $(BUILD)/logs/clocks_bad.log | tail -3; \
	if [ $$status -ne 0 ] && grep -q "^clock_report: FAIL" $(BUILD)/logs/clocks_bad.log; then \
		echo "clock-report-fails: the placed design was refused, as it must be"; \
	else \
		echo "clock-report-fails: the placed design was not refused"; exit 1; \
	fi

# Closure figures of the routed layout with sign-off's parasitics: the
# loops and worst setup paths at SS, the worst hold paths and the hold
# buffers at FF in both modes, the SRAM clock pins at every corner. The
# parasitics are those of the last sign-off run (its parasitics folder).
CLOSURE_DB ?= $(BUILD)/6_final.odb
CLOSURE_SPEF ?= $(SIGNOFF_DIR)/parasitics
CLOSURE_OUT ?= $(BUILD)/reports/closure
.PHONY: closure-paths closure-paths-fails
closure-paths:
	@mkdir -p $(CLOSURE_OUT) $(BUILD)/logs
	@for run in func:SS func:TT func:FF shift:FF; do \
		mode=$${run%%:*}; corner=$${run##*:}; \
		echo "flow: closure paths $$mode $$corner"; \
		CORNER=$$corner MODE=$$mode DB=$(CLOSURE_DB) SPEF=$(CLOSURE_SPEF)/$$corner.spef \
			OUT=$(CLOSURE_OUT)/$${mode}_$$corner.txt \
			$(PNR_CMD) scripts/closure_paths.tcl > $(BUILD)/logs/closure_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(BUILD)/logs/closure_$${mode}_$$corner.log; exit 1; }; \
	done

# The script must refuse a database without parasitics for it.
closure-paths-fails:
	@CORNER=SS MODE=func DB=$(CLOSURE_DB) SPEF=$(BUILD)/no.spef OUT=$(BUILD)/reports/closure_bad.txt \
		$(PNR_CMD) scripts/closure_paths.tcl > $(BUILD)/logs/closure_bad.log 2>&1; \
	status=$$?; grep "^closure_paths:" $(BUILD)/logs/closure_bad.log | tail -2; \
	if [ $$status -ne 0 ] && grep -q "^closure_paths: FAIL" $(BUILD)/logs/closure_bad.log; then \
		echo "closure-paths-fails: the missing parasitics were refused, as they must be"; \
	else \
		echo "closure-paths-fails: the missing parasitics were not refused"; exit 1; \
	fi

# The flow's wire estimates on the routed layout against sign-off's
# parasitics of it, and the layer values fitted to those. The flow's own
# extraction is compared too where the route stage left it.
RC_DB ?= $(BUILD)/6_final.odb
RC_SPEF ?= $(SIGNOFF_DIR)/parasitics/SS.spef
RC_SETTINGS ?= flow/wire_rc.tcl
RC_OUT ?= $(BUILD)/reports/rc
RC_RUN = RC_DB=$(RC_DB) RC_SETTINGS=$(RC_SETTINGS) $(PNR_CMD) scripts/rc_correlate.tcl
.PHONY: rc-correlate rc-correlate-fails
rc-correlate: $(RC_DB)
	@mkdir -p $(RC_OUT) $(BUILD)/logs
	@echo "flow: wire correlation"
	@start=$$(date +%s); \
	RC_SPEF=$(RC_SPEF) RC_OUT=$(RC_OUT) RC_FLOW_SPEF=$(wildcard $(BUILD)/5_route.spef) \
		$(RC_RUN) > $(BUILD)/logs/rc_correlate.log 2>&1 || { tail -20 $(BUILD)/logs/rc_correlate.log; exit 1; }; \
	grep -B1 -A4 "^source  *mean" $(RC_OUT)/rc_correlate.txt; \
	echo "flow: wire correlation took $$(( $$(date +%s) - start )) s"

# The script must refuse a missing SPEF, one cut off after 20,000 nets
# and a layer without wires.
RC_BAD := $(RC_OUT)/bad
rc-correlate-fails: $(RC_DB)
	@mkdir -p $(RC_BAD) $(BUILD)/logs
	@awk '/^\*D_NET/ { nets++ } nets <= 20000' $(RC_SPEF) > $(RC_BAD)/cut_off.spef
	@status=0; \
	for case in "missing:$(BUILD)/no.spef:M2 M3 M4 M5 M6 M7:does not exist" \
	    "cut_off:$(RC_BAD)/cut_off.spef:M2 M3 M4 M5 M6 M7:drivers have no parasitics" \
	    "empty_layer:$(RC_SPEF):M2 M3 M4 M5 M6 M7 M8:no routed wire on M8"; do \
		name=$${case%%:*}; rest=$${case#*:}; spef=$${rest%%:*}; rest=$${rest#*:}; \
		layers=$${rest%%:*}; message=$${rest#*:}; \
		RC_SPEF=$$spef RC_LAYERS="$$layers" RC_OUT=$(RC_BAD)/$$name $(RC_RUN) \
			> $(BUILD)/logs/rc_correlate_$$name.log 2>&1; \
		result=$$?; grep "FAIL" $(BUILD)/logs/rc_correlate_$$name.log; \
		if [ $$result -ne 0 ] && grep -q "FAIL.*$$message" $(BUILD)/logs/rc_correlate_$$name.log; then \
			echo "rc-correlate-fails: $$name was refused, as it must be"; \
		else \
			echo "rc-correlate-fails: $$name was not refused, see $(BUILD)/logs/rc_correlate_$$name.log"; status=1; \
		fi; \
	done; \
	exit $$status
