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
set report [open /dev/null w]
source flow/eco_spares.tcl

proc slack_through {net delay} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return "no path"
    }
    set path [lindex $paths 0]
    format "%.3f ns to %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

proc nearest_free {kind point} {
    lassign $point x y
    set best ""
    foreach inst $::spares {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$kind" || ![is_free $inst]} {
            continue
        }
        set length [distance $x $y {*}[center $inst]]
        if {$best eq "" || $length < $best} {
            set best $length
        }
    }
    expr {$best eq "" ? "none" : [format "%.0f um" [ord::dbu_to_microns $best]]}
}

# NETS THAT THE CHANGE CUTS INTO
# Worst slack through each net at this corner (setup at ss, hold at ff), its driver and the edge there, and
# the nearest free spares of the kinds that the plan takes. Without CUT_NAMES only the change as built is
# judged, as for the respin.
if {[info exists ::env(CUT_NAMES)]} {
    source $::env(CUT_NAMES)
    set kinds {and2_1 nor2_1 mux2_1 inv_8 sdfrtp_1}
    puts "net\tdriver\tcell\tloads\tedge ns\tslack ($check($corner))\t[join $kinds \t]"
    foreach key {address_0 address_1 address_2 address_3 page_nonzero start write data_0 quality_2_0 quality_2_1
        seed_present_0 seed_present_1 read_value} {
        set net [find_net $cut_name($key)]
        set inst [driver $net]
        set pin [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set edge [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] slew_max]
        set distances [lmap kind $kinds {nearest_free $kind [center $inst]}]
        puts [format "%s\t%s\t%s\t%d\t%.3f\t%s\t%s" $key [$inst getName] [[$inst getMaster] getName] \
            [expr {[llength [$net getITerms]] - 1}] $edge [slack_through [$net getName] $check($corner)] [join $distances \t]]
    }
}

# THE CHANGE AS BUILT
# Every pin on a net of the change's cells, with its edge, and the slack through the new nets. A pin whose edge
# at ss exceeds 0.5 ns, or EDGE_LIMIT where given, fails.
if {[info exists ::env(CUT_REPORT)]} {
    set record [open $::env(CUT_REPORT)]
    set rows [split [string trim [read $record]] \n]
    close $record
    set nets [dict create]
    foreach row $rows {
        set inst [find_inst [lindex [split $row \t] 2]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    set failures 0
    set worst 0.0
    set edge_limit [expr {[info exists ::env(EDGE_LIMIT)] ? $::env(EDGE_LIMIT) : 0.5}]
    puts "pin\tedge ns"
    dict for {name net} $nets {
        foreach iterm [$net getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set edge [get_property $pin slew_max]
            set worst [expr {max($worst, $edge)}]
            if {$corner eq "slow" && $edge > $edge_limit} {
                puts [format "FAIL\t%s/%s on %s\t%.3f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name $edge]
                incr failures
            }
        }
    }
    puts [format "worst edge on the change's %d nets: %.3f ns" [dict size $nets] $worst]
    foreach name {eco_cut_select_n eco_cut_read_select_n eco_cut_read_value eco_cut_seed_present_0 eco_cut_seed_present_1 eco_cut_kill_0
        eco_cut_kill_1 eco_cut_gate_enable} {
        if {[info exists ::env(CUT_NAMES)]} {
            puts "slack through $name: [slack_through $name $check($corner)]"
        }
    }
    if {$failures} {
        puts "$failures pins over $edge_limit ns"
        exit 1
    }
}
