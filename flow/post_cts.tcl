# SCAN ORDER
# SCAN_ORDER = leaf re-orders each chain by clock leaf (run r12); the released chains keep their order by location.
if {$::env(SCAN_ORDER) eq "leaf"} {
    source flow/scan_order.tcl
}

# CONSTRAINTS WITH THE TREE
# Port delays count from the tree's mean arrival, which the SDC finds only once the tree is marked built.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK ARRIVALS
proc rising_arrival {pin scene} {
    sta::with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {![regexp {\(clk_core \^\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text -> early late]} {
        utl::error FLW 950 "no rising clk_core arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean arrival of every sixteenth register
proc register_mean {scene} {
    set arrivals {}
    set index 0
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        if {![string match sky130_sram* [get_property [get_property $pin instance] ref_name]] && [incr index] % 16 == 0} {
            lappend arrivals [rising_arrival $pin $scene]
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram*" *] -filter "name =~ clk*"]

# REPAIR AT BOTH CORNERS
# The re-ordered scan hops run long from size-1 flops, and timing repair leaves some of their slews.
if {$::env(SCAN_ORDER) eq "leaf"} {
    repair_design
    estimate_parasitics -placement
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SRAM CLOCKS
# The SRAM clock pins are sinks of the register tree. Their arrival must stay within 0.25 ns of the mean of
# the registers, taken over every sixteenth register, at both corners.
foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set mean [register_mean $scene_name]
    foreach pin $sram_clocks {
        set offset [expr {[rising_arrival $pin $scene_name] - $mean}]
        utl::info FLW 951 [format "%s %s: %+.3f ns from the registers' mean of %.3f ns" $scene_name [get_full_name $pin] $offset $mean]
        if {abs($offset) > 0.25} {
            utl::error FLW 952 "[get_full_name $pin] is clocked [format %.3f $offset] ns off the registers at $scene_name"
        }
    }
}

# REPORT
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_clock_skew -digits 3 > $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
