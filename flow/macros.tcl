set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set channel $::env(MACRO_CHANNEL)
set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_x [ord::dbu_to_microns [$keepout xMax]]
set keepout_y [ord::dbu_to_microns [$keepout yMax]]

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "expected one $master named $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# SRAM columns route best with each top edge about 1.1 um above a multiple of 6.9 um.
proc column_y {lowest height} {
    set top [expr {ceil(($lowest + $height - 1.1) / 6.9) * 6.9 + 1.1}]
    return [expr {round(($top - $height) * 200) / 200.0}]
}
proc column_y_below {highest height} {
    set top [expr {floor(($highest - 1.1) / 6.9) * 6.9 + 1.1}]
    return [expr {round(($top - $height) * 200) / 200.0}]
}

proc place_sram {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set top [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    set offset [expr {$top - 6.9 * floor($top / 6.9)}]
    utl::info FLW 911 [format "%s at %.3f %.3f %s, top edge %.2f um above the 6.9 um grid" [$inst getName] $x $y $orient $offset]
}

set window_master sky130_sram_2kbyte_1rw1r_32x512_8
set code_master sky130_sram_1kbyte_1rw1r_8x1024_8
set t12 [find_macro $window_master *u_table_t12*]
set t13 [find_macro $window_master *u_table_t13*]
set t14 [find_macro $window_master *u_table_t14*]
set t23 [find_macro $window_master *u_table_t23*]
set t24 [find_macro $window_master *u_table_t24*]
set momentum [find_macro $code_master *u_momentum_table*]
set velocity [find_macro $code_master *u_velocity_table*]
set window_width [ord::dbu_to_microns [[$t12 getMaster] getWidth]]
set window_height [ord::dbu_to_microns [[$t12 getMaster] getHeight]]
set code_width [ord::dbu_to_microns [[$momentum getMaster] getWidth]]
set code_height [ord::dbu_to_microns [[$momentum getMaster] getHeight]]

# Port 0 lies on the long south edge and the short west edge of every macro. R0 keeps it there, R180 turns
# it to north and east, MX to north and west.

# WEST COLUMN
# Flush with the west edge above a channel over the keep-out; port 0 faces north and east into the logic.
set t12_y [column_y [expr {$keepout_y + $channel}] $window_height]
place_sram $t12 $core_x0 $t12_y R180
set t13_y [column_y [expr {$t12_y + $window_height + $channel}] $window_height]
place_sram $t13 $core_x0 $t13_y R180

# SOUTH ROW
# Flush with the south edge east of the keep-out. T23 turns its controls west to the channel beside the
# keep-out, T24 east to the register-port corner.
set t23_x [expr {$keepout_x + $channel}]
place_sram $t23 $t23_x $core_y0 MX
set t24_x [expr {$t23_x + $window_width + $channel}]
place_sram $t24 $t24_x $core_y0 R180

# EAST COLUMN
# Flush with the east edge, every port 0 facing the channel below and the logic to the west. T14 is flush with
# the north edge; the space left over widens the channel between the code tables, where the candidate pins are.
set south_top [expr {$core_y0 + $window_height}]
set t14_y [expr {$core_y1 - $window_height}]
place_sram $t14 [expr {$core_x1 - $window_width}] $t14_y R0
set velocity_y [column_y [expr {$south_top + $channel}] $code_height]
place_sram $velocity [expr {$core_x1 - $code_width}] $velocity_y R0
set momentum_y [column_y_below [expr {$t14_y - $channel}] $code_height]
place_sram $momentum [expr {$core_x1 - $code_width}] $momentum_y R0
if {$momentum_y - ($velocity_y + $code_height) < $channel} {
    utl::error FLW 912 "the east column does not fit: [expr {$momentum_y - $velocity_y - $code_height}] um between the code tables"
}

# CHANNEL BLOCKAGES
# Soft blockages keep the global placer out of the channels between two SRAMs, whose mouths otherwise overflow.
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setSoft
}
soft_blockage $core_x0 [expr {$t12_y + $window_height}] [expr {$core_x0 + $window_width}] $t13_y
soft_blockage [expr {$t23_x + $window_width}] $core_y0 $t24_x $south_top
soft_blockage [expr {$core_x1 - $window_width}] [expr {$momentum_y + $code_height}] $core_x1 $t14_y
