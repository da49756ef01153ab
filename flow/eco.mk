# Change orders on the routed database

include Makefile

BUILD_ROOT ?= build
ECO_BASE ?= $(BUILD)

# files that the synthesis of a patched copy needs beside its RTL
ECO_REPO_FILES := Makefile tools flow scripts constraints

ECO1 := $(BUILD_ROOT)/eco1
ECO2 := $(BUILD_ROOT)/eco2

.PHONY: eco-layouts eco1 eco2
.DEFAULT_GOAL := eco-layouts

eco-layouts: eco1 eco2

eco1: $(ECO1)/$(TOP)/6_final.gds $(ECO1)/$(TOP)/equiv/passed
eco2: $(ECO2)/$(TOP)/6_final.gds $(ECO2)/$(TOP)/equiv/passed

# Print how long a step took.
define timed
	@start=$$(date +%s); $(2) || exit 1; echo "eco: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Patch a copy of the sources through eco/eco.mk, then lay a copy of the
# repository around its RTL for the synthesis stage.
define eco_copy
	@mkdir -p $(1)
	$(MAKE) --no-print-directory -f eco/eco.mk $(notdir $(1)) BUILD_ROOT=$(BUILD_ROOT)
	rm -rf $(1)/repo
	mkdir -p $(1)/repo
	cp -R $(ECO_REPO_FILES) $(1)/repo/
	cp -R $(1)/src/rtl $(1)/repo/rtl
	touch $@
endef

# Synthesize the patched copy with the base's own synthesis stage.
define eco_synth
	@echo "eco: synthesis of $(1)"
	$(call timed,synthesis,$(MAKE) --no-print-directory -C $(1)/repo synth BUILD=$(abspath $(1)/$(TOP)) \
		> $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; false; })
endef

# Lay an RTL folder with the probe registers of a change around a copy of
# the repository, for the netlist edit's search by function.
define eco_probe
	@rm -rf $(1)
	@mkdir -p $(1)/repo
	cp -R $(ECO_REPO_FILES) $(1)/repo/
	cp -R $(3) $(1)/repo/rtl
	@cd $(1)/repo && GIT_CEILING_DIRECTORIES="$$(cd .. && pwd -P)" git apply --verbose $(CURDIR)/$(2)
	touch $@
endef

# Compute the netlist edit with the change's own script, and prove it.
define eco_edit
	@echo "eco: netlist edit $(1)"
	@mkdir -p $(2)/logs $(2)/reports
	$(call timed,netlist edit,python3 flow/$(1).py --start $(3)/6_final.v --new $(2)/1_synth.v $(4) \
		--out $@ --report $(2)/reports/eco_edit.txt --work $(2)/eco_work > $(2)/logs/eco_edit.log 2>&1 \
		|| { tail -20 $(2)/logs/eco_edit.log; false; })
	@grep -E "^eco: .*(found|copied|moved|added|proof)" $(2)/logs/eco_edit.log
endef

# Apply the edit on the start's routed database.
define eco_layout
	@echo "eco: layout $(1)"
	@mkdir -p $(2)/logs $(2)/reports
	$(call timed,layout,ECO_START=$(3)/6_final.odb ECO_EDIT=$(2)/eco_edit.tcl ECO_OUT=$(2) ECO_NAME=$(1) \
		BUILD=$(2) $(PNR_CMD) flow/eco.tcl > $(2)/logs/6_eco.log 2>&1 \
		|| { tail -20 $(2)/logs/6_eco.log; false; })
	@grep -E "^eco: .*(took|added|violations)|^eco (slow|fast)" $(2)/logs/6_eco.log
endef

# Merge the GDS as the base's gds target does. It follows the database,
# which the layout stage writes with the DEF: a DEF rule without a recipe
# is not seen to change in the same make.
define eco_gds
	@echo "eco: gds $(1)"
	$(call timed,gds,$(KLAYOUT_PYTHON) scripts/merge_gds.py $(2)/6_final.def $@ > $(2)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(2)/logs/6_gds.log; false; })
	@tail -1 $(2)/logs/6_gds.log
endef

# Prove the revision's final netlist equal to its patched RTL. The mark is
# written only on a pass, so a failed proof runs again.
define eco_equiv
	@echo "eco: equivalence of $(2)/6_final.v with its patched RTL"
	@rm -f $@
	$(call timed,equivalence,RTL_FILES="$(addprefix $(abspath $(1))/repo/,$(RTL_FILES))" \
		$(EQUIV_CMD) $(2)/6_final.v $(2)/stages $(2)/equiv > $(2)/logs/eco_equiv.log 2>&1 \
		|| { tail -20 $(2)/logs/eco_equiv.log; false; })
	@tail -1 $(2)/logs/eco_equiv.log
	@touch $@
endef

ECO1_FILES := $(RTL_FILES) eco/1/rtl.patch eco/eco.mk
ECO2_FILES := $(ECO1_FILES) eco/2/rtl.patch
ECO_LAYOUT_FILES := flow/eco.tcl flow/corners.tcl flow/wire_rc.tcl flow/extraction.tcl $(FUNC_SDC)

# Change 1's searches match nets on random patterns before proving them;
# 16,384 patterns rather than 2,048 leave fewer false matches to prove.
ECO1_PATTERNS ?= 16384

# lay change 1 on the base
$(ECO1)/repo/.copied: $(ECO1_FILES)
	$(call eco_copy,$(ECO1))
$(ECO1)/$(TOP)/1_synth.v: $(ECO1)/repo/.copied
	$(call eco_synth,$(ECO1))
$(ECO1)/probe/repo/.copied: $(RTL_FILES) eco/1/probe.patch
	$(call eco_probe,$(ECO1)/probe,eco/1/probe.patch,rtl)
$(ECO1)/probe/$(TOP)/1_synth.v: $(ECO1)/probe/repo/.copied
	$(call eco_synth,$(ECO1)/probe)
$(ECO1)/probe_change/repo/.copied: $(ECO1)/repo/.copied eco/1/probe.patch
	$(call eco_probe,$(ECO1)/probe_change,eco/1/probe.patch,$(ECO1)/src/rtl)
$(ECO1)/probe_change/$(TOP)/1_synth.v: $(ECO1)/probe_change/repo/.copied
	$(call eco_synth,$(ECO1)/probe_change)
$(ECO1)/$(TOP)/eco_edit.tcl: $(ECO1)/$(TOP)/1_synth.v $(ECO1)/probe/$(TOP)/1_synth.v \
		$(ECO1)/probe_change/$(TOP)/1_synth.v $(ECO_BASE)/6_final.v flow/eco1.py flow/eco_netlist.py
	$(call eco_edit,eco1,$(ECO1)/$(TOP),$(ECO_BASE),--probe $(ECO1)/probe/$(TOP)/1_synth.v \
		--probe-change $(ECO1)/probe_change/$(TOP)/1_synth.v --patterns $(ECO1_PATTERNS))
$(ECO1)/$(TOP)/6_final.odb: $(ECO1)/$(TOP)/eco_edit.tcl $(ECO_BASE)/6_final.odb $(ECO_LAYOUT_FILES)
	$(call eco_layout,eco1,$(ECO1)/$(TOP),$(ECO_BASE))
$(ECO1)/$(TOP)/6_final.def $(ECO1)/$(TOP)/6_final.v: $(ECO1)/$(TOP)/6_final.odb
$(ECO1)/$(TOP)/6_final.gds: $(ECO1)/$(TOP)/6_final.odb scripts/merge_gds.py
	$(call eco_gds,eco1,$(ECO1)/$(TOP))
$(ECO1)/$(TOP)/equiv/passed: $(ECO1)/$(TOP)/6_final.odb $(EQUIV_CMD)
	$(call eco_equiv,$(ECO1),$(ECO1)/$(TOP))

# lay change 2 on change 1's revision
$(ECO2)/repo/.copied: $(ECO2_FILES)
	$(call eco_copy,$(ECO2))
$(ECO2)/$(TOP)/1_synth.v: $(ECO2)/repo/.copied
	$(call eco_synth,$(ECO2))
$(ECO2)/$(TOP)/eco_edit.tcl: $(ECO2)/$(TOP)/1_synth.v $(ECO1)/$(TOP)/6_final.v flow/eco2.py flow/eco_netlist.py
	$(call eco_edit,eco2,$(ECO2)/$(TOP),$(ECO1)/$(TOP))
$(ECO2)/$(TOP)/6_final.odb: $(ECO2)/$(TOP)/eco_edit.tcl $(ECO1)/$(TOP)/6_final.odb $(ECO_LAYOUT_FILES)
	$(call eco_layout,eco2,$(ECO2)/$(TOP),$(ECO1)/$(TOP))
$(ECO2)/$(TOP)/6_final.def $(ECO2)/$(TOP)/6_final.v: $(ECO2)/$(TOP)/6_final.odb
$(ECO2)/$(TOP)/6_final.gds: $(ECO2)/$(TOP)/6_final.odb scripts/merge_gds.py
	$(call eco_gds,eco2,$(ECO2)/$(TOP))
$(ECO2)/$(TOP)/equiv/passed: $(ECO2)/$(TOP)/6_final.odb $(EQUIV_CMD)
	$(call eco_equiv,$(ECO2),$(ECO2)/$(TOP))

# Show that the proofs refuse a wrong revision: change 1's netlist against
# the RTL with both changes, and change 2's edit against a synthesis without
# change 2. An undecided proof counts as refused, as it would in a run.
ECO_FAILS := $(BUILD_ROOT)/eco-fails
.PHONY: eco-fails
eco-fails: $(ECO1)/$(TOP)/6_final.v $(ECO1)/$(TOP)/1_synth.v $(ECO2)/repo/.copied $(ECO2)/$(TOP)/1_synth.v
	@rm -rf $(ECO_FAILS)
	@mkdir -p $(ECO_FAILS)
	@echo "eco: change 1's netlist against the RTL with both changes"
	@if RTL_FILES="$(addprefix $(abspath $(ECO2))/repo/,$(RTL_FILES))" $(EQUIV_CMD) $(ECO1)/$(TOP)/6_final.v \
	    $(ECO2)/$(TOP)/stages $(ECO_FAILS)/equiv > $(ECO_FAILS)/equiv.log 2>&1; then \
	  echo "eco: FAIL, the proof passed"; exit 1; fi
	@grep "^equiv: FAIL" $(ECO_FAILS)/equiv.log
	@echo "eco: refused as expected"
	@echo "eco: change 2's edit against a synthesis without change 2"
	@if python3 flow/eco2.py --start $(ECO1)/$(TOP)/6_final.v --new $(ECO1)/$(TOP)/1_synth.v \
	    --out $(ECO_FAILS)/eco_edit.tcl --report $(ECO_FAILS)/eco_edit.txt --work $(ECO_FAILS)/work \
	    > $(ECO_FAILS)/edit.log 2>&1; then echo "eco: FAIL, the edit was proved"; exit 1; fi
	@grep "FAIL" $(ECO_FAILS)/edit.log
	@echo "eco: refused as expected"
