# CORE CLOCK
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# REGISTER-PORT CLOCK
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.4 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]
