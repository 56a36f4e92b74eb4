set mode $::env(TIMING_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set top dambulla_pta
set kit $::env(PDK_ROOT)/sky130A
array set cell_library {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}

read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cell_library($corner).lib
foreach view [lsort [glob build/flow/macros/*.lib]] {
    read_liberty $view
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $views/${top}_$corner.spef

# CONSTRAINTS AS READ
if {$corner eq "slow"} {
    write_sdc $views/${top}_$mode.sdc
}

# SLACK AND LIMITS
set report $views/timing_${mode}_$corner.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance} -digits 3 >> $report
