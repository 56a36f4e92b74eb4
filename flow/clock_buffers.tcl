# ALWAYS-ON PART OF THE CORE TREE
# Buffers and inverters reached from the clk_core pin without passing a clock gate, in breadth-first order, with
# the registers and SRAM clock pins behind each. The spare flops and the gated registers hang behind gates and
# are counted under the buffers above their gate.
proc clock_buffer_output {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|bufinv)_\d+$} $master]} {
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

# Every buffer and functional clock gate of the core tree, gated branches included, from the pin down. The
# spare gates keep the size that the spare checks expect.
proc clock_tree_drivers {} {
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
            if {$output eq "NULL" && [string match *dlclkp* [[$inst getMaster] getName]]
                && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
                if {[string match spare_gate_* [$inst getName]]} {
                    lappend queue $output
                    continue
                }
            }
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

proc driver_output {inst} {
    set output [clock_buffer_output $inst]
    if {$output eq "NULL" && [$inst findITerm GCLK] ne "NULL"} {
        set output [[$inst findITerm GCLK] getNet]
    }
    return $output
}

proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [[driver_output $inst] getITerms] {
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
# the aim (or over its own edge, where that is slower). The mean is taken again for every size tried, since a
# buffer high in the tree moves it too. Registers are sampled, at most 64 a buffer and 1024 for the mean.
proc branch_offset {registers mean_sample} {
    expr {[mean_clock_time $registers slow] - [mean_clock_time $mean_sample slow]}
}

proc balance_always_on {buffers tolerance slew_aim} {
    set samples {}
    foreach inst $buffers {
        dict set samples $inst [sample [lindex [clock_sinks [clock_buffer_output $inst]] 0] 64]
    }
    set mean_sample [sample [lindex [clock_sinks [[[ord::get_db_block] findBTerm clk_core] getNet]] 0] 1024]
    foreach round {1 2} {
        set moved 0
        foreach inst $buffers {
            set registers [dict get $samples $inst]
            if {[llength $registers] == 0} {
                continue
            }
            set offset [branch_offset $registers $mean_sample]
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
                    set distance [expr {abs([branch_offset $registers $mean_sample])}]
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

# A driver at its largest size whose loads still see an edge near the design's 0.5 ns limit gets a copy of
# itself on the same input, and the half of its loads on the far side of their longer spread moves to the copy,
# so that every load keeps the same number of stages. The copy stands beside the driver, since one placed among
# its loads put 0.63 ns on the shared input net. The copy is returned.
proc split_loads {inst} {
    set block [ord::get_db_block]
    set output [driver_output $inst]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] < 4 || [$inst findITerm A] eq "NULL"} {
        return {}
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    lassign [$inst getLocation] driver_x driver_y
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set near [lrange $sorted 0 [expr {$half - 1}]]
    set far [lrange $sorted $half end]
    if {[lindex [list - $driver_x $driver_y] $axis] > [lindex [lindex $sorted $half] $axis]} {
        set far $near
    }
    set name [$inst getName]_copy
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation $driver_x $driver_y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_connect
    utl::info FLW 975 "[$inst getName]: [llength $far] of [llength $loads] loads moved to a copy of it"
    return [list $copy $inst]
}

# EDGES
# Sizing a parent down after its loads, or a load up, can slow an edge that was in aim, and the builder itself
# leaves some slow edges behind the clock gates. Each buffer or gate of the tree, from the pin down, whose loads
# see an edge over its limit takes the next larger size until they do not. The limit is the aim where it
# drives a register, gate or SRAM and the inner limit where it drives buffers alone.
proc drives_registers {inst} {
    foreach iterm [[driver_output $inst] getITerms] {
        if {[$iterm isInputSignal] && [clock_buffer_output [$iterm getInst]] eq "NULL"} {
            return 1
        }
    }
    return 0
}

proc restore_edges {buffers slew_aim inner_limit {split_limit 0}} {
    set upsized 0
    set splits 0
    set changed {}
    foreach inst $buffers {
        set sizes [family_sizes $inst]
        set index [lsearch $sizes [[$inst getMaster] getName]]
        set limit [expr {[drives_registers $inst] ? $slew_aim : $inner_limit}]
        while {[worst_load_slew $inst] > $limit && $index < [llength $sizes] - 1} {
            replace_cell [get_cells [$inst getName]] [lindex $sizes [incr index]]
            incr upsized
            lappend changed $inst
        }
        if {$split_limit > 0 && [worst_load_slew $inst] > $split_limit} {
            lappend changed {*}[split_loads $inst]
            incr splits
        }
    }
    utl::info FLW 963 [format "%d size steps up and %d nets split to keep every clock edge within %.2f ns at registers and %.2f ns between buffers" \
        $upsized $splits $slew_aim $inner_limit]
    return [lsort -unique $changed]
}

# SRAM CLOCK PINS
# The builder gives each SRAM clock pin a chain of buffers of its own. The buffer that drives the pin takes the
# smallest size of its family that keeps the pin at or before the late edge, or one nearer the driver of the
# chain where that buffer's sizes cannot; a pin still early gets a clock buffer in front, the smallest that
# lands it before the late edge. Pins are landed 0.03 ns inside the late edge, which leaves room for the repair
# that follows. Offsets are late arrivals at ss against the mean over every eighth register.
proc sram_offset {pin registers} {
    expr {[clock_time $pin slow] - [mean_clock_time $registers slow]}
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

proc land_in_window {pin chain late registers} {
    foreach inst $chain {
        set master [[$inst getMaster] getName]
        set choice [list $master [sram_offset $pin $registers]]
        foreach candidate [family_sizes $inst] {
            replace_cell [get_cells [$inst getName]] $candidate
            if {[worst_load_slew $inst] > $::env(CLOCK_SLEW_AIM)} {
                continue
            }
            set offset [sram_offset $pin $registers]
            if {$offset <= $late} {
                set choice [list $candidate $offset]
                break
            }
            if {$offset < [lindex $choice 1]} {
                set choice [list $candidate $offset]
            }
        }
        replace_cell [get_cells [$inst getName]] [lindex $choice 0]
        if {[lindex $choice 1] <= $late} {
            return
        }
    }
}

proc land_sram_pins {pins early late estimate} {
    set registers [sample [lindex [clock_sinks [[[ord::get_db_block] findBTerm clk_core] getNet]] 0] 1024]
    set aim [expr {$late - 0.03}]
    set delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    set delayed 0
    foreach pin $pins {
        set before [sram_offset $pin $registers]
        if {$before >= $early && $before <= $late} {
            continue
        }
        land_in_window $pin [own_chain $pin] $aim $registers
        set offset [sram_offset $pin $registers]
        while {$offset < $early} {
            if {[incr delayed] > 28} {
                utl::error FLW 953 "[get_full_name $pin] stays early behind its delay buffers"
            }
            set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
            set upper [$iterm getNet]
            lassign [$iterm getAvgXY] - x y
            set name sram_clock_delay_$delayed
            set buffer [insert_buffer -load_pins $pin -buffer_cell [lindex $delay_cells 0] -buffer_name $name \
                -net_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
            set buffer_inst [[ord::get_db_block] findInst [get_full_name $buffer]]
            estimate_parasitics -$estimate
            foreach cell $delay_cells {
                replace_cell $buffer $cell
                if {[sram_offset $pin $registers] <= $aim && [worst_load_slew $buffer_inst] <= $::env(CLOCK_SLEW_AIM)} {
                    break
                }
            }
            land_in_window $pin [own_chain $pin] $aim $registers
            set next [sram_offset $pin $registers]
            # A pin only a little early that every delay cell carries past the late edge keeps its place.
            if {$next > $late} {
                set net [$iterm getNet]
                $iterm disconnect
                $iterm connect $upper
                odb::dbInst_destroy $buffer_inst
                odb::dbNet_destroy $net
                estimate_parasitics -$estimate
                land_in_window $pin [own_chain $pin] $aim $registers
                set offset [sram_offset $pin $registers]
                break
            }
            set offset $next
        }
        utl::info FLW 954 [format "%s: %+.3f to %+.3f ns on the %s estimate, chain %s" [get_full_name $pin] $before $offset \
            $estimate [join [lmap inst [own_chain $pin] {string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]}] " "]]
    }
}

# PORT REGISTERS
# The flow's session has both corners: the late time at ss and the early time at ff are each held against the
# mean of the same kind over every eighth register, which is taken again for every size tried.
proc worst_port_offset {pins mean_sample} {
    set slow_mean [mean_clock_time $mean_sample slow]
    set fast_mean [mean_clock_time $mean_sample fast]
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, abs([clock_time $pin slow] - $slow_mean), abs([clock_time $pin fast] - $fast_mean))}]
    }
    return $worst
}

# What the pins lie outside their aims at both corners, the largest and the sum; targets is a list of pin and
# aim pairs
proc port_excess {targets mean_sample} {
    set slow_mean [mean_clock_time $mean_sample slow]
    set fast_mean [mean_clock_time $mean_sample fast]
    set worst 0.0
    set total 0.0
    foreach {pin aim} $targets {
        foreach excess [list [expr {abs([clock_time $pin slow] - $slow_mean) - $aim}] \
                             [expr {abs([clock_time $pin fast] - $fast_mean) - $aim}]] {
            if {$excess > 0} {
                set worst [expr {max($worst, $excess)}]
                set total [expr {$total + $excess}]
            }
        }
    }
    list $worst $total
}

# A smaller largest excess wins, and at an equal one a smaller sum
proc less_excess {excess than} {
    lassign $excess worst total
    lassign $than than_worst than_total
    expr {$worst < $than_worst - 1e-4 || (abs($worst - $than_worst) <= 1e-4 && $total < $than_total - 1e-4)}
}

# The size with the least excess over the targets, with every load edge within the limit; 1 where the size
# changed
proc best_size {inst sizes targets mean_sample limit} {
    set master [[$inst getMaster] getName]
    set best [list [port_excess $targets $mean_sample] $master]
    foreach candidate $sizes {
        if {$candidate eq $master} {
            continue
        }
        replace_cell [get_cells [$inst getName]] $candidate
        set excess [port_excess $targets $mean_sample]
        if {[worst_load_slew $inst] <= $limit && [less_excess $excess [lindex $best 0]]} {
            set best [list $excess $candidate]
        }
    }
    replace_cell [get_cells [$inst getName]] [lindex $best 1]
    return [expr {[lindex $best 1] ne $master}]
}

# clk_core registers that a port's path starts or ends at, by clock pin name
proc port_registers {} {
    set registers {}
    set inputs [get_ports {st* reg_req reg_write reg_addr* reg_wdata*}]
    set outputs [get_ports {cand_* reg_rdata* reg_ack}]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                         [get_fanin -to $outputs -startpoints_only -only_cells]] {
        set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {[llength $pin] == 1 && [lsearch [get_property [get_property $pin clocks] full_name] clk_core] >= 0} {
            dict set registers [get_full_name $pin] $pin
        }
    }
    return $registers
}

# Each buffer or clock gate above port registers that lie more than the aim from the mean, from the pin down,
# takes the size of its family that leaves the least excess over the aim, the largest over all port registers,
# SRAM clock pins and both corners first and then the sum. Then each leaf of such port registers takes the buffer of either family that does so, for finer
# steps of delay. Three rounds, with
# edges over their limit mended first and after the second. Sign-off's
# clock edge limit holds at register clock pins, so a buffer that drives only buffers may take an edge up to the
# inner limit. The buffers changed are returned.
proc balance_port_registers {aim slew_aim inner_limit estimate} {
    set port_registers [port_registers]
    set leaves {}
    dict for {name pin} $port_registers {
        foreach iterm [[[[ord::get_db_block] findITerm $name] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaves [$iterm getInst] $pin
            }
        }
    }
    set mean_sample [sample [lindex [clock_sinks [[[ord::get_db_block] findBTerm clk_core] getNet]] 0] 1024]
    set leaf_sizes {}
    foreach family {sky130_fd_sc_hd__buf_ sky130_fd_sc_hd__clkbuf_} {
        foreach size {1 2 4 6 8 12 16} {
            if {[[ord::get_db] findMaster $family$size] ne "NULL"} {
                lappend leaf_sizes $family$size
            }
        }
    }
    # SRAM clock pins count with a 0.20 ns aim, so that no size change for the port registers moves them out.
    set targets {}
    foreach pin [dict values $port_registers] {
        lappend targets $pin $aim
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram*" *] -filter "name =~ clk*"] {
        lappend targets $pin 0.20
    }
    set changed [restore_edges [clock_tree_drivers] $slew_aim $inner_limit]
    foreach round {1 2 3} {
        foreach inst [clock_tree_drivers] {
            set below [lmap pin [lindex [clock_sinks [driver_output $inst]] 0] {
                expr {[dict exists $port_registers [get_full_name $pin]] ? $pin : [continue]}}]
            if {[llength $below] > 0 && [worst_port_offset $below $mean_sample] > $aim} {
                set limit [expr {max([drives_registers $inst] ? $slew_aim : $inner_limit, [worst_load_slew $inst])}]
                if {[best_size $inst [family_sizes $inst] $targets $mean_sample $limit]} {
                    lappend changed $inst
                }
            }
        }
        dict for {leaf pins} $leaves {
            if {[clock_buffer_output $leaf] ne "NULL" && [worst_port_offset $pins $mean_sample] > $aim} {
                set limit [expr {max($slew_aim, [worst_load_slew $leaf])}]
                if {[best_size $leaf $leaf_sizes $targets $mean_sample $limit]} {
                    lappend changed $leaf
                }
            }
        }
        # Edges over their limit are mended between rounds, so that the last round sees the tree as it stays.
        if {$round == 2} {
            lappend changed {*}[restore_edges [clock_tree_drivers] $slew_aim $inner_limit]
        }
    }
    # A leaf whose port registers stay more than twice the aim early at every size, on the global-route
    # estimate, gets a clock buffer in front of its input, with the pair of sizes that leaves the least excess;
    # where none leaves less than without it, the buffer goes again.
    if {$estimate eq "global-route"} {
        set delay_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
        set delayed 0
        dict for {leaf pins} $leaves {
            set output [clock_buffer_output $leaf]
            if {$output eq "NULL" || [mean_clock_time $pins slow] - [mean_clock_time $mean_sample slow] > -2 * $aim} {
                continue
            }
            set before [port_excess $targets $mean_sample]
            set master [[$leaf getMaster] getName]
            set limit [expr {max($slew_aim, [worst_load_slew $leaf])}]
            set input [$leaf findITerm A]
            set upper [$input getNet]
            lassign [$input getAvgXY] - x y
            set buffer [insert_buffer -load_pins [get_pins [$leaf getName]/A] -buffer_cell [lindex $delay_sizes 0] \
                -buffer_name port_leaf_delay_[incr delayed] -net_name port_leaf_delay_$delayed \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
            set buffer_inst [[ord::get_db_block] findInst [get_full_name $buffer]]
            estimate_parasitics -global_routing
            set best [list $before {} $master]
            foreach delay_size $delay_sizes {
                replace_cell $buffer $delay_size
                foreach candidate $leaf_sizes {
                    replace_cell [get_cells [$leaf getName]] $candidate
                    set excess [port_excess $targets $mean_sample]
                    if {[worst_load_slew $leaf] <= $limit && [worst_load_slew $buffer_inst] <= $inner_limit
                        && [less_excess $excess [lindex $best 0]]} {
                        set best [list $excess $delay_size $candidate]
                    }
                }
            }
            lassign $best excess delay_size leaf_size
            replace_cell [get_cells [$leaf getName]] $leaf_size
            if {$delay_size eq ""} {
                set net [$input getNet]
                $input disconnect
                $input connect $upper
                odb::dbInst_destroy $buffer_inst
                odb::dbNet_destroy $net
                estimate_parasitics -global_routing
                incr delayed -1
            } else {
                replace_cell $buffer $delay_size
                lappend changed $leaf
                utl::info FLW 967 [format "%s: %s in front, %s to %s, largest excess %.3f to %.3f ns" \
                    [$leaf getName] $delay_size $master $leaf_size [lindex $before 0] [lindex $excess 0]]
            }
        }
    }
    set changed [lsort -unique $changed]
    set worst_after 0.0
    set slow_mean [mean_clock_time $mean_sample slow]
    set fast_mean [mean_clock_time $mean_sample fast]
    dict for {leaf pins} $leaves {
        set offset [worst_port_offset $pins $mean_sample]
        set worst_after [expr {max($worst_after, $offset)}]
        if {$offset > $aim} {
            utl::info FLW 969 [format "%s (%s): port registers up to %.3f ns from the mean, %+.3f at ss and %+.3f at ff on average" \
                [$leaf getName] [[$leaf getMaster] getName] $offset [expr {[mean_clock_time $pins slow] - $slow_mean}] \
                [expr {[mean_clock_time $pins fast] - $fast_mean}]]
        }
    }
    utl::info FLW 966 [format "%d port registers on %d leaves, %d buffers resized, largest offset %.3f ns on the %s parasitics" \
        [dict size $port_registers] [dict size $leaves] [llength $changed] $worst_after $estimate]
    return $changed
}
