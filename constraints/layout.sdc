set core_period 12.475
set reg_period 50.0
source constraints/clocks.sdc

# TEST CONTROLS
# The layout times scan_en and test_mode as inputs, so that shift paths get hold repair and scan_en gets a
# buffer tree. The sign-off modes hold both by case analysis.
set_input_delay -clock clk_core -max [expr {0.2 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_en test_mode}]

source constraints/interfaces.sdc

# RESPIN RESERVE
# The respin puts a spare MUX2 in front of read data bits 0 to 3, which takes about 1.0 ns at ss with its
# wire, so the layout keeps 1.2 ns of setup slack into these registers on top of the clock's uncertainty.
set read_back [get_cells -quiet -regexp {u_control_page\.read_data\[[0-3]\].*}]
if {[llength $read_back]} {
    set_clock_uncertainty -setup [expr {0.4 + 1.2}] [get_pins -of_objects $read_back -filter "name == CLK"]
}
