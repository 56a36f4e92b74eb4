read_db $::env(BASE_DB)
source $::env(ECO_NAMES)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set report [open $::env(ECO_REPORT) w]
set ::touched [dict create]

source flow/eco_spares.tcl

# INCREMENTAL ROUTING
# The global router follows the edits from here on, with the base's layers and adjustments.
source flow/global_route.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

# CONTROL PAGE
set control_point [centroid {*}[lmap station {0 1 2 3} {center [find_inst $eco_name(read_flop_$station)]}]]

# STATION ENABLE DECODE
# Each input is tapped from the nearest copy of its net to the control page, and the decode gathers in one
# group by the taps. The read and write selects reach all four stations, so strong inverters drive them.
# Where the read logic already decodes the low address bits, the decode takes that net.
set own_miss [expr {![info exists eco_name(page_miss)]}]
set decode_inputs [expr {$own_miss ? {address_1 address_0 upper_zero} : {page_miss}}]
set decode_taps {}
foreach name [concat $decode_inputs {page_nonzero start write}] {
    set tap($name) [nearest_tap [find_net $eco_name($name)] $control_point 0]
    lappend decode_taps [lindex $tap($name) 1]
}
set decode_point [centroid {*}$decode_taps]

# The copies of the address bits carry many loads of the read logic, so the first AND2 is taken first, by the
# tap on the weaker copy, and the rest of the decode gathers in one group after it.
if {$own_miss} {
    lassign $tap(address_1) address_1 address_1_point
    lassign $tap(address_0) address_0 address_0_point
    set weaker [expr {[strength [driver $address_1]] <= [strength [driver $address_0]] ? $address_1_point : $address_0_point}]
    set low_pair [take_spare and2_1 $weaker]
    lassign [take_group {nor2_1 and2_1 inv_8 nand2_1} $decode_point] select read_select read_strobe page_miss
} else {
    lassign [take_group {nor2_1 and2_1 inv_8} [lindex $tap(page_miss) 1]] select read_select read_strobe
}

# STATION FLOPS
# The four disable flops come from the region whose spare gate clocks the spare flop nearest to the control
# page, so that the change opens one gate. The gate's enable is the write enable, which then holds the flops
# between writes in place of the hold muxes.
set nearest_flop [take_spare sdfrtp_1 $control_point]
set ::station_gate [spare_gate_of $nearest_flop]
set ::used [lsearch -all -inline -not -exact $::used $nearest_flop]
utl::info FLW 976 "station enable flops behind [$::station_gate getName]"

# The write gate takes the copy of the write bit nearest the spare clock gate that it drives.
set write_tap [nearest_tap [find_net $eco_name(write)] [center $::station_gate] 0]
set write_gate [take_spare mux2_1 [lindex $write_tap 1]]
proc outside_region {first} {
    regexp {^(spare_\d+_\d+)_} [$first getName] -> prefix
    set flop [[ord::get_db_block] findInst ${prefix}_flop]
    expr {$flop ne "NULL" && [spare_gate_of $flop] eq $::station_gate ? 0 : 1e12}
}

# STATION GROUPS
# The gates that drive the read data registers are small, so each read-back mux is the spare mux nearest to
# the gate that it follows, hold muxes first and then the weakest gates. Each station's flop and the strong
# inverter of its enable bit come from the group nearest to that mux. The base has a spare MUX2 beside each of
# these gates. A gate of size 0 gets its read-back in front of it from the disable bit (see below), so there the
# mux stands by the gate that drives the hold mux's data input, and the flop within 100 um of it. A group whose flop has a long scan hop counts as
# farther, by 20 times the wire that its Q drives, since that flop drives the strong inverter too. A strong
# inverter keeps its edge within 0.5 ns at ss over about 900 um of wire, so a group counts as much farther
# where the enable inverter's way to the valid gate and the read mux, or the data inverter's way from the
# nearest copy of the data bit, runs longer.
proc read_back_in_front {gate} {
    regexp {_0$} [[$gate getMaster] getName]
}
set read_order [lsort -real -index 1 [lmap station {0 1 2 3} {
    set read_driver [driver [[[find_inst $eco_name(read_flop_$station)] findITerm D] getNet]]
    list $station [expr {[read_back_in_front $read_driver] ? 0 : [strength $read_driver]}]
}]]
proc scan_hop {flop} {
    set length 0
    lassign [center $flop] x y
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        set length [expr {$length + [distance $x $y {*}[center [$iterm getInst]]]}]
    }
    set enable_wire [distance $x $y {*}$::valid_point]
    if {$::mux_point ne ""} {
        set enable_wire [expr {$enable_wire + [distance $x $y {*}$::mux_point]}]
    }
    set data_wire [distance $x $y {*}$::data_point]
    set reach [ord::microns_to_dbu 900]
    set penalty [expr {20 * $length + [outside_region $flop] + 10 * max(0, $enable_wire - $reach)
        + 10 * max(0, $data_wire - $reach)}]
    # In front of a hold mux the read-back mux takes the flop's own output, which must reach it.
    if {$::mux_point eq ""} {
        set penalty [expr {$penalty + 10 * max(0, [distance $x $y {*}$::driver_point] - [ord::microns_to_dbu 100])}]
    }
    return $penalty
}
foreach entry $read_order {
    set station [lindex $entry 0]
    set ::valid_point [centroid {*}[lmap load $eco_name(valid_loads_$station) {center [find_inst [lindex $load 0]]}]]
    set read_driver [driver [[[find_inst $eco_name(read_flop_$station)] findITerm D] getNet]]
    set ::data_point [lindex [nearest_tap [find_net $eco_name(data_$station)] [center $read_driver] 0] 1]
    set ::driver_point [center $read_driver]
    if {[read_back_in_front $read_driver]} {
        set read_mux [take_spare mux2_1 [center [driver [[$read_driver findITerm A2] getNet]]]]
        set ::mux_point ""
        set ::driver_point [center $read_mux]
        lassign [take_group {sdfrtp_1 inv_8} [center $read_mux] scan_hop] flop enable_inverter
    } else {
        set read_mux [take_spare mux2_1 [center $read_driver]]
        set ::mux_point [center $read_mux]
        lassign [take_group {sdfrtp_1 inv_8} [center $read_mux] scan_hop] flop enable_inverter
    }
    if {[spare_gate_of $flop] ne $::station_gate} {
        utl::error FLW 977 "no free spare flop behind [$::station_gate getName] for station $station"
    }
    set station_cells($station) [list $flop $enable_inverter]
    set read_muxes($station) $read_mux
    record station_enable disable_flop_$station $flop
    record station_enable read_mux_$station $read_mux
    record station_enable enable_inverter_$station $enable_inverter
}

if {$own_miss} {
    record station_enable address_low_pair $low_pair
    set low_pair_net [new_net eco_station_address_low]
    connect $low_pair A $address_1
    connect $low_pair B $address_0
    connect $low_pair X $low_pair_net

    set upper_zero [lindex $tap(upper_zero) 0]
    record station_enable address_miss $page_miss
    set page_miss_net [new_net eco_station_address_miss]
    connect $page_miss A $low_pair_net
    connect $page_miss B $upper_zero
    connect $page_miss Y $page_miss_net
} else {
    set page_miss_net [lindex $tap(page_miss) 0]
}

set page_nonzero [lindex $tap(page_nonzero) 0]
record station_enable address_select $select
set select_net [new_net eco_station_select]
connect $select A $page_nonzero
connect $select B $page_miss_net
connect $select Y $select_net

set start [lindex $tap(start) 0]
record station_enable read_select $read_select
set read_select_net [new_net eco_station_read_select]
connect $read_select A $select_net
connect $read_select B $start
connect $read_select X $read_select_net

record station_enable read_select_driver $read_strobe
set read_select_n [new_net eco_station_read_select_n]
connect $read_strobe A $read_select_net
connect $read_strobe Y $read_select_n

# The read select drives only its strong inverter, in its own group. The write gate is a mux that passes the
# held write bit while the inverted read select is low and its group's tie low otherwise. It sits by the copy
# of the write bit that it takes, since the copies of that bit carry many loads. Where the spare clock gate
# stands more than 150 um from it, a strong inverter beside the mux and another at the gate carry the write
# enable to it.
set write [lindex $write_tap 0]
regexp {^(spare_\d+_\d+)_} [$write_gate getName] -> write_group
set write_low [find_net ${write_group}_low]
record station_enable write_gate $write_gate
set write_enable [new_net eco_station_write_enable]
connect $write_gate S $read_select_n
connect $write_gate A0 $write
connect $write_gate A1 $write_low
connect $write_gate X $write_enable

if {[distance {*}[center $write_gate] {*}[center $::station_gate]] > [ord::microns_to_dbu 150]} {
    set write_strobe [take_spare inv_8 [center $write_gate]]
    record station_enable write_enable_driver $write_strobe
    set write_enable_n [new_net eco_station_write_enable_n]
    connect $write_strobe A $write_enable
    connect $write_strobe Y $write_enable_n

    set gate_driver [take_spare inv_8 [center $::station_gate]]
    record station_enable gate_enable_driver $gate_driver
    set gate_enable [new_net eco_station_gate_enable]
    connect $gate_driver A $write_enable_n
    connect $gate_driver Y $gate_enable
} else {
    set gate_enable $write_enable
}

record station_enable clock_gate $::station_gate
connect $::station_gate GATE $gate_enable

# STATION CONNECTIONS
# The write data is taken inverted from an inverter already on its way if one lies within 50 um of the flop
# for each unit of its strength. Else a spare strong inverter makes it from a copy of the data bit, since the
# copies run far from the control page. Copy and inverter are the pair that loads the copy least, for the wire
# that the inverter then drives to the flop. The read-back muxes take the inverted read select, so their
# inputs are swapped.
set inverted_reach [ord::microns_to_dbu 50]
for {set station 0} {$station < 4} {incr station} {
    lassign $station_cells($station) flop enable_inverter
    set read_mux $read_muxes($station)
    set read_flop [find_inst $eco_name(read_flop_$station)]
    set read_next [[$read_flop findITerm D] getNet]
    set disabled [[$flop findITerm Q] getNet]

    set data_tap [nearest_tap [find_net $eco_name(data_$station)] [center $flop] 1]
    if {[llength $data_tap] && [distance {*}[center $flop] {*}[lindex $data_tap 1]]
        <= $inverted_reach * [strength [driver [lindex $data_tap 0]]]} {
        set data_inverted [lindex $data_tap 0]
    } else {
        lassign [tap_with_group [find_net $eco_name(data_$station)] 0 inv_8 [center $flop]] data - data_inverter
        record station_enable data_inverter_$station $data_inverter
        set data_inverted [new_net eco_station_data_n_$station]
        connect $data_inverter A $data
        connect $data_inverter Y $data_inverted
    }

    set enabled [new_net eco_station_enabled_$station]
    connect $flop D $data_inverted
    connect $enable_inverter A $disabled
    connect $enable_inverter Y $enabled

    # A read data register whose next state comes from a gate of size 0 is the hold mux o21ai(L, V, nand(L, Q)),
    # which loads the complement of V while L is low, as it is when an access starts. The read-back then goes in
    # front of V and gives the disable bit, so the weak gate keeps its short net.
    set read_driver [driver $read_next]
    if {[read_back_in_front $read_driver]} {
        set hold_gate [driver [[$read_driver findITerm B1] getNet]]
        set hold_inputs [lmap pin {A B} {unbuffered [[$hold_gate findITerm $pin] getNet]}]
        set hold_select [unbuffered [[$read_driver findITerm A1] getNet]]
        set read_state [unbuffered [[$read_flop findITerm Q] getNet]]
        if {![string match *o21ai* [[$read_driver getMaster] getName]]
            || ![string match *nand2* [[$hold_gate getMaster] getName]]
            || $hold_select ni $hold_inputs || $read_state ni $hold_inputs} {
            utl::error FLW 972 "[$read_driver getName] drives read data bit $station and is no o21ai hold mux"
        }
        set value_net [[$read_driver findITerm A2] getNet]
        set read_out [new_net eco_station_read_value_$station]
        connect $read_mux S $read_select_n
        connect $read_mux A0 $disabled
        connect $read_mux A1 $value_net
        connect $read_mux X $read_out
        connect $read_driver A2 $read_out
    } else {
        set read_out [new_net eco_station_read_$station]
        connect $read_mux S $read_select_n
        connect $read_mux A0 $enabled
        connect $read_mux A1 $read_next
        connect $read_mux X $read_out
        connect $read_flop D $read_out
    }

    # The gate sits by the loads that it takes over, fed from the copy of the valid bit that drove them. The
    # scan data input of the chain's next flop stays on the valid bit.
    set load_points {}
    set valid_copies {}
    foreach load $eco_name(valid_loads_$station) {
        lassign $load load_name load_pin
        lappend load_points [center [find_inst $load_name]]
        lappend valid_copies [[[find_inst $load_name] findITerm $load_pin] getNet]
    }
    set valid_copies [lsort -unique $valid_copies]
    set valid [expr {[llength $valid_copies] == 1 ? [lindex $valid_copies 0] : [find_net $eco_name(valid_$station)]}]
    # Where the enable inverter stands more than 800 um from the loads, the gate is taken a twentieth of the way
    # toward it: at the loads its enable input had 0.506 ns at ss, and a quarter of the way its valid input,
    # which a register drives, had 0.653 ns.
    set gate_point [centroid {*}$load_points]
    set inverter_point [center [driver $enabled]]
    if {[distance {*}$gate_point {*}$inverter_point] > [ord::microns_to_dbu 800]} {
        set gate_point [list [expr {round(0.95 * [lindex $gate_point 0] + 0.05 * [lindex $inverter_point 0])}] \
            [expr {round(0.95 * [lindex $gate_point 1] + 0.05 * [lindex $inverter_point 1])}]]
    }
    set valid_on [new_net eco_station_on_$station]
    foreach load $eco_name(valid_loads_$station) {
        lassign $load load_name load_pin
        connect [find_inst $load_name] $load_pin $valid_on
    }

    # An enable bit that runs more than 900 um from the read-back mux to the loads gets a strong inverter
    # halfway, and the gate is then a mux that passes the valid bit while the repeated disable bit is low and
    # its group's tie low otherwise.
    set enable_run [distance {*}[center $read_mux] {*}$gate_point]
    if {$enable_run > [ord::microns_to_dbu 900]} {
        set halfway [list [expr {([lindex [center $read_mux] 0] + [lindex $gate_point 0]) / 2}] \
            [expr {([lindex [center $read_mux] 1] + [lindex $gate_point 1]) / 2}]]
        set repeater [take_spare inv_8 $halfway]
        record station_enable enable_repeater_$station $repeater
        set disabled_far [new_net eco_station_disabled_far_$station]
        connect $repeater A $enabled
        connect $repeater Y $disabled_far

        set valid_gate [take_spare mux2_1 [centroid {*}$load_points]]
        record station_enable valid_gate_$station $valid_gate
        regexp {^(spare_\d+_\d+)_} [$valid_gate getName] -> gate_group
        connect $valid_gate S $disabled_far
        connect $valid_gate A0 $valid
        connect $valid_gate A1 [find_net ${gate_group}_low]
        connect $valid_gate X $valid_on
    } else {
        set valid_gate [take_spare and2_1 $gate_point]
        record station_enable valid_gate_$station $valid_gate
        connect $valid_gate A $valid
        connect $valid_gate B $enabled
        connect $valid_gate X $valid_on
    }
}
# SATURATION
# Each row mux sits by the address mux input that it takes over and gets the row bit from the net that fed
# that input, in the polarity found there. Where the input sees the code inverted, the saturated value is
# inverted too. Select and sign fan out to all ten muxes through trees of strong inverters (below).
set address_points {}
for {set bit 0} {$bit < 10} {incr bit} {
    lassign $eco_name(address_load_$bit) load_name load_pin
    lappend address_points [center [find_inst $load_name]]
}
set row_point [centroid {*}$address_points]

# A mux costs a bit the wire that the row's driver gains on the way to it, per unit of the driver's strength,
# plus twice the wire that the mux drives on to the address mux, since a MUX2 of size 1 is weaker than a buffer
# of that size. The muxes are matched to the bits so that the largest cost is least: the lowest bound at which
# every bit finds its own mux, by augmenting paths, each bit trying its cheapest muxes first.
set free_muxes {}
foreach inst $::spares {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__mux2_1" && [is_free $inst]} {
        lappend free_muxes $inst
    }
}
set bound_list {}
for {set bit 0} {$bit < 10} {incr bit} {
    lassign $eco_name(address_load_$bit) load_name load_pin
    set source [driver [[[find_inst $load_name] findITerm $load_pin] getNet]]
    set source_point [center $source]
    set load_point [center [find_inst $load_name]]
    set edges [lmap mux $free_muxes {
        set mux_point [center $mux]
        list $mux [expr {[distance {*}$source_point {*}$mux_point] / [strength $source]
            + 2 * [distance {*}$mux_point {*}$load_point]}]
    }]
    set ::row_edges($bit) [lrange [lsort -real -index 1 $edges] 0 15]
    lappend bound_list {*}[lmap edge $::row_edges($bit) {lindex $edge 1}]
}

proc try_bit {bit bound} {
    foreach edge $::row_edges($bit) {
        lassign $edge mux cost
        if {$cost > $bound} {
            break
        }
        if {[info exists ::seen($mux)]} {
            continue
        }
        set ::seen($mux) 1
        if {![info exists ::owner($mux)] || [try_bit $::owner($mux) $bound]} {
            set ::owner($mux) $bit
            return 1
        }
    }
    return 0
}

proc match_rows {bound} {
    array unset ::owner
    for {set bit 0} {$bit < 10} {incr bit} {
        array unset ::seen
        if {![try_bit $bit $bound]} {
            return 0
        }
    }
    return 1
}

set bounds [lsort -real -unique $bound_list]
set low 0
set high [expr {[llength $bounds] - 1}]
if {![match_rows [lindex $bounds $high]]} {
    utl::error FLW 973 "no matching of row muxes among the cheapest free muxes"
}
while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[match_rows [lindex $bounds $middle]]} {
        set high $middle
    } else {
        set low [expr {$middle + 1}]
    }
}
match_rows [lindex $bounds $low]
foreach mux [array names ::owner] {
    set row_mux($::owner($mux)) $mux
    lappend ::used $mux
}
utl::info FLW 974 "row muxes matched with a largest cost of [ord::dbu_to_microns [expr {round([lindex $bounds $low])}]] um"

# FAN-OUT OF FLAG AND SIGN
# The flag and the sign each reach all ten muxes, more than one strong inverter drives at the slow corner.
# So each source feeds an inverter by its tap, which keeps the source's net short, and that drives one strong
# inverter for each half of the muxes, at the half's centroid. The halves split the muxes along the axis of
# their larger spread.
proc split_halves {insts} {
    set xs [lmap inst $insts {lindex [center $inst] 0}]
    set ys [lmap inst $insts {lindex [center $inst] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [center $inst] $axis]}]]
    set half [expr {([llength $ordered] + 1) / 2}]
    list [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 0}] \
        [lmap entry [lrange $ordered $half end] {lindex $entry 0}]
}

proc points {insts} {
    lmap inst $insts {center $inst}
}

set mux_list [lmap bit {0 1 2 3 4 5 6 7 8 9} {set row_mux($bit)}]
set halves [split_halves $mux_list]

# The select: a small inverter by the tap, so that the flag's copy sees one small input, and a strong one
# beside it give the flag again, and the inverters of the halves the in-range bit, so the muxes pass the
# saturated value on input 0 and the row on input 1.
lassign [nearest_tap [find_net $eco_name(out_of_range)] $row_point 0] out_of_range tap_point
set select_input [take_spare inv_1 $tap_point]
record saturation select_input $select_input
set in_range [new_net eco_curvature_in_range]
connect $select_input A $out_of_range
connect $select_input Y $in_range
set select_inverter [take_spare inv_8 [center $select_input]]
record saturation select_inverter $select_inverter
set out_of_range_strong [new_net eco_curvature_out_of_range]
connect $select_inverter A $in_range
connect $select_inverter Y $out_of_range_strong
foreach half {0 1} {
    set muxes [lindex $halves $half]
    set driver [take_spare inv_8 [centroid {*}[points $muxes]]]
    record saturation select_driver_$half $driver
    set in_range_half [new_net eco_curvature_in_range_$half]
    connect $driver A $out_of_range_strong
    connect $driver Y $in_range_half
    foreach mux $muxes {
        connect $mux S $in_range_half
    }
}

# The sign: the inverter by the tap gives its complement, the inverters of the halves the sign again, and
# where a half's muxes want the complement, a third inverter among them gives it.
set saturated_sign {}
for {set bit 0} {$bit < 10} {incr bit} {
    dict set saturated_sign $row_mux($bit) [expr {($bit == 9) != $eco_name(row_inverted_$bit)}]
}
lassign [nearest_tap [find_net $eco_name(curvature_sign)] $row_point 0] curvature_sign tap_point
set sign_inverter [take_spare inv_8 $tap_point]
record saturation sign_inverter $sign_inverter
set sign_inverted [new_net eco_curvature_sign_n]
connect $sign_inverter A $curvature_sign
connect $sign_inverter Y $sign_inverted
foreach half {0 1} {
    set muxes [lindex $halves $half]
    set driver [take_spare inv_8 [centroid {*}[points $muxes]]]
    record saturation sign_driver_$half $driver
    set sign_half [new_net eco_curvature_sign_$half]
    connect $driver A $sign_inverted
    connect $driver Y $sign_half
    set complement_muxes {}
    foreach mux $muxes {
        if {[dict get $saturated_sign $mux]} {
            connect $mux A0 $sign_half
        } else {
            lappend complement_muxes $mux
        }
    }
    if {[llength $complement_muxes]} {
        set repeater [take_spare inv_8 [centroid {*}[points $complement_muxes]]]
        record saturation sign_repeater_$half $repeater
        set sign_n_half [new_net eco_curvature_sign_n_$half]
        connect $repeater A $sign_half
        connect $repeater Y $sign_n_half
        foreach mux $complement_muxes {
            connect $mux A0 $sign_n_half
        }
    }
}

# ROW MUXES
for {set bit 0} {$bit < 10} {incr bit} {
    lassign $eco_name(address_load_$bit) load_name load_pin
    set load [find_inst $load_name]
    set mux $row_mux($bit)
    record saturation row_mux_$bit $mux
    set row [[$load findITerm $load_pin] getNet]
    set row_out [new_net eco_momentum_row_$bit]
    connect $mux A1 $row
    connect $mux X $row_out
    connect $load $load_pin $row_out
}

close $report
foreach object [lsort -unique $::held] {
    $object setDoNotTouch 1
}

# ROUTING
# Only the nets whose pins changed lose their wires. The tie nets that the spares left are among them.
dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
utl::info FLW 965 "[dict size $::touched] nets rerouted"

set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(ECO_DRC_REPORT) {*}$::env(ECO_ROUTE_OPTIONS)]
detailed_route {*}$route_args

# ANTENNAS
# Violations are mended by metal jumpers alone, since the respin may add no diode.
if {[check_antennas]} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
}
set antenna_violations [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]

# NO NEW CELLS
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    utl::error FLW 966 "the change added [expr {$cells_after - $cells_before}] cells"
}
if {$antenna_violations} {
    utl::error FLW 967 "$antenna_violations antenna violations left"
}
global_connect
write_db $::env(RESPIN_DB)
