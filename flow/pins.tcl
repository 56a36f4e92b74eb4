set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
    utl::error FLW 920 "no macro named $pattern"
}

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return $names
}

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
        set keepout_x [ord::dbu_to_microns [$box xMax]]
    }
}
lassign [macro_box *u_table_t14*] t14_x0
lassign [macro_box *u_table_t23*] t23_x0
lassign [macro_box *u_table_t24*] - - t24_x1
lassign [macro_box *u_velocity_table*] - - - velocity_y1
lassign [macro_box *u_momentum_table*] - momentum_y0

# STATIONS
# Along the north edge, west of T14, above the input registers.
set_io_pin_constraint -region top:0-[expr {$t14_x0 - 10}] \
    -pin_names [ports st1_seg* st2_seg* st3_seg* st4_seg* st?_valid st_bx_first]

# CANDIDATES
# On the east edge, in the channel between the code tables beside the output register.
set_io_pin_constraint -region right:[expr {$velocity_y1 + 5}]-[expr {$momentum_y0 - 5}] -pin_names [ports cand_*]

# CORE CLOCK
# Enters from the PLL in the channel between the keep-out and T23.
set_io_pin_constraint -region bottom:[expr {$keepout_x + 5}]-[expr {$t23_x0 - 5}] -pin_names [ports clk_core]

# REGISTER PORT, RESETS AND TEST
set_io_pin_constraint -region bottom:[expr {$t24_x1 + 5}]-[expr {$die_x1 - 10}] \
    -pin_names [ports reg_* clk_reg rst_core_n rst_reg_n scan_en test_mode scan_in* scan_out*]
