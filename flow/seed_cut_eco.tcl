read_db $::env(RESPIN_DB)
source $::env(ECO_NAMES)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set report [open $::env(ECO_REPORT) w]
set ::touched [dict create]

source flow/eco_spares.tcl

# INCREMENTAL ROUTING
source flow/global_route.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

# CUT REGISTER
# The flop comes from the group nearest the control page whose spare gate is still closed, that is, whose
# enable comes from its own hold flop. The station enable's gate clocks its region's flops at every
# STATION_ENABLE write, which would clear the cut. The flop's Q also drives the strong inverter of its group,
# so a flop whose scan hop runs over 40 um counts as farther, by 20 times the wire beyond that.
set read_flop [find_inst $cut_name(read_flop_0)]
set read_value [find_net $cut_name(read_value)]
set control_point [center [driver $read_value]]

proc closed_region {flop} {
    set gate [spare_gate_of $flop]
    set enable [unbuffered [[$gate findITerm GATE] getNet]]
    if {[[driver $enable] getName] ne "[$gate getName]_hold"} {
        return 1e12
    }
    set hop 0
    lassign [center $flop] x y
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        set hop [expr {$hop + [distance $x $y {*}[center [$iterm getInst]]]}]
    }
    expr {20 * max(0, $hop - [ord::microns_to_dbu 40])}
}
lassign [take_group {sdfrtp_1 inv_8} $control_point closed_region] flop cut_inverter
set cut_gate [spare_gate_of $flop]
if {[closed_region $flop] >= 1e12} {
    utl::error FLW 980 "no free spare flop behind a closed spare gate"
}
utl::info FLW 981 "seed cut flop [$flop getName] behind [$cut_gate getName], [ord::dbu_to_microns [distance {*}$control_point {*}[center $flop]]] um from the control page"

# The read-back mux is the nearest free mux to the read value's one load.
set value_load [lindex [lmap iterm [$read_value getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
set read_mux [take_spare mux2_1 [center [$value_load getInst]]]

# DECODE OF 0x0004
# The decode is a chain of MUX2, each passing the previous term while its select input holds the wanted value
# and its group's tie-low otherwise, so each input can be tapped in either polarity. Each select is the copy
# of its net, in the better polarity, nearest the control page for its driver's strength, and each mux the
# nearest free one to the pins that it joins, since size-1 spares drive only short wires within the slew
# limit. The chain starts from the complement of address bit 0. The write enable's mux shares a group with the
# strong inverter that carries it to the spare gate.
proc best_tap {net point} {
    set best {}
    foreach polarity {0 1} {
        set found [nearest_tap $net $point $polarity]
        if {![llength $found]} {
            continue
        }
        set cost [expr {double([distance {*}$point {*}[lindex $found 1]]) / [strength [driver [lindex $found 0]]]}]
        if {![llength $best] || $cost < [lindex $best 3]} {
            set best [list {*}$found $polarity $cost]
        }
    }
    return $best
}
set first [nearest_tap [find_net $cut_name(address_0)] $control_point 1]
if {![llength $first]} {
    utl::error FLW 984 "no copy of the complement of address bit 0"
}
foreach name {address_1 address_3 address_2 page_nonzero start write} {
    lassign [best_tap [find_net $cut_name($name)] $control_point] tap($name) tap_point($name) polarity($name)
}

# The chain starts by the copy of the page bits, whose buffer is the weakest driver. The address bits take one
# group, two muxes and an AND2, each mux tapping the copy of its bit nearest to it, and its strong inverter
# carries the decoded address to the group of the access start's mux. The copies of the access start and the
# write bit already drive long nets, so each of their muxes comes in a group with a strong inverter, paired
# with the copy that the group loads least (tap_with_group). The read select reaches the read-back mux and the
# write enable's mux, so the strong inverter of its group drives it there, and a second one by the write
# enable's mux gives it again. A size-1 spare drives no term farther than to the next group.
set mux(page_nonzero) [take_spare mux2_1 $tap_point(page_nonzero)]
lassign [take_group {mux2_1 mux2_1 and2_1 inv_8} [center $mux(page_nonzero)]] mux(address_1) mux(address_3) \
    word_gate word_driver
foreach name {address_1 address_3} {
    lassign [best_tap [find_net $cut_name($name)] [center $mux($name)]] tap($name) tap_point($name) polarity($name)
}
lassign [tap_with_group [find_net $cut_name(start)] 0 {mux2_1 inv_8} [center $read_mux]] tap(start) - start_cells
lassign $start_cells mux(start) select_driver
lassign [tap_with_group [find_net $cut_name(write)] {0 1} {mux2_1 inv_8} [center $cut_gate]] tap(write) polarity(write) \
    write_cells
lassign $write_cells mux(write) write_driver
set select_repeater [take_spare inv_8 [center $mux(write)]]

set term [lindex $first 0]
set chain {page_nonzero 0 address_page address_1 0 address_low address_3 0 address_upper}
foreach {name wanted role} $chain {
    record seed_cut $role $mux($name)
    set output [new_net eco_cut_$role]
    connect $mux($name) S $tap($name)
    connect $mux($name) [expr {$wanted ^ $polarity($name) ? "A1" : "A0"}] $term
    connect $mux($name) X $output
    set term $output
}
if {$polarity(address_2)} {
    lassign [nearest_tap [find_net $cut_name(address_2)] [center $word_gate] 0] tap(address_2)
}
record seed_cut address_word $word_gate
set word [new_net eco_cut_address_word]
connect $word_gate A $term
connect $word_gate B $tap(address_2)
connect $word_gate X $word

record seed_cut select_driver $word_driver
set select_n [new_net eco_cut_select_n]
connect $word_driver A $word
connect $word_driver Y $select_n

record seed_cut read_select $mux(start)
set read_select [new_net eco_cut_read_select]
connect $mux(start) S $select_n
connect $mux(start) A0 $tap(start)
connect $mux(start) X $read_select
set term $read_select

record seed_cut read_select_driver $select_driver
set read_select_n [new_net eco_cut_read_select_n]
connect $select_driver A $term
connect $select_driver Y $read_select_n

record seed_cut read_select_repeater $select_repeater
set read_select_again [new_net eco_cut_read_select_again]
connect $select_repeater A $read_select_n
connect $select_repeater Y $read_select_again

record seed_cut write_enable $mux(write)
set write_enable [new_net eco_cut_write_enable]
connect $mux(write) S $tap(write)
connect $mux(write) [expr {$polarity(write) ? "A0" : "A1"}] $read_select_again
connect $mux(write) X $write_enable

# SPARE GATE
# Two strong inverters carry the write enable to the gate at the centre of its region.
record seed_cut write_enable_driver $write_driver
set write_enable_n [new_net eco_cut_write_enable_n]
connect $write_driver A $write_enable
connect $write_driver Y $write_enable_n

set gate_driver [take_spare inv_8 [center $cut_gate]]
record seed_cut gate_enable_driver $gate_driver
set gate_enable [new_net eco_cut_gate_enable]
connect $gate_driver A $write_enable_n
connect $gate_driver Y $gate_enable

record seed_cut clock_gate $cut_gate
connect $cut_gate GATE $gate_enable

# REGISTER AND ITS COMPLEMENT
# The flop holds the cut itself, so the core reset clears it. Clock, reset and scan pins stay. The copies of
# write data bit 0 run some 600 um and have no edge to spare, so a strong inverter at the nearest copy of its
# complement gives the bit to the flop.
record seed_cut cut_flop $flop
lassign [nearest_tap [find_net $cut_name(data_0)] [center $flop] 1] data_n data_point
set data_driver [take_spare inv_8 $data_point]
record seed_cut data_inverter $data_driver
set data [new_net eco_cut_data]
connect $data_driver A $data_n
connect $data_driver Y $data
connect $flop D $data
set cut [[$flop findITerm Q] getNet]

record seed_cut cut_inverter $cut_inverter
set cut_n [new_net eco_cut_n]
connect $cut_inverter A $cut
connect $cut_inverter Y $cut_n

# READ-BACK
# The read value is the start-cycle register value of bit 0, or its complement, and equals a constant at
# the cut's address. In the cycle that starts an access to that address the mux passes the cut in the same
# polarity.
record seed_cut read_mux $read_mux
set read_out [new_net eco_cut_read_value]
connect $read_mux S $read_select_n
connect $read_mux A1 $read_value
connect $read_mux A0 [expr {$cut_name(read_value_inverted) ? $cut_n : $cut}]
connect $read_mux X $read_out
foreach iterm [$read_value getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $read_mux} {
        connect [$iterm getInst] [[$iterm getMTerm] getName] $read_out
    }
}

# SEED PRESENT BITS
# The cut's complement runs about 1,000 um toward the input registers, more than a strong inverter drives
# within the slew limit, so a second strong inverter halfway gives the cut again for the rest of the way. Each
# station's kill term is the cut and the complement of quality bit 2, taken from the nearest inverted copy of
# that bit, and a mux passes the group's tie-low in place of the seed present bit while the term is high.
set seed_points [lmap station {0 1} {center [driver [find_net $cut_name(seed_present_$station)]]}]
set cut_repeater [take_spare inv_8 [centroid [center $cut_inverter] [centroid {*}$seed_points]]]
record seed_cut cut_repeater $cut_repeater
set cut_far [new_net eco_cut_far]
connect $cut_repeater A $cut_n
connect $cut_repeater Y $cut_far

foreach station {0 1} {
    set present [find_net $cut_name(seed_present_$station)]
    set present_point [center [driver $present]]
    set quality_tap [nearest_tap [find_net $cut_name(quality_2_$station)] $present_point 1]
    if {[llength $quality_tap] && [distance {*}$present_point {*}[lindex $quality_tap 1]] <= [ord::microns_to_dbu 150]} {
        lassign $quality_tap quality_n quality_point
        set kill [take_spare and2_1 [centroid $quality_point $present_point]]
    } else {
        lassign [nearest_tap [find_net $cut_name(quality_2_$station)] $present_point 0] quality quality_point
        set quality_inverter [take_spare inv_1 $quality_point]
        set kill [take_spare and2_1 [centroid [center $quality_inverter] $present_point]]
        record seed_cut quality_inverter_$station $quality_inverter
        set quality_n [new_net eco_cut_quality_n_$station]
        connect $quality_inverter A $quality
        connect $quality_inverter Y $quality_n
    }
    record seed_cut kill_$station $kill
    set kill_net [new_net eco_cut_kill_$station]
    connect $kill A $quality_n
    connect $kill B $cut_far
    connect $kill X $kill_net

    set seed_mux [take_spare mux2_1 $present_point]
    record seed_cut seed_mux_$station $seed_mux
    set seed_out [new_net eco_cut_seed_present_$station]
    set loads [lmap iterm [$present getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    connect $seed_mux S $kill_net
    connect $seed_mux A0 $present
    connect $seed_mux X $seed_out
    foreach iterm $loads {
        connect [$iterm getInst] [[$iterm getMTerm] getName] $seed_out
    }
}

close $report
foreach object [lsort -unique $::held] {
    $object setDoNotTouch 1
}

# ROUTING
dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
utl::info FLW 965 "[dict size $::touched] nets rerouted"

# HELD WIRING
# The router moves neighbours of the nets it routes. Every other routed net is therefore held as special
# wiring with the same shapes while the change is routed, and gets its own wire back afterwards.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $::touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held_nets [list $net $wire $special]
}
utl::info FLW 982 "[llength $held_nets] nets held while the change is routed"

set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(ECO_DRC_REPORT) {*}$::env(ECO_ROUTE_OPTIONS)]
detailed_route {*}$route_args

# ANTENNAS
if {[check_antennas]} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
}
if {[file size $::env(ECO_DRC_REPORT)] > 0} {
    utl::error FLW 983 "the router left violations, see $::env(ECO_DRC_REPORT)"
}
set antenna_violations [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]

foreach entry $held_nets {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
}

# NO NEW CELLS
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    utl::error FLW 966 "the change added [expr {$cells_after - $cells_before}] cells"
}
if {$antenna_violations} {
    utl::error FLW 967 "$antenna_violations antenna violations left"
}
global_connect
write_db $::env(STEPPING_DB)
