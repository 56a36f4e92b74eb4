# CHAIN TRACING
proc scan_repeater_output {master} {
    if {[regexp {^sky130_fd_sc_hd__(buf_|clkbuf_|bufbuf_|dlygate|dlymetal|clkdlybuf)} $master]} {
        return X
    }
    if {[regexp {^sky130_fd_sc_hd__(inv_|clkinv_|bufinv_)} $master]} {
        return Y
    }
    return ""
}

# Scan flops (by their SCD pin) and scan outputs behind a net, with inverter parity
proc scan_loads {net {inverted 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [string match sky130_fd_sc_hd__sdf* $master]} {
            lappend found [list $inst $inverted]
            continue
        }
        set output [scan_repeater_output $master]
        if {$output eq "" || $pin ne "A"} {
            continue
        }
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
            lappend found {*}[scan_loads $next [expr {$inverted ^ ($output eq "Y")}]]
        }
    }
    return $found
}

proc scan_walk {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        set from [expr {[llength $chain] ? [[lindex $chain end] getName] : "scan_in\[$index\]"}]
        if {[llength $loads] != 1} {
            utl::error FLW 992 "chain $index: $from reaches [llength $loads] scan pins instead of one"
        }
        lassign [lindex $loads 0] load inverted
        if {$inverted} {
            utl::error FLW 993 "chain $index: the scan path from $from is inverted"
        }
        if {[string match scan_out* $load]} {
            if {$load ne "scan_out\[$index\]"} {
                utl::error FLW 994 "chain $index ends on $load"
            }
            return $chain
        }
        if {[llength $chain] > $::scan_flop_count} {
            utl::error FLW 994 "chain $index loops back on itself at [$load getName]"
        }
        lappend chain $load
        set net [[$load findITerm Q] getNet]
    }
    utl::error FLW 994 "chain $index stops at $from without reaching scan_out\[$index\]"
}

# DISTANCES AND LIMITS
proc scan_distance {from to} {
    expr {abs($::scan_x($from) - $::scan_x($to)) + abs($::scan_y($from) - $::scan_y($to))}
}

# Driving cell and its name, or no cell and the port name
proc scan_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list "" [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [$iterm getInst] [[$iterm getInst] getName]]
        }
    }
    return [list "" none]
}

# Spare flops keep their stitched hops, in and out, as upper limits.
proc scan_link_allowed {from to} {
    set distance [scan_distance $from $to]
    if {[info exists ::scan_spare_out($from)] && $distance > $::scan_spare_out($from)} {
        return 0
    }
    if {[info exists ::scan_spare_in($to)] && $distance > $::scan_spare_in($to)} {
        return 0
    }
    return 1
}

# Nearest neighbour path, then segment reversals
proc scan_path {from flops} {
    set path [list $from]
    while {[llength $flops]} {
        set best 0
        set best_distance [scan_distance $from [lindex $flops 0]]
        for {set i 1} {$i < [llength $flops]} {incr i} {
            set distance [scan_distance $from [lindex $flops $i]]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        set from [lindex $flops $best]
        lappend path $from
        set flops [lreplace $flops $best $best]
    }

    set last [expr {[llength $path] - 1}]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set before [lindex $path $i-1]
                set first [lindex $path $i]
                set end [lindex $path $j]
                set gain [expr {[scan_distance $before $first] - [scan_distance $before $end]}]
                if {$j < $last} {
                    set after [lindex $path $j+1]
                    incr gain [expr {[scan_distance $end $after] - [scan_distance $first $after]}]
                }
                if {$gain > 0} {
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return [lrange $path 1 end]
}

# LEAF ORDER
# The first and last flops stay, so the path from the scan input with its port buffer is kept as built. The
# first leaf is walked out from the first flop and the last leaf back from the last flop. In between, the
# nearest leaf under the current parent goes next, and the parent of the last leaf is left to the end.
proc scan_leaf_order {first last flops} {
    foreach flop $flops {
        lappend members($::scan_leaf($flop)) $flop
    }
    set head [list $first]
    set start_leaf $::scan_leaf($first)
    if {[info exists members($start_leaf)]} {
        lappend head {*}[scan_path $first $members($start_leaf)]
        unset members($start_leaf)
    }
    set tail [list $last]
    set end_leaf $::scan_leaf($last)
    if {[info exists members($end_leaf)]} {
        set tail [concat [lreverse [scan_path $last $members($end_leaf)]] [list $last]]
        unset members($end_leaf)
    }

    foreach leaf [array names members] {
        set xs [lmap flop $members($leaf) {set ::scan_x($flop)}]
        set ys [lmap flop $members($leaf) {set ::scan_y($flop)}]
        set bounds($leaf) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    set end_parent $::scan_parent($last)
    set parent $::scan_parent($first)
    set position [lindex $head end]
    set middle {}
    while {[array size members]} {
        set best ""
        foreach leaf [lsort [array names members]] {
            set leaf_parent $::scan_parent([lindex $members($leaf) 0])
            set rank [expr {$leaf_parent eq $end_parent ? 2 : ($leaf_parent eq $parent ? 0 : 1)}]
            lassign $bounds($leaf) x_min y_min x_max y_max
            set x $::scan_x($position)
            set y $::scan_y($position)
            set distance [expr {max($x_min - $x, 0, $x - $x_max) + max($y_min - $y, 0, $y - $y_max)}]
            if {$best eq "" || $rank < $best_rank || ($rank == $best_rank && $distance < $best_distance)} {
                set best $leaf
                set best_rank $rank
                set best_distance $distance
            }
        }
        lappend middle {*}[scan_path $position $members($best)]
        set position [lindex $middle end]
        set parent $::scan_parent($position)
        unset members($best)
    }
    return [concat $head $middle $tail]
}

# Added leaf changes, parent changes and wire
proc scan_insert_cost {before run after} {
    set entry [lindex $run 0]
    set exit [lindex $run end]
    set cost {}
    foreach group {scan_leaf scan_parent} {
        upvar #0 $group key
        lappend cost [expr {($key($before) ne $key($entry)) + ($key($exit) ne $key($after))
                            - ($key($before) ne $key($after))}]
    }
    lappend cost [expr {[scan_distance $before $entry] + [scan_distance $exit $after] - [scan_distance $before $after]}]
    return $cost
}

proc scan_cost_less {cost other} {
    foreach a $cost b $other {
        if {$a != $b} {
            return [expr {$a < $b}]
        }
    }
    return 0
}

# Wire change when the flop at j leaves its place
proc scan_removal_gain {sequence j} {
    lassign [lrange $sequence [expr {$j - 1}] [expr {$j + 1}]] before flop after
    expr {[scan_distance $before $after] - [scan_distance $before $flop] - [scan_distance $flop $after]}
}

# SPARE PLACEMENT
# Spares that follow each other in the stitched chain stay together as a run, so the hops inside the run keep
# their lengths. A run goes between two neighbours that keep its hops in and out within limits, in its own
# leaf where it can. Failing that, a movable flop is brought along to stand before or after it.
proc scan_place_run {sequence run} {
    set entry [lindex $run 0]
    set exit [lindex $run end]
    set last [expr {[llength $sequence] - 1}]
    set best ""
    for {set i 0} {$i < $last} {incr i} {
        set before [lindex $sequence $i]
        set after [lindex $sequence [expr {$i + 1}]]
        if {![scan_link_allowed $before $entry] || ![scan_link_allowed $exit $after]} {
            continue
        }
        set cost [scan_insert_cost $before $run $after]
        if {$best eq "" || [scan_cost_less $cost $best_cost]} {
            set best $i
            set best_cost $cost
        }
    }
    if {$best ne ""} {
        return [linsert $sequence [expr {$best + 1}] {*}$run]
    }

    set sources {}
    set targets {}
    set movable {}
    for {set i 0} {$i <= $last} {incr i} {
        set flop [lindex $sequence $i]
        if {$i < $last && [scan_link_allowed $flop $entry]} {
            lappend sources $i
        }
        if {$i > 0 && [scan_link_allowed $exit $flop]} {
            lappend targets $i
        }
        if {[info exists ::scan_movable($flop)]} {
            lappend movable $i
        }
    }
    set best ""
    foreach i $sources {
        set before [lindex $sequence $i]
        set after [lindex $sequence [expr {$i + 1}]]
        foreach j $movable {
            set flop [lindex $sequence $j]
            if {$j == $i || $j == $i + 1 || ![scan_link_allowed $exit $flop] || ![scan_link_allowed $flop $after]
                || ![scan_link_allowed [lindex $sequence [expr {$j - 1}]] [lindex $sequence [expr {$j + 1}]]]} {
                continue
            }
            set added [expr {[scan_distance $before $entry] + [scan_distance $exit $flop] + [scan_distance $flop $after]
                             - [scan_distance $before $after] + [scan_removal_gain $sequence $j]}]
            if {$best eq "" || $added < $best_added} {
                set best [list $flop $before [concat $run [list $flop]]]
                set best_added $added
            }
        }
    }
    foreach k $targets {
        set before [lindex $sequence [expr {$k - 1}]]
        set after [lindex $sequence $k]
        foreach j $movable {
            set flop [lindex $sequence $j]
            if {$j == $k || $j == $k - 1 || ![scan_link_allowed $flop $entry] || ![scan_link_allowed $before $flop]
                || ![scan_link_allowed [lindex $sequence [expr {$j - 1}]] [lindex $sequence [expr {$j + 1}]]]} {
                continue
            }
            set added [expr {[scan_distance $before $flop] + [scan_distance $flop $entry] + [scan_distance $exit $after]
                             - [scan_distance $before $after] + [scan_removal_gain $sequence $j]}]
            if {$best eq "" || $added < $best_added} {
                set best [list $flop $before [concat [list $flop] $run]]
                set best_added $added
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best moved before inserted
    set sequence [lsearch -all -inline -not -exact $sequence $moved]
    return [linsert $sequence [expr {[lsearch -exact $sequence $before] + 1}] {*}$inserted]
}

# A link out of the run that starts the chain, or into the one that ends it, can come out too long from the
# leaf order. A movable flop within reach of both ends is put in between.
proc scan_bridge {sequence i} {
    set before [lindex $sequence $i]
    set after [lindex $sequence [expr {$i + 1}]]
    set best ""
    for {set j 1} {$j < [llength $sequence] - 1} {incr j} {
        set flop [lindex $sequence $j]
        if {$j == $i || $j == $i + 1 || ![info exists ::scan_movable($flop)]
            || ![scan_link_allowed $before $flop] || ![scan_link_allowed $flop $after]
            || ![scan_link_allowed [lindex $sequence [expr {$j - 1}]] [lindex $sequence [expr {$j + 1}]]]} {
            continue
        }
        set added [expr {[scan_distance $before $flop] + [scan_distance $flop $after] + [scan_removal_gain $sequence $j]}]
        if {$best eq "" || $added < $best_added} {
            set best $flop
            set best_added $added
        }
    }
    if {$best eq ""} {
        utl::error FLW 995 "no flop fits between [$before getName] and [$after getName] within the spare hop limits"
    }
    set sequence [lsearch -all -inline -not -exact $sequence $best]
    return [linsert $sequence [expr {[lsearch -exact $sequence $before] + 1}] $best]
}

# CHECK
proc scan_figures {index chain} {
    set leaf_changes 0
    set parent_changes 0
    set wire 0
    set growth ""
    set previous "scan_in\[$index\]"
    foreach flop $chain {
        set hop [scan_distance $previous $flop]
        incr wire $hop
        foreach {limit end} [list ::scan_spare_in $flop ::scan_spare_out $previous] {
            if {[info exists ${limit}($end)]} {
                set excess [expr {$hop - [set ${limit}($end)]}]
                set growth [expr {$growth eq "" ? $excess : max($growth, $excess)}]
            }
        }
        if {$previous ne "scan_in\[$index\]"} {
            incr leaf_changes [expr {$::scan_leaf($previous) ne $::scan_leaf($flop)}]
            incr parent_changes [expr {$::scan_parent($previous) ne $::scan_parent($flop)}]
        }
        set previous $flop
    }
    return [list $leaf_changes $parent_changes $wire $growth]
}

# Chains traced again from the scan inputs, against the stitched ones
proc scan_order_check {} {
    set figures {}
    for {set index 0} {$index < 9} {incr index} {
        set chain [scan_walk $index]
        set before $::scan_before($index)
        if {[llength $chain] != [llength $before]} {
            utl::error FLW 996 "chain $index has [llength $chain] flops, [llength $before] when stitched"
        }
        if {[lindex $chain end] ne [lindex $before end]} {
            utl::error FLW 996 "chain $index ends on [[lindex $chain end] getName], not on [[lindex $before end] getName]"
        }
        set held [lsort $chain]
        foreach stitched $before {
            if {[lsearch -sorted -exact $held $stitched] < 0} {
                utl::error FLW 997 "chain $index has lost [$stitched getName], which it was stitched with"
            }
        }
        set result [scan_figures $index $chain]
        set growth [lindex $result 3]
        if {$growth ne "" && $growth > 0} {
            utl::error FLW 998 [format "chain %d: a spare scan hop grows by %.2f um" $index [expr {$growth / double($::scan_dbu)}]]
        }
        lappend figures $result
    }
    return $figures
}

# CHAINS AS STITCHED
set block [ord::get_db_block]
set ::scan_dbu [$block getDefUnits]
set ::scan_flop_count 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        incr ::scan_flop_count
        set box [$inst getBBox]
        set ::scan_x($inst) [expr {([$box xMin] + [$box xMax]) / 2}]
        set ::scan_y($inst) [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
for {set index 0} {$index < 9} {incr index} {
    set port "scan_in\[$index\]"
    set box [[$block findBTerm $port] getBBox]
    set ::scan_x($port) [expr {([$box xMin] + [$box xMax]) / 2}]
    set ::scan_y($port) [expr {([$box yMin] + [$box yMax]) / 2}]
    set ::scan_before($index) [scan_walk $index]
    set previous $port
    foreach flop $::scan_before($index) {
        set stitched_previous($flop) $previous
        if {[string match spare_* [$flop getName]]} {
            set ::scan_spare_in($flop) [scan_distance $previous $flop]
        }
        if {$previous ne $port && [string match spare_* [$previous getName]]} {
            set ::scan_spare_out($previous) [scan_distance $previous $flop]
        }
        set previous $flop
    }
}

# CLOCK LEAVES
# The leaf is the cell that drives the clock pin, a buffer or a clock gate, and its parent drives the leaf.
foreach flop [array names stitched_previous] {
    lassign [scan_driver [[$flop findITerm CLK] getNet]] leaf ::scan_leaf($flop)
    set ::scan_parent($flop) $::scan_leaf($flop)
    if {$leaf ne ""} {
        set input [$leaf findITerm CLK]
        if {$input eq "NULL"} {
            set input [$leaf findITerm A]
        }
        set ::scan_parent($flop) [lindex [scan_driver [$input getNet]] 1]
    }
}

# NEW ORDER
for {set index 0} {$index < 9} {incr index} {
    set chain $::scan_before($index)
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set head [list $first]
    set tail [list $last]
    # Spares right after a spare first flop or right before a spare last flop stay with it.
    set runs {}
    set run {}
    set others {}
    foreach flop [concat [lrange $chain 1 end-1] [list ""]] {
        if {$flop ne "" && [string match spare_* [$flop getName]]} {
            lappend run $flop
            continue
        }
        if {[llength $run] && $flop eq "" && [string match spare_* [$last getName]]} {
            set tail [concat $run $tail]
        } elseif {[llength $run] && $others eq "" && $runs eq "" && [string match spare_* [$first getName]]} {
            set head [concat $head $run]
        } elseif {[llength $run]} {
            lappend runs $run
        }
        set run {}
        if {$flop ne ""} {
            lappend others $flop
            set ::scan_movable($flop) 1
        }
    }

    set sequence [scan_leaf_order [lindex $head end] [lindex $tail 0] $others]
    set sequence [concat [lrange $head 0 end-1] $sequence [lrange $tail 1 end]]
    set exit [expr {[llength $head] - 1}]
    if {![scan_link_allowed [lindex $sequence $exit] [lindex $sequence $exit+1]]} {
        set sequence [scan_bridge $sequence $exit]
    }
    set entry [expr {[llength $sequence] - [llength $tail]}]
    if {![scan_link_allowed [lindex $sequence $entry-1] [lindex $sequence $entry]]} {
        set sequence [scan_bridge $sequence [expr {$entry - 1}]]
    }
    foreach run $runs {
        set sequence [scan_place_run $sequence $run]
        if {$sequence eq ""} {
            utl::error FLW 999 "chain $index: no place for [[lindex $run 0] getName] within its stitched hops"
        }
    }
    set order($index) $sequence
}

# REWIRE SCAN INPUTS
# Only SCD pins move. Repeaters that buffered a stitched hop alone are left without loads, so they are removed
# with their nets, back to the flop that drove them.
set released {}
for {set index 0} {$index < 9} {incr index} {
    set previous [lindex $order($index) 0]
    foreach flop [lrange $order($index) 1 end] {
        if {$stitched_previous($flop) ne $previous} {
            set scan_input [$flop findITerm SCD]
            lappend released [$scan_input getNet]
            $scan_input disconnect
            $scan_input connect [[$previous findITerm Q] getNet]
        }
        set previous $flop
    }
}
set removed 0
foreach net [lsort -unique $released] {
    while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set repeater [lindex [scan_driver $net] 0]
        if {$repeater eq "" || [scan_repeater_output [[$repeater getMaster] getName]] eq ""} {
            break
        }
        set input [[$repeater findITerm A] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}

# CHECK AND REPORT
set after [scan_order_check]
for {set index 0} {$index < 9} {incr index} {
    lassign [scan_figures $index $::scan_before($index)] leaf_changes parent_changes wire
    lassign [lindex $after $index] new_leaf_changes new_parent_changes new_wire growth
    set growth_text [expr {$growth eq "" ? "no spare" : [format "worst spare hop growth %.2f um" [expr {$growth / double($::scan_dbu)}]]}]
    utl::info FLW 990 [format "chain %d: %d flops, leaf changes %d to %d, parent changes %d to %d, scan wire %.0f to %.0f um, %s" \
        $index [llength $::scan_before($index)] $leaf_changes $new_leaf_changes $parent_changes $new_parent_changes \
        [expr {$wire / double($::scan_dbu)}] [expr {$new_wire / double($::scan_dbu)}] $growth_text]
}
utl::info FLW 991 "removed $removed repeaters that drove scan inputs only"
