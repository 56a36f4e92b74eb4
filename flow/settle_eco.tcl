read_db $::env(STEPPING3_DB)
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

# COUNTER GROUPS
# The three count flops share one spare gate that no change has opened, in the region nearest the port's two
# gating pins and its own gate, so that the settled level reaches the port over short wires. Each bit takes
# a group with the gates that its next state needs.
set take_cell [find_inst $settle_name(take_cell)]
set done_cell [find_inst $settle_name(done_cell)]
set port_point [centroid [center $take_cell] [center $done_cell]]

proc closed {gate} {
    set enable [unbuffered [[$gate findITerm GATE] getNet]]
    expr {[[driver $enable] getName] eq "[$gate getName]_hold"}
}
set counter_gate ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_gate_\d+_\d+$} [$inst getName]] || ![closed $inst]} {
        continue
    }
    set cost [distance {*}$port_point {*}[center $inst]]
    if {$counter_gate eq "" || $cost < $counter_cost} {
        set counter_gate $inst
        set counter_cost $cost
    }
}
if {$counter_gate eq ""} {
    utl::error FLW 990 "no spare gate is closed"
}
set counter_point [centroid [center $take_cell] [center $done_cell] [center $counter_gate]]

proc behind_counter_gate {flop} {
    expr {[[spare_gate_of $flop] getName] eq [$::counter_gate getName] ? 0 : 1e12}
}

# Each flop's own output stays within its group, beside its scan hop, since a size-1 flop has no edge to
# spare for a second 100 um wire, and no XOR2 drives beyond its group. The low bits cross between the first two
# groups as complements, from their inverters.
lassign [take_group {sdfrtp_1 inv_1 mux2_1 mux2_1 inv_8} $counter_point behind_counter_gate] \
    flop(0) low_n(0) next(0) carry idle_far_driver
lassign [take_group {sdfrtp_1 inv_1 xor2_1 mux2_1} [center $flop(0)] behind_counter_gate] flop(1) low_n(1) sum(1) next(1)
lassign [take_group {sdfrtp_1 xor2_1 mux2_1 nand2_1 inv_8} [center $flop(0)] behind_counter_gate] \
    flop(2) sum(2) next(2) settled_n settled_driver
foreach bit {0 1 2} {
    if {[behind_counter_gate $flop($bit)] >= 1e12} {
        utl::error FLW 991 "no three free flops behind [$counter_gate getName]"
    }
    record core_settle count_flop_$bit $flop($bit)
    set count($bit) [[$flop($bit) findITerm Q] getNet]
}
utl::info FLW 992 "count flops behind [$counter_gate getName], [ord::dbu_to_microns [distance {*}$port_point {*}[center $flop(0)]]] um from the port"

# IDLE TERM
# Neither the core's done state nor an access start, joined where copies of both pass, since the request
# synchronizer's own flop drives only short wires. The gate's inverter takes its output, as a size-1 NOR2
# gives a slow edge into a strong inverter, and three strong inverters carry the term across to the counter.
set done_state_net [find_net $settle_name(done_state)]
set start_net [find_net $settle_name(start)]
set core_point [center [driver $start_net]]
lassign [nearest_tap $done_state_net $core_point 0] done_state done_state_point
lassign [nearest_tap $start_net $done_state_point 0] start start_point
lassign [take_group {nor2_1 inv_1 inv_8} [centroid $done_state_point $start_point]] idle_gate idle_inverter idle_driver
set idle_repeater [take_spare inv_8 [centroid [center $idle_driver] [center $flop(0)]]]
set term [new_net eco_settle_idle_local]
record core_settle idle $idle_gate
connect $idle_gate A $done_state
connect $idle_gate B $start
connect $idle_gate Y $term
foreach role {idle_inverter idle_driver idle_repeater idle_far_driver} name {idle_n_local idle_near idle_n idle} {
    record core_settle $role [set $role]
    set output [new_net eco_settle_$name]
    connect [set $role] A $term
    connect [set $role] Y $output
    set term $output
}
set idle $term

# ACCESS START IN RESET
# The start's inverter takes its input through a NOR2 and an inverter, with the complement of the synchronized
# core reset, so that no access starts, and the read data register keeps its value, while the core is in
# reset. The reset is taken at the root of its tree, whose hold buffers would delay the release past the
# start's setup and the assertion past the cleared access state, and a strong inverter beside the root's
# gate carries it, since that gate has no edge to spare for the wire.
set start_inverter [find_inst $settle_name(start_inverter)]
set start_n [[$start_inverter findITerm A] getNet]
set core_reset [find_net $settle_name(core_reset)]
set reset_driver [take_spare inv_8 [center [driver $core_reset]]]
lassign [take_group {nor2_1 inv_1} [center $start_inverter]] start_gate start_copy
record core_settle reset_driver $reset_driver
set reset [new_net eco_settle_reset]
connect $reset_driver A $core_reset
connect $reset_driver Y $reset

record core_settle start_gate $start_gate
set start_raw [new_net eco_settle_start]
connect $start_gate A $start_n
connect $start_gate B $reset
connect $start_gate Y $start_raw

record core_settle start_copy $start_copy
set start_gated_n [new_net eco_settle_start_n]
connect $start_copy A $start_raw
connect $start_copy Y $start_gated_n
connect $start_inverter A $start_gated_n

# REQUEST SYNCHRONIZER IN RESET
# The synchronizer's first stage takes its group's tie-low while the core is in reset, so that after a short
# reset the core does not act on a request that the port finished before it.
set sync_flop [find_inst $settle_name(request_sync)]
set sync_input [[$sync_flop findITerm D] getNet]
set sync_gate [take_spare mux2_1 [center $sync_flop]]
record core_settle request_gate $sync_gate
set sync_gated [new_net eco_settle_request]
connect $sync_gate S $reset
connect $sync_gate A0 $sync_input
connect $sync_gate X $sync_gated
connect $sync_flop D $sync_gated

# COUNT
# The count steps on every idle cycle and clears on any other. A mux passes its group's tie-low while the
# idle term is low.
foreach bit {0 1} {
    record core_settle count_inverter_$bit $low_n($bit)
    set count_n($bit) [new_net eco_settle_count_n_$bit]
    connect $low_n($bit) A $count($bit)
    connect $low_n($bit) Y $count_n($bit)
}

record core_settle count_sum_1 $sum(1)
set sum_net(1) [new_net eco_settle_sum_1]
connect $sum(1) A $count_n(0)
connect $sum(1) B $count_n(1)
connect $sum(1) X $sum_net(1)

record core_settle carry $carry
set carry_net [new_net eco_settle_carry]
connect $carry S $count_n(1)
connect $carry A0 $count(0)
connect $carry X $carry_net

record core_settle count_sum_2 $sum(2)
set sum_net(2) [new_net eco_settle_sum_2]
connect $sum(2) A $count(2)
connect $sum(2) B $carry_net
connect $sum(2) X $sum_net(2)

foreach bit {0 1 2} data [list $count_n(0) $sum_net(1) $sum_net(2)] {
    record core_settle count_next_$bit $next($bit)
    set next_net [new_net eco_settle_next_$bit]
    connect $next($bit) S $idle
    connect $next($bit) A1 $data
    connect $next($bit) X $next_net
    connect $flop($bit) D $next_net
}

# SETTLED
record core_settle settled_n $settled_n
set settled_n_net [new_net eco_settle_settled_n]
connect $settled_n A $count(2)
connect $settled_n B $carry_net
connect $settled_n Y $settled_n_net

record core_settle settled_driver $settled_driver
set settled [new_net eco_settle_settled]
connect $settled_driver A $settled_n_net
connect $settled_driver Y $settled

# SPARE GATE
# The gate clocks the count until it has settled, and stops it there until the next core reset.
set gate_driver [take_spare inv_8 [center $counter_gate]]
record core_settle gate_enable_driver $gate_driver
set gate_enable [new_net eco_settle_gate_enable]
connect $gate_driver A $settled
connect $gate_driver Y $gate_enable

record core_settle clock_gate $counter_gate
connect $counter_gate GATE $gate_enable

# PORT
# The request register takes a request only once the core has settled, and reg_ack rises on a completion
# only then. A take pin that carries the complement of take gets a MUX2 that passes that complement while
# the core has settled and the gate enable, the complement of settled, before, so that the take net keeps
# its load. A pin that carries take itself gets an AND2 with settled.
set take_cell [find_inst $settle_name(take_cell)]
set take_net [find_net $settle_name(take_net)]
set take_out [new_net eco_settle_take]
if {$settle_name(take_inverted)} {
    set take_gate [take_spare mux2_1 [center $take_cell]]
    record core_settle take_gate $take_gate
    connect $take_gate S $settled
    connect $take_gate A1 $take_net
    connect $take_gate A0 $gate_enable
} else {
    set take_gate [take_spare and2_1 [center $take_cell]]
    record core_settle take_gate $take_gate
    connect $take_gate A $take_net
    connect $take_gate B $settled
}
connect $take_gate X $take_out
connect $take_cell $settle_name(take_pin) $take_out

if {$settle_name(done_inverted)} {
    utl::error FLW 993 "the acknowledge's done pin carries the complement of done"
}
set done_gate [take_spare and2_1 [center $done_cell]]
record core_settle done_gate $done_gate
set done_out [new_net eco_settle_done]
connect $done_gate A [find_net $settle_name(done_net)]
connect $done_gate B $settled
connect $done_gate X $done_out
connect $done_cell $settle_name(done_pin) $done_out

# ACCESS LOADS
# The address and data registers of a table or weight access load when the access starts, not at its issue, so
# that where a core reset meets the issue at an edge their muxes' selects do not move. The issue net's loads that
# reach those registers take the gated start, and the controls and the access state keep the issue. A control's
# gate that shared a net behind those loads takes the register output that the net equalled while the issue was
# high.
set load_cells {}
set load_points {}
foreach {name pin} $settle_name(issue_loads) {
    lappend load_cells [find_inst $name] $pin
    lappend load_points [center [find_inst $name]]
}

# The spare for these loads is chosen where few other nets cross it on met1, since the held wiring of those nets
# takes the points where the router can reach a pin.
set search_point [centroid {*}$load_points]
set ::search_cells {}
foreach inst $::spares {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__inv_1" && [is_free $inst]
        && [distance {*}$search_point {*}[center $inst]] < 400000} {
        lappend ::search_cells $inst
    }
}
set ::crossing_nets [dict create]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [string match spare_*_low [$net getName]]} {
        continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met1"} {
            continue
        }
        foreach inst $::search_cells {
            set box [$inst getBBox]
            if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin]
                && [$shape yMin] < [$box yMax]} {
                dict set ::crossing_nets [$inst getName] [$net getName] 1
            }
        }
    }
}
proc crossed {inst} {
    if {![dict exists $::crossing_nets [$inst getName]]} {
        return [expr {[lsearch -exact $::search_cells $inst] >= 0 ? 0 : 1e12}]
    }
    expr {40000 * [dict size [dict get $::crossing_nets [$inst getName]]]}
}

# The start's complement from the settle change's start copy, turned by an inverter beside the loads.
set start_driver [lindex [take_group {inv_1} [centroid [center $start_copy] $search_point] crossed] 0]
record port_load start_driver $start_driver
set load_start [new_net eco_port_start]
connect $start_driver A $start_gated_n
connect $start_driver Y $load_start
foreach {load_cell pin} $load_cells {
    record port_load moved_load $load_cell
    connect $load_cell $pin $load_start
}
utl::info FLW 994 "[llength $load_points] issue loads moved to [$start_driver getName]"

# Where synthesis decoded the issue a second time into a register's mux, from the access state and the busy
# terms, that gate's inputs take copies of the start or its complement from the moved loads' tree.
foreach {name pins} $settle_name(issue_parallel) {
    set gate [find_inst $name]
    record port_load parallel_gate $gate
    foreach {pin polarity} $pins {
        lassign [nearest_tap $load_start [center $gate] $polarity] copy
        connect $gate $pin $copy
        utl::info FLW 995 "$name/$pin takes [$copy getName]"
    }
}

# Each control gate takes, of the choices of existing nets that give it the function it had while the issue was
# high, the one whose nearest copies are nearest the gate.
foreach {name choices} $settle_name(issue_crossing) {
    set gate [find_inst $name]
    set best ""
    foreach choice $choices {
        set cost 0
        set taps {}
        foreach {pin net} $choice {
            lassign [nearest_tap [find_net $net] [center $gate] 0] copy point
            set cost [expr {$cost + [distance {*}$point {*}[center $gate]]}]
            lappend taps $pin $copy
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $taps
            set best_cost $cost
        }
    }
    record port_load control_gate $gate
    foreach {pin copy} $best {
        connect $gate $pin $copy
        utl::info FLW 995 "$name/$pin takes [$copy getName]"
    }
}

# ACCESS STATE WITHOUT A REQUEST
# The access state returns to idle whenever the synchronized request is low, so that an access that a register
# reset abandons never reaches its completion. One pin of the state gates' enable moves onto the request, which
# makes the enable 1 while the request is low, and one pin of their hold term does the same for the hold term.
# Both gates stand beside the request synchronizer, so no spare is needed.
set request_net [find_net $settle_name(core_request)]
foreach role {state_enable_rewire state_hold_rewire} {
    lassign $settle_name($role) name pin
    set gate [find_inst $name]
    record request_drop rewired_gate $gate
    connect $gate $pin $request_net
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
