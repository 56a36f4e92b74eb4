# A tie cell beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# LAYER ADJUSTMENTS
# The lower layers lose most to pin access and the met1 rails, so their capacity is cut furthest. Set here and
# not in the floorplan, since the placer would read them too and inflate the cells.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# PORT REGISTERS AND REPAIR OPTIONS
# The port registers are brought to the registers' mean on the global-route estimate ahead of the repair, which
# then sees their hold paths as they will be. The flow's timing repair after global routing takes the options
# that the flow passes to the repair behind the tree as well. The respin's ECO sources this file outside the flow, where there is no repair.
if {[info exists ::env(TIMING_REPAIR_OPTIONS)] && [info commands repair_timing_helper] ne ""
    && [info commands flow_repair_timing_helper] eq ""} {
    rename repair_timing_helper flow_repair_timing_helper
    proc repair_timing_helper {args} {
        source flow/clock_tree_balance.tcl
        flow_repair_timing_helper {*}$args {*}$::env(TIMING_REPAIR_OPTIONS)
    }
}
