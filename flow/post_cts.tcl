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
# pin in SRAM_CLOCK_WINDOW: from 0.05 ns after the mean to 0.25 ns less the largest late shift. The builder gives
# each pin a chain of buffers of its own. The buffer that drives the pin takes the smallest size of its family
# that keeps the pin inside the window, or one nearer the driver of the chain where that buffer's sizes cannot;
# a pin still early gets a clock buffer in front, the smallest that lands it in the window.
# The hook runs inside a procedure, so the procedures below read the window and the scene as globals. Pins
# are landed 0.03 ns inside the late edge, which leaves room for the repair that follows.
lassign $::env(SRAM_CLOCK_WINDOW) window_early window_late
set slow_scene [[lindex [sta::scenes] 0] name]
set ::window_late [expr {$window_late - 0.03}]
set ::slow_scene $slow_scene
proc sram_offset {pin} {
    expr {[rising_arrival $pin $::slow_scene] - [register_mean $::slow_scene]}
}
proc own_chain {pin} {
    set chain {}
    set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
    while {[llength [$net getITerms]] == 2} {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$driver eq "" || [clock_buffer_output $driver] eq "NULL"} {
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}
proc land_in_window {pin chain} {
    foreach inst $chain {
        set choice {}
        foreach candidate [family_sizes $inst] {
            replace_cell [get_cells [$inst getName]] $candidate
            set offset [sram_offset $pin]
            if {$offset <= $::window_late} {
                set choice [list $candidate $offset]
                break
            }
            if {$choice eq "" || $offset < [lindex $choice 1]} {
                set choice [list $candidate $offset]
            }
        }
        replace_cell [get_cells [$inst getName]] [lindex $choice 0]
        if {[lindex $choice 1] <= $::window_late} {
            return
        }
    }
}
set delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set delayed 0
foreach pin $sram_clocks {
    set before [sram_offset $pin]
    land_in_window $pin [own_chain $pin]
    set offset [sram_offset $pin]
    while {$offset < $window_early} {
        if {[incr delayed] > 28} {
            utl::error FLW 953 "[get_full_name $pin] stays early behind its delay buffers"
        }
        set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
        lassign [$iterm getAvgXY] - x y
        set name sram_clock_delay_$delayed
        set buffer [insert_buffer -load_pins $pin -buffer_cell [lindex $delay_cells 0] -buffer_name $name \
            -net_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
        estimate_parasitics -placement
        foreach cell $delay_cells {
            replace_cell $buffer $cell
            if {[sram_offset $pin] <= $window_late} {
                break
            }
        }
        land_in_window $pin [own_chain $pin]
        set offset [sram_offset $pin]
    }
    utl::info FLW 954 [format "%s: %+.3f to %+.3f ns, chain %s" [get_full_name $pin] $before $offset \
        [join [lmap inst [own_chain $pin] {string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]}] " "]]
}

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
