source flow/clock_buffers.tcl

# EXTRACTED PARASITICS
# The placement and global-route estimates misread the arrival of some branches of the tree at ss by up to
# 0.14 ns, and of single leaves by up to 0.21 ns (run r20), so the port registers and SRAM clock pins are
# judged once more on the extracted routes: ss with the maximum RC rules and ff with the minimum, as the views
# are extracted.
proc read_extraction {} {
    foreach {scene rules} {slow max fast min} {
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(RESULTS_DIR)/5_2_route_$scene.spef
        read_spef -corner $scene $::env(RESULTS_DIR)/5_2_route_$scene.spef
    }
}

# SIZES
# Only buffers and gates of the tree change size. An SRAM clock pin more than 0.20 ns from the registers' mean
# takes the sizes of its own chain that bring it to 0.15 ns or less. The cells changed are returned.
proc resize_on_extraction {} {
    set block [ord::get_db_block]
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
    lsort -unique $changed
}

# LEGALIZING AND ROUTING
# Cells that kept their size are locked while the changed ones are legalized, and every net of a changed cell
# is routed again.
proc route_changes {changed} {
    set block [ord::get_db_block]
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
    utl::info FLW 972 "[llength $changed] clock cells changed after routing, $rerouted nets routed again"
}

set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_extraction
set block [ord::get_db_block]

# FIRST ROUND
global_route -start_incremental
set changed [resize_on_extraction]

# DELAY IN FRONT OF EARLY LEAVES
# A leaf whose port registers stay early by more than twice the aim at every size gets a clock buffer in front
# of its input. Its delay cannot be timed before its nets are routed, so it starts as clkbuf_2, which added
# 0.15 to 0.2 ns in front of such leaves on the global-route estimate, and the second round sizes it.
set registers [sample [lindex [clock_sinks [[$block findBTerm clk_core] getNet]] 0] 1024]
set delayed 0
set leaves {}
dict for {name pin} [port_registers] {
    foreach iterm [[[$block findITerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend leaves [$iterm getInst] $pin
        }
    }
}
set early {}
dict for {leaf pins} $leaves {
    set offset [expr {[mean_clock_time $pins slow] - [mean_clock_time $registers slow]}]
    if {[clock_buffer_output $leaf] ne "NULL" && $offset < -2 * $::env(PORT_REGISTER_AIM)} {
        lappend early $leaf $offset
    }
}
foreach {leaf offset} $early {
    set input [$leaf findITerm A]
    lassign [$input getAvgXY] - x y
    set buffer [insert_buffer -load_pins [get_pins [$leaf getName]/A] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
        -buffer_name port_leaf_late_[incr delayed] -net_name port_leaf_late_$delayed \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    lappend changed [$block findInst [get_full_name $buffer]] $leaf
    utl::info FLW 974 [format "%s: clkbuf_2 in front, port registers %+.3f ns from the mean at ss" [$leaf getName] $offset]
}
route_changes [lsort -unique $changed]

# SECOND ROUND
# The tree is sized again on the new extraction, the delay cells among it. Further rounds did not settle:
# routing the changed nets again moved the port registers by up to 0.05 ns each time (run r20).
read_extraction
set registers [sample [lindex [clock_sinks [[$block findBTerm clk_core] getNet]] 0] 1024]
utl::info FLW 976 [format "after the first round: port registers within %.3f ns of the registers' mean" \
    [worst_port_offset [dict values [port_registers]] $registers]]
global_route -start_incremental
route_changes [resize_on_extraction]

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
