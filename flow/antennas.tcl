# ANTENNAS
# Repaired on the global routes with a 30% margin below the ratios, so that detailed routing rarely adds more.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
