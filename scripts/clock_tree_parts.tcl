# Lists every buffer and inverter of the core clock tree with the part of the tree it belongs to, for
# scripts/clock_tree_power.py. A cell is gated when a clock gate stands between it and the clk_core pin, and a
# leaf when it drives a register or an SRAM clock pin. Columns: cell, master, gate above it ("-" if none),
# leaf (1 or 0), registers driven, spare flops among them, buffers driven, wire length of its output net in um.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(TREE_PARTS) w]
puts $out "instance\tmaster\tgate\tleaf\tregisters\tspares\tbuffers\twire_um"

proc is_repeater {master} {
    regexp {__(clk)?(buf|inv|bufbuf|bufinv|dlybuf|dlygate)} $master
}

# Walks the loads of a clock net; returns {registers spares buffers} driven by the net itself.
proc walk {net gate} {
    set registers 0
    set spares 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *diode* $master]} {
            continue
        }
        if {[is_repeater $master]} {
            incr buffers
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            if {$output eq "NULL"} {
                utl::error FLW 960 "clock cell [$inst getName] ($master) has no output X or Y"
            }
            record $inst [$output getNet] $gate
        } elseif {[string match *dlclkp* $master]} {
            walk [[$inst findITerm GCLK] getNet] [$inst getName]
        } else {
            incr registers
            if {[string match spare_* [$inst getName]]} {
                incr spares
            }
        }
    }
    list $registers $spares $buffers
}

# A dummy load that the tree builder adds to balance a net drives nothing.
proc record {inst net gate} {
    global out
    if {$net eq "NULL"} {
        puts $out [join [list [$inst getName] [[$inst getMaster] getName] $gate 0 0 0 0 0.0] \t]
        return
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]
    lassign [walk $net $gate] registers spares buffers
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] $gate [expr {$registers > 0}] $registers \
        $spares $buffers [format %.1f $length]] \t]
}

set clock_net [[$block findBTerm clk_core] getNet]
if {$clock_net eq "NULL"} {
    utl::error FLW 961 "no net on the clk_core pin"
}
walk $clock_net -
close $out
