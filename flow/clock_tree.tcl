# A tie cell beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {$::env(CLOCK_TREE) ni {designed cloned}} {
    return
}
# CLOCK_TREE = designed keeps one gate a branch with drivers beside it (runs r12 and r13). CLOCK_TREE = cloned
# copies each gate to its leaves, so that a gate drives a few leaves beside it and no driver level is needed.
set cloned [expr {$::env(CLOCK_TREE) eq "cloned"}]

# The flow sources this script inside a procedure, so the names that the procedures below share are global.
global block dbu density_bin_um wire_ff_per_um sizes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS
# One family of clock buffers keeps rise and fall alike down the tree. The strongest drives every net; only the
# stand-ins for a gate's delay and the SRAM leaves take other sizes, which the balancing sets.
set strong_buffer sky130_fd_sc_hd__clkbuf_16
set gate_cell sky130_fd_sc_hd__sdlclkp_4

# LOADS
# Limits are on the estimate below, which reads about twice the placement parasitics on a leaf. Routed leaves
# carry more, and 280 fF left half the registers' edges over 150 ps at tt, so leaves take 180 fF. The spare flops
# lie 100 um apart, and their leaves take 120 fF, since their wire ends far from the buffer.
set leaf_load_ff [expr {$cloned ? 150.0 : 180.0}]
# A gate's copy drives its leaves' inputs and the wire between them; 60 fF is about 0.45 ns at ss by the
# Liberty tables.
set clone_load_ff 60.0
# Buffers above the copies drive up to 300 fF each, about 0.5 ns at ss by the same tables.
set upper_load_ff 300.0
set spare_leaf_load_ff 120.0
set driver_load_ff 300.0
set area_load_ff 600.0
set upper_fanout 3
set stand_in_buffer sky130_fd_sc_hd__clkbuf_4
set register_pin_ff 2.0
set buffer_pin_ff 7.5
set wire_ff_per_um 0.2
set density_bin_um 100.0

proc input_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc location {iterm} {
    lassign [$iterm getAvgXY] - x y
    list $x $y
}

proc centre {items} {
    set x_sum 0.0
    set y_sum 0.0
    foreach item $items {
        set x_sum [expr {$x_sum + [lindex $item 0]}]
        set y_sum [expr {$y_sum + [lindex $item 1]}]
    }
    list [expr {round($x_sum / [llength $items])}] [expr {round($y_sum / [llength $items])}]
}

# Items are {x y iterm}. The load of a set is its pins and a Steiner estimate of its wire from a driver at its
# centre. A set is cut in two at the median of its longer side until each part's load is within the limit.
# A driver placed elsewhere than the centre also drives the run from its place to the centre.
proc load_ff {items pin_ff {origin {}}} {
    global dbu wire_ff_per_um
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set wire [expr {max($width + $height, 0.8 * sqrt([llength $items] * ($width + 1.0) * ($height + 1.0)))}]
    if {$origin ne {}} {
        lassign [centre $items] x y
        set wire [expr {$wire + double(abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])) / $dbu}]
    }
    expr {[llength $items] * $pin_ff + $wire * $wire_ff_per_um}
}

proc partition {items pin_ff limit_ff {origin {}}} {
    global dbu
    if {[llength $items] <= 1 || [load_ff $items $pin_ff $origin] <= $limit_ff} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [partition [lrange $sorted 0 [expr {$half - 1}]] $pin_ff $limit_ff $origin] \
        [partition [lrange $sorted $half end] $pin_ff $limit_ff $origin]
}

# Each part gets a buffer at its centre, or at the place given, that takes over its loads. Returns the new
# buffers' input pins as items.
proc buffer_parts {parts cell prefix {place {}}} {
    global block dbu
    set inputs {}
    foreach part $parts {
        lassign [expr {$place eq {} ? [centre $part] : $place}] x y
        set pins [lmap item $part {
            set iterm [lindex $item 2]
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        dict incr ::clock_names $prefix
        set name ${prefix}_[dict get $::clock_names $prefix]
        set buffer [insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name $name -net_name $name \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        set inst [$block findInst [get_full_name $buffer]]
        set input [$inst findITerm A]
        lappend inputs [list {*}[location $input] $input]
    }
    return $inputs
}

# Register spacing of a group, from the count in each occupied square of density_bin_um; reported only.
proc spacing_um {items} {
    global dbu density_bin_um
    set bins [dict create]
    foreach item $items {
        dict incr bins [expr {int([lindex $item 0] / ($density_bin_um * $dbu))}],[expr {int([lindex $item 1] / ($density_bin_um * $dbu))}]
    }
    expr {$density_bin_um * sqrt(double([dict size $bins]) / [llength $items])}
}

set ::clock_names [dict create]

# SINKS OF THE CORE CLOCK
# Registers behind a clock gate form the gate's group. Ungated registers form one group for each top-level
# unit, and the spare flops one of their own, since they are spread at one a 100 um square.
set clock_net [[$block findBTerm clk_core] getNet]
set groups [dict create]
set gates {}
set sram_pins {}
foreach iterm [input_loads $clock_net] {
    set inst [$iterm getInst]
    set gated_clock [$inst findITerm GCLK]
    if {$gated_clock ne "NULL"} {
        lappend gates $inst
        foreach load [input_loads [$gated_clock getNet]] {
            dict lappend groups gate:[$inst getName] [list {*}[location $load] $load]
        }
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend sram_pins [list {*}[location $iterm] $iterm]
    } elseif {[string match spare_* [$inst getName]]} {
        dict lappend groups spares [list {*}[location $iterm] $iterm]
    } else {
        regexp {^[^.]+} [$inst getName] unit
        dict lappend groups unit:$unit [list {*}[location $iterm] $iterm]
    }
}

# CLOCK GATES AT THEIR LOADS
# Each gate moves to the centre of its registers, so that the wire behind it stays short and toggles only
# while it is enabled. The enable path is repaired after the tree like any other.
foreach gate $gates {
    if {!$cloned} {
        lassign [centre [dict get $groups gate:[$gate getName]]] x y
        $gate setLocation $x $y
    }
    if {[[$gate getMaster] getName] ne $gate_cell} {
        replace_cell [get_cells [$gate getName]] $gate_cell
    }
}
detailed_placement

# LEAVES
# The load limit sets each leaf's fanout and span from the spacing of its group's registers.
set leaf_inputs [dict create]
dict for {group sinks} $groups {
    set parts [partition $sinks $register_pin_ff [expr {$group eq "spares" ? $spare_leaf_load_ff : $leaf_load_ff}]]
    utl::info FLW 980 [format "%s: %d sinks, spacing %.0f um, %d leaves" $group [llength $sinks] [spacing_um $sinks] [llength $parts]]
    dict set leaf_inputs $group [buffer_parts $parts $strong_buffer clock_leaf]
}

if {$cloned} {
    # GATE COPIES
    # Each gate's leaves are cut by load into parts, and each part gets a copy of the gate at its centre, with the
    # gate's enable and test enable; the gate itself serves the first part. A copy sees only its leaves' inputs,
    # so the branch behind a gate is one copy and one leaf, as short as an ungated register's. The copies toggle
    # only while enabled, like the gate.
    proc copy_gate {gate part index} {
        global block
        lassign [centre $part] x y
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gate getName]_copy_${index}_clock"]
            [$copy findITerm GCLK] connect $net
            foreach item $part {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set clock_pin [$copy findITerm CLK]
        list {*}[location $clock_pin] $clock_pin
    }
    set level_five {}
    set copies 0
    dict for {group inputs} $leaf_inputs {
        set parts [partition $inputs $buffer_pin_ff $clone_load_ff]
        if {[string match gate:* $group]} {
            set gate [$block findInst [string range $group 5 end]]
            set index 0
            foreach part $parts {
                lappend level_five [copy_gate $gate $part $index]
                incr index
            }
            incr copies [expr {$index - 1}]
            continue
        }
        # Ungated leaves get a stand-in for the copy's delay in its place.
        foreach part $parts {
            lappend level_five {*}[buffer_parts [list $part] $stand_in_buffer clock_stand_in]
        }
    }
    global_connect
    utl::info FLW 987 "$copies gate copies"

    # SRAM CLOCK PINS
    # Each clock pin gets a leaf beside it, and the two leaves of an SRAM a stand-in for the gate copy.
    set sram_parts [dict create]
    foreach item $sram_pins {
        set leaf [buffer_parts [list [list $item]] $strong_buffer clock_sram_leaf]
        dict lappend sram_parts [[[lindex $item 2] getInst] getName] {*}$leaf
    }
    foreach leaves [dict values $sram_parts] {
        lappend level_five {*}[buffer_parts [list $leaves] $stand_in_buffer clock_stand_in]
    }

    # UPPER LEVELS
    # The copies and stand-ins are cut by load into parts of up to 300 fF, each driven by a buffer at its centre,
    # and so on up until two buffers remain.
    set upper $level_five
    while {[llength $upper] > 2} {
        set upper [buffer_parts [partition $upper $buffer_pin_ff $upper_load_ff] $strong_buffer clock_upper]
    }

    # ROOT
    # One buffer beside the pin drives the top of the tree, since the pin's own driver is weak.
    set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [$pin_box yMax]
    set root [buffer_parts [list $upper] $strong_buffer clock_root [list $pin_x [expr {$pin_y + 10 * $dbu}]]]
    dict for {prefix count} $::clock_names {
        utl::info FLW 981 "$prefix: $count buffers"
    }
} else {
    # DRIVERS
    # Behind each gate, drivers stand beside the gate and each drives the leaves of one part of the gate's area, so
    # that the gate itself sees only their inputs. Ungated registers get the same structure with a buffer in the
    # gate's place, one for each area of a few drivers.
    set level_five {}
    dict for {group inputs} $leaf_inputs {
        if {[string match gate:* $group]} {
            set gate [$block findInst [string range $group 5 end]]
            lassign [$gate getLocation] x y
            buffer_parts [partition $inputs $buffer_pin_ff $driver_load_ff [list $x $y]] $strong_buffer clock_driver [list $x $y]
            set clock_pin [$gate findITerm CLK]
            lappend level_five [list {*}[location $clock_pin] $clock_pin]
            continue
        }
        foreach area [partition $inputs $buffer_pin_ff $area_load_ff] {
            set place [centre $area]
            set drivers [buffer_parts [partition $area $buffer_pin_ff $driver_load_ff $place] $strong_buffer clock_driver $place]
            lappend level_five {*}[buffer_parts [list $drivers] $stand_in_buffer clock_stand_in $place]
        }
    }

    # SRAM CLOCK PINS
    # The two clock pins of an SRAM lie on opposite corners, so each gets a leaf beside it. A driver between them
    # and a stand-in for the gate give the pins as many levels as a register.
    set sram_parts [dict create]
    foreach item $sram_pins {
        set leaf [buffer_parts [list [list $item]] $strong_buffer clock_sram_leaf]
        dict lappend sram_parts [[[lindex $item 2] getInst] getName] {*}$leaf
    }
    foreach leaves [dict values $sram_parts] {
        set drivers [buffer_parts [list $leaves] $strong_buffer clock_sram_driver]
        lappend level_five {*}[buffer_parts [list $drivers] $stand_in_buffer clock_stand_in]
    }

    # UPPER LEVELS
    # Each buffer above the gates drives up to three of the level below, which keeps the long nets near 0.5 ns at ss.
    proc split_count {items count} {
        if {[llength $items] <= $count} {
            return [list $items]
        }
        set xs [lmap item $items {lindex $item 0}]
        set ys [lmap item $items {lindex $item 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
        set half [expr {[llength $sorted] / 2}]
        concat [split_count [lrange $sorted 0 [expr {$half - 1}]] $count] [split_count [lrange $sorted $half end] $count]
    }
    set upper $level_five
    while {[llength $upper] > 1} {
        set upper [buffer_parts [split_count $upper $upper_fanout] $strong_buffer clock_upper]
    }

    # TRUNK
    # The trunk runs from the pin north through the channel beside the keep-out and on to the top of the tree, with
    # a buffer at the pin and one halfway.
    set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [$pin_box yMax]
    lassign [lindex $upper 0] top_x top_y
    set trunk [buffer_parts [list $upper] $strong_buffer clock_trunk [list [expr {($pin_x + $top_x) / 2}] [expr {($pin_y + $top_y) / 2}]]]
    set root [buffer_parts [list $trunk] $strong_buffer clock_root [list $pin_x [expr {$pin_y + 10 * $dbu}]]]
    dict for {prefix count} $::clock_names {
        utl::info FLW 981 "$prefix: $count buffers"
    }
}

# BALANCE
# Each gate and stand-in is brought toward the median register's arrival, on placement parasitics at the slow
# corner: an early one gets weaker drivers below it, a late stand-in stronger cells. A late gate stays late.
proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    sta::with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\(clk_core \^\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text -> early late]} {
        utl::error FLW 983 "no rising clk_core arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}]
        if {[string match clock_* [$inst getName]] || [$inst findITerm GCLK] ne "NULL"} {
            lappend sinks {*}[tree_sinks [$output getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}
set sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
    sky130_fd_sc_hd__clkbuf_16}
proc resize {inst step} {
    global sizes
    set index [expr {[lsearch $sizes [[$inst getMaster] getName]] + $step}]
    if {$index < 0 || $index >= [llength $sizes]} {
        return 0
    }
    replace_cell [get_cells [$inst getName]] [lindex $sizes $index]
    return 1
}
set nodes {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
        lappend nodes [list $inst {} [tree_sinks [[$inst findITerm GCLK] getNet]]]
    } elseif {[string match clock_stand_in_* [$inst getName]]} {
        set sinks [tree_sinks [[$inst findITerm X] getNet]]
        set cells [list $inst]
        # An SRAM's leaves drive one pin each, so they may slow down with the stand-in.
        if {[[[[lindex $sinks 0] getInst] getMaster] getType] eq "BLOCK"} {
            set driver [[lindex [input_loads [[$inst findITerm X] getNet]] 0] getInst]
            if {$cloned} {
                set driver $inst
            }
            set cells [concat [list $inst] [lmap iterm [input_loads [[$driver findITerm X] getNet]] {$iterm getInst}]]
        }
        lappend nodes [list $inst $cells $sinks]
    }
}
proc node_means {nodes} {
    detailed_placement
    estimate_parasitics -placement
    lmap node $nodes {
        set arrivals [lmap sink [lindex $node 2] {pin_arrival $sink}]
        expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
    }
}
proc node_input {inst} {
    expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}
}
set_propagated_clock [all_clocks]
set means [node_means $nodes]
set weighted {}
foreach node $nodes mean $means {
    lappend weighted {*}[lrepeat [llength [lindex $node 2]] $mean]
}
set target [lindex [lsort -real $weighted] [expr {[llength $weighted] / 2}]]

# A node more than a quarter of a nanosecond early hangs one buffer deeper, and one as late moves up to the
# net above its upper-level buffer.
set padded 0
set promoted 0
foreach node $nodes mean $means {
    set input [node_input [lindex $node 0]]
    if {$mean < $target - 0.25} {
        buffer_parts [list [list [list {*}[location $input] $input]]] $strong_buffer clock_pad
        incr padded
    } elseif {$mean > $target + 0.25} {
        set net [$input getNet]
        set upper [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {![string match clock_upper_* [$upper getName]]} {
            continue
        }
        $input disconnect
        $input connect [[$upper findITerm A] getNet]
        incr promoted
        if {[llength [input_loads $net]] == 0} {
            [$upper findITerm A] disconnect
            [$upper findITerm X] disconnect
            odb::dbInst_destroy $upper
            odb::dbNet_destroy $net
        }
    }
}
utl::info FLW 985 [format "target %.3f ns: %d nodes hang one level deeper, %d one level higher" $target $padded $promoted]

# Each early stand-in then gets weaker, and each late one stronger. A gate's drivers keep their size, since a
# weaker driver would miss the 0.5 ns slew limit on its long net.
set tolerance 0.08
for {set round 0} {$round < 4} {incr round} {
    set means [node_means $nodes]
    set changed 0
    foreach node $nodes mean $means {
        lassign $node inst drivers
        set gated [expr {[$inst findITerm GCLK] ne "NULL"}]
        if {$mean < $target - $tolerance} {
            foreach driver $drivers {
                incr changed [resize $driver -1]
            }
        } elseif {$mean > $target + $tolerance && !$gated} {
            foreach driver $drivers {
                incr changed [resize $driver 1]
            }
        }
    }
    utl::info FLW 982 [format "balance round %d: node means %.3f to %.3f, %d cells resized" $round \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $changed]
    if {$changed == 0} {
        break
    }
}
foreach node $nodes mean [node_means $nodes] {
    utl::info FLW 986 [format "%s: %d sinks at %+.3f ns from the target, cells %s" [[lindex $node 0] getName] \
        [llength [lindex $node 2]] [expr {$mean - $target}] [lmap cell [lindex $node 1] {[$cell getMaster] getName}]]
}

# UPPER NETS
# The nets from the pin down to the gates and their stand-ins run long and never stop toggling, so they take
# double width and spacing on met3 and met4.
create_ndr -name clock_upper -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|trunk|upper)_} [$inst getName]]} {
        assign_ndr -ndr clock_upper -net [[[$inst findITerm X] getNet] getName]
    }
}

# REGISTER-PORT CLOCK
# Its 87 registers sit by the register port, so leaves hang straight on a buffer at the pin.
set reg_net [[$block findBTerm clk_reg] getNet]
set sinks [lmap iterm [input_loads $reg_net] {list {*}[location $iterm] $iterm}]
set leaves [buffer_parts [partition $sinks $register_pin_ff $leaf_load_ff] $strong_buffer clock_reg_leaf]
set pin_box [[lindex [[$block findBTerm clk_reg] getBPins] 0] getBBox]
buffer_parts [list $leaves] $strong_buffer clock_reg_root \
    [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 10 * $dbu}]]
