# BOARD SIDE
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.025 [get_ports {cand_word[*] cand_valid}]
set_load 0.010 [get_ports {reg_rdata[*] reg_ack scan_out[*]}]

# SLEW LIMIT
# The SRAM views limit address and mask slew to 0.04 ns, which no cell reaches. The layout reads views without
# that limit, and this design-wide 0.5 ns, the views' own default, holds on the SRAM pins as everywhere else.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# STATION INPUTS
set core_outside [at_mean_arrival clk_core]
set station_inputs [get_ports {st1_seg[*] st2_seg[*] st3_seg[*] st4_seg[*] st1_valid st2_valid st3_valid st4_valid st_bx_first}]
set_input_delay {*}$core_outside -max 5.0 $station_inputs
set_input_delay {*}$core_outside -min 0.0 $station_inputs

# CANDIDATE OUTPUTS
set candidate_outputs [get_ports {cand_word[*] cand_valid}]
set_output_delay {*}$core_outside -max 6.2 $candidate_outputs
set_output_delay {*}$core_outside -min 0.0 $candidate_outputs

# REGISTER PORT
set reg_outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$reg_outside -max 22.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 22.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# SCAN PORTS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$reg_outside -max [expr {0.2 * $reg_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max [expr {0.2 * $reg_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[8]}]

# RESETS
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0.0 [get_ports rst_reg_n]
# Both resets assert asynchronously and release through a two-flop synchronizer in their own domain, so the
# path from the pin to the synchronizer needs a bound but no hold check. One core period bounds it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CROSSINGS
# Requests and done flags cross through two-flop synchronizers, and address, write data and read data are held
# stable from before the request is seen until after the acknowledge, so one core period bounds every path
# from clk_reg into clk_core and no hold check applies.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The same holds for the done flag and the read data on their way back into clk_reg.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their delays carry twice the cells' margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
