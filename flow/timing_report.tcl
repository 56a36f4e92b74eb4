# SETUP AT SS
# Worst and total slack are taken over both corners, where the slow one sets every setup figure.
set report $::env(REPORTS_DIR)/3_place_ss.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew input_pins} -digits 3 >> $report

# HOLD
report_worst_slack -min -digits 3 >> $report
