source flow/clock_buffers.tcl

# EXTRACTED PARASITICS
# The placement and global-route estimates misread the arrival of some branches of the tree at ss by up to
# 0.14 ns (run r20), so the port registers and SRAM clock pins are judged once more on the extracted routes:
# ss with the maximum RC rules and ff with the minimum, as the views are extracted.
proc read_extraction {} {
    foreach {scene rules} {slow max fast min} {
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(RESULTS_DIR)/5_2_route_$scene.spef
        read_spef -corner $scene $::env(RESULTS_DIR)/5_2_route_$scene.spef
    }
}
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_extraction
set block [ord::get_db_block]

# PORT REGISTERS AND SRAM CLOCK PINS
# Only buffers of the always-on part of the tree change size. An SRAM clock pin more than 0.20 ns from the
# registers' mean takes the sizes of its own chain that bring it to 0.15 ns or less.
global_route -start_incremental
set changed [balance_port_registers $::env(PORT_REGISTER_AIM) $::env(CLOCK_SLEW_AIM) $::env(CLOCK_INNER_SLEW_LIMIT) extracted]
set registers [sample [lindex [clock_sinks [[$block findBTerm clk_core] getNet]] 0] 1024]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram*" *] -filter "name =~ clk*"] {
    set before [sram_offset $pin $registers]
    if {abs($before) > 0.20} {
        set chain [own_chain $pin]
        set masters [lmap inst $chain {[$inst getMaster] getName}]
        land_in_window $pin $chain 0.15 $registers
        foreach inst $chain master $masters {
            if {[[$inst getMaster] getName] ne $master} {
                lappend changed $inst
            }
        }
        utl::info FLW 971 [format "%s: %+.3f to %+.3f ns on the extracted parasitics" [get_full_name $pin] $before \
            [sram_offset $pin $registers]]
    }
}
set changed [lsort -unique $changed]

# LEGALIZING AND ROUTING
# Cells that kept their size are locked while the resized ones are legalized, and every net of a resized
# cell is routed again.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
global_route -end_incremental
detailed_route {*}$::all_args
utl::info FLW 972 "[llength $changed] clock buffers resized after routing, $rerouted nets routed again"

# RESULT
read_extraction
set registers [sample [lindex [clock_sinks [[$block findBTerm clk_core] getNet]] 0] 1024]
set worst [worst_port_offset [dict values [port_registers]] $registers]
set sram_worst 0.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram*" *] -filter "name =~ clk*"] {
    set sram_worst [expr {max($sram_worst, abs([sram_offset $pin $registers]))}]
}
utl::info FLW 973 [format "extracted: port registers within %.3f ns of the registers' mean, SRAM clock pins within %.3f ns" \
    $worst $sram_worst]
