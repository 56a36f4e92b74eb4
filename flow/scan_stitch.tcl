set block [ord::get_db_block]

# The clock port behind a pin, through buffers and clock gates; an inverter on the way would need a lockup latch.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *inv* $master]} {
            utl::error FLW 930 "[$inst getName] inverts the clock of [[$iterm getInst] getName]"
        }
        set input [expr {[string match *sdlclkp* $master] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    utl::error FLW 931 "no clock port reaches [[$iterm getInst] getName]"
}

# The cell that drives a data pin, through buffers.
proc data_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match sky130_fd_sc_hd__buf_* [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "none" : $driver}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return none
}

# SCAN FLOPS BY CLOCK
set flops(clk_core) {}
set flops(clk_reg) {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    set location [$inst getLocation]
    lappend flops($clock) [list $inst {*}$location]
    set ::scan_domain($inst) $clock
}

# A first synchronizer stage takes its data from the other clock, from a port or from a constant. It must not
# end a chain, where its output would reach a scan output.
proc first_stage {inst} {
    set source [data_source [$inst findITerm D]]
    if {$source in {port none}} {
        return 1
    }
    set master [[$source getMaster] getName]
    if {[string match *conb* $master]} {
        return 1
    }
    return [expr {[info exists ::scan_domain($source)] && $::scan_domain($source) ne $::scan_domain($inst)}]
}

# LOCATION ORDER
# Flops are taken row band by row band, west to east and back, so that each chain covers one slab of the core.
set ::scan_band [ord::microns_to_dbu 40]
proc serpentine {entries} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {$y / $::scan_band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# A chain ends on a flop with an asynchronous reset, a spare flop where the chain has one, so that its scan
# output is known from reset on; four-state simulation of the netlist checks that.
proc chain_end {chain} {
    set fallback -1
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        set inst [lindex $chain $last]
        if {[$inst findITerm RESET_B] eq "NULL"} {
            continue
        }
        # A spare flop's data input is tied, which the synchronizer test would take for a first stage.
        if {[string match spare_* [$inst getName]]} {
            return $last
        }
        if {$fallback < 0 && ![first_stage $inst]} {
            set fallback $last
        }
    }
    if {$fallback < 0} {
        utl::error FLW 933 "no flop with a reset can end the chain of [[lindex $chain 0] getName]"
    }
    return $fallback
}

proc stitch {index chain} {
    set block [ord::get_db_block]
    set last [chain_end $chain]
    set chain [concat [lreplace $chain $last $last] [lindex $chain $last]]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [q_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
        set used [lmap iterm [$tie getITerms] {expr {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]}}]
        if {[string match *conb* [[$tie getMaster] getName]] && 1 ni $used} {
            odb::dbInst_destroy $tie
        }
    }
    $scan_out connect $net
    utl::info FLW 932 "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# CHAINS
# Eight balanced chains on clk_core and one on clk_reg, each on a single rising edge, so none needs a lockup.
set core_order [serpentine $flops(clk_core)]
set count [llength $core_order]
for {set index 0} {$index < 8} {incr index} {
    set first [expr {$index * $count / 8}]
    set last [expr {($index + 1) * $count / 8 - 1}]
    stitch $index [lrange $core_order $first $last]
}
stitch 8 [serpentine $flops(clk_reg)]
