set core_period 12.475
set reg_period 50.0
source constraints/clocks.sdc

# TEST CONTROLS
# The layout times scan_en and test_mode as inputs, so that shift paths get hold repair and scan_en gets a
# buffer tree. The sign-off modes hold both by case analysis.
set_input_delay -clock clk_core -max [expr {0.2 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_en test_mode}]

source constraints/interfaces.sdc
