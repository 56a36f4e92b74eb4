# DESIGN
export DESIGN_NAME = dambulla_pta
export DESIGN_NICKNAME = dambulla_pta
export PLATFORM = sky130hd
export WORK_HOME = build/flow/orfs
export NUM_CORES = 8

# SRAM VIEWS
# Run-time copies made by flow/macro_views.py: antenna gate area on every input pin, and no 0.04 ns pin slew limit.
SRAM_VIEWS = build/flow/macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# CORNERS
# The SRAMs have a typical view only, so it serves at both corners with its own derate in the SDC.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
# The netlist and SDC are put in place by the top-level Makefile; the flow starts at 1_synth.
export VERILOG_FILES = build/flow/synth/dambulla_pta.v
export SDC_FILE = constraints/layout.sdc
export DONT_USE_CELLS += sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* \
    sky130_fd_sc_hd__dlclkp_*

# FLOORPLAN
# Utilization counts cells, taps and macros over the core less the keep-out (10.5% of it) and starts at 46%:
#   cells 355,225 um2 synthesized + 51,180 um2 for the scan swap of 8,181 flops, 42,334 taps of 1.25 um2,
#   SRAMs 5 x 284,539 + 2 x 203,273 = 1,829,239 um2, in all 2,288,612 um2 = 0.46 x 0.895 x W x H,
#   so W x H = 5.559 mm2 and, at 1.4:1, W = 2790 um and H = 1993 um.
# The core is 6,063 sites by 734 rows (2788.98 x 1996.48 um, 1.40:1, 45.9%). Its south edge at 5.44 um and north
# edge at 2001.92 um put the top edges of the SRAMs flush with them 0.9 to 1.1 um above a multiple of 6.9 um.
export CORE_AREA = 10.12 5.44 2799.10 2001.92
export DIE_AREA = 0 0 2809.22 2007.36
export KEEPOUT_WIDTH_SHARE = 0.30
export KEEPOUT_HEIGHT_SHARE = 0.35
export MACRO_CHANNEL = 60
export MACRO_PLACE_HALO = 10 10
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/spare_cells.tcl
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PRE_DETAIL_PLACE_TCL = flow/padding.tcl
export POST_DETAIL_PLACE_TCL = flow/timing_report.tcl

# ROUTING
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# CLOCK TREE
# The tree is the builder's own from the pin, aimed at the edge that sign-off allows, with the options that
# tools/flow.mk gives it (run r20). The spare flops hang behind spare clock gates (flow/spare_cells.tcl), so
# their branches stop in functional mode (run r18). After the tree, flow/clock_tree_sizing.tcl sizes the
# always-on buffers down to the edge aim and balances the branches, and flow/clock_tree_balance.tcl balances
# them again on the global-route estimate and brings the port registers to the registers' mean. A designed
# tree and a tree with copies of the gates at its leaves left the flow at release 1.1; commit 2d503dc still
# builds them (runs r12 to r16). The chains are ordered by clock leaf after the tree, which takes most scan
# data hold buffers away (runs r13 and r18).
export SCAN_ORDER ?= leaf
export PRE_CTS_TCL = flow/tie_padding.tcl
export CTS_ARGS = $(TREE_BUILDER_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_REPAIR_OPTIONS ?=
export POST_CTS_TCL = flow/post_cts.tcl

# Always-on buffers sized to an edge of 0.20 ns at ss on the placement estimate. Extraction made register clock
# edges up to 0.031 ns slower at ss and 0.011 ns at tt, and the tt edge is 0.66 times the ss edge, so 0.20 ns
# keeps sign-off's 150 ps at tt (run r19). Branches are then balanced to 0.05 ns of the registers' mean.
export CLOCK_SLEW_AIM = 0.20
export CLOCK_BALANCE_TOLERANCE = 0.05
# SRAM clock pins at ss, from the registers' mean, on the placement estimate after the tree and on the
# global-route estimate (flow/post_cts.tcl, flow/clock_tree_balance.tcl).
export SRAM_CLOCK_WINDOW = 0.05 0.19
export SRAM_CLOCK_WINDOW_ROUTED = 0.05 0.22
export LAYOUT_SDC = constraints/layout.sdc

# REPAIR
# The margin covers the difference between the global-route estimate, on which hold is repaired last, and the
# extraction. On the layout of run r19 the extraction read ff hold up to 0.046 ns below the estimate over the 100
# worst endpoints of each class, and up to 0.070 ns on endpoints within 0.05 ns of the margin (make hold-margin,
# run r20); 0.10 ns leaves 0.03 ns over that.
export HOLD_SLACK_MARGIN = 0.10
# Setup is repaired to 0.10 ns on the estimates, since the extraction read the worst path of one build 0.06 ns
# below its estimate, and the port registers still move by up to 0.1 ns after routing (run r20).
export SETUP_SLACK_MARGIN = 0.10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
# Port registers within 0.05 ns of the registers' mean on the global-route estimate, which read within 0.05 ns
# of the extraction at ss on the port registers of run r19, for the tree budget's 0.10 ns.
export PORT_REGISTER_AIM = 0.05
# Edges between clock buffers, where no register sees them, may reach 0.30 ns at ss on the estimates, inside the
# design's 0.5 ns limit; the builder left 0.517 ns on one net behind a clock gate once extracted (run r20).
export CLOCK_INNER_SLEW_LIMIT = 0.30
export SKIP_ANTENNA_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = flow/port_register_eco.tcl
export POST_GLOBAL_ROUTE_TCL = flow/antennas.tcl
