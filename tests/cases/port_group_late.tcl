set kit $::env(PDK_ROOT)/sky130A
read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [lsort [glob build/flow/macros/*.lib]] {
    read_liberty $view
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
source constraints/func.sdc
set block [ord::get_db_block]

# LATE PORT GROUP
# Every clk_core port register gets one small clock buffer in front of its clock pin, so the group moves late
# together and stays close to its own mean.
set inputs [get_ports {st* reg_req reg_write reg_addr* reg_wdata*}]
set outputs [get_ports {cand_* reg_rdata* reg_ack}]
set index 0
set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]]
foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    set inst [$block findInst $cell]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [string match *sram* [[$inst getMaster] getName]]} {
        continue
    }
    set net [$iterm getNet]
    if {![string match *clk_core* [$net getName]] && ![string match clkbuf_leaf* [$net getName]]} {
        continue
    }
    incr index
    insert_buffer -load_pins [get_pins $cell/CLK] -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
        -buffer_name port_late_$index -net_name port_late_net_$index
}
puts "$index port registers delayed"

# LATE SRAM CLOCK PIN
# Three small clock buffers in front of one SRAM clock pin.
set sram_pin [lindex [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram*" *] -filter "name =~ clk*"] 0]
foreach stage {1 2 3} {
    insert_buffer -load_pins $sram_pin -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
        -buffer_name sram_late_$stage -net_name sram_late_net_$stage
}
write_db $::env(BAD_DB)
