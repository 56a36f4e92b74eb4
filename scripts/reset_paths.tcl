set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/sky130A
array set cell_library {slow ss_100C_1v60 fast ff_n40C_1v95}

read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cell_library($corner).lib
foreach view [lsort [glob build/flow/macros/*.lib]] {
    read_liberty $view
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_DIR)/dambulla_pta_$corner.spef
source $::env(RESET_NAMES)
set report [open /dev/null w]
source flow/eco_spares.tcl

# The reset pin's fall reaches the registers through clear arcs, which are timed here and only in this report.
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -setup -from [get_ports rst_core_n]
unset_path_exceptions -hold -from [get_ports rst_core_n]
set failures 0

proc arrival_at {pin delay {through ""}} {
    set options [list -from [get_ports rst_core_n] -path_delay $delay -group_path_count 1 -unconstrained]
    if {$through ne ""} {
        lappend options -through $through
    }
    set paths [find_timing_paths {*}$options -through [get_pins $pin]]
    foreach point [get_property [lindex $paths 0] points] {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return [get_property $point arrival]
        }
    }
    return ""
}

# ASSERTION PATH
# From the pin's fall through the settle count's clear to the request and reg_ack registers. The port counts the
# reset from the first clk_reg edge after this, which the checks of the core reset take as ASSERT_NS.
if {$corner eq "slow"} {
    set count_outputs [get_pins [lmap flop $settle_flops {expr {"[[find_inst $flop] getName]/Q"}}]]
    foreach {label flop} [list acknowledge $acknowledge_flop request $request_flop] {
        set pin "[[find_inst $flop] getName]/D"
        set arrival [arrival_at $pin max $count_outputs]
        if {$arrival eq ""} {
            puts "FAIL\tno assertion path to $label"
            incr failures
            continue
        }
        puts [format "assertion path to %s: %.3f ns at ss, bound %.1f ns" $label $arrival $::env(ASSERT_NS)]
        if {$arrival >= $::env(ASSERT_NS)} {
            puts "FAIL\tthe assertion path to $label exceeds the bound"
            incr failures
        }
    }
}

# RESET BEFORE THE CLEARED STATE
# At a gate that joins the reset and the access state, the reset's fall must arrive before the cleared state's
# change, or an access could start in the reset for that gap.
foreach join $reset_joins {
    lassign $join flop_name reset_pins state_pins
    set name [[find_inst $flop_name] getName]
    foreach reset_pin $reset_pins {
        foreach state_pin $state_pins {
            set late [arrival_at $name/$reset_pin max]
            set early [arrival_at $name/$state_pin min]
            if {$late eq "" || $early eq ""} {
                puts "FAIL\tno path from rst_core_n to $name/$reset_pin or $name/$state_pin"
                incr failures
                continue
            }
            set margin [expr {$early - $late}]
            puts [format "%s: reset on %s at %.3f ns, cleared state on %s at %.3f ns, margin %.3f ns (%s)" \
                $name $reset_pin $late $state_pin $early $margin $corner]
            if {$margin <= 0} {
                puts "FAIL\tthe cleared state reaches $name before the reset"
                incr failures
            }
        }
    }
}
if {$failures} {
    puts "$failures reset paths failed"
    exit 1
}
puts "reset paths passed"
