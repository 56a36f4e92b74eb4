set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/sky130A
array set cell_library {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}

read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cell_library($corner).lib
foreach view [lsort [glob build/flow/macros/*.lib]] {
    read_liberty $view
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A routed layout is read with the extraction of its views; a placed one gets the placement estimate.
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
    set parasitics "extracted ($::env(LAYOUT_SPEF))"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set block [ord::get_db_block]
set failures 0
proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

# The clock time at a pin is midway between its early and late arrival of the rising register edge, which a
# buffer tree carries as a rise all the way down.
proc arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
        fail "no rising clock arrival at [get_full_name $pin]"
        return 0.0
    }
    expr {($late + $early) / 2.0}
}

proc mean {values} {
    if {[llength $values] == 0} {
        return 0.0
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc input_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    set iterm [output_iterm $inst]
    expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

# TREE
# Levels count every buffer, inverter and clock gate from the clock pin to a sink. A sink is a register or
# SRAM clock pin. Each sink keeps the gate it hangs behind, if any.
proc walk_tree {clock} {
    global block tree
    set tree [dict create buffers {} gates {} sinks {} leaves {}]
    set queue [list [list [[$block findBTerm $clock] getNet] 0 ""]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net level gate
        set sink_count 0
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            # Antenna diodes on clock nets are loads, not sinks.
            if {[string match *diode* $master]} {
                continue
            }
            if {[string match *dlclkp* $master]} {
                dict lappend tree gates [list $inst [expr {$level + 1}]]
                lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}] $inst]
            } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master] && [output_net $inst] ne "NULL"} {
                dict lappend tree buffers [list $inst [expr {$level + 1}] $iterm $gate]
                lappend queue [list [output_net $inst] [expr {$level + 1}] $gate]
            } else {
                dict lappend tree sinks [list $iterm $level $gate]
                incr sink_count
            }
        }
        if {$sink_count > 0 && [$net getName] ne [[[$block findBTerm $clock] getNet] getName]} {
            dict lappend tree leaves $sink_count
        }
    }
    return $tree
}

# CORE CLOCK
# The spare flops stop behind their spare gates in func mode, so they and the buffers of their branches get no
# clock there. They count among the registers, levels and buffers, and not in the arrivals.
proc is_spare_gate {gate} {
    expr {$gate ne "" && [regexp {^spare_gate_\d+_\d+$} [$gate getName]]}
}
set tree [walk_tree clk_core]
set registers {}
set stopped {}
set srams {}
foreach sink [dict get $tree sinks] {
    lassign $sink iterm level gate
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend srams $sink
    } elseif {[is_spare_gate $gate]} {
        lappend stopped $sink
    } else {
        lappend registers $sink
    }
}
set register_arrivals [lmap sink $registers {arrival [lindex $sink 0]}]
set register_levels [lmap sink [concat $registers $stopped] {lindex $sink 1}]
set insertion [mean $register_arrivals]
set buffers [dict get $tree buffers]
set gates [dict get $tree gates]
set leaves [dict get $tree leaves]

puts "Core clock tree at $corner, $parasitics"
puts ""
puts [format "%-44s %10d" "registers" [expr {[llength $registers] + [llength $stopped]}]]
puts [format "%-44s %10d" "spare flops behind spare gates" [llength $stopped]]
puts [format "%-44s %10d" "SRAM clock pins" [llength $srams]]
puts [format "%-44s %10d" "clock gates" [llength $gates]]
puts [format "%-44s %10d" "clock buffers and inverters" [llength $buffers]]
puts [format "%-44s %10d" "leaf buffers" [llength $leaves]]
puts [format "%-44s %10.1f" "sinks per leaf buffer, mean" [mean $leaves]]
puts [format "%-44s %6d to %d" "levels from the pin to a register" \
    [tcl::mathfunc::min {*}$register_levels] [tcl::mathfunc::max {*}$register_levels]]
puts [format "%-44s %10.3f" "insertion delay, mean over registers (ns)" $insertion]
puts [format "%-44s %6.3f to %.3f" "insertion delay, range (ns)" \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
set sram_offsets [lmap sink $srams {expr {[arrival [lindex $sink 0]] - $insertion}}]
if {[llength $sram_offsets] > 0} {
    puts [format "%-44s %+6.3f to %+.3f" "SRAM clock pins, offset from the mean (ns)" \
        [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets]]
}

# SRAM CLOCK PINS
puts ""
puts "SRAM clock pin                                     offset from the mean (ns)"
foreach sink [lsort -command {apply {{a b} {string compare [[[lindex $a 0] getInst] getName] [[[lindex $b 0] getInst] getName]}}} $srams] {
    set iterm [lindex $sink 0]
    puts [format "  %-50s %+10.3f" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [expr {[arrival $iterm] - $insertion}]]
}

# CELLS
puts ""
puts "Clock cells"
set cell_counts [dict create]
foreach entry $buffers {
    dict incr cell_counts [[[lindex $entry 0] getMaster] getName]
}
foreach master [lsort [dict keys $cell_counts]] {
    puts [format "  %-42s %10d" $master [dict get $cell_counts $master]]
}

# LEVELS
# Delay of a level is the time from a buffer's input to its output, averaged over that level's buffers.
puts ""
puts "Buffers by level, without the spare gates' branches"
puts "Level                count   ungated   mean delay (ns)   mean arrival at output (ns)"
set by_level [dict create]
foreach entry $buffers {
    lassign $entry inst level input gate
    if {[is_spare_gate $gate]} {
        continue
    }
    set output_arrival [arrival [output_iterm $inst]]
    dict lappend by_level $level [list [expr {$output_arrival - [arrival $input]}] $output_arrival [expr {$gate eq ""}]]
}
foreach level [lsort -integer [dict keys $by_level]] {
    set entries [dict get $by_level $level]
    puts [format "  %-16d %7d %9d %17.3f %29.3f" $level [llength $entries] \
        [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] \
        [mean [lmap entry $entries {lindex $entry 0}]] [mean [lmap entry $entries {lindex $entry 1}]]]
}

# SINKS PER LEAF
puts ""
puts "Sinks per leaf buffer"
set histogram [dict create]
foreach count $leaves {
    dict incr histogram [expr {min(($count - 1) / 8, 8)}]
}
foreach bin [lsort -integer [dict keys $histogram]] {
    set label [expr {$bin == 8 ? "65 and more" : "[expr {$bin * 8 + 1}] to [expr {$bin * 8 + 8}]"}]
    puts [format "  %-42s %10d" $label [dict get $histogram $bin]]
}

# GATED BRANCHES
# The distance is from the gate to the centre of its registers. The branch delay runs from the gate's clock
# pin to the mean of its registers.
puts ""
puts "Clock gate                                          registers  buffers  distance (um)  at gate (ns)  branch (ns)"
set gate_rows {}
foreach entry $gates {
    lassign $entry gate level
    if {[is_spare_gate $gate]} {
        continue
    }
    set behind [lmap sink $registers {expr {[lindex $sink 2] eq $gate ? $sink : [continue]}}]
    set branch_buffers [llength [lmap buffer $buffers {expr {[lindex $buffer 3] eq $gate ? 1 : [continue]}}]]
    set x_values [lmap sink $behind {lindex [[lindex $sink 0] getAvgXY] 1}]
    set y_values [lmap sink $behind {lindex [[lindex $sink 0] getAvgXY] 2}]
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {([mean $x_values] - $gate_x + 0.0) / [$block getDbUnitsPerMicron]}]
    set distance [expr {abs($distance) + abs(([mean $y_values] - $gate_y + 0.0) / [$block getDbUnitsPerMicron])}]
    set at_gate [arrival [$gate findITerm CLK]]
    set branch [expr {[mean [lmap sink $behind {arrival [lindex $sink 0]}]] - $at_gate}]
    lappend gate_rows [list [$gate getName] [llength $behind] $branch_buffers $distance $at_gate $branch]
}
foreach row [lsort -index 0 $gate_rows] {
    puts [format "  %-50s %9d %8d %14.0f %13.3f %12.3f" {*}$row]
}

# HOLD BUFFERS
# Timing repair names its hold buffers hold*. A buffer counts for the input ports where its chain starts at a
# port or a port buffer, for scan data where the chain ends only at scan data pins, and as functional
# otherwise.
proc chain_start {inst} {
    global block
    while 1 {
        set driver [[$inst findITerm A] getNet]
        foreach bterm [$driver getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port
            }
        }
        set source ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || ![regexp {^(hold|input)[0-9]} [$source getName]] || [$source findITerm A] eq "NULL"} {
            return logic
        }
        set inst $source
    }
}
proc chain_ends {inst} {
    set ends {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set queue [lassign $queue inst]
        foreach iterm [input_loads [output_net $inst]] {
            set load [$iterm getInst]
            if {[regexp {^hold[0-9]} [$load getName]]} {
                lappend queue $load
            } else {
                lappend ends [[$iterm getMTerm] getName]
            }
        }
    }
    return $ends
}
set hold_classes [dict create "input ports" 0 "scan data" 0 "functional" 0]
set hold_cells [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]} [$inst getName]]} {
        continue
    }
    dict incr hold_cells [[$inst getMaster] getName]
    if {[chain_start $inst] eq "port"} {
        dict incr hold_classes "input ports"
    } elseif {[llength [lsearch -all -inline -not -exact [chain_ends $inst] SCD]] == 0} {
        dict incr hold_classes "scan data"
    } else {
        dict incr hold_classes "functional"
    }
}
set hold_total [tcl::mathop::+ {*}[dict values $hold_classes]]
puts ""
puts "Hold buffers"
dict for {class count} $hold_classes {
    puts [format "  %-42s %10d" $class $count]
}
foreach master [lsort [dict keys $hold_cells]] {
    puts [format "  %-42s %10d" $master [dict get $hold_cells $master]]
}
puts [format "  %-42s %10d" "total" $hold_total]

# REGISTER-PORT CLOCK
set reg_tree [walk_tree clk_reg]
set reg_arrivals [lmap sink [dict get $reg_tree sinks] {arrival [lindex $sink 0]}]
puts ""
puts [format "Register-port clock: %d registers, %d buffers, insertion %.3f ns mean, %.3f to %.3f" \
    [llength $reg_arrivals] [llength [dict get $reg_tree buffers]] [mean $reg_arrivals] \
    [tcl::mathfunc::min {*}$reg_arrivals] [tcl::mathfunc::max {*}$reg_arrivals]]

# TARGETS
# Buffer, level and hold buffer counts and the SRAM offsets hold at every corner; the insertion target is set at ss.
puts ""
set targets [list \
    [list "core clock buffers" [llength $buffers] 700 %d] \
    [list "levels from the pin to a register" [tcl::mathfunc::max {*}$register_levels] 9 %d] \
    [list "hold buffers" $hold_total 1500 %d]]
if {$corner eq "slow"} {
    lappend targets [list "mean insertion delay at ss (ns)" $insertion 2.5 %.3f]
}
if {[llength $sram_offsets] > 0} {
    lappend targets [list "SRAM clock pins, largest offset from the mean (ns)" \
        [tcl::mathfunc::max {*}[lmap offset $sram_offsets {expr {abs($offset)}}]] 0.25 %.3f]
}
foreach target $targets {
    lassign $target name value limit format
    set text [format "%s %s, target at most %s" $name [format $format $value] $limit]
    if {$value > $limit} {
        fail $text
    } else {
        puts "pass  $text"
    }
}
if {$failures > 0} {
    exit 1
}
