SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

include tools/flow.mk
include tools/sim.mk
include tools/verify.mk
include tools/presence.mk
include tools/eco.mk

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
GLOBAL_PLACE_SCRIPTS = flow/spare_cells.tcl flow/scan_stitch.tcl flow/pins.tcl
DETAIL_PLACE_SCRIPTS = flow/padding.tcl flow/read_back_spares.tcl flow/timing_report.tcl
CTS_SCRIPTS = flow/tie_padding.tcl flow/post_cts.tcl flow/scan_order.tcl flow/clock_buffers.tcl flow/clock_tree_sizing.tcl
GLOBAL_ROUTE_SCRIPTS = flow/global_route.tcl flow/antennas.tcl flow/clock_buffers.tcl flow/clock_tree_balance.tcl
VIEWS = $(BUILD)/views

.PHONY: all synth floorplan place cts route finish views picture signoff checks ci ci-flow equivalence check-floorplan \
    check-floorplan-bad clean FORCE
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

# CLOCK TREE
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb $(CONSTRAINTS) $(CTS_SCRIPTS) flow/config.mk tools/flow.mk))
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256 $(RESULTS)/3_place.odb
	$(LAYOUT_FLOW) do-4_1_cts do-4_cts

# GLOBAL ROUTE
$(eval $(call stamp,global_route,$(RESULTS)/4_cts.odb $(GLOBAL_ROUTE_SCRIPTS) flow/config.mk tools/flow.mk))
$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.sha256 $(RESULTS)/4_cts.odb
	$(LAYOUT_FLOW) do-5_1_grt

# DETAILED ROUTE AND FILL CELLS
$(eval $(call stamp,detail_route,$(RESULTS)/5_1_grt.odb flow/port_register_eco.tcl flow/clock_buffers.tcl flow/config.mk tools/flow.mk))
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/detail_route.sha256 $(RESULTS)/5_1_grt.odb
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE AND GDS
$(eval $(call stamp,finish,$(RESULTS)/5_route.odb flow/config.mk tools/flow.mk))
finish: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/finish.sha256 $(RESULTS)/5_route.odb
	$(LAYOUT_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# The final database is written with the GDS.
$(RESULTS)/6_final.odb: $(RESULTS)/6_final.gds ;

# HAND-OFF VIEWS
# GDS, abstract, netlist, the constraints as read, and Liberty, SPEF and timing for each corner, each
# corner in a session of its own so that no view takes another corner's delays.
$(eval $(call stamp,views,$(RESULTS)/6_final.gds $(CONSTRAINTS) flow/views.tcl flow/final_timing.tcl tools/flow.mk))
views: $(VIEWS)/.done
$(VIEWS)/.done: $(STAMPS)/views.sha256 $(RESULTS)/6_final.gds
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(TOP).v
	$(call write_def,$(RESULTS)/6_final.odb,$(VIEWS)/$(TOP).def) > $(VIEWS)/write_def.log 2>&1
	for corner in slow typical fast; do \
	    LAYOUT_DB=$(RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) \
	        $(call layout_script,flow/views.tcl) > $(VIEWS)/views_$$corner.log 2>&1 \
	        || { tail -30 $(VIEWS)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    for corner in slow fast; do \
	        TIMING_MODE=$$mode LAYOUT_DB=$(RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) \
	            $(call layout_script,flow/final_timing.tcl) > $(VIEWS)/timing_$${mode}_$$corner.log 2>&1 \
	            || { tail -30 $(VIEWS)/timing_$${mode}_$$corner.log; exit 1; }; \
	        echo "$$mode $$corner:" $$(grep -h "^worst slack\|^tns" $(VIEWS)/timing_$${mode}_$$corner.rpt); \
	    done; \
	done
	touch $@

# PICTURE
picture: doc/layout.png
doc/layout.png: $(VIEWS)/.done flow/picture.tcl
	PICTURE_DEF=$(VIEWS)/$(TOP).def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
	    > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }

# LAYOUT CHECKS
# Each reads the final layout and fails when it cannot run.
CHECK_LEFS = --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach macro,$(SRAM_MACROS),--lef $(BUILD)/macros/$(macro).lef)
KIT_LEFS = --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    $(foreach macro,$(SRAM_MACROS),--lef $(KIT)/sky130_sram_macros/lef/$(macro).lef)
SCAN_REPORT = $(BUILD)/orfs/logs/sky130hd/$(TOP)/base/3_1_place_gp_skip_io.log
SRAM_MODELS = $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/verilog/$(macro).v)
.PHONY: check-layout check-port-skew check-momentum check-scan-shift check-spares
checks: check-layout check-port-skew check-momentum check-scan-shift check-spares

# The tree, repair, taps and spare cells add up to 6 points to the planned 46%.
check-layout: $(VIEWS)/.done
	python3 scripts/check_floorplan.py --routed --utilization 49 --tolerance 3 --def $(VIEWS)/$(TOP).def \
	    --config flow/config.mk $(CHECK_LEFS)

check-port-skew: $(VIEWS)/.done
	mkdir -p $(CHECK_DIR)
	for corner in slow fast; do \
	    LAYOUT_DB=$(RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) \
	        $(call layout_script,scripts/check_port_skew.tcl) > $(CHECK_DIR)/port_skew_$$corner.log 2>&1 \
	        || { tail -5 $(CHECK_DIR)/port_skew_$$corner.log; exit 1; }; \
	    grep "^pass\|^FAIL" $(CHECK_DIR)/port_skew_$$corner.log; \
	done

check-momentum: $(VIEWS)/.done
	mkdir -p $(CHECK_DIR)
	LAYOUT_DB=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) $(call layout_script,scripts/check_momentum_slack.tcl) \
	    > $(CHECK_DIR)/momentum.log 2>&1 || { tail -12 $(CHECK_DIR)/momentum.log; exit 1; }
	tail -1 $(CHECK_DIR)/momentum.log

# The stitching report is written by the global placement stage.
$(SCAN_REPORT): $(RESULTS)/3_3_place_gp.odb ;

# Chain lengths come from the stitching report, one line a chain.
$(CHECK_DIR)/chain_lengths.args: $(SCAN_REPORT)
	mkdir -p $(@D)
	sed -n 's/.*chain \([0-9]\): \([0-9]*\) flops.*/+length\1=\2/p' $< > $@
	test $$(wc -l < $@) -eq 9

check-scan-shift: $(VIEWS)/.done $(CHECK_DIR)/chain_lengths.args tests/scan_shift_tb.sv
	$(call scan_shift,$(VIEWS)/$(TOP).v,$(SRAM_MODELS),$$(cat $(CHECK_DIR)/chain_lengths.args)) \
	    > $(CHECK_DIR)/scan_shift.log 2>&1 || { grep -v "Reading\|Writing" $(CHECK_DIR)/scan_shift.log | tail -20; exit 1; }
	grep "^chain\|scan shift" $(CHECK_DIR)/scan_shift.log

check-spares: $(VIEWS)/.done
	python3 scripts/check_spares.py --def $(VIEWS)/$(TOP).def --config flow/config.mk $(CHECK_LEFS)

# CLOCK AND HOLD REPORT
# The core clock tree by level, gate and leaf, and the hold buffers by class, on the final layout at ss and ff.
# It holds the tree to the release 1.1 targets (700 buffers, nine levels, 1,500 hold buffers, 2.5 ns mean
# insertion at ss) and fails while one is missed, so it is not yet among the checks.
.PHONY: clock-report
clock-report: $(VIEWS)/.done
	mkdir -p $(CHECK_DIR)
	status=0; \
	for corner in slow fast; do \
	    LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_SPEF=$(VIEWS)/$(TOP)_$$corner.spef VIEW_CORNER=$$corner \
	        $(call layout_script,scripts/clock_report.tcl) > $(CHECK_DIR)/clock_report_$$corner.log 2>&1 || status=1; \
	    grep "^pass\|^FAIL" $(CHECK_DIR)/clock_report_$$corner.log || status=1; \
	done; \
	exit $$status

# The clock network's power on the workload split by part of the core tree: gated and ungated, leaves and upper
# levels, the spare flops' leaves and the gates. It reads the per-instance power of a sign-off run of the same
# layout, by default that of make signoff; give another run's folder as POWER_RUN.
POWER_RUN ?= build/signoff/$(TOP)
.PHONY: clock-power
clock-power: $(VIEWS)/.done
	mkdir -p $(CHECK_DIR)
	LAYOUT_DB=$(RESULTS)/6_final.odb TREE_PARTS=$(CHECK_DIR)/clock_tree_parts.tsv \
	    $(call layout_script,scripts/clock_tree_parts.tcl) > $(CHECK_DIR)/clock_tree_parts.log 2>&1
	python3 scripts/clock_tree_power.py $(CHECK_DIR)/clock_tree_parts.tsv $(POWER_RUN)/power/instances.tsv \
	    $(POWER_RUN)/report.json > $(CHECK_DIR)/clock_power.txt || { cat $(CHECK_DIR)/clock_power.txt; exit 1; }
	cat $(CHECK_DIR)/clock_power.txt

# HOLD MARGIN
# Hold slack of every endpoint in func mode on the global-route estimate, on which the flow repairs hold last,
# against the final layout's extraction, at each corner, and the difference by class of path. HOLD_BUILD takes
# the databases, SRAM views and views' SPEF of another build folder, and HOLD_SIGNOFF_RUN the SPEF of a
# sign-off run in place of the views'. The corners run side by side in one thread each.
HOLD_BUILD ?= build
HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)
HOLD_SIGNOFF_RUN ?=
HOLD_DIR ?= $(CHECK_DIR)/hold_margin
HOLD_RESULTS = $(HOLD_BUILD)/flow/orfs/results/sky130hd/$(TOP)/base
HOLD_CORNERS = slow typical fast
signoff_corner_slow = ss_100C_1v60
signoff_corner_typical = tt_025C_1v80
signoff_corner_fast = ff_n40C_1v95
hold_spef = $(if $(HOLD_SIGNOFF_RUN),$(HOLD_SIGNOFF_RUN)/parasitics/$(signoff_corner_$(1)).spef,$(HOLD_BUILD)/flow/views/$(TOP)_$(1).spef)
.PHONY: hold-margin check-hold-margin-bad check-hold-endpoints-bad

hold-margin: $(HOLD_RESULTS)/5_1_grt.odb $(HOLD_RESULTS)/6_final.odb $(HOLD_BUILD)/flow/macros/.done \
    $(foreach corner,$(HOLD_CORNERS),$(call hold_spef,$(corner)))
	rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	$(MAKE) --no-print-directory -j 3 $(foreach corner,$(HOLD_CORNERS),$(HOLD_DIR)/hold_$(corner).tsv)
	python3 scripts/hold_margin.py --margin $(HOLD_MARGIN) $(foreach corner,$(HOLD_CORNERS),--$(corner) $(HOLD_DIR)/hold_$(corner).tsv) \
	    > $(HOLD_DIR)/summary.txt || { cat $(HOLD_DIR)/summary.txt; exit 1; }
	cat $(HOLD_DIR)/summary.txt

$(HOLD_DIR)/hold_%.tsv: FORCE
	VIEW_CORNER=$* SRAM_VIEWS=$(HOLD_BUILD)/flow/macros LAYOUT_DB=$(HOLD_RESULTS)/5_1_grt.odb \
	HOLD_ESTIMATE=$(HOLD_DIR)/estimate_$*.tsv HOLD_CELLS=$(HOLD_DIR)/cells_$*.tsv \
	    $(call layout_script_threads,scripts/hold_margin.tcl,1) > $(HOLD_DIR)/estimate_$*.log 2>&1 \
	    || { tail -20 $(HOLD_DIR)/estimate_$*.log; exit 1; }
	VIEW_CORNER=$* SRAM_VIEWS=$(HOLD_BUILD)/flow/macros LAYOUT_DB=$(HOLD_RESULTS)/6_final.odb \
	LAYOUT_SPEF=$(call hold_spef,$*) HOLD_ESTIMATE=$(HOLD_DIR)/estimate_$*.tsv HOLD_CELLS=$(HOLD_DIR)/cells_$*.tsv \
	HOLD_TABLE=$@ $(call layout_script_threads,scripts/hold_margin.tcl,1) > $(HOLD_DIR)/extracted_$*.log 2>&1 \
	    || { tail -40 $(HOLD_DIR)/extracted_$*.log; exit 1; }
	grep "^Endpoints matched\|^Cells other than" $(HOLD_DIR)/extracted_$*.log | sed "s/^/$*: /"

# The views' SPEF is written with the views.
$(VIEWS)/$(TOP)_%.spef: $(VIEWS)/.done ;

# BAD INPUTS
# Each check must reject its bad case: wires and a cell in the keep-out, a late port register and a slow
# momentum address, a chain length off by one, spare groups that are short, gated, unchained or missing, a
# spare flop behind a functional clock gate, spare gates that are tied high, folded away or clock nothing, and
# hold tables that do not parse or lack a class, a corner or an endpoint.
.PHONY: check-layout-bad check-timing-bad check-port-offset-bad check-scan-shift-bad check-spares-bad checks-bad
checks-bad: check-floorplan-bad check-layout-bad check-timing-bad check-port-offset-bad check-scan-shift-bad check-spares-bad \
    check-hold-margin-bad check-hold-endpoints-bad

check-layout-bad:
	! python3 scripts/check_floorplan.py --routed --def tests/cases/layout_bad.def --config tests/cases/floorplan_bad.mk $(KIT_LEFS)

check-timing-bad: $(VIEWS)/.done
	mkdir -p $(CHECK_DIR)
	LAYOUT_DB=$(RESULTS)/6_final.odb BAD_DB=$(CHECK_DIR)/timing_bad.odb $(call layout_script,tests/cases/timing_bad.tcl) \
	    > $(CHECK_DIR)/timing_bad.log 2>&1
	! LAYOUT_DB=$(CHECK_DIR)/timing_bad.odb VIEW_CORNER=slow VIEWS_DIR=$(VIEWS) \
	    $(call layout_script,scripts/check_port_skew.tcl) > $(CHECK_DIR)/port_skew_bad.log 2>&1
	grep "^FAIL" $(CHECK_DIR)/port_skew_bad.log
	! LAYOUT_DB=$(CHECK_DIR)/timing_bad.odb VIEWS_DIR=$(VIEWS) \
	    $(call layout_script,scripts/check_momentum_slack.tcl) > $(CHECK_DIR)/momentum_bad.log 2>&1
	grep "^FAIL" $(CHECK_DIR)/momentum_bad.log

# Port registers that move late together stay near their own mean but leave the registers' mean, and an SRAM
# clock pin behind three more buffers leaves its window.
check-port-offset-bad: $(VIEWS)/.done
	mkdir -p $(CHECK_DIR)
	LAYOUT_DB=$(RESULTS)/6_final.odb BAD_DB=$(CHECK_DIR)/port_group_late.odb \
	    $(call layout_script,tests/cases/port_group_late.tcl) > $(CHECK_DIR)/port_group_late.log 2>&1
	! LAYOUT_DB=$(CHECK_DIR)/port_group_late.odb VIEW_CORNER=slow VIEWS_DIR=$(VIEWS) \
	    $(call layout_script,scripts/check_port_skew.tcl) > $(CHECK_DIR)/port_offset_bad.log 2>&1
	grep "^FAIL  clk_core at slow: mean over" $(CHECK_DIR)/port_offset_bad.log
	grep "^FAIL  SRAM clock pins at slow" $(CHECK_DIR)/port_offset_bad.log

check-scan-shift-bad: $(VIEWS)/.done
	mkdir -p $(CHECK_DIR)
	! $(call scan_shift,$(VIEWS)/$(TOP).v,$(SRAM_MODELS),$$(cat tests/cases/chain_lengths_bad.args)) \
	    > $(CHECK_DIR)/scan_shift_bad.log 2>&1
	grep -m 3 "chain 3" $(CHECK_DIR)/scan_shift_bad.log

check-spares-bad:
	mkdir -p $(CHECK_DIR)
	! python3 scripts/check_spares.py --def tests/cases/spares_bad.def --config tests/cases/floorplan_bad.mk $(KIT_LEFS) \
	    > $(CHECK_DIR)/spares_bad.log 2>&1
	grep "^FAIL  no spare flop behind a functional clock gate (1 found: spare_9_9_flop behind u_gate " $(CHECK_DIR)/spares_bad.log
	grep "^FAIL  .* spare gates, each with GATE on .*spare_gate_3_1 GATE on spare_gate_3_1_high" $(CHECK_DIR)/spares_bad.log
	grep "^FAIL  every spare gate clocks a spare flop (1 clock none: spare_gate_3_1)" $(CHECK_DIR)/spares_bad.log

# The hold summary must reject a table with a line that does not parse, a class without endpoints and a missing
# corner, and take the same table once the bad line is gone.
HOLD_BAD = $(CHECK_DIR)/hold_margin_bad
check-hold-margin-bad:
	rm -rf $(HOLD_BAD) && mkdir -p $(HOLD_BAD)
	grep -v "not a slack" tests/cases/hold_margin_bad.tsv > $(HOLD_BAD)/clean.tsv
	grep -v "scan_data" $(HOLD_BAD)/clean.tsv > $(HOLD_BAD)/no_scan_data.tsv
	! python3 scripts/hold_margin.py --margin 0.10 --slow $(HOLD_BAD)/clean.tsv --typical tests/cases/hold_margin_bad.tsv \
	    --fast $(HOLD_BAD)/clean.tsv > $(HOLD_BAD)/unparsed.log
	grep "^FAIL  typical: .* line 6 does not parse" $(HOLD_BAD)/unparsed.log
	! python3 scripts/hold_margin.py --margin 0.10 --slow $(HOLD_BAD)/clean.tsv --typical $(HOLD_BAD)/clean.tsv \
	    --fast $(HOLD_BAD)/no_scan_data.tsv > $(HOLD_BAD)/no_class.log
	grep "^FAIL  fast: no scan_data endpoints" $(HOLD_BAD)/no_class.log
	! python3 scripts/hold_margin.py --margin 0.10 --slow $(HOLD_BAD)/clean.tsv --typical $(HOLD_BAD)/clean.tsv \
	    --fast $(HOLD_BAD)/absent.tsv > $(HOLD_BAD)/missing.log
	grep "^FAIL  fast: .*absent.tsv" $(HOLD_BAD)/missing.log
	python3 scripts/hold_margin.py --margin 0.10 --slow $(HOLD_BAD)/clean.tsv --typical $(HOLD_BAD)/clean.tsv \
	    --fast $(HOLD_BAD)/clean.tsv > $(HOLD_BAD)/clean.log

# The comparison must stop when an endpoint of the final layout has no estimate: here one taken out of the table.
check-hold-endpoints-bad: $(HOLD_RESULTS)/5_1_grt.odb $(HOLD_RESULTS)/6_final.odb $(HOLD_BUILD)/flow/macros/.done \
    $(call hold_spef,fast)
	rm -rf $(HOLD_BAD)/endpoints && mkdir -p $(HOLD_BAD)/endpoints
	VIEW_CORNER=fast SRAM_VIEWS=$(HOLD_BUILD)/flow/macros LAYOUT_DB=$(HOLD_RESULTS)/5_1_grt.odb \
	HOLD_ESTIMATE=$(HOLD_BAD)/endpoints/estimate.tsv HOLD_CELLS=$(HOLD_BAD)/endpoints/cells.tsv \
	    $(call layout_script_threads,scripts/hold_margin.tcl,1) > $(HOLD_BAD)/endpoints/estimate.log 2>&1
	sed -i 1d $(HOLD_BAD)/endpoints/estimate.tsv
	! VIEW_CORNER=fast SRAM_VIEWS=$(HOLD_BUILD)/flow/macros LAYOUT_DB=$(HOLD_RESULTS)/6_final.odb \
	LAYOUT_SPEF=$(call hold_spef,fast) HOLD_ESTIMATE=$(HOLD_BAD)/endpoints/estimate.tsv \
	HOLD_CELLS=$(HOLD_BAD)/endpoints/cells.tsv HOLD_TABLE=$(HOLD_BAD)/endpoints/hold.tsv \
	    $(call layout_script_threads,scripts/hold_margin.tcl,1) > $(HOLD_BAD)/endpoints/extracted.log 2>&1
	grep "extracted only: \|FLW-0971" $(HOLD_BAD)/endpoints/extracted.log

# RESPIN LAYOUT
# The respin is a metal-only change on the base's final database. Spare cells found by query take the
# saturation and the station enable, only their nets are routed again, and the flow's last steps write the
# final database, DEF, netlist and GDS.
RESPIN_FLOW = build/respin/flow
RESPIN_ECO = $(RESPIN_FLOW)/eco
RESPIN_WORK = $(RESPIN_FLOW)/orfs
RESPIN_RESULTS = $(RESPIN_WORK)/results/sky130hd/$(TOP)/respin
RESPIN_VIEWS = $(RESPIN_FLOW)/views
RESPIN_CHECKS = $(RESPIN_FLOW)/checks
RESPIN_SIGNOFF_CONFIG = signoff/$(TOP)_respin.toml
SLOW_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
.PHONY: respin respin-checks respin-checks-bad respin-equivalence check-respin-xor check-respin-spares check-respin-edges \
    check-respin-edges-bad \
    check-respin-momentum

$(eval $(call stamp,respin,$(RESULTS)/6_final.odb scripts/eco_nets.py flow/eco.tcl flow/eco_spares.tcl flow/global_route.tcl tools/eco.mk))
respin: $(RESPIN_RESULTS)/6_final.gds
$(RESPIN_RESULTS)/6_final.gds: $(STAMPS)/respin.sha256 $(RESULTS)/6_final.gds
	rm -rf $(RESPIN_WORK) $(RESPIN_ECO) && mkdir -p $(RESPIN_ECO) $(RESPIN_RESULTS)
	python3 scripts/eco_nets.py --netlist $(RESULTS)/6_final.v --liberty $(SLOW_LIB) --tcl $(RESPIN_ECO)/names.tcl \
	    > $(RESPIN_ECO)/names.log || { tail -5 $(RESPIN_ECO)/names.log; exit 1; }
	BASE_DB=$(RESULTS)/6_final.odb ECO_NAMES=$(RESPIN_ECO)/names.tcl ECO_REPORT=$(RESPIN_ECO)/spares.tsv \
	ECO_DRC_REPORT=$(RESPIN_ECO)/route_drc.rpt ECO_ANTENNA_REPORT=$(RESPIN_ECO)/antennas.rpt \
	ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" RESPIN_DB=$(RESPIN_RESULTS)/6_1_fill.odb \
	    $(call layout_script,flow/eco.tcl) > $(RESPIN_ECO)/eco.log 2>&1 || { tail -20 $(RESPIN_ECO)/eco.log; exit 1; }
	grep "FLW-0965\|Number of violations\|ANT-0002" $(RESPIN_ECO)/eco.log | tail -3
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(RESPIN_RESULTS)/
	$(LAYOUT_FLOW) WORK_HOME=$(RESPIN_WORK) FLOW_VARIANT=respin do-6_final.sdc do-6_report do-gds \
	    > $(RESPIN_ECO)/finish.log 2>&1 || { tail -20 $(RESPIN_ECO)/finish.log; exit 1; }

# The final database is written with the GDS.
$(RESPIN_RESULTS)/6_final.odb: $(RESPIN_RESULTS)/6_final.gds ;

# RESPIN VIEWS
views: $(RESPIN_VIEWS)/.done
$(RESPIN_VIEWS)/.done: $(RESPIN_RESULTS)/6_final.gds $(CONSTRAINTS) flow/views.tcl flow/final_timing.tcl
	rm -rf $(RESPIN_VIEWS) && mkdir -p $(RESPIN_VIEWS)
	cp $(RESPIN_RESULTS)/6_final.gds $(RESPIN_VIEWS)/$(TOP).gds
	cp $(RESPIN_RESULTS)/6_final.v $(RESPIN_VIEWS)/$(TOP).v
	$(call write_def,$(RESPIN_RESULTS)/6_final.odb,$(RESPIN_VIEWS)/$(TOP).def) > $(RESPIN_VIEWS)/write_def.log 2>&1
	for corner in slow typical fast; do \
	    LAYOUT_DB=$(RESPIN_RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEWS_DIR=$(RESPIN_VIEWS) \
	        $(call layout_script,flow/views.tcl) > $(RESPIN_VIEWS)/views_$$corner.log 2>&1 \
	        || { tail -30 $(RESPIN_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    for corner in slow fast; do \
	        TIMING_MODE=$$mode LAYOUT_DB=$(RESPIN_RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEWS_DIR=$(RESPIN_VIEWS) \
	            $(call layout_script,flow/final_timing.tcl) > $(RESPIN_VIEWS)/timing_$${mode}_$$corner.log 2>&1 \
	            || { tail -30 $(RESPIN_VIEWS)/timing_$${mode}_$$corner.log; exit 1; }; \
	        echo "respin $$mode $$corner:" $$(grep -h "^worst slack\|^tns" $(RESPIN_VIEWS)/timing_$${mode}_$$corner.rpt); \
	    done; \
	done
	touch $@

# RESPIN CHECKS
# The layer XOR, the spare count of each change, the momentum address reserve, the edges on the changes' nets
# and the station enable under a port reset, then the base's own layout, port skew, scan shift, spare group and
# four-state checks on the respin.
respin-checks: check-respin-xor check-respin-spares check-respin-momentum check-respin-edges check-station-reset
	mkdir -p $(RESPIN_CHECKS)
	python3 scripts/check_floorplan.py --routed --utilization 49 --tolerance 3 --def $(RESPIN_VIEWS)/$(TOP).def \
	    --config flow/config.mk $(CHECK_LEFS)
	for corner in slow fast; do \
	    LAYOUT_DB=$(RESPIN_RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEWS_DIR=$(RESPIN_VIEWS) \
	        $(call layout_script,scripts/check_port_skew.tcl) > $(RESPIN_CHECKS)/port_skew_$$corner.log 2>&1 \
	        || { tail -5 $(RESPIN_CHECKS)/port_skew_$$corner.log; exit 1; }; \
	    grep "^pass\|^FAIL" $(RESPIN_CHECKS)/port_skew_$$corner.log; \
	done
	$(call scan_shift,$(RESPIN_VIEWS)/$(TOP).v,$(SRAM_MODELS),$$(cat $(CHECK_DIR)/chain_lengths.args)) \
	    > $(RESPIN_CHECKS)/scan_shift.log 2>&1 || { grep -v "Reading\|Writing" $(RESPIN_CHECKS)/scan_shift.log | tail -20; exit 1; }
	grep "^chain\|scan shift" $(RESPIN_CHECKS)/scan_shift.log
	python3 scripts/check_spares.py --opened --def $(RESPIN_VIEWS)/$(TOP).def --config flow/config.mk $(CHECK_LEFS)
	$(call xprop_netlist,$(RESPIN_VIEWS)/$(TOP).v,tests/xprop_tb.sv) > $(RESPIN_CHECKS)/xprop.log 2>&1 \
	    || { tail -20 $(RESPIN_CHECKS)/xprop.log; exit 1; }
	grep "XPROP" $(RESPIN_CHECKS)/xprop.log
respin-checks: $(RESPIN_VIEWS)/.done $(VIEWS)/.done $(CHECK_DIR)/chain_lengths.args tests/scan_shift_tb.sv

# Four workers of two threads each took about four minutes for the whole die.
check-respin-xor: $(RESPIN_VIEWS)/.done $(VIEWS)/.done
	mkdir -p $(RESPIN_CHECKS)
	$(PYTHON_EXE) scripts/layer_xor.py --workers 4 --threads 2 $(VIEWS)/$(TOP).gds $(RESPIN_VIEWS)/$(TOP).gds \
	    > $(RESPIN_CHECKS)/layer_xor.log 2>&1 || { cat $(RESPIN_CHECKS)/layer_xor.log; exit 1; }
	grep -v "^pass" $(RESPIN_CHECKS)/layer_xor.log

check-respin-spares: $(RESPIN_VIEWS)/.done $(VIEWS)/.done
	python3 scripts/check_respin_spares.py --base $(VIEWS)/$(TOP).def --respin $(RESPIN_VIEWS)/$(TOP).def

check-respin-momentum: $(RESPIN_VIEWS)/.done
	mkdir -p $(RESPIN_CHECKS)
	LAYOUT_DB=$(RESPIN_RESULTS)/6_final.odb VIEWS_DIR=$(RESPIN_VIEWS) $(call layout_script,scripts/check_momentum_slack.tcl) \
	    > $(RESPIN_CHECKS)/momentum.log 2>&1 || { tail -12 $(RESPIN_CHECKS)/momentum.log; exit 1; }
	tail -1 $(RESPIN_CHECKS)/momentum.log

# Every pin on a net of the two changes within 0.5 ns at ss, on the views' extraction.
check-respin-edges: $(RESPIN_VIEWS)/.done
	mkdir -p $(RESPIN_CHECKS)
	LAYOUT_DB=$(RESPIN_RESULTS)/6_final.odb VIEWS_DIR=$(RESPIN_VIEWS) VIEW_CORNER=slow CUT_REPORT=$(RESPIN_ECO)/spares.tsv \
	    $(call layout_script,scripts/seed_cut_paths.tcl) > $(RESPIN_CHECKS)/edges.log 2>&1 \
	    || { grep "^FAIL\|Error\|^worst" $(RESPIN_CHECKS)/edges.log | head -20; exit 1; }
	grep "^worst edge" $(RESPIN_CHECKS)/edges.log

# The same check must fail on the respin's own layout with the limit lowered to 0.45 ns.
check-respin-edges-bad: $(RESPIN_VIEWS)/.done
	mkdir -p $(RESPIN_CHECKS)
	! LAYOUT_DB=$(RESPIN_RESULTS)/6_final.odb VIEWS_DIR=$(RESPIN_VIEWS) VIEW_CORNER=slow CUT_REPORT=$(RESPIN_ECO)/spares.tsv \
	    EDGE_LIMIT=0.45 $(call layout_script,scripts/seed_cut_paths.tcl) > $(RESPIN_CHECKS)/edges_bad.log 2>&1
	grep "pins over 0.45 ns" $(RESPIN_CHECKS)/edges_bad.log

# STATION ENABLE UNDER A PORT RESET
# The register port is reset at points across writes to STATION_ENABLE, with clk_reg at four phases to clk_core.
# The bench finds the opened gate and the four flops by the names that the ECO recorded. Give another build's
# netlist and ECO record as STATION_NETLIST and STATION_SPARES; the logs stay in this build.
STATION_NETLIST = $(RESPIN_VIEWS)/$(TOP).v
STATION_SPARES = $(RESPIN_ECO)/spares.tsv
STATION_CHECKS = $(RESPIN_CHECKS)/station_reset
STATION_PHASES = 0 7.3 19.1 33.7
.PHONY: check-station-reset check-station-reset-bad

$(RESPIN_VIEWS)/$(TOP).v $(RESPIN_ECO)/spares.tsv: $(RESPIN_VIEWS)/.done ;

$(STATION_CHECKS)/station_cells.svh: $(STATION_SPARES)
	mkdir -p $(@D)
	awk -F '\t' '$$1 == "station_enable" && $$2 == "clock_gate" { print "`define STATION_GATE dut." $$3 } \
	    $$1 == "station_enable" && $$2 ~ /^disable_flop_[0-3]$$/ { print "`define STATION_FLOP_" substr($$2, 14) " dut." $$3 }' \
	    $< > $@
	test $$(wc -l < $@) -eq 5

check-station-reset: $(STATION_NETLIST) $(STATION_CHECKS)/station_cells.svh tests/station_reset_tb.sv
	for phase in $(STATION_PHASES); do \
	    $(call station_reset,$(STATION_NETLIST),$(SRAM_MODELS),$(STATION_CHECKS),+phase_ns=$$phase) \
	        > $(STATION_CHECKS)/phase_$$phase.log 2>&1 || { grep -v "warning" $(STATION_CHECKS)/phase_$$phase.log | tail -30; exit 1; }; \
	    grep -A 6 "^station reset:" $(STATION_CHECKS)/phase_$$phase.log; \
	done

# The bench must reject a netlist whose station gate opens on the port's request register instead of the core's
# access start.
check-station-reset-bad: $(STATION_NETLIST) $(STATION_CHECKS)/station_cells.svh tests/station_reset_tb.sv
	python3 tests/cases/station_gate_bad.py $(STATION_NETLIST) $(STATION_CHECKS)/station_gate_bad.v
	! $(call station_reset,$(STATION_CHECKS)/station_gate_bad.v,$(SRAM_MODELS),$(STATION_CHECKS),+phase_ns=7.3) \
	    > $(STATION_CHECKS)/bad.log 2>&1
	grep -m 2 "in the latch's open phase" $(STATION_CHECKS)/bad.log
	grep -m 2 "after [0-9]* pulses" $(STATION_CHECKS)/bad.log
	rm $(STATION_CHECKS)/station_gate_bad.v

# RESPIN BAD INPUTS
# The XOR must reject a changed li1 shape, a missing layer, a missing GDS and a GDS with metal alone; the
# spare count a change of 31 spares, a resized spare and a spare gate opened by its tie cell that no change
# claims; the momentum check a slow address on the respin; the station enable's reset bench a gate opened by the
# port's request register.
respin-checks-bad: $(RESPIN_VIEWS)/.done check-station-reset-bad check-respin-edges-bad
	mkdir -p $(RESPIN_CHECKS)/bad
	$(PYTHON_EXE) tests/cases/layer_xor_bad.py $(RESPIN_CHECKS)/bad
	for respin in li1_moved layer_missing absent; do \
	    ! $(PYTHON_EXE) scripts/layer_xor.py --workers 1 --threads 1 $(RESPIN_CHECKS)/bad/base.gds \
	        $(RESPIN_CHECKS)/bad/$$respin.gds > $(RESPIN_CHECKS)/bad/xor_$$respin.log 2>&1; \
	    grep -m 2 "^FAIL" $(RESPIN_CHECKS)/bad/xor_$$respin.log; \
	done
	! $(PYTHON_EXE) scripts/layer_xor.py --workers 1 --threads 1 $(RESPIN_CHECKS)/bad/metal_only.gds \
	    $(RESPIN_CHECKS)/bad/metal_only.gds > $(RESPIN_CHECKS)/bad/xor_metal_only.log 2>&1
	grep "^FAIL" $(RESPIN_CHECKS)/bad/xor_metal_only.log
	python3 tests/cases/respin_spares_bad.py $(RESPIN_CHECKS)/bad
	! python3 scripts/check_respin_spares.py --base $(RESPIN_CHECKS)/bad/spares_base.def \
	    --respin $(RESPIN_CHECKS)/bad/spares_respin.def > $(RESPIN_CHECKS)/bad/spares.log 2>&1
	grep "^FAIL  change 1: .*, limit 30," $(RESPIN_CHECKS)/bad/spares.log
	grep "^FAIL  spare_3_0_inv is sky130_fd_sc_hd__inv_2 in the respin" $(RESPIN_CHECKS)/bad/spares.log
	! python3 scripts/check_respin_spares.py --base $(RESPIN_CHECKS)/bad/gated_base.def \
	    --respin $(RESPIN_CHECKS)/bad/tie_high_respin.def > $(RESPIN_CHECKS)/bad/spares_tie_high.log 2>&1
	grep "^FAIL  spare_gate_1_0 opened by no change" $(RESPIN_CHECKS)/bad/spares_tie_high.log
	grep "^FAIL  spare_gate_1_0_tie drives GATE of spare_gate_1_0 high" $(RESPIN_CHECKS)/bad/spares_tie_high.log
	LAYOUT_DB=$(RESPIN_RESULTS)/6_final.odb BAD_DB=$(RESPIN_CHECKS)/bad/timing_bad.odb \
	    $(call layout_script,tests/cases/timing_bad.tcl) > $(RESPIN_CHECKS)/bad/timing_bad.log 2>&1
	! LAYOUT_DB=$(RESPIN_CHECKS)/bad/timing_bad.odb VIEWS_DIR=$(RESPIN_VIEWS) \
	    $(call layout_script,scripts/check_momentum_slack.tcl) > $(RESPIN_CHECKS)/bad/momentum.log 2>&1
	grep -m 3 "^FAIL" $(RESPIN_CHECKS)/bad/momentum.log

# RESPIN EQUIVALENCE
# The respin's final netlist against the patched RTL, with the patched synthesis's stages as hints. The four
# spare flops that the ECO took for station_disable are listed with the bits they hold, so that the checker
# can pair them by name.
RESPIN_SYNTH_DIR = build/respin/synth
RESPIN_EQUIV_LIBS = $(SLOW_LIB) $(foreach macro,$(SRAM_MACROS),$(BUILD)/macros/$(macro).lib)
RESPIN_EQUIV_NAMES = $(RESPIN_FLOW)/equivalence_names.txt
.PHONY: respin-equivalence-bad
respin-equivalence respin-equivalence-bad: SYNTH_DIR = $(RESPIN_SYNTH_DIR)

$(RESPIN_EQUIV_NAMES): $(RESPIN_RESULTS)/6_final.gds
	awk -F'\t' '$$1 == "station_enable" && sub(/^disable_flop_/, "", $$2) { print $$3, "u_control_page/station_disable[" $$2 "]" }' \
	    $(RESPIN_ECO)/spares.tsv > $@
	test $$(wc -l < $@) -eq 4

respin-equivalence: $(RESPIN_RESULTS)/6_final.gds $(RESPIN_SYNTH_DIR)/$(TOP).v $(RESPIN_EQUIV_NAMES)
	test -n "$(RESPIN_RTL_FILES)"
	$(call equivalence,$(RESPIN_FLOW)/equivalence,$(RESPIN_RESULTS)/6_final.odb,$(RESPIN_EQUIV_LIBS),$(RESPIN_RTL_FILES),RESPIN_EQUIV_KEYS,$(RESPIN_EQUIV_NAMES))

# The same proof must find a difference where station 1's read-back mux has its two data inputs swapped.
RESPIN_BAD_MUX = $(shell awk -F'\t' '$$1 == "station_enable" && $$2 == "read_mux_1" { print $$3 }' $(RESPIN_ECO)/spares.tsv)
respin-equivalence-bad: $(RESPIN_RESULTS)/6_final.gds $(RESPIN_SYNTH_DIR)/$(TOP).v $(RESPIN_EQUIV_NAMES)
	test -n "$(RESPIN_RTL_FILES)" -a -n "$(RESPIN_BAD_MUX)"
	$(call equivalence_bad,$(RESPIN_FLOW)/equivalence_bad,$(RESPIN_RESULTS)/6_final.odb,$(RESPIN_EQUIV_LIBS),$(RESPIN_RTL_FILES),RESPIN_EQUIV_KEYS,$(RESPIN_EQUIV_NAMES),$(RESPIN_BAD_MUX) A0 A1)

# THIRD STEPPING LAYOUT
# The third stepping is a metal-only change on the respin's final database. Spare cells found by query take the
# seed quality cut, only its nets are routed, and every other net keeps the respin's wiring.
STEPPING3_FLOW = build/stepping3/flow
STEPPING3_ECO = $(STEPPING3_FLOW)/eco
STEPPING3_WORK = $(STEPPING3_FLOW)/orfs
STEPPING3_RESULTS = $(STEPPING3_WORK)/results/sky130hd/$(TOP)/stepping3
STEPPING3_VIEWS = $(STEPPING3_FLOW)/views
STEPPING3_CHECKS = $(STEPPING3_FLOW)/checks
STEPPING3_SYNTH_DIR = build/stepping3/synth
STEPPING3_SIGNOFF_CONFIG = signoff/$(TOP)_stepping3.toml
.PHONY: stepping3 stepping3-plan stepping3-checks stepping3-checks-bad stepping3-equivalence stepping3-equivalence-bad \
    check-stepping3-xor check-stepping3-spares check-stepping3-routing check-stepping3-momentum check-seed-cut-reset

# The nets of the change in the respin's final netlist, measured on its routed database with its extraction
stepping3-plan: $(RESPIN_VIEWS)/.done
	mkdir -p $(STEPPING3_FLOW)/plan
	python3 scripts/seed_cut_nets.py --netlist $(RESPIN_VIEWS)/$(TOP).v --liberty $(SLOW_LIB) \
	    --tcl $(STEPPING3_FLOW)/plan/names.tcl > $(STEPPING3_FLOW)/plan/names.log || { tail -5 $(STEPPING3_FLOW)/plan/names.log; exit 1; }
	for corner in slow fast; do \
	    LAYOUT_DB=$(RESPIN_RESULTS)/6_final.odb VIEWS_DIR=$(RESPIN_VIEWS) VIEW_CORNER=$$corner CUT_NAMES=$(STEPPING3_FLOW)/plan/names.tcl \
	        $(call layout_script,scripts/seed_cut_paths.tcl) > $(STEPPING3_FLOW)/plan/paths_$$corner.log 2>&1 \
	        || { tail -20 $(STEPPING3_FLOW)/plan/paths_$$corner.log; exit 1; }; \
	    sed -n '/^net\t/,$$p' $(STEPPING3_FLOW)/plan/paths_$$corner.log | cut -f 1,3-6; \
	done

$(eval $(call stamp,stepping3,$(RESPIN_RESULTS)/6_final.odb scripts/eco_nets.py scripts/seed_cut_nets.py flow/eco_spares.tcl \
    flow/seed_cut_eco.tcl flow/global_route.tcl tools/eco.mk))
stepping3: $(STEPPING3_RESULTS)/6_final.gds
$(STEPPING3_RESULTS)/6_final.gds: $(STAMPS)/stepping3.sha256 $(RESPIN_RESULTS)/6_final.gds
	rm -rf $(STEPPING3_WORK) $(STEPPING3_ECO) && mkdir -p $(STEPPING3_ECO) $(STEPPING3_RESULTS)
	python3 scripts/seed_cut_nets.py --netlist $(RESPIN_RESULTS)/6_final.v --liberty $(SLOW_LIB) --tcl $(STEPPING3_ECO)/names.tcl \
	    > $(STEPPING3_ECO)/names.log || { tail -5 $(STEPPING3_ECO)/names.log; exit 1; }
	RESPIN_DB=$(RESPIN_RESULTS)/6_final.odb ECO_NAMES=$(STEPPING3_ECO)/names.tcl ECO_REPORT=$(STEPPING3_ECO)/spares.tsv \
	ECO_DRC_REPORT=$(STEPPING3_ECO)/route_drc.rpt ECO_ANTENNA_REPORT=$(STEPPING3_ECO)/antennas.rpt \
	ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" STEPPING_DB=$(STEPPING3_RESULTS)/6_1_fill.odb \
	    $(call layout_script,flow/seed_cut_eco.tcl) > $(STEPPING3_ECO)/eco.log 2>&1 || { tail -20 $(STEPPING3_ECO)/eco.log; exit 1; }
	grep "FLW-098[12]\|FLW-0965\|Number of violations\|ANT-0002" $(STEPPING3_ECO)/eco.log | tail -4
	cp $(RESPIN_RESULTS)/5_route.sdc $(RESPIN_RESULTS)/6_1_fill.sdc $(STEPPING3_RESULTS)/
	$(LAYOUT_FLOW) WORK_HOME=$(STEPPING3_WORK) FLOW_VARIANT=stepping3 do-6_final.sdc do-6_report do-gds \
	    > $(STEPPING3_ECO)/finish.log 2>&1 || { tail -20 $(STEPPING3_ECO)/finish.log; exit 1; }

# The final database is written with the GDS.
$(STEPPING3_RESULTS)/6_final.odb: $(STEPPING3_RESULTS)/6_final.gds ;

# THIRD STEPPING NETLIST FOR SIGN-OFF
# The respin's synthesized netlist with the seed cut added as gates. A fresh synthesis of the patched RTL
# restructures the lanes' fit logic, and sign-off's proof of the layout against it left 144 registers undecided
# (run r22); against this netlist the fit logic is the one the layout was built from.
STEPPING3_SIGNOFF_NETLIST = build/stepping3/netlist/$(TOP).v
$(STEPPING3_SIGNOFF_NETLIST): $(RESPIN_SYNTH_DIR)/$(TOP).v scripts/seed_cut_netlist.py scripts/seed_cut_nets.py scripts/eco_nets.py
	mkdir -p $(@D)
	python3 scripts/seed_cut_netlist.py --netlist $(RESPIN_SYNTH_DIR)/$(TOP).v --liberty $(SLOW_LIB) --output $@ \
	    > $(@D)/netlist.log || { tail -5 $(@D)/netlist.log; exit 1; }
	tail -3 $(@D)/netlist.log

# THIRD STEPPING VIEWS
views: $(STEPPING3_VIEWS)/.done
$(STEPPING3_VIEWS)/.done: $(STEPPING3_RESULTS)/6_final.gds $(CONSTRAINTS) flow/views.tcl flow/final_timing.tcl
	rm -rf $(STEPPING3_VIEWS) && mkdir -p $(STEPPING3_VIEWS)
	cp $(STEPPING3_RESULTS)/6_final.gds $(STEPPING3_VIEWS)/$(TOP).gds
	cp $(STEPPING3_RESULTS)/6_final.v $(STEPPING3_VIEWS)/$(TOP).v
	$(call write_def,$(STEPPING3_RESULTS)/6_final.odb,$(STEPPING3_VIEWS)/$(TOP).def) > $(STEPPING3_VIEWS)/write_def.log 2>&1
	for corner in slow typical fast; do \
	    LAYOUT_DB=$(STEPPING3_RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEWS_DIR=$(STEPPING3_VIEWS) \
	        $(call layout_script,flow/views.tcl) > $(STEPPING3_VIEWS)/views_$$corner.log 2>&1 \
	        || { tail -30 $(STEPPING3_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    for corner in slow fast; do \
	        TIMING_MODE=$$mode LAYOUT_DB=$(STEPPING3_RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEWS_DIR=$(STEPPING3_VIEWS) \
	            $(call layout_script,flow/final_timing.tcl) > $(STEPPING3_VIEWS)/timing_$${mode}_$$corner.log 2>&1 \
	            || { tail -30 $(STEPPING3_VIEWS)/timing_$${mode}_$$corner.log; exit 1; }; \
	        echo "stepping3 $$mode $$corner:" $$(grep -h "^worst slack\|^tns" $(STEPPING3_VIEWS)/timing_$${mode}_$$corner.rpt); \
	    done; \
	done
	touch $@

# THIRD STEPPING CHECKS
# The layer XOR against the base, the spare count of each change, the nets routed anew, the momentum address
# reserve, the new nets' slack and edges, the register-port reset across writes of both registers, then the
# base's own layout, port skew, scan shift, spare group and four-state checks.
stepping3-checks: check-stepping3-xor check-stepping3-spares check-stepping3-routing check-stepping3-momentum check-seed-cut-reset
	mkdir -p $(STEPPING3_CHECKS)
	for corner in slow fast; do \
	    LAYOUT_DB=$(STEPPING3_RESULTS)/6_final.odb VIEWS_DIR=$(STEPPING3_VIEWS) VIEW_CORNER=$$corner CUT_NAMES=$(STEPPING3_ECO)/names.tcl \
	        CUT_REPORT=$(STEPPING3_ECO)/spares.tsv $(call layout_script,scripts/seed_cut_paths.tcl) \
	        > $(STEPPING3_CHECKS)/paths_$$corner.log 2>&1 || { tail -20 $(STEPPING3_CHECKS)/paths_$$corner.log; exit 1; }; \
	    grep "^FAIL\|^worst edge\|^slack through" $(STEPPING3_CHECKS)/paths_$$corner.log; \
	done
	python3 scripts/check_floorplan.py --routed --utilization 49 --tolerance 3 --def $(STEPPING3_VIEWS)/$(TOP).def \
	    --config flow/config.mk $(CHECK_LEFS)
	for corner in slow fast; do \
	    LAYOUT_DB=$(STEPPING3_RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEWS_DIR=$(STEPPING3_VIEWS) \
	        $(call layout_script,scripts/check_port_skew.tcl) > $(STEPPING3_CHECKS)/port_skew_$$corner.log 2>&1 \
	        || { tail -5 $(STEPPING3_CHECKS)/port_skew_$$corner.log; exit 1; }; \
	    grep "^pass\|^FAIL" $(STEPPING3_CHECKS)/port_skew_$$corner.log; \
	done
	$(call scan_shift,$(STEPPING3_VIEWS)/$(TOP).v,$(SRAM_MODELS),$$(cat $(CHECK_DIR)/chain_lengths.args)) \
	    > $(STEPPING3_CHECKS)/scan_shift.log 2>&1 || { grep -v "Reading\|Writing" $(STEPPING3_CHECKS)/scan_shift.log | tail -20; exit 1; }
	grep "^chain\|scan shift" $(STEPPING3_CHECKS)/scan_shift.log
	python3 scripts/check_spares.py --opened --def $(STEPPING3_VIEWS)/$(TOP).def --config flow/config.mk $(CHECK_LEFS)
	$(call xprop_netlist,$(STEPPING3_VIEWS)/$(TOP).v,tests/xprop_tb.sv) > $(STEPPING3_CHECKS)/xprop.log 2>&1 \
	    || { tail -20 $(STEPPING3_CHECKS)/xprop.log; exit 1; }
	grep "XPROP" $(STEPPING3_CHECKS)/xprop.log
stepping3-checks: $(STEPPING3_VIEWS)/.done $(RESPIN_VIEWS)/.done $(VIEWS)/.done $(CHECK_DIR)/chain_lengths.args tests/scan_shift_tb.sv

check-stepping3-xor: $(STEPPING3_VIEWS)/.done $(VIEWS)/.done
	mkdir -p $(STEPPING3_CHECKS)
	$(PYTHON_EXE) scripts/layer_xor.py --workers 4 --threads 2 $(VIEWS)/$(TOP).gds $(STEPPING3_VIEWS)/$(TOP).gds \
	    > $(STEPPING3_CHECKS)/layer_xor.log 2>&1 || { cat $(STEPPING3_CHECKS)/layer_xor.log; exit 1; }
	grep -v "^pass" $(STEPPING3_CHECKS)/layer_xor.log

check-stepping3-spares: $(STEPPING3_VIEWS)/.done $(RESPIN_VIEWS)/.done $(VIEWS)/.done
	python3 scripts/check_respin_spares.py --base $(VIEWS)/$(TOP).def --respin $(RESPIN_VIEWS)/$(TOP).def \
	    --stepping $(STEPPING3_VIEWS)/$(TOP).def

EARLIER_NETS = --earlier eco_station_ --earlier eco_curvature_ --earlier eco_momentum_
check-stepping3-routing: $(STEPPING3_VIEWS)/.done $(RESPIN_VIEWS)/.done
	python3 scripts/check_routing.py --before $(RESPIN_VIEWS)/$(TOP).def --after $(STEPPING3_VIEWS)/$(TOP).def $(EARLIER_NETS)

check-stepping3-momentum: $(STEPPING3_VIEWS)/.done
	mkdir -p $(STEPPING3_CHECKS)
	LAYOUT_DB=$(STEPPING3_RESULTS)/6_final.odb VIEWS_DIR=$(STEPPING3_VIEWS) $(call layout_script,scripts/check_momentum_slack.tcl) \
	    > $(STEPPING3_CHECKS)/momentum.log 2>&1 || { tail -12 $(STEPPING3_CHECKS)/momentum.log; exit 1; }
	tail -1 $(STEPPING3_CHECKS)/momentum.log

# REGISTER-PORT RESET ACROSS WRITES OF BOTH REGISTERS
# The same bench on the third stepping's netlist, with the cut's gate and flop from its ECO record and the
# station cells from the respin's. The cases run for STATION_ENABLE writes and again for SEED_CUT writes, and
# each register must keep its value across the other's writes.
CUT_CHECKS = $(STEPPING3_CHECKS)/station_reset
$(STEPPING3_VIEWS)/$(TOP).v $(STEPPING3_ECO)/spares.tsv: $(STEPPING3_VIEWS)/.done ;

$(CUT_CHECKS)/station_cells.svh: $(STEPPING3_ECO)/spares.tsv $(RESPIN_ECO)/spares.tsv
	mkdir -p $(@D)
	awk -F '\t' '$$1 == "station_enable" && $$2 == "clock_gate" { print "`define STATION_GATE dut." $$3 } \
	    $$1 == "station_enable" && $$2 ~ /^disable_flop_[0-3]$$/ { print "`define STATION_FLOP_" substr($$2, 14) " dut." $$3 } \
	    $$1 == "seed_cut" && $$2 == "clock_gate" { print "`define CUT_GATE dut." $$3 } \
	    $$1 == "seed_cut" && $$2 == "cut_flop" { print "`define CUT_FLOP dut." $$3 }' \
	    $(RESPIN_ECO)/spares.tsv $(STEPPING3_ECO)/spares.tsv > $@
	test $$(wc -l < $@) -eq 7

check-seed-cut-reset: $(STEPPING3_VIEWS)/$(TOP).v $(CUT_CHECKS)/station_cells.svh tests/station_reset_tb.sv
	for phase in $(STATION_PHASES); do \
	    $(call station_reset,$(STEPPING3_VIEWS)/$(TOP).v,$(SRAM_MODELS),$(CUT_CHECKS),+phase_ns=$$phase) \
	        > $(CUT_CHECKS)/phase_$$phase.log 2>&1 || { grep -v "warning" $(CUT_CHECKS)/phase_$$phase.log | tail -30; exit 1; }; \
	    sed -n '/^station reset:/,/reset passed/p' $(CUT_CHECKS)/phase_$$phase.log; \
	done

# THIRD STEPPING BAD INPUTS
# The reset bench must reject a netlist whose cut gate opens on the port's request register, the spare count a
# third stepping that rewires a spare of the station enable, and the routing check a layout in which a net
# outside the change was routed anew.
stepping3-checks-bad: $(STEPPING3_VIEWS)/.done $(RESPIN_VIEWS)/.done $(VIEWS)/.done $(CUT_CHECKS)/station_cells.svh
	mkdir -p $(STEPPING3_CHECKS)/bad
	python3 tests/cases/cut_gate_bad.py $(STEPPING3_VIEWS)/$(TOP).v $(CUT_CHECKS)/cut_gate_bad.v
	! $(call station_reset,$(CUT_CHECKS)/cut_gate_bad.v,$(SRAM_MODELS),$(CUT_CHECKS),+phase_ns=7.3) \
	    > $(CUT_CHECKS)/bad.log 2>&1
	grep -m 2 "in the latch's open phase" $(CUT_CHECKS)/bad.log
	rm $(CUT_CHECKS)/cut_gate_bad.v
	python3 tests/cases/borrowed_spare.py --respin-record $(RESPIN_ECO)/spares.tsv --record $(STEPPING3_ECO)/spares.tsv \
	    $(STEPPING3_VIEWS)/$(TOP).def $(STEPPING3_CHECKS)/bad/borrowed.def
	! python3 scripts/check_respin_spares.py --base $(VIEWS)/$(TOP).def --respin $(RESPIN_VIEWS)/$(TOP).def \
	    --stepping $(STEPPING3_CHECKS)/bad/borrowed.def > $(STEPPING3_CHECKS)/bad/spares.log 2>&1
	grep "^FAIL" $(STEPPING3_CHECKS)/bad/spares.log
	python3 tests/cases/moved_route.py $(STEPPING3_VIEWS)/$(TOP).def $(STEPPING3_CHECKS)/bad/moved_route.def
	! python3 scripts/check_routing.py --before $(RESPIN_VIEWS)/$(TOP).def --after $(STEPPING3_CHECKS)/bad/moved_route.def $(EARLIER_NETS) \
	    > $(STEPPING3_CHECKS)/bad/routing.log 2>&1
	grep "^FAIL" $(STEPPING3_CHECKS)/bad/routing.log

# THIRD STEPPING EQUIVALENCE
# The final netlist against the RTL with all three changes. The station flops and the cut's flop are listed
# with the registers they hold.
STEPPING3_EQUIV_NAMES = $(STEPPING3_FLOW)/equivalence_names.txt
stepping3-equivalence stepping3-equivalence-bad: SYNTH_DIR = $(STEPPING3_SYNTH_DIR)

$(STEPPING3_EQUIV_NAMES): $(STEPPING3_RESULTS)/6_final.gds
	{ awk -F'\t' '$$1 == "station_enable" && sub(/^disable_flop_/, "", $$2) { print $$3, "u_control_page/station_disable[" $$2 "]" }' \
	    $(RESPIN_ECO)/spares.tsv; \
	  awk -F'\t' '$$1 == "seed_cut" && $$2 == "cut_flop" { print $$3, "u_control_page/seed_cut" }' $(STEPPING3_ECO)/spares.tsv; } > $@
	test $$(wc -l < $@) -eq 5

stepping3-equivalence: $(STEPPING3_RESULTS)/6_final.gds $(STEPPING3_SYNTH_DIR)/$(TOP).v $(STEPPING3_EQUIV_NAMES)
	test -n "$(STEPPING3_RTL_FILES)"
	$(call equivalence,$(STEPPING3_FLOW)/equivalence,$(STEPPING3_RESULTS)/6_final.odb,$(RESPIN_EQUIV_LIBS),$(STEPPING3_RTL_FILES),RESPIN_EQUIV_KEYS,$(STEPPING3_EQUIV_NAMES))

# The same proof must find a difference where the cut's read-back mux has its two data inputs swapped.
STEPPING3_BAD_MUX = $(shell awk -F'\t' '$$1 == "seed_cut" && $$2 == "read_mux" { print $$3 }' $(STEPPING3_ECO)/spares.tsv)
stepping3-equivalence-bad: $(STEPPING3_RESULTS)/6_final.gds $(STEPPING3_SYNTH_DIR)/$(TOP).v $(STEPPING3_EQUIV_NAMES)
	test -n "$(STEPPING3_RTL_FILES)" -a -n "$(STEPPING3_BAD_MUX)"
	$(call equivalence_bad,$(STEPPING3_FLOW)/equivalence_bad,$(STEPPING3_RESULTS)/6_final.odb,$(RESPIN_EQUIV_LIBS),$(STEPPING3_RTL_FILES),RESPIN_EQUIV_KEYS,$(STEPPING3_EQUIV_NAMES),$(STEPPING3_BAD_MUX) A0 A1)

# SIGN-OFF
# From an empty build folder to GDS for the three revisions, then the sign-off command on each configuration and
# the project's own checks on each, which run even when the command fails. scripts/run_schedule.py starts a job
# only while the memory estimates of the running ones and its own stay within SIGNOFF_BUDGET and the machine has
# that much free, and writes the peak of each job's process tree to SIGNOFF_MEMORY.
# A run of the base or the respin alone peaked at 21.6 GB (9.9 GB of it in the router's rule check) until its
# routing line, 23 to 30 minutes in, and held at most 12.7 GB after it. A run is therefore counted at 25 GB until
# that line and at 15 GB after it, and only one run at a time may be before it, so two runs share the machine at
# most. The check groups run one at a time, because every make call rewrites the layouts' stamps. They are
# called as plain make, which takes this run's flags and variables from MAKEFLAGS, so that make -n only prints
# this recipe instead of running it.
SIGNOFF_ARGS =
SIGNOFF_JOBS = 4
SIGNOFF_BUDGET = 40
SIGNOFF_MEMORY = build/signoff_memory.tsv
SIGNOFF_RUN = --memory 25 --class drc-heavy --light-after '^\S+ +routing ' --light-memory 15
SIGNOFF_CHECKS = --memory 5 --class checks
SIGNOFF_LOGS = checks_base checks_respin checks_stepping3 checks_resets signoff_base signoff_respin signoff_stepping3
# SIGNOFF_INPUTS are the files that the three sign-off configurations read; make check-signoff-inputs checks
# that this goal reaches every one. The views and the macro views are written by their folders' .done rules.
SIGNOFF_CONFIGS = $(SIGNOFF_CONFIG) $(RESPIN_SIGNOFF_CONFIG) $(STEPPING3_SIGNOFF_CONFIG)
SIGNOFF_VIEWS = $(VIEWS) $(RESPIN_VIEWS) $(STEPPING3_VIEWS)
SIGNOFF_INPUTS = $(foreach dir,$(SIGNOFF_VIEWS),$(dir)/$(TOP).def $(dir)/$(TOP).gds) \
    $(foreach macro,$(SRAM_MACROS),$(BUILD)/macros/$(macro).lef) \
    $(SYNTH_DIR)/$(TOP).v $(RESPIN_SYNTH_DIR)/$(TOP).v $(STEPPING3_SIGNOFF_NETLIST)
$(foreach dir,$(SIGNOFF_VIEWS),$(eval $(dir)/$(TOP).def $(dir)/$(TOP).gds: $(dir)/.done ;))
$(foreach macro,$(SRAM_MACROS),$(BUILD)/macros/$(macro).lef): $(BUILD)/macros/.done ;
signoff: $(VIEWS)/.done $(RESPIN_VIEWS)/.done $(STEPPING3_VIEWS)/.done \
    $(RESPIN_SYNTH_DIR)/$(TOP).v $(STEPPING3_SYNTH_DIR)/$(TOP).v $(SIGNOFF_INPUTS)
	mkdir -p build; \
	status=0; \
	python3 scripts/run_schedule.py --budget $(SIGNOFF_BUDGET) --max-jobs 3 --table $(SIGNOFF_MEMORY) \
	    --trace build/signoff_memory_trace.tsv \
	    --job base $(SIGNOFF_RUN) --log build/signoff_base.log \
	        --command "signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
	    --job respin $(SIGNOFF_RUN) --log build/signoff_respin.log \
	        --command "signoff run $(RESPIN_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
	    --job stepping3 $(SIGNOFF_RUN) --log build/signoff_stepping3.log \
	        --command "signoff run $(STEPPING3_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
	    --job base-checks $(SIGNOFF_CHECKS) --log build/checks_base.log \
	        --command "make --no-print-directory checks check-xprop check-xprop-netlist" \
	    --job respin-checks $(SIGNOFF_CHECKS) --log build/checks_respin.log \
	        --command "make --no-print-directory respin-checks respin-equivalence" \
	    --job stepping3-checks $(SIGNOFF_CHECKS) --log build/checks_stepping3.log \
	        --command "make --no-print-directory stepping3-checks stepping3-equivalence" \
	    --job reset-checks $(SIGNOFF_CHECKS) --log build/checks_resets.log \
	        --command "make --no-print-directory check-reset-paths check-core-reset-write check-table-reset check-abandon-reset" \
	    || status=1; \
	for log in $(SIGNOFF_LOGS); do \
	    echo "==== build/$$log.log"; \
	    cat build/$$log.log || status=1; \
	done; \
	echo "==== $(SIGNOFF_MEMORY)"; \
	column -t -s $$'\t' $(SIGNOFF_MEMORY) || status=1; \
	exit $$status

# SIGN-OFF INPUTS
# make signoff must build every file that the sign-off configurations read before its first run starts. The
# check reads make's own rule database, so a prerequisite whose variable is defined below the rule (and is
# empty where the rule is read) is found. It must fail on this makefile with the third stepping's netlist
# section moved below the signoff rule, whose prerequisite list then sees the variable empty while the
# netlist's rule still exists. The check also finds every file under build/ that a rule
# needs and no rule makes (a stage's side product, such as the final database written with the GDS), which a
# single stage on an empty build folder would stop at; it must fail on this makefile without the rule that
# ties the third stepping's final database to its GDS.
.PHONY: check-signoff-inputs check-signoff-inputs-bad
check-signoff-inputs:
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_signoff_inputs.py --prerequisites $(SIGNOFF_CONFIGS) > $(CHECK_DIR)/signoff_inputs.log \
	    || { cat $(CHECK_DIR)/signoff_inputs.log; exit 1; }
	tail -1 $(CHECK_DIR)/signoff_inputs.log

check-signoff-inputs-bad:
	mkdir -p $(CHECK_DIR)
	awk '/^# THIRD STEPPING NETLIST FOR SIGN-OFF$$/ { moving = 1 } /^# THIRD STEPPING VIEWS$$/ { moving = 0 } \
	    moving { section = section $$0 "\n"; next } /^# SIGN-OFF INPUTS$$/ { printf "%s", section } { print }' \
	    Makefile > $(CHECK_DIR)/late_netlist.mk
	test $$(grep -c '^STEPPING3_SIGNOFF_NETLIST =' $(CHECK_DIR)/late_netlist.mk) -eq 1
	test $$(grep -n '^STEPPING3_SIGNOFF_NETLIST =' $(CHECK_DIR)/late_netlist.mk | cut -d: -f1) -gt \
	    $$(grep -n '^signoff:' $(CHECK_DIR)/late_netlist.mk | cut -d: -f1)
	status=0; python3 scripts/check_signoff_inputs.py --makefile $(CHECK_DIR)/late_netlist.mk $(SIGNOFF_CONFIGS) \
	    > $(CHECK_DIR)/signoff_inputs_bad.log || status=$$?; \
	tail -1 $(CHECK_DIR)/signoff_inputs_bad.log; \
	test $$status -eq 1 && grep "^$(STEPPING3_SIGNOFF_CONFIG): $(STEPPING3_SIGNOFF_NETLIST): MISSING, a target that" \
	    $(CHECK_DIR)/signoff_inputs_bad.log
	grep -v '^$$(STEPPING3_RESULTS)/6_final.odb: ' Makefile > $(CHECK_DIR)/no_odb_rule.mk
	test $$(grep -c '6_final.odb: ' $(CHECK_DIR)/no_odb_rule.mk) -eq $$(($$(grep -c '6_final.odb: ' Makefile) - 1))
	status=0; python3 scripts/check_signoff_inputs.py --prerequisites --makefile $(CHECK_DIR)/no_odb_rule.mk \
	    $(SIGNOFF_CONFIGS) > $(CHECK_DIR)/signoff_inputs_bad_odb.log || status=$$?; \
	tail -1 $(CHECK_DIR)/signoff_inputs_bad_odb.log; \
	test $$status -eq 1 && grep "^$(STEPPING3_RESULTS)/6_final.odb: NO RULE" $(CHECK_DIR)/signoff_inputs_bad_odb.log

# CI FLOW
# The spare cells (0.65 points) and the placer's timing buffers come on top of the planned 46%.
PLACED_UTILIZATION = --utilization 46 --tolerance 3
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
	python3 scripts/check_floorplan.py --def $(CHECK_DIR)/global_place.def --config flow/config.mk $(PLACED_UTILIZATION) \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach macro,$(SRAM_MACROS),--lef $(BUILD)/macros/$(macro).lef)
	touch $@

# FLOORPLAN CHECK
check-floorplan: $(BUILD)/place/$(TOP).def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk $(PLACED_UTILIZATION) \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach macro,$(SRAM_MACROS),--lef $(BUILD)/macros/$(macro).lef)

# The check must reject a floorplan with a turned macro, a pin on the wrong edge and signals on met5.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config tests/cases/floorplan_bad.mk \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	    $(foreach macro,$(SRAM_MACROS),--lef $(KIT)/sky130_sram_macros/lef/$(macro).lef)

# CI
# The sign-off groups that need no layout, for the base and for the respin's patched RTL and bench, the flow
# through global placement with its checks, the equivalence of its netlist, the floorplan and four-state
# checks with their bad inputs, and the early sign-off of the placed DEF.
ci: tools-present check-signoff-inputs check-signoff-inputs-bad ci-flow equivalence check-floorplan-bad check-xprop \
    check-xprop-bad respin-sources stepping3-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/ci/function
	signoff run $(RESPIN_SIGNOFF_CONFIG) --only lock,design,bench --out build/ci/respin_function
	signoff run signoff/dambulla_pta_stepping3.toml --only lock,design,bench,mutants --out build/ci/stepping3_function
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_DIR)/global_place.def --out build/ci/early

clean:
	rm -rf $(BUILD)

# EQUIVALENCE
# The last netlist of the CI flow against the RTL.
equivalence: $(RESULTS)/3_3_place_gp.odb $(SYNTH_DIR)/$(TOP).v
	$(call equivalence,$(BUILD)/equivalence,$<,$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach macro,$(SRAM_MACROS),$(BUILD)/macros/$(macro).lib),$(RTL_FILES))

# RESPIN RTL
# The respin's saturation and station enable are patches in eco/ on copies of the frozen RTL, the reference
# model and the testbench, so that the base keeps building from rtl/ and tb/. A patch must apply exactly.
RESPIN = build/respin
RESPIN_SOURCES = $(RESPIN)/src
RESPIN_PATCHES = eco/saturation.patch eco/station_enable.patch eco/respin_model.patch eco/respin_bench.patch
RESPIN_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_respin.json"))["files"]))')
RESPIN_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_respin.json"))["bench"]["files"]))')
RESPIN_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design_respin.json"))["bench"]["plusargs"]))')

.PHONY: respin-sources respin-synth respin-bench
respin-sources: $(RESPIN_SOURCES)/.done
$(RESPIN_SOURCES)/.done: $(RESPIN_PATCHES) $(RTL_FILES) tb/pta_model.sv tb/dambulla_pta_tb.sv
	rm -rf $(RESPIN_SOURCES) && mkdir -p $(RESPIN_SOURCES)
	cp -r rtl tb $(RESPIN_SOURCES)/
	for patch in $(RESPIN_PATCHES); do \
	    patch -d $(RESPIN_SOURCES) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	        || { echo "$$patch does not apply to the frozen sources"; exit 1; }; \
	done
	touch $@

# Synthesized as the base is, with the same script and constraints.
respin-synth: $(RESPIN)/synth/$(TOP).v
$(RESPIN)/synth/$(TOP).v: $(RESPIN_SOURCES)/.done design_respin.json constraints/layout.sdc tools/synth.tcl tools/flow.mk \
    $(BUILD)/macros/.done
	rm -rf $(RESPIN)/synth && mkdir -p $(RESPIN)/synth
	$(call synthesize,$(RESPIN)/synth,constraints/layout.sdc,$(RESPIN_RTL_FILES))
	cat $(RESPIN)/synth/synth_units.tsv

# Every run of the patched testbench on the patched RTL; all runs are made before the verdict.
respin-bench: $(RESPIN_SOURCES)/.done
	rm -rf $(RESPIN)/bench && mkdir -p $(RESPIN)/bench
	status=0; \
	for run in $(RESPIN_BENCH_RUNS); do \
	    name=$$(echo $$run | tr -d '+'); \
	    if $(call bench_run,$(RESPIN_RTL_FILES),$(RESPIN_BENCH_FILES),$$(echo $$run | tr ',' ' '),$(RESPIN)/bench/$$name.log); then \
	        echo "$$name passed"; \
	    else \
	        echo "$$name FAILED, see $(RESPIN)/bench/$$name.log"; status=1; \
	    fi; \
	done; \
	grep -h "^FIGURE" $(RESPIN)/bench/test=workload.log; \
	exit $$status

# THIRD STEPPING RTL
# The seed quality cut is a metal-only change on the respin. Its patches apply after the respin's, to the
# same copies of the frozen sources.
STEPPING3 = build/stepping3
STEPPING3_SOURCES = $(STEPPING3)/src
STEPPING3_PATCHES = $(RESPIN_PATCHES) eco/seed_cut.patch eco/stepping3_model.patch eco/stepping3_bench.patch
STEPPING3_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_stepping3.json"))["files"]))')
STEPPING3_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_stepping3.json"))["bench"]["files"]))')
STEPPING3_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design_stepping3.json"))["bench"]["plusargs"]))')

.PHONY: stepping3-sources stepping3-synth stepping3-bench
stepping3-sources: $(STEPPING3_SOURCES)/.done
$(STEPPING3_SOURCES)/.done: $(STEPPING3_PATCHES) $(RTL_FILES) tb/pta_model.sv tb/dambulla_pta_tb.sv
	rm -rf $(STEPPING3_SOURCES) && mkdir -p $(STEPPING3_SOURCES)
	cp -r rtl tb $(STEPPING3_SOURCES)/
	for patch in $(STEPPING3_PATCHES); do \
	    patch -d $(STEPPING3_SOURCES) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	        || { echo "$$patch does not apply to the frozen sources"; exit 1; }; \
	done
	touch $@

# Synthesized as the base is, with the same script and constraints.
stepping3-synth: $(STEPPING3)/synth/$(TOP).v
$(STEPPING3)/synth/$(TOP).v: $(STEPPING3_SOURCES)/.done design_stepping3.json constraints/layout.sdc tools/synth.tcl \
    tools/flow.mk $(BUILD)/macros/.done
	rm -rf $(STEPPING3)/synth && mkdir -p $(STEPPING3)/synth
	$(call synthesize,$(STEPPING3)/synth,constraints/layout.sdc,$(STEPPING3_RTL_FILES))
	cat $(STEPPING3)/synth/synth_units.tsv

# Every run of the patched testbench on the patched RTL; all runs are made before the verdict.
stepping3-bench: $(STEPPING3_SOURCES)/.done
	rm -rf $(STEPPING3)/bench && mkdir -p $(STEPPING3)/bench
	status=0; \
	for run in $(STEPPING3_BENCH_RUNS); do \
	    name=$$(echo $$run | tr -d '+'); \
	    if $(call bench_run,$(STEPPING3_RTL_FILES),$(STEPPING3_BENCH_FILES),$$(echo $$run | tr ',' ' '),$(STEPPING3)/bench/$$name.log); then \
	        echo "$$name passed"; \
	    else \
	        echo "$$name FAILED, see $(STEPPING3)/bench/$$name.log"; status=1; \
	    fi; \
	done; \
	grep -h "^FIGURE" $(STEPPING3)/bench/test=workload.log; \
	exit $$status

# CORE RESET ACROSS REGISTER ACCESSES
# The core reset falls at points across register accesses of every kind, and tests/core_reset_tb.sv pairs every
# acknowledge with the access that the core performed for it. Each phase of clk_reg to clk_core runs its own
# stretch of the sweep, 9110 cases that meet every reset offset with every kind of access, side by side. On a
# netlist the port's request and reg_ack registers take either value at the clk_reg edge that follows the pin's
# fall by less than CORE_RESET_ASSERT_NS, which covers the assertion path through the settle count (19.281 ns at
# ss on the base).
# Every revision must pass on RTL and on its final netlist. The revisions run one after another, so that a
# parallel make keeps to the runs of one revision at a time.
RESET_REVISIONS = base respin stepping3
CORE_RESET_CHECKS = $(CHECK_DIR)/core_reset
CORE_RESET_PHASES = 0 7.3 19.1 33.7
CORE_RESET_CASES = 9110
CORE_RESET_ASSERT_NS = 21.6
core_reset_summary = grep "^core reset\|^  [a-z]" $(1) | grep -v "^  cases of\|^  cases with"
core_reset_args = +revision=$(1) +assert_ns=$(CORE_RESET_ASSERT_NS) +phase_ns=$(2) +cases=$(CORE_RESET_CASES) \
    +first_case=$$(($(3) * $(CORE_RESET_CASES))) +seed=$$(($(3) + 1))
.PHONY: check-core-reset-write $(addprefix check-core-reset-write-,$(RESET_REVISIONS)) check-core-reset-bad

# One revision on RTL and on its netlist, four phases side by side: $(1) revision, $(2) RTL files, $(3) netlist
define core_reset_runs
	mkdir -p $(CORE_RESET_CHECKS)/$(1)
	status=0; \
	for view in rtl netlist; do \
	    run=0; pids=""; \
	    for phase in $(CORE_RESET_PHASES); do \
	        log=$(CORE_RESET_CHECKS)/$(1)/$${view}_$$phase.log; \
	        if [ $$view = rtl ]; then \
	            ( $(call core_reset_rtl,$(SRAM_MODELS) $(2),$(call core_reset_args,$(1),$$phase,$$run),$$log) ) & \
	        else \
	            ( $(call core_reset_netlist,$(SRAM_MODELS) $(3),$(CORE_RESET_CHECKS)/$(1),$(call core_reset_args,$(1),$$phase,$$run),$$log) ) & \
	        fi; \
	        pids="$$pids $$!"; run=$$((run + 1)); \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	    for phase in $(CORE_RESET_PHASES); do \
	        $(call core_reset_summary,$(CORE_RESET_CHECKS)/$(1)/$${view}_$$phase.log) || status=1; \
	    done; \
	done; \
	exit $$status
endef

.NOTPARALLEL: check-core-reset-write
check-core-reset-write: $(addprefix check-core-reset-write-,$(RESET_REVISIONS))
check-core-reset-write-base: $(VIEWS)/.done tests/core_reset_cells.py tests/core_reset_tb.sv
	mkdir -p $(CORE_RESET_CHECKS)/base
	python3 tests/core_reset_cells.py --expect-settle $(VIEWS)/$(TOP).v $(CORE_RESET_CHECKS)/base/core_reset_cells.svh
	$(call core_reset_runs,base,$(RTL_FILES),$(VIEWS)/$(TOP).v)
check-core-reset-write-respin: $(RESPIN_SOURCES)/.done $(RESPIN_VIEWS)/.done tests/core_reset_cells.py \
    tests/core_reset_tb.sv
	mkdir -p $(CORE_RESET_CHECKS)/respin
	python3 tests/core_reset_cells.py --expect-settle $(RESPIN_VIEWS)/$(TOP).v \
	    $(CORE_RESET_CHECKS)/respin/core_reset_cells.svh
	$(call core_reset_runs,respin,$(RESPIN_RTL_FILES),$(RESPIN_VIEWS)/$(TOP).v)
check-core-reset-write-stepping3: $(STEPPING3_SOURCES)/.done $(STEPPING3_VIEWS)/.done tests/core_reset_cells.py \
    tests/core_reset_tb.sv
	mkdir -p $(CORE_RESET_CHECKS)/stepping3
	python3 tests/core_reset_cells.py --expect-settle $(STEPPING3_VIEWS)/$(TOP).v \
	    $(CORE_RESET_CHECKS)/stepping3/core_reset_cells.svh
	$(call core_reset_runs,stepping3,$(STEPPING3_RTL_FILES),$(STEPPING3_VIEWS)/$(TOP).v)

# The bench must reject the base RTL with settled tied high.
check-core-reset-bad: $(RTL_FILES) tests/core_reset_tb.sv
	rm -rf $(CORE_RESET_CHECKS)/bad && mkdir -p $(CORE_RESET_CHECKS)/bad
	cp -r rtl $(CORE_RESET_CHECKS)/bad/
	sed -i "s/^  assign settled = &settle_count;\$$/  assign settled = 1'b1;/" $(CORE_RESET_CHECKS)/bad/rtl/control_page.sv
	! cmp -s rtl/control_page.sv $(CORE_RESET_CHECKS)/bad/rtl/control_page.sv
	if $(call core_reset_rtl,$(SRAM_MODELS) $(addprefix $(CORE_RESET_CHECKS)/bad/,$(RTL_FILES)),+revision=base +cases=$(CORE_RESET_CASES),$(CORE_RESET_CHECKS)/bad/settled_high.log); then \
	    echo "the bench passed RTL with settled tied high"; exit 1; \
	fi
	$(call core_reset_summary,$(CORE_RESET_CHECKS)/bad/settled_high.log)
	grep -q "^  fault acknowledged in the reset: [1-9]" $(CORE_RESET_CHECKS)/bad/settled_high.log

# RESET PATHS
# On each final layout: the assertion path from the pin's fall through the settle count to the request and reg_ack
# registers must stay below CORE_RESET_ASSERT_NS at ss, and at every gate that joins the core reset and the access
# state the reset must arrive first, at ss and at ff, so that no access starts in the reset. The bad input lowers
# the bound below the base's path and swaps the pins of the base's joining gate.
RESET_PATH_CHECKS = $(CHECK_DIR)/reset_paths
reset_path_db_base = $(RESULTS)/6_final.odb
reset_path_db_respin = $(RESPIN_RESULTS)/6_final.odb
reset_path_db_stepping3 = $(STEPPING3_RESULTS)/6_final.odb
reset_path_views_base = $(VIEWS)
reset_path_views_respin = $(RESPIN_VIEWS)
reset_path_views_stepping3 = $(STEPPING3_VIEWS)
.PHONY: check-reset-paths check-reset-paths-bad $(addprefix check-reset-paths-,$(RESET_REVISIONS))
check-reset-paths: $(addprefix check-reset-paths-,$(RESET_REVISIONS))

# $(1) revision, $(2) names file, $(3) bound in ns, $(4) log prefix
define reset_paths_run
	status=0; \
	for corner in slow fast; do \
	    LAYOUT_DB=$(reset_path_db_$(1)) VIEWS_DIR=$(reset_path_views_$(1)) VIEW_CORNER=$$corner RESET_NAMES=$(2) \
	    ASSERT_NS=$(3) $(call layout_script_threads,scripts/reset_paths.tcl,4) > $(4)_$$corner.log 2>&1 || status=1; \
	    grep "^assertion\|margin\|^FAIL\|^reset paths\|Error" $(4)_$$corner.log || status=1; \
	done; \
	exit $$status
endef

$(addprefix check-reset-paths-,$(RESET_REVISIONS)): check-reset-paths-%: $(VIEWS)/.done $(RESPIN_VIEWS)/.done \
    $(STEPPING3_VIEWS)/.done $(foreach revision,$(RESET_REVISIONS),$(reset_path_db_$(revision))) scripts/reset_join.py \
    scripts/reset_paths.tcl
	mkdir -p $(RESET_PATH_CHECKS)/$*
	python3 scripts/reset_join.py --netlist $(reset_path_views_$*)/$(TOP).v --liberty $(SLOW_LIB) \
	    --tcl $(RESET_PATH_CHECKS)/$*/names.tcl > $(RESET_PATH_CHECKS)/$*/names.log \
	    || { tail -3 $(RESET_PATH_CHECKS)/$*/names.log; exit 1; }
	$(call reset_paths_run,$*,$(RESET_PATH_CHECKS)/$*/names.tcl,$(CORE_RESET_ASSERT_NS),$(RESET_PATH_CHECKS)/$*/paths)

check-reset-paths-bad: check-reset-paths-base
	mkdir -p $(RESET_PATH_CHECKS)/bad
	sed 's/^set reset_joins {{\({[^}]*}\) \({[^}]*}\) \({[^}]*}\)}}$$/set reset_joins {{\1 \3 \2}}/' \
	    $(RESET_PATH_CHECKS)/base/names.tcl > $(RESET_PATH_CHECKS)/bad/names.tcl
	! cmp -s $(RESET_PATH_CHECKS)/base/names.tcl $(RESET_PATH_CHECKS)/bad/names.tcl
	! ( $(call reset_paths_run,base,$(RESET_PATH_CHECKS)/bad/names.tcl,15,$(RESET_PATH_CHECKS)/bad/paths) )
	grep -q "^FAIL.the assertion path to acknowledge exceeds the bound" $(RESET_PATH_CHECKS)/bad/paths_slow.log
	grep -q "^FAIL.the cleared state reaches .* before the reset" $(RESET_PATH_CHECKS)/bad/paths_fast.log

# CORE RESET AT TABLE AND WEIGHT ACCESSES
# The core reset falls at the edge that starts a table or weight access, at the edge that issues it, or at
# the edge after, and tests/table_reset_tb.sv gives each register of the control page without reset whose
# input the reset moves either value at that edge. It then reads back every row that a split of the row
# register could reach. On RTL the port controls and the row, data, number and pattern registers split, on a
# netlist every flop of the control page without reset. The spare flops that the metal-only changes took are
# not named, because each keeps its clear on the core reset.
# Every revision must pass on RTL and on its final netlist, one revision after another.
TABLE_RESET_CHECKS = $(CHECK_DIR)/table_reset
TABLE_RESET_RTL_CASES = 10000
TABLE_RESET_NETLIST_CASES = 3000
table_reset_summary = grep "^table reset\|^  [a-z]" $(1)
.PHONY: check-table-reset $(addprefix check-table-reset-,$(RESET_REVISIONS)) check-table-reset-bad

# One revision on RTL and on its netlist, side by side: $(1) revision, $(2) RTL files, $(3) netlist
define table_reset_runs
	mkdir -p $(TABLE_RESET_CHECKS)/$(1)
	status=0; \
	( $(call table_reset_rtl,$(SRAM_MODELS) $(2),+revision=$(1) +cases=$(TABLE_RESET_RTL_CASES),$(TABLE_RESET_CHECKS)/$(1)/rtl.log) ) & rtl=$$!; \
	( $(call table_reset_netlist,$(SRAM_MODELS) $(3),$(TABLE_RESET_CHECKS)/$(1),+revision=$(1) +cases=$(TABLE_RESET_NETLIST_CASES),$(TABLE_RESET_CHECKS)/$(1)/netlist.log) ) & netlist=$$!; \
	wait $$rtl || status=1; wait $$netlist || status=1; \
	for view in rtl netlist; do $(call table_reset_summary,$(TABLE_RESET_CHECKS)/$(1)/$$view.log) || status=1; done; \
	exit $$status
endef

.NOTPARALLEL: check-table-reset
check-table-reset: $(addprefix check-table-reset-,$(RESET_REVISIONS))
check-table-reset-base: $(VIEWS)/.done tests/table_reset_cells.py tests/table_reset_tb.sv
	mkdir -p $(TABLE_RESET_CHECKS)/base
	python3 tests/table_reset_cells.py $(VIEWS)/$(TOP).v $(TABLE_RESET_CHECKS)/base/table_reset_cells.svh
	$(call table_reset_runs,base,$(RTL_FILES),$(VIEWS)/$(TOP).v)
check-table-reset-respin: $(RESPIN_SOURCES)/.done $(RESPIN_VIEWS)/.done tests/table_reset_cells.py tests/table_reset_tb.sv
	mkdir -p $(TABLE_RESET_CHECKS)/respin
	python3 tests/table_reset_cells.py $(RESPIN_VIEWS)/$(TOP).v $(TABLE_RESET_CHECKS)/respin/table_reset_cells.svh
	$(call table_reset_runs,respin,$(RESPIN_RTL_FILES),$(RESPIN_VIEWS)/$(TOP).v)
check-table-reset-stepping3: $(STEPPING3_SOURCES)/.done $(STEPPING3_VIEWS)/.done tests/table_reset_cells.py tests/table_reset_tb.sv
	mkdir -p $(TABLE_RESET_CHECKS)/stepping3
	python3 tests/table_reset_cells.py $(STEPPING3_VIEWS)/$(TOP).v $(TABLE_RESET_CHECKS)/stepping3/table_reset_cells.svh
	$(call table_reset_runs,stepping3,$(STEPPING3_RTL_FILES),$(STEPPING3_VIEWS)/$(TOP).v)

# The bench must reject the base RTL with the row, data, number and pattern registers loading at the issue.
check-table-reset-bad: $(RTL_FILES) tests/table_reset_tb.sv
	rm -rf $(TABLE_RESET_CHECKS)/bad && mkdir -p $(TABLE_RESET_CHECKS)/bad
	cp -r rtl $(TABLE_RESET_CHECKS)/bad/
	sed -z -i 's/if ([^)]*) begin\(\n *table_row <=\)/if (issue) begin\1/' $(TABLE_RESET_CHECKS)/bad/rtl/control_page.sv
	! cmp -s rtl/control_page.sv $(TABLE_RESET_CHECKS)/bad/rtl/control_page.sv
	if $(call table_reset_rtl,$(SRAM_MODELS) $(addprefix $(TABLE_RESET_CHECKS)/bad/,$(RTL_FILES)),+revision=base +cases=$(TABLE_RESET_RTL_CASES),$(TABLE_RESET_CHECKS)/bad/issue_alone.log); then \
	    echo "the bench passed RTL whose row registers load at the issue alone"; exit 1; \
	fi
	$(call table_reset_summary,$(TABLE_RESET_CHECKS)/bad/issue_alone.log)
	grep -q "^  fault row other than the addressed one changed: [1-9]" $(TABLE_RESET_CHECKS)/bad/issue_alone.log

# REGISTER RESET AT HELD ACCESSES
# With RUN cleared and the pipeline draining, a register reset abandons a table or weight access that the core
# holds, and the master makes another access before it repeats the abandoned one. tests/abandon_reset_tb.sv
# requires every acknowledge to follow the core's completion of its own request after the take, with the port
# access of a table or weight access in between, and every read to return its own data. Each phase of clk_reg
# to clk_core runs its own seed, on RTL and on the final netlist, all side by side.
# Every revision must pass, one revision after another.
ABANDON_RESET_CHECKS = $(CHECK_DIR)/abandon_reset
ABANDON_RESET_PHASES = 0 7.3 19.1 33.7
ABANDON_RESET_RTL_CASES = 20000
ABANDON_RESET_NETLIST_CASES = 5000
abandon_reset_summary = grep "^abandon reset\|^  [a-z]" $(1)
abandon_reset_args = +revision=$(1) +phase_ns=$(2) +cases=$(3) +seed=$$(($(4) + 1))
.PHONY: check-abandon-reset $(addprefix check-abandon-reset-,$(RESET_REVISIONS)) check-abandon-reset-bad

# One revision on RTL and on its netlist, every phase side by side: $(1) revision, $(2) RTL files, $(3) netlist
define abandon_reset_runs
	mkdir -p $(ABANDON_RESET_CHECKS)/$(1)
	status=0; run=0; pids=""; \
	for phase in $(ABANDON_RESET_PHASES); do \
	    ( $(call abandon_reset_rtl,$(SRAM_MODELS) $(2),$(call abandon_reset_args,$(1),$$phase,$(ABANDON_RESET_RTL_CASES),$$run),$(ABANDON_RESET_CHECKS)/$(1)/rtl_$$phase.log) ) & \
	    pids="$$pids $$!"; \
	    ( $(call abandon_reset_netlist,$(SRAM_MODELS) $(3),$(ABANDON_RESET_CHECKS)/$(1),$(call abandon_reset_args,$(1),$$phase,$(ABANDON_RESET_NETLIST_CASES),$$run),$(ABANDON_RESET_CHECKS)/$(1)/netlist_$$phase.log) ) & \
	    pids="$$pids $$!"; run=$$((run + 1)); \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for view in rtl netlist; do \
	    for phase in $(ABANDON_RESET_PHASES); do \
	        $(call abandon_reset_summary,$(ABANDON_RESET_CHECKS)/$(1)/$${view}_$$phase.log) || status=1; \
	    done; \
	done; \
	exit $$status
endef

.NOTPARALLEL: check-abandon-reset
check-abandon-reset: $(addprefix check-abandon-reset-,$(RESET_REVISIONS))
check-abandon-reset-base: $(VIEWS)/.done tests/abandon_reset_cells.py tests/abandon_reset_tb.sv
	mkdir -p $(ABANDON_RESET_CHECKS)/base
	python3 tests/abandon_reset_cells.py $(VIEWS)/$(TOP).v $(ABANDON_RESET_CHECKS)/base/abandon_reset_cells.svh
	$(call abandon_reset_runs,base,$(RTL_FILES),$(VIEWS)/$(TOP).v)
check-abandon-reset-respin: $(RESPIN_SOURCES)/.done $(RESPIN_VIEWS)/.done tests/abandon_reset_cells.py \
    tests/abandon_reset_tb.sv
	mkdir -p $(ABANDON_RESET_CHECKS)/respin
	python3 tests/abandon_reset_cells.py $(RESPIN_VIEWS)/$(TOP).v $(ABANDON_RESET_CHECKS)/respin/abandon_reset_cells.svh
	$(call abandon_reset_runs,respin,$(RESPIN_RTL_FILES),$(RESPIN_VIEWS)/$(TOP).v)
check-abandon-reset-stepping3: $(STEPPING3_SOURCES)/.done $(STEPPING3_VIEWS)/.done tests/abandon_reset_cells.py \
    tests/abandon_reset_tb.sv
	mkdir -p $(ABANDON_RESET_CHECKS)/stepping3
	python3 tests/abandon_reset_cells.py $(STEPPING3_VIEWS)/$(TOP).v \
	    $(ABANDON_RESET_CHECKS)/stepping3/abandon_reset_cells.svh
	$(call abandon_reset_runs,stepping3,$(STEPPING3_RTL_FILES),$(STEPPING3_VIEWS)/$(TOP).v)

# The bench must reject the base RTL with the request drop taken out, where the access state leaves only DONE
# on a low request.
check-abandon-reset-bad: $(RTL_FILES) tests/abandon_reset_tb.sv tests/cases/request_held.py
	rm -rf $(ABANDON_RESET_CHECKS)/bad && mkdir -p $(ABANDON_RESET_CHECKS)/bad
	cp -r rtl $(ABANDON_RESET_CHECKS)/bad/
	python3 tests/cases/request_held.py rtl/control_page.sv $(ABANDON_RESET_CHECKS)/bad/rtl/control_page.sv
	! cmp -s rtl/control_page.sv $(ABANDON_RESET_CHECKS)/bad/rtl/control_page.sv
	if $(call abandon_reset_rtl,$(SRAM_MODELS) $(addprefix $(ABANDON_RESET_CHECKS)/bad/,$(RTL_FILES)),+revision=base +cases=$(ABANDON_RESET_RTL_CASES),$(ABANDON_RESET_CHECKS)/bad/no_drop.log); then \
	    echo "the bench passed RTL without the request drop"; exit 1; \
	fi
	$(call abandon_reset_summary,$(ABANDON_RESET_CHECKS)/bad/no_drop.log)
	grep -q "^  fault acknowledged before the core performed it: [1-9]" $(ABANDON_RESET_CHECKS)/bad/no_drop.log
