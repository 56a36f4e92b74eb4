source flow/clock_buffers.tcl

# SIZING
# The builder drives its leaves and upper levels far below the edge that sign-off allows, and the part of the
# tree that never stops takes most of the clock power. Each always-on buffer, leaves first, becomes the smallest
# of its family that keeps the edges at its loads within CLOCK_SLEW_AIM at ss on the placement estimate, or
# within its own edge where the builder left a slower one.
set slew_aim $::env(CLOCK_SLEW_AIM)
set buffers [always_on_buffers]
set resized 0
foreach inst [lreverse $buffers] {
    set master [[$inst getMaster] getName]
    set limit [expr {max($slew_aim, [worst_load_slew $inst])}]
    foreach candidate [family_sizes $inst] {
        if {$candidate eq $master} {
            break
        }
        replace_cell [get_cells [$inst getName]] $candidate
        if {[worst_load_slew $inst] <= $limit} {
            incr resized
            break
        }
        replace_cell [get_cells [$inst getName]] $master
    }
}
utl::info FLW 961 "$resized of [llength $buffers] always-on clock buffers sized down"

# BALANCING
# Sizing moves whole branches late, so the branches are balanced again to CLOCK_BALANCE_TOLERANCE.
balance_always_on $buffers $::env(CLOCK_BALANCE_TOLERANCE) $slew_aim
restore_edges [clock_tree_drivers] $slew_aim $::env(CLOCK_INNER_SLEW_LIMIT)

