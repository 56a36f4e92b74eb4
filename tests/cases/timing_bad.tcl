read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

# Puts a chain of delay cells in front of a pin.
proc delay_before {iterm count prefix} {
    global block delay_master
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block $delay_master ${prefix}_delay_$index]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        [$cell findITerm X] connect $net
    }
    $iterm connect $net
}

# LATE PORT REGISTER
# The register behind cand_valid gets its clock 3 to 6 ns late.
set net [[$block findBTerm cand_valid] getNet]
while 1 {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {[$driver findITerm CLK] ne "NULL"} {
        break
    }
    set net [[$driver findITerm A] getNet]
}
delay_before [$driver findITerm CLK] 6 bad_clock

# SLOW MOMENTUM ADDRESS
foreach inst [$block getInsts] {
    if {[string match *u_momentum_table* [$inst getName]] && [[$inst getMaster] isBlock]} {
        delay_before [$inst findITerm {addr0[3]}] 10 bad_address
    }
}
write_db $::env(BAD_DB)
