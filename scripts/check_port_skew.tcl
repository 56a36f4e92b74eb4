set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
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
read_spef $views/dambulla_pta_$corner.spef

# PORT REGISTERS
set registers {}
set inputs [get_ports {st* reg_req reg_write reg_addr* reg_wdata*}]
set outputs [get_ports {cand_* reg_rdata* reg_ack}]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $clock_pin] == 1 && ![string match *sram* [get_property $cell ref_name]]} {
        dict set registers [get_full_name $cell] $clock_pin
    }
}

# ARRIVALS
# The latency of a register is midway between the early and late arrival of its rising clock edge.
proc latency {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
set failures 0
set latencies {}
dict for {name pin} $registers {
    sta::with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp {\((\S+) \^\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text -> clock early late]} {
        puts "FAIL  no rising clock arrival at $name/CLK"
        incr failures
        continue
    }
    dict lappend latencies $clock [list [expr {($early + $late) / 2.0}] $name]
}
foreach clock {clk_core clk_reg} {
    if {![dict exists $latencies $clock]} {
        puts "FAIL  no port register on $clock"
        incr failures
        continue
    }
    set entries [dict get $latencies $clock]
    set values [lmap entry $entries {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0]
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.02 * $period, 0.3)}]
    set verdict [expr {[lindex $worst 0] <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s  %s at %s: %d port registers, insertion delay %.3f ns (%.3f to %.3f), skew %.3f ns from the mean at %s, limit %.3f" \
        $verdict $clock $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [lindex $worst 0] [lindex $worst 1] $limit]
}
# OFFSET FROM ALL REGISTERS
# The port delays count from the mean arrival over every clk_core register, so the tree's budget of 0.10 ns
# holds each clk_core port register against that mean and not against the port registers' own.
set all_latencies {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {![string match *sram* [get_property [get_property $pin instance] ref_name]]} {
        lappend all_latencies [latency $pin]
    }
}
set all_mean [expr {[tcl::mathop::+ {*}$all_latencies] / [llength $all_latencies]}]
set budget 0.10
set over 0
set worst {0.0 none}
foreach entry [dict get $latencies clk_core] {
    lassign $entry value name
    set offset [expr {$value - $all_mean}]
    if {abs($offset) > abs([lindex $worst 0])} {
        set worst [list $offset $name]
    }
    if {abs($offset) > $budget} {
        incr over
    }
}
set verdict [expr {$over == 0 ? "pass" : "FAIL"}]
if {$over} {
    incr failures
}
puts [format "%s  clk_core at %s: mean over %d registers %.3f ns, port registers %+.3f ns from it at worst (%s), %d over the budget of %.2f" \
    $verdict $corner [llength $all_latencies] $all_mean [lindex $worst 0] [lindex $worst 1] $over $budget]
# SRAM CLOCK PINS
# Each SRAM clock pin must lie within 0.25 ns of the same mean.
set sram_limit 0.25
set sram_worst {0.0 none}
set sram_over 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram*" *] -filter "name =~ clk*"] {
    set offset [expr {[latency $pin] - $all_mean}]
    if {abs($offset) > abs([lindex $sram_worst 0])} {
        set sram_worst [list $offset [get_full_name $pin]]
    }
    if {abs($offset) > $sram_limit} {
        incr sram_over
    }
}
set verdict [expr {$sram_over == 0 ? "pass" : "FAIL"}]
if {$sram_over} {
    incr failures
}
puts [format "%s  SRAM clock pins at %s: %+.3f ns from the registers' mean at worst (%s), %d over %.2f" \
    $verdict $corner [lindex $sram_worst 0] [lindex $sram_worst 1] $sram_over $sram_limit]
if {$failures} {
    puts "$failures failed"
    exit 1
}
puts "port register skew within limits at $corner"
