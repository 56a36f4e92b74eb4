set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set kit $::env(PDK_ROOT)/sky130A
array set cell_library {slow ss_100C_1v60 fast ff_n40C_1v95}
array set check {slow max fast min}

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

# NETS OF THE CHANGE
# Every net that a pin of the change's cells joins, but the clock, reset, scan and tie nets that stay as
# built. Each pin on them, existing loads of a tapped net included, must see an edge of 0.5 ns or less at ss.
set record [open $::env(SETTLE_REPORT)]
set rows [split [string trim [read $record]] \n]
close $record
set nets [dict create]
foreach row $rows {
    set inst [find_inst [lindex [split $row \t] 2]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {CLK GCLK SCD SCE RESET_B} || [string match spare_*_low [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
    }
}
# The issue net that the access loads left is split as well.
dict set nets $settle_name(issue) [find_net $settle_name(issue)]
set failures 0
set worst 0.0
puts "net\tpins\tworst edge ns\tworst slack ($check($corner))"
dict for {name net} $nets {
    set edge 0.0
    foreach iterm [$net getITerms] {
        set pin_edge [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set edge [expr {max($edge, $pin_edge)}]
        if {$corner eq "slow" && $pin_edge > 0.5} {
            puts [format "FAIL\t%s/%s on %s\t%.3f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name $pin_edge]
            incr failures
        }
    }
    set worst [expr {max($worst, $edge)}]
    puts [format "%s\t%d\t%.3f\t%s" $name [llength [$net getITerms]] $edge [worst_through $name $check($corner)]]
}
puts [format "worst edge on the change's %d nets: %.3f ns" [dict size $nets] $worst]

# ASSERTION AND DATA PATHS
# The core reset reaches the port's request and reg_ack registers through the count flops' clear, and the
# read data that a core reset can change through the access state's clear, the read data register and its
# clock. Clear arcs are timed here, and only in this report.
set sta_preset_clear_arcs_enabled 1
set acknowledge [get_pins -of_objects [get_cells [find_inst $settle_name(done_cell)]] -filter "direction == output"]
foreach {label through} [list acknowledge eco_settle_done request eco_settle_take] {
    set paths [find_timing_paths -from [get_ports rst_core_n] -through [get_nets $through] -path_delay max \
        -group_path_count 1 -unconstrained]
    if {[llength $paths]} {
        puts [format "assertion path to %s: %.3f ns" $label [get_property [lindex $paths 0] arrival]]
    } else {
        puts "assertion path to $label: no path"
        incr failures
    }
}

# The start gate must see the reset before the cleared access state lowers the start's complement, or an
# access could start, and the read data register load, in the reset.
unset_path_exceptions -hold -from [get_ports rst_core_n]
set start_gate [find_inst [lindex [split [lsearch -inline $rows "core_settle\tstart_gate\t*"] \t] 2]]
proc pin_arrival {pin delay} {
    set paths [find_timing_paths -from [get_ports rst_core_n] -through [get_pins $pin] -path_delay $delay \
        -group_path_count 1 -unconstrained]
    foreach point [get_property [lindex $paths 0] points] {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return [get_property $point arrival]
        }
    }
    return ""
}
set late [pin_arrival [$start_gate getName]/B max]
set early [pin_arrival [$start_gate getName]/A min]
if {$late ne "" && $early ne ""} {
    set margin [expr {$early - $late}]
    puts [format "start gate: reset at %.3f ns, cleared state at %.3f ns, margin %.3f ns" $late $early $margin]
    if {$margin <= 0} {
        puts "FAIL\tthe cleared state reaches the start gate before the reset"
        incr failures
    }
} else {
    puts "FAIL\tno path from the reset pin to the start gate"
    incr failures
}
if {$failures} {
    puts "$failures failures"
    exit 1
}
