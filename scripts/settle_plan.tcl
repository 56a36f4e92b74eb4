set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set kit $::env(PDK_ROOT)/sky130A
array set cell_library {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
array set check {slow max typical max fast min}

read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cell_library($corner).lib
foreach view [lsort [glob build/flow/macros/*.lib]] {
    read_liberty $view
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $views/dambulla_pta_$corner.spef
source $::env(SETTLE_NAMES)
set report [open /dev/null w]
source flow/eco_spares.tcl

proc worst_through {net delay} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return "no path"
    }
    set path [lindex $paths 0]
    format "%.3f ns to %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# NETS THAT THE CHANGE TAPS OR SPLITS
puts "net\tdriver\tcell\tloads\tedge ns\tslack ($check($corner))"
foreach key {done_state start core_reset take_net done_net} {
    set net [find_net $settle_name($key)]
    set inst [driver $net]
    set edge 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set edge [expr {max($edge, [get_property $pin slew_max])}]
    }
    puts [format "%s\t%s\t%s\t%d\t%.3f\t%s" $key [$inst getName] [[$inst getMaster] getName] \
        [expr {[llength [$net getITerms]] - 1}] $edge [worst_through [$net getName] $check($corner)]]
}

# SPARE LEAF
# Power of the nearest closed spare gate's leaf at tt if it ran every cycle, the cost that an enable held high
# would add to the clock power.
if {$corner eq "typical"} {
    set port_point [centroid [center [find_inst $settle_name(take_cell)]] [center [find_inst $settle_name(done_cell)]]]
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_gate_\d+_\d+$} [$inst getName]]} {
            continue
        }
        if {[[driver [unbuffered [[$inst findITerm GATE] getNet]]] getName] ne "[$inst getName]_hold"} {
            continue
        }
        set cost [distance {*}$port_point {*}[center $inst]]
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    set leaf [list $best]
    set queue [list [[$best findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lappend leaf $inst
            if {[regexp {__(clk)?(buf|inv)\w*_\d+$} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    set_power_activity -pins [get_pins [$best getName]/GCLK] -activity 2 -duty 0.5
    set cells [get_cells [lmap inst [lsort -unique $leaf] {$inst getName}]]
    report_power -instances $cells
    puts "spare leaf of [$best getName]: [llength [lsort -unique $leaf]] cells"
}
