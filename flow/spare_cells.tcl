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
# The flops hang on the clk_core port net, which reaches only ungated leaves once the tree is built.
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
proc fit_group {row x limit} {
    set box [$row getBBox]
    set y [$box yMin]
    set site_width [[$row getSite] getWidth]
    set places {}
    foreach {kind master_name} $::spare_kinds {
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
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SCE] connect $scan_enable
                    [$inst findITerm RESET_B] connect $reset_net
                }
                default {
                    $inst setDoNotTouch 1
                }
            }
        }
        incr groups
    }
}
utl::info FLW 943 "$groups spare groups placed, $skipped tiles without free room"
global_connect

source flow/scan_stitch.tcl
