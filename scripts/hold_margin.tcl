set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/sky130A
array set cell_library {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}

read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cell_library($corner).lib
foreach view [lsort [glob $::env(SRAM_VIEWS)/*.lib]] {
    read_liberty $view
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The tool holds one database a session, so each corner takes two sessions of this script: the global-route
# database with the flow's own estimate first, then the final database with an extracted SPEF.
if {[info exists ::env(LAYOUT_SPEF)]} {
    read_spef $::env(LAYOUT_SPEF)
    set side "extracted ($::env(LAYOUT_SPEF))"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -global_routing
    set side "global-route estimate"
}

# HOLD ENDPOINTS
# Scan data is timed in func mode: the library's hold check on SCD has no condition, so it stays with scan_en
# held low, and it is the check that the flow's repair sees.
proc path_class {end} {
    set start [get_property $end startpoint]
    if {[get_property $start is_port] && [get_property $start direction] eq "input"} {
        return input_port
    }
    set endpoint [get_property $end endpoint]
    if {![get_property $endpoint is_port] && [get_property $endpoint lib_pin_name] eq "SCD"} {
        return scan_data
    }
    return functional
}

set path_limit 1000000
set ends [find_timing_paths -path_delay min -group_path_count $path_limit -endpoint_path_count 1]
if {[llength $ends] == 0 || [llength $ends] >= $path_limit} {
    utl::error FLW 970 "[llength $ends] hold endpoints found at $corner"
}
set endpoints [dict create]
foreach end $ends {
    dict set endpoints [get_full_name [get_property $end endpoint]] [list [path_class $end] [get_property $end slack]]
}

puts "Hold at $corner, func mode, $side: [dict size $endpoints] endpoints"
foreach class {input_port scan_data functional} {
    set slacks [lmap {name entry} $endpoints {expr {[lindex $entry 0] eq $class ? [lindex $entry 1] : [continue]}}]
    set worst [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "-"}]
    puts [format "  %-12s %6d endpoints, worst slack %s ns" $class [llength $slacks] $worst]
}

# ESTIMATE SIDE
# The endpoint slacks and the cells are kept for the session on the final database.
set block [ord::get_db_block]
if {![info exists ::env(LAYOUT_SPEF)]} {
    set out [open $::env(HOLD_ESTIMATE) w]
    dict for {name entry} $endpoints {
        puts $out [join [list $name {*}$entry] \t]
    }
    close $out
    set out [open $::env(HOLD_CELLS) w]
    foreach inst [$block getInsts] {
        puts $out "[$inst getName]\t[[$inst getMaster] getName]"
    }
    close $out
    exit
}

# CELLS SINCE GLOBAL ROUTING
# Fill, decap, tap and diode cells carry no timing. Any other cell that appears, goes or changes master after
# global routing is listed, since it can move hold slack that the estimate never saw.
proc is_physical {master} {
    regexp {__(fill|decap|tapvpwrvgnd|diode)_} $master
}
set before [dict create]
set file [open $::env(HOLD_CELLS)]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name master
    dict set before $name $master
}
close $file
set changes [dict create]
set logic_changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        set change added
    } elseif {[dict get $before $name] ne $master} {
        set change "resized from [dict get $before $name]"
    } else {
        dict unset before $name
        continue
    }
    dict unset before $name
    dict incr changes "$change $master"
    if {![is_physical $master]} {
        lappend logic_changes "$change: $name ($master)"
    }
}
dict for {name master} $before {
    dict incr changes "removed $master"
    if {![is_physical $master]} {
        lappend logic_changes "removed: $name ($master)"
    }
}
puts "Cells since global routing, by master"
foreach key [lsort [dict keys $changes]] {
    puts [format "  %-60s %7d" $key [dict get $changes $key]]
}
puts "Cells other than fill, decap, tap and diode since global routing: [llength $logic_changes]"
foreach line $logic_changes {
    puts "  $line"
}

# TABLE
# Endpoints are matched by name. The class is the estimate's, since repair worked on it.
set estimate [dict create]
set file [open $::env(HOLD_ESTIMATE)]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name class slack
    dict set estimate $name [list $class $slack]
}
close $file
set only_estimate [lmap name [dict keys $estimate] {expr {[dict exists $endpoints $name] ? [continue] : $name}}]
set only_extracted [lmap name [dict keys $endpoints] {expr {[dict exists $estimate $name] ? [continue] : $name}}]
set reclassed 0
set out [open $::env(HOLD_TABLE) w]
puts $out "endpoint\tclass\testimate_ns\textracted_ns"
dict for {name entry} $estimate {
    if {![dict exists $endpoints $name]} {
        continue
    }
    lassign $entry class slack
    lassign [dict get $endpoints $name] extracted_class extracted_slack
    if {$extracted_class ne $class} {
        incr reclassed
    }
    puts $out [format "%s\t%s\t%.4f\t%.4f" $name $class $slack $extracted_slack]
}
close $out
puts "Endpoints matched: [expr {[dict size $estimate] - [llength $only_estimate]}], on the estimate only:\
    [llength $only_estimate], extracted only: [llength $only_extracted], class changed by the worst path: $reclassed"
foreach name [lrange $only_estimate 0 9] {
    puts "  estimate only: $name"
}
foreach name [lrange $only_extracted 0 9] {
    puts "  extracted only: $name"
}
if {[llength $only_estimate] + [llength $only_extracted] > 0} {
    utl::error FLW 971 "hold endpoints differ between the global-route and the final database at $corner"
}
