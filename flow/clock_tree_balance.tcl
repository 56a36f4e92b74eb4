source flow/clock_buffers.tcl

# BRANCHES
# The placement estimate misreads the upper levels of the tree at ss by up to 0.15 ns and the global-route
# estimate by up to 0.05 ns (run r19), so the branches are balanced again here.
balance_always_on [always_on_buffers] $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_SLEW_AIM)

# PORT REGISTERS
# Port delays count from the mean arrival over all clk_core registers, so each port register must sit within
# 0.10 ns of that mean at ss and ff once extracted. The placement estimate misreads the upper levels of the tree
# at ss by up to 0.15 ns, the global-route estimate by up to 0.05 ns (run r19), so port registers are brought
# to PORT_REGISTER_AIM of the mean here, on the global-route estimate, by sizing the leaf buffer that clocks them.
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
proc worst_port_offset {pins slow_mean fast_mean} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, abs([clock_time $pin slow] - $slow_mean), abs([clock_time $pin fast] - $fast_mean))}]
    }
    return $worst
}

# BRANCHES ABOVE THE PORT REGISTERS
# Each always-on buffer above port registers, from the pin down, takes the size that brings the farthest of
# those port registers nearest the registers' mean at both corners, where it lies more than the aim away.
set slow_mean [mean_clock_time $mean_sample slow]
set fast_mean [mean_clock_time $mean_sample fast]
set port_names [dict keys $port_registers]
set branch_resized 0
foreach inst [always_on_buffers] {
    set below [lmap pin [lindex [clock_sinks [clock_buffer_output $inst]] 0] {
        expr {[dict exists $port_registers [get_full_name $pin]] ? $pin : [continue]}}]
    if {[llength $below] == 0 || [worst_port_offset $below $slow_mean $fast_mean] <= $aim} {
        continue
    }
    set master [[$inst getMaster] getName]
    set limit [expr {max($slew_aim, [worst_load_slew $inst])}]
    set best [list [worst_port_offset $below $slow_mean $fast_mean] $master]
    foreach candidate [family_sizes $inst] {
        replace_cell [get_cells [$inst getName]] $candidate
        set offset [worst_port_offset $below $slow_mean $fast_mean]
        if {[worst_load_slew $inst] <= $limit && $offset < [lindex $best 0]} {
            set best [list $offset $candidate]
        }
    }
    replace_cell [get_cells [$inst getName]] [lindex $best 1]
    if {[lindex $best 1] ne $master} {
        incr branch_resized
    }
}
utl::info FLW 964 "$branch_resized buffers above port registers resized"

# LEAF SIZES
set resized 0
set worst_after 0.0
dict for {leaf pins} $leaves {
    if {[clock_buffer_output $leaf] eq "NULL"} {
        continue
    }
    set before [worst_port_offset $pins $slow_mean $fast_mean]
    set master [[$leaf getMaster] getName]
    set best [list $before $master]
    if {$before > $aim} {
        set limit [expr {max($slew_aim, [worst_load_slew $leaf])}]
        foreach candidate [family_sizes $leaf] {
            replace_cell [get_cells [$leaf getName]] $candidate
            set offset [worst_port_offset $pins $slow_mean $fast_mean]
            if {[worst_load_slew $leaf] <= $limit && $offset < [lindex $best 0]} {
                set best [list $offset $candidate]
            }
        }
        replace_cell [get_cells [$leaf getName]] [lindex $best 1]
        if {[lindex $best 1] ne $master} {
            incr resized
            utl::info FLW 965 [format "%s: %s to %s, port registers %.3f to %.3f ns from the mean" \
                [$leaf getName] $master [lindex $best 1] $before [lindex $best 0]]
        }
    }
    set worst_after [expr {max($worst_after, [lindex $best 0])}]
}

set worst_after 0.0
dict for {leaf pins} $leaves {
    set worst_after [expr {max($worst_after, [worst_port_offset $pins $slow_mean $fast_mean])}]
}

utl::info FLW 966 [format "%d port registers on %d leaves, %d leaves resized, largest offset %.3f ns on the global-route estimate" \
    [dict size $port_registers] [dict size $leaves] $resized $worst_after]

