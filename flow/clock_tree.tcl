# A tie cell beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {!$::env(CLOCK_TRUNK)} {
    return
}

set block [ord::get_db_block]
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_step [ord::microns_to_dbu $::env(CLOCK_TRUNK_STEP)]

proc clock_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc centre {iterms} {
    set x_sum 0
    set y_sum 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        incr x_sum $x
        incr y_sum $y
    }
    list [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]
}

# LOADS OF THE CORE CLOCK
# Registers, clock gates and SRAM clock pins. The centre of the register mass counts the registers behind
# each gate, not the gate.
set port_net [[$block findBTerm clk_core] getNet]
set loads [clock_loads $port_net]
set registers {}
foreach iterm $loads {
    set gated_clock [[$iterm getInst] findITerm GCLK]
    if {$gated_clock eq "NULL"} {
        lappend registers $iterm
    } else {
        lappend registers {*}[clock_loads [$gated_clock getNet]]
    }
}
lassign [centre $registers] centre_x centre_y

# TRUNK
# From the pin north through the channel between the keep-out and T23, east above the south row, and north
# to the centre. Buffers stand on the path, so that each net between two of them is one straight run.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_table_t23* [$inst getName]]} {
        set turn_y [expr {[[$inst getBBox] yMax] + [ord::microns_to_dbu 30]}]
    }
}
set corners [list [list $pin_x $pin_y] [list $pin_x $turn_y] [list $centre_x $turn_y] [list $centre_x $centre_y]]

set places [list [lindex $corners 0]]
set travelled 0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$travelled + $trunk_step < $length} {
        incr travelled $trunk_step
        set share [expr {double($travelled) / $length}]
        lappend places [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    }
    set travelled [expr {$travelled - $length}]
}
lappend places [list $centre_x $centre_y]

# Each new buffer is put in front of the loads, so the trunk grows from the centre back to the pin.
set trunk_nets {}
for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $places $index] x y
    set buffer [insert_buffer -net clk_core -buffer_cell $trunk_cell -buffer_name clock_trunk_$index \
        -net_name clock_trunk_$index -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}
set hub [lindex $trunk_nets 0]
utl::info FLW 961 [format "clock trunk of %d buffers from %.1f %.1f to %.1f %.1f" [llength $places] \
    [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y] [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]

create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
assign_ndr -ndr clock_trunk -net clk_core
foreach net [lrange $trunk_nets 1 end] {
    assign_ndr -ndr clock_trunk -net $net
}

# TAPS BY REGION
# Each unit's registers, gates and SRAM clock pins hang on the tap of the region where the unit is placed.
# The window tables serve the lanes and the code tables the output. Spare flops join the nearest tap.
set regions {
    input_band {u_segment_input.*}
    lanes      {g_lane*.u_link_lane.* u_table_t*}
    fit        {g_lane*.u_track_fit.* u_weight_file.*}
    output     {u_code_lookup.* u_ghost_cancel.*}
    control    {u_control_page.* u_config_port.* u_crossing_track.* u_core_reset.*}
}
set spares {}
foreach iterm [clock_loads [$block findNet $hub]] {
    set name [[$iterm getInst] getName]
    set region ""
    foreach {candidate patterns} $regions {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set region $candidate
            }
        }
    }
    if {$region ne ""} {
        dict lappend tap_loads $region $iterm
    } elseif {[string match spare_* $name]} {
        lappend spares $iterm
    } else {
        utl::error FLW 962 "no clock region for $name"
    }
}
dict for {region iterms} $tap_loads {
    dict set tap_places $region [centre $iterms]
}
foreach iterm $spares {
    lassign [$iterm getAvgXY] - x y
    set nearest ""
    dict for {region place} $tap_places {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $region
            set best $distance
        }
    }
    dict lappend tap_loads $nearest $iterm
}

set leaf_nets [list [[[$block findBTerm clk_reg] getNet] getName]]
dict for {region iterms} $tap_loads {
    lassign [dict get $tap_places $region] x y
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set buffer [insert_buffer -load_pins $pins -buffer_cell $trunk_cell -buffer_name clock_tap_$region \
        -net_name clock_tap_$region -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    lappend leaf_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    utl::info FLW 963 [format "tap %s at %.1f %.1f for %d loads" $region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [llength $iterms]]
}

# LEAVES
# The builder grows a tree from every tap and behind every clock gate.
foreach inst [$block getInsts] {
    set gated_clock [$inst findITerm GCLK]
    if {$gated_clock ne "NULL"} {
        lappend leaf_nets [[$gated_clock getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $leaf_nets {*}$::env(CLOCK_LEAF_ARGS)
