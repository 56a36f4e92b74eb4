proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {args} {
    set x 0
    set y 0
    foreach point $args {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]
}

proc distance {x0 y0 x1 y1} {
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 960 "[$net getName] has no driving cell"
}

# A net that buffers copied, traced back to the net that the first other cell drives
proc unbuffered {net} {
    set inst [driver $net]
    while {[regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        set inst [driver $net]
    }
    return $net
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 961 "no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 962 "no instance $name"
    }
    return $inst
}

# SPARE CELLS
# A spare is free while its inputs hang on its group's tie net and, for a gate, its output is open. The flop
# keeps its clock, reset and scan connections in use as well.
set ::spares {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_\d+_} [$inst getName]]} {
        lappend ::spares $inst
    }
}

# The spare clock gate behind a spare flop, through the buffers and inverters of its leaf
proc spare_gate_of {flop} {
    set inst [driver [[$flop findITerm CLK] getNet]]
    while {[regexp {__(clk)?(buf|inv|bufbuf|bufinv|dly)\w*_\d+$} [[$inst getMaster] getName]]} {
        set inst [driver [[$inst findITerm A] getNet]]
    }
    if {![regexp {^spare_gate_\d+_\d+$} [$inst getName]]} {
        utl::error FLW 975 "[$flop getName] is clocked by [$inst getName], no spare clock gate"
    }
    return $inst
}
set ::used {}

proc is_free {inst} {
    if {[lsearch -exact $::used $inst] >= 0} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$pin in {CLK SCD SCE RESET_B Q}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            return 0
        }
    }
    return 1
}

# Nearest free spare of a kind to a point, marked as used
proc take_spare {kind point} {
    lassign $point x y
    set best ""
    foreach inst $::spares {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$kind" || ![is_free $inst]} {
            continue
        }
        lassign [center $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 963 "no free spare $kind left"
    }
    lappend ::used $best
    return $best
}

# Nearest spare group with every kind given free, each kind marked as used. A penalty proc may add to the
# distance of a group, given the group's first cell.
proc take_group {kinds point {penalty ""}} {
    lassign $point x y
    set groups [dict create]
    foreach inst $::spares {
        regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix
        dict lappend groups $prefix $inst
    }
    set best ""
    dict for {prefix members} $groups {
        set chosen [dict create]
        foreach kind $kinds {
            foreach inst $members {
                if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__$kind" && [is_free $inst]
                    && $inst ni [dict values $chosen]} {
                    dict set chosen $kind-[dict size $chosen] $inst
                    break
                }
            }
        }
        if {[dict size $chosen] != [llength $kinds]} {
            continue
        }
        set first [lindex [dict values $chosen] 0]
        lassign [center $first] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$penalty ne ""} {
            set distance [expr {$distance + [$penalty $first]}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best [dict values $chosen]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 968 "no spare group with $kinds free"
    }
    lappend ::used {*}$best
    return $best
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# Spare gates and tie cells are dont_touch; the flag is lifted for the edit and set again after it.
set ::held {}
proc connect {inst pin net} {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::held $inst
    }
    foreach held_net [list $net [[$inst findITerm $pin] getNet]] {
        if {$held_net ne "NULL" && [$held_net isDoNotTouch]} {
            $held_net setDoNotTouch 0
            lappend ::held $held_net
        }
    }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        utl::error FLW 964 "net $name exists already"
    }
    return $net
}

# Drive strength of a cell, from the size in its name. An AOI or OAI gate pulls up or down through two
# transistors in series, so it counts as half its size, and a NAND or NOR of three or four inputs as a third or
# a quarter.
proc strength {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {_(\d+)$} $master -> size] && $size > 0} {
        if {[regexp {__(nand|nor)(\d)b?_} $master -> kind inputs] && $inputs > 2} {
            return [expr {double($size) / $inputs}]
        }
        return [expr {[regexp {__[ao]\d+[ao]i_} $master] ? $size / 2.0 : $size}]
    }
    return 0.5
}

# Of a net and the copies that buffers and inverters make of it, the pin nearest to a point on a copy of the
# given polarity (0 for the net itself, 1 for its complement), with the distance divided by the strength of
# the copy's driver, since a branch loads a weak driver most. Returns the copy and the pin's place, or {}.
# The nets of an earlier change are passed over, so that a later one leaves their wiring as it is.
proc nearest_tap {net point polarity} {
    lassign $point x y
    set best {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current inverted]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$inverted == $polarity && ![string match eco_* [$current getName]]} {
                lassign [center $inst] cx cy
                set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / [strength [driver $current]]}]
                if {![llength $best] || $distance < [lindex $best 2]} {
                    set best [list $current [list $cx $cy] $distance]
                }
            }
            if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$inverted ^ [string match *inv* $master]}]
                }
            }
        }
    }
    if {[llength $best]} {
        utl::info FLW 969 "[$net getName] tapped on [[lindex $best 0] getName] at [lindex $best 1]"
    }
    return [lrange $best 0 1]
}

# Of the pins on copies of a net in the given polarities and the spare groups with every kind given free, the
# pair whose group loads its copy least, by four times the wire from the pin over the copy's strength, plus the
# wire that the group then drives to a point over the strength of its last kind, since the copies already
# carry long nets. That wire counts ten times beyond 700 um, which a strong inverter drives within 0.5 ns. The group's cells are marked as used. Returns the copy, its polarity and the cells.
proc tap_with_group {net polarities kinds point} {
    lassign $point x y
    set groups [dict create]
    foreach inst $::spares {
        regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix
        dict lappend groups $prefix $inst
    }
    set candidates {}
    dict for {prefix members} $groups {
        set chosen {}
        foreach kind $kinds {
            foreach inst $members {
                if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__$kind" && [is_free $inst] && $inst ni $chosen} {
                    lappend chosen $inst
                    break
                }
            }
        }
        if {[llength $chosen] == [llength $kinds]} {
            lassign [center [lindex $chosen 0]] gx gy
            set onward [expr {abs($gx - $x) + abs($gy - $y)}]
            lappend candidates [list $chosen $gx $gy [expr {double($onward) / [strength [lindex $chosen end]]
                + 10.0 * max(0, $onward - [ord::microns_to_dbu 700])}]]
        }
    }
    set best {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current inverted]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$inverted in $polarities && ![string match eco_* [$current getName]]} {
                lassign [center $inst] cx cy
                set copy_strength [strength [driver $current]]
                foreach candidate $candidates {
                    lassign $candidate cells gx gy onward
                    set cost [expr {4.0 * (abs($gx - $cx) + abs($gy - $cy)) / $copy_strength + $onward}]
                    if {![llength $best] || $cost < [lindex $best 3]} {
                        set best [list $current $inverted $cells $cost]
                    }
                }
            }
            if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$inverted ^ [string match *inv* $master]}]
                }
            }
        }
    }
    if {![llength $best]} {
        utl::error FLW 963 "no free spare group of $kinds left"
    }
    lassign $best copy polarity cells
    lappend ::used {*}$cells
    utl::info FLW 969 "[$net getName] tapped on [$copy getName] for [join [lmap cell $cells {$cell getName}]]"
    return [list $copy $polarity $cells]
}

proc record {change role inst} {
    puts $::report "$change\t$role\t[$inst getName]\t[[$inst getMaster] getName]\t[join [center $inst] { }]"
}
