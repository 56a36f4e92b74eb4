set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob build/flow/macros/*.lef]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# CLOCK TRUNK
# The core clock's first four buffer levels from the pin. Every other wire is taken out of this scratch copy,
# because at this size the signal routing would cover the placement.
set trunk_nets [list [[$block findBTerm clk_core] getNet]]
set level $trunk_nets
for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            set output [[$iterm getInst] findITerm X]
            if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
            }
        }
    }
    lappend trunk_nets {*}$next
    set level $next
}
foreach net [$block getNets] {
    if {$net ni $trunk_nets && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# PLACEMENT DENSITY
# A 25 um grid, light enough for the trunk to show through.
gui::set_heatmap Placement GridX 25
gui::set_heatmap Placement GridY 25
gui::set_heatmap Placement Alpha 80
gui::set_heatmap Placement rebuild

save_image -width 800 \
    -display_option {"Nets/Power" false} \
    -display_option {"Nets/Ground" false} \
    -display_option {"Instances/Physical/Fill cell" false} \
    -display_option {"Heat Maps/Placement Density" true} \
    $::env(PICTURE)
