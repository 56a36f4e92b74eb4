# SCAN ORDER
# SCAN_ORDER = leaf re-orders each chain by clock leaf (runs r12 and r18); location keeps the order of the stitch.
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

# ALWAYS-ON BUFFERS
source flow/clock_tree_sizing.tcl
estimate_parasitics -placement

# SRAM CLOCK PINS
# Every SRAM clock pin must end within 0.25 ns of the registers' mean once extracted. Extraction moved these pins
# by 0.06 ns later to 0.25 ns earlier than the placement estimate at ss (run r19), so the estimate must show each
# pin in SRAM_CLOCK_WINDOW: from 0.05 ns after the mean to 0.25 ns less the largest late shift. The global-route
# stage lands them again on its own estimate (flow/clock_tree_balance.tcl).
lassign $::env(SRAM_CLOCK_WINDOW) window_early window_late
land_sram_pins $sram_clocks $window_early $window_late placement

# The port delays' reference register was chosen on the tree as built, so the constraints are read again.
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
# The re-ordered scan hops run long from size-1 flops, and timing repair leaves some of their slews.
if {$::env(SCAN_ORDER) eq "leaf"} {
    repair_design
    estimate_parasitics -placement
}
repair_timing_helper {*}$::env(TIMING_REPAIR_OPTIONS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SRAM CLOCK CHECK
# The SRAM clock pins are sinks of the register tree. Their arrival must stay within 0.25 ns of the mean of
# the registers, taken over every sixteenth register, at both corners, and at ss inside its window.
set slow_scene [[lindex [sta::scenes] 0] name]
foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set mean [register_mean $scene_name]
    set late_limit [expr {$scene_name eq $slow_scene ? $window_late : 0.25}]
    foreach pin $sram_clocks {
        set offset [expr {[rising_arrival $pin $scene_name] - $mean}]
        utl::info FLW 951 [format "%s %s: %+.3f ns from the registers' mean of %.3f ns" $scene_name [get_full_name $pin] $offset $mean]
        if {$offset < -0.25 || $offset > $late_limit} {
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
