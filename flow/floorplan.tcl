set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# KEEP-OUT
# The chip's PLL sits in the southwest corner. The keep-out is rounded up to whole sites and rows, and runs
# out to the die edges on the west and south, so that no wire passes between it and the boundary.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set keepout_x [expr {[$core xMin] + int(ceil($::env(KEEPOUT_WIDTH_SHARE) * $core_width / $site_width)) * $site_width}]
set keepout_y [expr {[$core yMin] + int(ceil($::env(KEEPOUT_HEIGHT_SHARE) * $core_height / $row_height)) * $row_height}]
odb::dbBlockage_create $block [$die xMin] [$die yMin] $keepout_x $keepout_y
foreach layer {met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] $keepout_x $keepout_y
}
utl::info FLW 901 "keep-out [ord::dbu_to_microns $keepout_x] x [ord::dbu_to_microns $keepout_y] um from the die corner"

# ROWS BESIDE THE KEEP-OUT
# The row on the keep-out's top edge is cut too, since its rail would lie half inside the routing blockage.
# Rows start one site east of the keep-out, since the end caps of their met1 rails reach 0.24 um west.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $keepout_y || [$box xMax] <= $keepout_x} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set origin_y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set row_x [expr {$keepout_x + $site_width}]
    set sites [expr {([$box xMax] - $row_x) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_x $origin_y $orient HORIZONTAL $sites $site_width
}

source flow/scan_replace.tcl
