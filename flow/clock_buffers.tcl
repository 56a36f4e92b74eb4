# ALWAYS-ON PART OF THE CORE TREE
# Buffers and inverters reached from the clk_core pin without passing a clock gate, in breadth-first order, with
# the registers and SRAM clock pins behind each. The spare flops and the gated registers hang behind gates and
# are counted under the buffers above their gate.
proc clock_buffer_output {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$} $master]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc always_on_buffers {} {
    set block [ord::get_db_block]
    set order {}
    set queue [list [[$block findBTerm clk_core] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [clock_buffer_output $inst]
            if {$output ne "NULL"} {
                lappend order $inst
                lappend queue $output
            }
        }
    }
    return $order
}

# Clock pins of registers (sinks that are not SRAMs) and of SRAMs behind a net, through buffers and gates
proc clock_sinks {net} {
    set registers {}
    set srams {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output [clock_buffer_output $inst]
        if {$output eq "NULL" && [string match *dlclkp* [$master getName]]} {
            set output [[$inst findITerm GCLK] getNet]
        }
        if {$output ne "NULL"} {
            lassign [clock_sinks $output] below_registers below_srams
            lappend registers {*}$below_registers
            lappend srams {*}$below_srams
        } elseif {[$master getType] eq "BLOCK"} {
            lappend srams [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[$master isSequential]} {
            lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    list $registers $srams
}

# CLOCK TIMES
# The flow's session has both corners loaded: the late arrival is the slow corner's and the early arrival the
# fast corner's, each with its 5% derate.
proc clock_time {pin corner} {
    set value [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {$value eq "" || abs($value) > 1e6} {
        utl::error FLW 960 "no rising clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc mean_clock_time {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_time $pin $corner]}]
    }
    expr {$total / [llength $pins]}
}

proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [[clock_buffer_output $inst] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}

# Sizes of a buffer's own family that the library has, smallest first
proc family_sizes {inst} {
    regexp {^(.*_)\d+$} [[$inst getMaster] getName] -> family
    set sizes {}
    foreach size {1 2 3 4 6 8 12 16} {
        if {[[ord::get_db] findMaster $family$size] ne "NULL"} {
            lappend sizes $family$size
        }
    }
    return $sizes
}

# Every n-th of a list, for at most a given count
proc sample {items count} {
    set step [expr {max(1, [llength $items] / $count)}]
    set picked {}
    for {set index 0} {$index < [llength $items]} {incr index $step} {
        lappend picked [lindex $items $index]
    }
    return $picked
}

# BALANCING
# From the pin down, each always-on buffer whose registers lie on average more than the tolerance from the mean
# of all registers at ss takes the size of its family that brings them nearest the mean without an edge over
# the aim (or over its own edge, where that is slower). Registers are sampled, at most 64 a buffer.
proc balance_always_on {buffers tolerance slew_aim} {
    set samples {}
    foreach inst $buffers {
        dict set samples $inst [sample [lindex [clock_sinks [clock_buffer_output $inst]] 0] 64]
    }
    set mean_sample [sample [lindex [clock_sinks [[[ord::get_db_block] findBTerm clk_core] getNet]] 0] 1024]
    foreach round {1 2} {
        set mean [mean_clock_time $mean_sample slow]
        set moved 0
        foreach inst $buffers {
            set registers [dict get $samples $inst]
            if {[llength $registers] == 0} {
                continue
            }
            set offset [expr {[mean_clock_time $registers slow] - $mean}]
            if {abs($offset) <= $tolerance} {
                continue
            }
            set master [[$inst getMaster] getName]
            set limit [expr {max($slew_aim, [worst_load_slew $inst])}]
            set best [list [expr {abs($offset)}] $master]
            foreach candidate [family_sizes $inst] {
                if {$candidate eq $master} {
                    continue
                }
                replace_cell [get_cells [$inst getName]] $candidate
                if {[worst_load_slew $inst] <= $limit} {
                    set distance [expr {abs([mean_clock_time $registers slow] - $mean)}]
                    if {$distance < [lindex $best 0]} {
                        set best [list $distance $candidate]
                    }
                }
            }
            replace_cell [get_cells [$inst getName]] [lindex $best 1]
            if {[lindex $best 1] ne $master} {
                incr moved
            }
        }
        set arrivals [lmap pin $mean_sample {clock_time $pin slow}]
        utl::info FLW 962 [format "balancing round %d: %d buffers resized, registers %.3f to %.3f ns at ss, mean %.3f" \
            $round $moved [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_clock_time $mean_sample slow]]
    }
}
