set views $::env(VIEWS_DIR)
set kit $::env(PDK_ROOT)/sky130A
set reserve 3.0

read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [lsort [glob build/flow/macros/*.lib]] {
    read_liberty $view
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $views/dambulla_pta_slow.spef

# WINNER REGISTER TO ADDRESS PINS
set winner [get_cells {u_code_lookup.winner*}]
set address [get_pins {u_code_lookup.u_momentum_table.u_sram/addr0*}]
if {[llength $winner] == 0 || [llength $address] != 10} {
    puts "FAIL  [llength $winner] winner registers and [llength $address] momentum address pins found"
    exit 1
}
set failures 0
set worst ""
foreach pin $address {
    set paths [find_timing_paths -from $winner -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL  no path from the winner register to [get_full_name $pin]"
        incr failures
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    set verdict [expr {$slack >= $reserve ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s  %s from %s: %.3f ns" $verdict [get_full_name $pin] $start $slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
if {$failures} {
    puts "$failures failed"
    exit 1
}
puts [format "momentum address slack %.3f ns at ss, reserve %.1f ns kept" $worst $reserve]
