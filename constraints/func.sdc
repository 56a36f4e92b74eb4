set core_period 12.475
set reg_period 50.0
source constraints/clocks.sdc

# MODE
# Functional operation: scan shifting is off and the synchronized resets act.
set_case_analysis 0 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and is never set in operation.
set_case_analysis 0 [get_ports test_mode]

source constraints/interfaces.sdc
