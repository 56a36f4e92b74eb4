set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set top dambulla_pta
set kit $::env(PDK_ROOT)/sky130A
array set cell_library {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
array set rc_rules {slow max typical nom fast min}

read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cell_library($corner).lib
foreach view [lsort [glob build/flow/macros/*.lib]] {
    read_liberty $view
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Slow timing takes the maximum RC rules, fast timing the minimum, typical the nominal ones.
extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules($corner).calibre
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${top}_$cell_library($corner) $views/${top}_$corner.lib

# ABSTRACT
# The abstract does not depend on the corner, so the slow session writes it.
if {$corner eq "slow"} {
    write_abstract_lef $views/$top.lef
}
