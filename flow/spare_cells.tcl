set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# GROUP
# One group per 100 um square of free core, in one row, flop first. The tie cell keeps a free site on each
# side, since some cells abutting it break npc.2.
set ::spare_tile [ord::microns_to_dbu 100]
set ::spare_kinds {
    flop       sdfrtp_1
    gap        {}
    tie        conb_1
    gap        {}
    mux_0      mux2_1
    mux_1      mux2_1
    and        and2_1
    nand       nand2_1
    nor        nor2_1
    xor        xor2_1
    inv        inv_1
    inv_strong inv_8
}
set group_width 0
foreach {kind master_name} $::spare_kinds {
    if {$master_name eq ""} {
        incr group_width $site_width
        continue
    }
    set master [$db findMaster sky130_fd_sc_hd__$master_name]
    if {$master eq "NULL"} {
        utl::error FLW 940 "no master sky130_fd_sc_hd__$master_name"
    }
    set ::spare_master($kind) $master
    incr group_width [$master getWidth]
}

# NETS OF THE SPARE FLOPS
# The spare clock gates (below) take the clk_core port net and clock the flops.
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable [$block findNet scan_en]

# The synchronized core reset is the net that resets most clk_core flops and traces back to the second stage
# of the core reset synchronizer. The spare flops take it, so that they clear to 0 like the station enable
# register that the respin builds from them, and test mode holds it inactive while the chains shift.
proc reaches_core_synchronizer {net depth} {
    if {$depth > 4 || $net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match *u_core_reset*stages*1* [$inst getName]]} {
            return 1
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [reaches_core_synchronizer [$input getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}
set reset_loads {}
foreach iterm [$clock_net getITerms] {
    set reset_pin [[$iterm getInst] findITerm RESET_B]
    if {$reset_pin ne "NULL" && [$reset_pin getNet] ne "NULL"} {
        dict incr reset_loads [$reset_pin getNet]
    }
}
set reset_net NULL
foreach {net count} [lsort -stride 2 -index 1 -integer -decreasing $reset_loads] {
    if {[reaches_core_synchronizer $net 0]} {
        set reset_net $net
        break
    }
}
if {$reset_net eq "NULL"} {
    utl::error FLW 941 "no synchronized core reset net found"
}
utl::info FLW 942 "spare flops reset by [$reset_net getName]"

# FREE ROW SPANS
# Macros with their halo and hard blockages close parts of rows; taps and other fixed cells are stepped over.
# MACRO_PLACE_HALO is not passed to this stage, so the halo is repeated here.
set halo [ord::microns_to_dbu 10]
set ::closed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::closed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend ::closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::fixed_cells([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}

proc span_is_free {x0 x1 y0 y1} {
    foreach box $::closed {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# Places the group from x onwards in a row, stepping over fixed cells, but never with the tie cell or its
# free sites shifted. Returns the kinds with their places and the end of the group, or {} if it does not fit.
proc fit_group {row x limit {kinds ""}} {
    if {$kinds eq ""} {
        set kinds $::spare_kinds
    }
    set box [$row getBBox]
    set y [$box yMin]
    set site_width [[$row getSite] getWidth]
    set places {}
    foreach {kind master_name} $kinds {
        set width [expr {$master_name eq "" ? $site_width : [$::spare_master($kind) getWidth]}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach cell [expr {[info exists ::fixed_cells($y)] ? $::fixed_cells($y) : {}}] {
                lassign $cell fx0 fx1
                if {$x < $fx1 && $fx0 < $x + $width} {
                    if {$kind in {gap tie}} {
                        return {}
                    }
                    set x $fx1
                    set moved 1
                }
            }
        }
        if {$x + $width > $limit || $x + $width > [$box xMax]} {
            return {}
        }
        if {$master_name ne ""} {
            lappend places $kind $x
        }
        incr x $width
    }
    return [list $places $x]
}

# PLACEMENT BY TILE
set rows_by_y {}
foreach row [$block getRows] {
    lappend rows_by_y [list [[$row getBBox] yMin] $row]
}
set tile $::spare_tile
set groups 0
set skipped 0
set spare_flops {}
for {set tile_y [$core yMin]} {$tile_y < [$core yMax]} {incr tile_y $tile} {
    set tile_y1 [expr {min($tile_y + $tile, [$core yMax])}]
    for {set tile_x [$core xMin]} {$tile_x < [$core xMax]} {incr tile_x $tile} {
        set tile_x1 [expr {min($tile_x + $tile, [$core xMax])}]
        set center_x [expr {($tile_x + $tile_x1) / 2}]
        set center_y [expr {($tile_y + $tile_y1) / 2}]

        # Rows in the tile, nearest the centre first
        set candidates {}
        foreach entry $rows_by_y {
            lassign $entry y row
            set height [[$row getBBox] dy]
            if {$y >= $tile_y && $y + $height <= $tile_y1} {
                lappend candidates [list [expr {abs($y + $height / 2 - $center_y)}] $row]
            }
        }
        set placed {}
        foreach entry [lsort -integer -index 0 $candidates] {
            set row [lindex $entry 1]
            set box [$row getBBox]
            set origin_x [lindex [$row getOrigin] 0]
            set starts {}
            for {set x [expr {max($tile_x, [$box xMin])}]} {$x + $group_width <= min($tile_x1, [$box xMax])} {incr x [expr {5 * $site_width}]} {
                set x [expr {$origin_x + (($x - $origin_x + $site_width - 1) / $site_width) * $site_width}]
                lappend starts [list [expr {abs($x + $group_width / 2 - $center_x)}] $x]
            }
            foreach start [lsort -integer -index 0 $starts] {
                set start_x [lindex $start 1]
                set fit [fit_group $row $start_x $tile_x1]
                if {[llength $fit] && [span_is_free $start_x [lindex $fit 1] [$box yMin] [$box yMax]]} {
                    set placed [list $row [lindex $fit 0]]
                    set fit_end [lindex $fit 1]
                    break
                }
            }
            if {$placed ne ""} {
                break
            }
        }
        if {$placed eq ""} {
            incr skipped
            continue
        }

        # Cells, ties and connections
        # Every input is tied low. The flop is left without dont_touch, which would stop the tree builder.
        lassign $placed row places
        set column [expr {($tile_x - [$core xMin]) / $tile}]
        set line [expr {($tile_y - [$core yMin]) / $tile}]
        set prefix spare_${column}_${line}
        # The tie net must not share the tie cell's name, or parasitics readers join the two and lose the net.
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        foreach {kind x} $places {
            set inst [odb::dbInst_create $block $::spare_master($kind) ${prefix}_$kind]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
                    $iterm connect $tie_net
                }
            }
            switch $kind {
                tie {
                    [$inst findITerm LO] connect $tie_net
                    $inst setDoNotTouch 1
                }
                flop {
                    [$inst findITerm SCE] connect $scan_enable
                    [$inst findITerm RESET_B] connect $reset_net
                    lappend spare_flops $inst
                }
                default {
                    $inst setDoNotTouch 1
                }
            }
        }
        set box [$row getBBox]
        lappend ::closed [list [lindex $places 1] [$box yMin] $fit_end [$box yMax]]
        incr groups
    }
}
utl::info FLW 943 "$groups spare groups placed, $skipped tiles without free room"

# SPARE CLOCK GATES
# The spare flops of each region hang behind a gate of the design's gate cell whose enable is held low, so
# that their leaves stop in functional mode while the scan enable still opens the gate for shifting. An ECO
# that uses a flop opens its region's gate with a metal change. A grid of 4 by 3 regions keeps the gates,
# which are sinks of the part of the tree that never stops, few, and the region that holds the control page
# holds all the flops that the station enable takes.
# The enable comes from a scan flop on an ungated leaf whose data input is tied low, which holds 0 from the
# first clock edge on. A tie cell on the enable itself would stop the clock for the timer in shift mode too,
# since the timer does not pass a clock through a gate whose enable is constant, whatever its test enable.
set region_columns 4
set region_lines 3
set gate_kinds {
    gap       {}
    gate_tie  conb_1
    gap       {}
    gate      sdlclkp_1
    gate_hold sdfxtp_1
}
foreach {kind master_name} $gate_kinds {
    if {$master_name ne ""} {
        set ::spare_master($kind) [$db findMaster sky130_fd_sc_hd__$master_name]
    }
}
set region_width [expr {double([$core dx]) / $region_columns}]
set region_height [expr {double([$core dy]) / $region_lines}]
set regions [dict create]
foreach flop $spare_flops {
    set box [$flop getBBox]
    set column [expr {int(([$box xMin] - [$core xMin]) / $region_width)}]
    set line [expr {int(([$box yMin] - [$core yMin]) / $region_height)}]
    dict lappend regions ${column}_${line} $flop
}

# Each gate goes to the free place nearest to the centre of its flops, within 200 um.
set reach [ord::microns_to_dbu 200]
foreach region [lsort [dict keys $regions]] {
    set members [dict get $regions $region]
    set x_sum 0
    set y_sum 0
    foreach flop $members {
        set box [$flop getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set center_x [expr {$x_sum / [llength $members]}]
    set center_y [expr {$y_sum / [llength $members]}]
    set candidates {}
    foreach entry $rows_by_y {
        lassign $entry y row
        set height [[$row getBBox] dy]
        if {abs($y + $height / 2 - $center_y) <= $reach} {
            lappend candidates [list [expr {abs($y + $height / 2 - $center_y)}] $row]
        }
    }
    set best ""
    foreach entry $candidates {
        lassign $entry row_distance row
        set box [$row getBBox]
        set origin_x [lindex [$row getOrigin] 0]
        for {set x [expr {max($center_x - $reach, [$box xMin])}]} {$x < min($center_x + $reach, [$box xMax])} {incr x [expr {5 * $site_width}]} {
            set x [expr {$origin_x + (($x - $origin_x + $site_width - 1) / $site_width) * $site_width}]
            set distance [expr {$row_distance + abs($x - $center_x)}]
            if {$best ne "" && $distance >= [lindex $best 0]} {
                continue
            }
            set fit [fit_group $row $x [$box xMax] $gate_kinds]
            if {[llength $fit] && [span_is_free $x [lindex $fit 1] [$box yMin] [$box yMax]]} {
                set best [list $distance $row {*}$fit]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 944 "no free place for the spare gate of region $region"
    }
    lassign $best - row places
    set prefix spare_gate_$region
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set enable_net [odb::dbNet_create $block ${prefix}_enable]
    set gated_net [odb::dbNet_create $block ${prefix}_clock]
    foreach {kind x} $places {
        set name [dict get {gate {} gate_tie _tie gate_hold _hold} $kind]
        set inst [odb::dbInst_create $block $::spare_master($kind) $prefix$name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        switch $kind {
            gate {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm GATE] connect $enable_net
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm GCLK] connect $gated_net
            }
            gate_hold {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm Q] connect $enable_net
            }
            gate_tie {
                [$inst findITerm LO] connect $tie_net
                set tie $inst
            }
        }
    }

    # The tie stays, so that no tool folds the constant into the hold flop. The gate is left free for the tree
    # builder, as the design's gates are.
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    foreach flop $members {
        [$flop findITerm CLK] connect $gated_net
    }
    utl::info FLW 945 "$prefix clocks [llength $members] spare flops"
}
global_connect

source flow/scan_stitch.tcl
