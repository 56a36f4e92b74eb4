source flow/clock_buffers.tcl

# SLOW CLOCK NETS
# A net whose edge stays over 0.40 ns on this estimate at its largest driver is split, since the builder left
# 0.517 to 0.558 ns on such nets behind clock gates once extracted (run r20). The new nets are routed before
# anything is balanced, so that every pass below sees them.
global_route -start_incremental
restore_edges [clock_tree_drivers] $::env(CLOCK_SLEW_AIM) $::env(CLOCK_INNER_SLEW_LIMIT) 0.40
restore_edges [clock_tree_drivers] $::env(CLOCK_SLEW_AIM) $::env(CLOCK_INNER_SLEW_LIMIT)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# BRANCHES
# The placement estimate misreads the upper levels of the tree at ss by up to 0.15 ns and the global-route
# estimate by up to 0.05 ns (run r19), so the branches are balanced again here.
balance_always_on [always_on_buffers] $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_SLEW_AIM)

# SRAM CLOCK PINS
# Extraction put the SRAM clock pins 0.24 ns earlier to 0.01 ns later than the global-route estimate at ss (runs
# r19 and r20), so they are landed again in SRAM_CLOCK_WINDOW_ROUTED on this estimate.
lassign $::env(SRAM_CLOCK_WINDOW_ROUTED) early late
global_route -start_incremental
land_sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram*" *] -filter "name =~ clk*"] \
    $early $late global_routing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# PORT REGISTERS
# Port delays count from the mean arrival over all clk_core registers, so each port register must sit within
# 0.10 ns of that mean at ss and ff once extracted. They are brought to PORT_REGISTER_AIM of the mean here, on
# the global-route estimate, and once more on the extracted routes (flow/port_register_eco.tcl).
global_route -start_incremental
balance_port_registers $::env(PORT_REGISTER_AIM) $::env(CLOCK_SLEW_AIM) $::env(CLOCK_INNER_SLEW_LIMIT) global-route
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# CONSTRAINTS
# The port delays' reference register was chosen on the tree as built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
