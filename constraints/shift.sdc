set core_period 50.0
set reg_period 50.0
source constraints/clocks.sdc

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the synchronized resets inactive while the chains shift.
set_case_analysis 1 [get_ports test_mode]

source constraints/interfaces.sdc
