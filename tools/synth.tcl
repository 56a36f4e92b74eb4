lassign $argv out_dir sdc_file lanes
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

# LIBRARIES
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [lsort [glob build/flow/macros/*.lib]] {
    read_liberty $view
}
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
foreach view [lsort [glob build/flow/macros/*.lef]] {
    read_lef -library $view
}

# CELLS
# Enable flops have a slow scan twin and latches none, so registers are built from plain flops with a scan
# twin. Clock gates come only from the RTL, with their test enable.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_dont_use {sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*}
set_dont_use {sky130_fd_sc_hd__dlclkp_*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# SETTINGS
set_thread_count 8
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top dambulla_pta -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file
# Synthesis times with a late cell derate 5% above the layout's, as room for the wires and tree it can't see.
set_timing_derate -late 1.10 -cell_delay
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist -flat -paths $out_dir/dambulla_pta.v
write_register_record -flat $out_dir/registers.tsv

# CELLS BY UNIT
# A unit is the path up to the first instance named u_*, so generate scopes stay with their unit.
set counts [dict create]
set area [dict create]
foreach cell [get_cells *] {
    set unit top
    set path {}
    foreach part [lrange [split [string map {. /} [get_full_name $cell]] /] 0 end-1] {
        lappend path $part
        if {[string match u_* $part]} {
            set unit [join $path /]
            break
        }
    }
    set kind [expr {[get_property $cell is_macro] ? "macro" : "cell"}]
    dict incr counts $unit,$kind
    set sum [expr {[dict exists $area $unit,$kind] ? [dict get $area $unit,$kind] : 0.0}]
    dict set area $unit,$kind [expr {$sum + [get_property $cell area]}]
}
set report [open $out_dir/synth_units.tsv w]
puts $report "unit\tcells\tcell_area_um2\tmacros\tmacro_area_um2"
set units [lsort -unique [lmap key [dict keys $counts] {lindex [split $key ,] 0}]]
foreach unit $units {
    set row [list $unit]
    foreach kind {cell macro} {
        lappend row [expr {[dict exists $counts $unit,$kind] ? [dict get $counts $unit,$kind] : 0}]
        lappend row [format %.1f [expr {[dict exists $area $unit,$kind] ? [dict get $area $unit,$kind] : 0.0}]]
    }
    puts $report [join $row \t]
}
close $report
