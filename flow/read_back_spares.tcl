# READ-BACK SPARES
# The respin's station enable puts a mux in front of read data bits 0 to 3, whose next state comes from weak
# gates of the register-port read logic, and the spare groups 100 um apart leave the nearest mux up to 60 um
# from them. So a spare MUX2 stands right beside the gate that drives each of those registers, placed after
# global placement, when the gates have found their places, and kept there for detailed placement.
set block [ord::get_db_block]
set core [$block getCoreArea]
set tile [ord::microns_to_dbu 100]
set reach [ord::microns_to_dbu 30]
set mux [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_1]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set ::taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc is_taken {x0 y0 x1 y1} {
    foreach box $::taken {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

for {set bit 0} {$bit < 4} {incr bit} {
    set register ""
    foreach inst [$block getInsts] {
        if {[regexp [format {^u_control_page\.read_data\\?\[%d\\?\]} $bit] [$inst getName]]} {
            set register $inst
        }
    }
    if {$register eq ""} {
        utl::error FLW 946 "no register of read data bit $bit"
    }
    set source ""
    foreach iterm [[[$register findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
        }
    }
    if {$source eq ""} {
        utl::error FLW 947 "nothing drives read data bit $bit"
    }
    set box [$source getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Nearest free stretch of a row, with a site kept free on either side
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $center_y)}]
        if {$row_distance > $reach} {
            continue
        }
        set origin_x [lindex [$row getOrigin] 0]
        for {set x [expr {max($center_x - $reach, [$row_box xMin] + $site_width)}]} \
            {$x + [$mux getWidth] + $site_width <= min($center_x + $reach, [$row_box xMax])} {incr x $site_width} {
            set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
            set distance [expr {$row_distance + abs($x + [$mux getWidth] / 2 - $center_x)}]
            if {($best eq "" || $distance < [lindex $best 0])
                && ![is_taken [expr {$x - $site_width}] [$row_box yMin] [expr {$x + [$mux getWidth] + $site_width}] [$row_box yMax]]} {
                set best [list $distance $row $x]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 948 "no free place beside the driver of read data bit $bit"
    }
    lassign $best - row x
    set y [[$row getBBox] yMin]

    # The mux takes the tie net of the spare group in its square.
    set column [expr {($x - [$core xMin]) / $tile}]
    set line [expr {($y - [$core yMin]) / $tile}]
    set tie_net [$block findNet spare_${column}_${line}_low]
    if {$tie_net eq "NULL"} {
        utl::error FLW 949 "no spare group in the square of read data bit $bit"
    }
    set inst [odb::dbInst_create $block $mux spare_${column}_${line}_read_mux_$bit]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
        }
    }
    $inst setDoNotTouch 1
    lappend ::taken [list [expr {$x - $site_width}] $y [expr {$x + [$mux getWidth] + $site_width}] [[$row getBBox] yMax]]
    utl::info FLW 955 "[$inst getName] beside [$source getName]"
}
global_connect
