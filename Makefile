SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

include tools/flow.mk

TOP = dambulla_pta
LANES = 2
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT = $(PDK_ROOT)/sky130A/libs.ref
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

BUILD = build/flow
STAMPS = $(BUILD)/stamps
SYNTH_DIR = $(BUILD)/synth
RESULTS = $(BUILD)/orfs/results/sky130hd/$(TOP)/base
REPORTS = $(BUILD)/orfs/reports/sky130hd/$(TOP)/base
CHECK_DIR = $(BUILD)/checks

SIGNOFF_CONFIG = signoff/$(TOP).toml
CONSTRAINTS = constraints/clocks.sdc constraints/interfaces.sdc constraints/layout.sdc constraints/func.sdc constraints/shift.sdc
FLOORPLAN_SCRIPTS = flow/config.mk flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
GLOBAL_PLACE_SCRIPTS = flow/scan_stitch.tcl flow/pins.tcl
DETAIL_PLACE_SCRIPTS = flow/padding.tcl flow/timing_report.tcl

.PHONY: all synth floorplan place ci ci-flow eqcheck check-floorplan check-floorplan-bad clean FORCE
all: place

# STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each stamp holds a hash of the
# inputs and is rewritten only when that hash changes.
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ echo $(2); cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# MACRO VIEWS
$(eval $(call stamp,macros,flow/macro_views.py $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/lef/$(macro).lef $(KIT)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)))
$(BUILD)/macros/.done: $(STAMPS)/macros.sha256
	python3 flow/macro_views.py $(KIT)/sky130_sram_macros $(BUILD)/macros $(SRAM_MACROS)
	touch $@

# SYNTHESIS
$(eval $(call stamp,synth,design.json $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/flow.mk))
synth: $(SYNTH_DIR)/$(TOP).v
$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.sha256 $(BUILD)/macros/.done
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),constraints/layout.sdc,$(RTL_FILES))
	cat $(SYNTH_DIR)/synth_units.tsv

# FLOORPLAN
$(eval $(call stamp,floorplan,$(SYNTH_DIR)/$(TOP).v $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS) tools/flow.mk))
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha256 $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp constraints/layout.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan

# GLOBAL PLACEMENT
$(eval $(call stamp,global_place,$(RESULTS)/2_floorplan.odb $(GLOBAL_PLACE_SCRIPTS) flow/config.mk tools/flow.mk))
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.sha256 $(RESULTS)/2_floorplan.odb
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# DETAILED PLACEMENT
$(eval $(call stamp,detail_place,$(RESULTS)/3_3_place_gp.odb $(DETAIL_PLACE_SCRIPTS) flow/config.mk tools/flow.mk))
place: $(RESULTS)/3_place.odb $(BUILD)/place/$(TOP).def
$(RESULTS)/3_place.odb: $(STAMPS)/detail_place.sha256 $(RESULTS)/3_3_place_gp.odb
	$(LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
$(BUILD)/place/$(TOP).def: $(RESULTS)/3_place.odb
	mkdir -p $(@D)
	$(call write_def,$<,$@)

# CI FLOW
# Through global placement, then the checks that the layout must pass before anything else is judged.
ci-flow: $(CHECK_DIR)/ci_flow.pass
$(CHECK_DIR)/ci_flow.pass: $(RESULTS)/3_3_place_gp.odb $(CONSTRAINTS) flow/ci_checks.tcl scripts/check_floorplan.py
	rm -f $@ && mkdir -p $(CHECK_DIR)
	for mode in layout func shift; do \
	    LAYOUT_DB=$< FLOW_CONFIG=flow/config.mk MODE_SDC=constraints/$$mode.sdc \
	        $(call layout_script,flow/ci_checks.tcl) > $(CHECK_DIR)/ci_$$mode.log 2>&1 \
	        || { tail -30 $(CHECK_DIR)/ci_$$mode.log; exit 1; }; \
	    tail -3 $(CHECK_DIR)/ci_$$mode.log; \
	done
	$(call write_def,$<,$(CHECK_DIR)/global_place.def)
	python3 scripts/check_floorplan.py --def $(CHECK_DIR)/global_place.def --config flow/config.mk \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach macro,$(SRAM_MACROS),--lef $(BUILD)/macros/$(macro).lef)
	touch $@

# FLOORPLAN CHECK
check-floorplan: $(BUILD)/place/$(TOP).def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach macro,$(SRAM_MACROS),--lef $(BUILD)/macros/$(macro).lef)

# The check must reject a floorplan with a turned macro, a pin on the wrong edge and signals on met5.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config tests/cases/floorplan_bad.mk \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	    $(foreach macro,$(SRAM_MACROS),--lef $(KIT)/sky130_sram_macros/lef/$(macro).lef)

# CI
# The sign-off groups that need no layout, the flow through global placement with its checks, the
# equivalence of its netlist, the floorplan check on a bad input, and the early sign-off of the placed DEF.
ci: ci-flow eqcheck check-floorplan-bad
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_DIR)/global_place.def

clean:
	rm -rf $(BUILD)

# EQUIVALENCE
# The last netlist of the CI flow against the RTL.
eqcheck: $(RESULTS)/3_3_place_gp.odb $(SYNTH_DIR)/$(TOP).v
	$(call equivalence,$(BUILD)/eqcheck,$<,$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach macro,$(SRAM_MACROS),$(BUILD)/macros/$(macro).lib),$(RTL_FILES))
