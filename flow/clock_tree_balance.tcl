source flow/clock_buffers.tcl

# BRANCHES
# The placement estimate misreads the upper levels of the tree at ss by up to 0.15 ns and the global-route
# estimate by up to 0.05 ns (run r19), so the branches are balanced again here.
balance_always_on [always_on_buffers] $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_SLEW_AIM)

# SRAM CLOCK PINS
# Extraction put the SRAM clock pins 0.22 ns earlier to 0.01 ns later than the global-route estimate at ss (runs
# r19 and r20), so they are landed again in SRAM_CLOCK_WINDOW_ROUTED on this estimate.
lassign $::env(SRAM_CLOCK_WINDOW_ROUTED) early late
global_route -start_incremental
land_sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram*" *] -filter "name =~ clk*"] \
    $early $late global_routing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# PORT REGISTERS
# Port delays count from the mean arrival over all clk_core registers, so each port register must sit within
# 0.10 ns of that mean at ss and ff once extracted. The placement estimate misreads the upper levels of the tree
# at ss by up to 0.15 ns, the global-route estimate by up to 0.05 ns (run r19), so port registers are brought
# to PORT_REGISTER_AIM of the mean here, on the global-route estimate, by sizing the buffers that clock them.
set aim $::env(PORT_REGISTER_AIM)
set slew_aim $::env(CLOCK_SLEW_AIM)
set port_registers {}
set inputs [get_ports {st* reg_req reg_write reg_addr* reg_wdata*}]
set outputs [get_ports {cand_* reg_rdata* reg_ack}]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $pin] == 1 && [lsearch [get_property [get_property $pin clocks] full_name] clk_core] >= 0} {
        dict set port_registers [get_full_name $pin] $pin
    }
}

# Port registers by the leaf buffer that clocks them
set leaves {}
dict for {name pin} $port_registers {
    set net [[[ord::get_db_block] findITerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend leaves [$iterm getInst] $pin
        }
    }
}

set mean_sample [sample [lindex [clock_sinks [[[ord::get_db_block] findBTerm clk_core] getNet]] 0] 1024]

# The flow's session has both corners: the late time at ss and the early time at ff are each held against the
# mean of the same kind, which is taken again for every size tried.
proc worst_port_offset {pins mean_sample} {
    set slow_mean [mean_clock_time $mean_sample slow]
    set fast_mean [mean_clock_time $mean_sample fast]
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, abs([clock_time $pin slow] - $slow_mean), abs([clock_time $pin fast] - $fast_mean))}]
    }
    return $worst
}

# The smallest offset over the sizes given, with every load edge within the limit
proc best_size {inst sizes pins mean_sample limit} {
    set master [[$inst getMaster] getName]
    set best [list [worst_port_offset $pins $mean_sample] $master]
    foreach candidate $sizes {
        replace_cell [get_cells [$inst getName]] $candidate
        set offset [worst_port_offset $pins $mean_sample]
        if {[worst_load_slew $inst] <= $limit && $offset < [lindex $best 0]} {
            set best [list $offset $candidate]
        }
    }
    replace_cell [get_cells [$inst getName]] [lindex $best 1]
    return [expr {[lindex $best 1] ne $master}]
}

# Both buffer families, for the finer steps of delay at the leaves
set leaf_sizes {}
foreach family {sky130_fd_sc_hd__buf_ sky130_fd_sc_hd__clkbuf_} {
    foreach size {1 2 4 6 8 12 16} {
        if {[[ord::get_db] findMaster $family$size] ne "NULL"} {
            lappend leaf_sizes $family$size
        }
    }
}

# BRANCHES AND LEAVES
# Each always-on buffer above port registers, from the pin down, takes the size of its family that brings the
# farthest of those port registers nearest the mean, where it lies more than the aim away. Then each leaf of
# port registers takes the buffer of either family that does so. Two rounds. Sign-off's clock edge limit holds
# at register clock pins, so a buffer that drives only buffers may take an edge up to CLOCK_INNER_SLEW_LIMIT.
set inner_slew_limit $::env(CLOCK_INNER_SLEW_LIMIT)
set branch_resized 0
set leaf_resized 0
foreach round {1 2} {
    foreach inst [always_on_buffers] {
        set below [lmap pin [lindex [clock_sinks [clock_buffer_output $inst]] 0] {
            expr {[dict exists $port_registers [get_full_name $pin]] ? $pin : [continue]}}]
        if {[llength $below] > 0 && [worst_port_offset $below $mean_sample] > $aim} {
            set limit [expr {max([drives_registers $inst] ? $slew_aim : $inner_slew_limit, [worst_load_slew $inst])}]
            incr branch_resized [best_size $inst [family_sizes $inst] $below $mean_sample $limit]
        }
    }
    dict for {leaf pins} $leaves {
        if {[clock_buffer_output $leaf] ne "NULL" && [worst_port_offset $pins $mean_sample] > $aim} {
            set limit [expr {max($slew_aim, [worst_load_slew $leaf])}]
            incr leaf_resized [best_size $leaf $leaf_sizes $pins $mean_sample $limit]
        }
    }
}

# EDGES
restore_edges [always_on_buffers] $slew_aim $inner_slew_limit

# RESULT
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
utl::info FLW 966 [format "%d port registers on %d leaves, %d branch and %d leaf size changes, largest offset %.3f ns on the global-route estimate" \
    [dict size $port_registers] [dict size $leaves] $branch_resized $leaf_resized $worst_after]

# CONSTRAINTS
# The port delays' reference register was chosen on the tree as built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
