set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [lsort [glob build/flow/macros/*.lib]] {
    read_liberty $view
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL  $text"
}

# NAMES THAT MATCH NOTHING
# Every query of the SDC must find something; an empty one would silently drop its constraint.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::ci_$query
    proc $query {args} [format {
        set found [::ci_%1$s {*}$args]
        if {"-quiet" in $args || "-of_objects" in $args || [llength $args] == 0} {
            return $found
        }
        foreach pattern [lindex $args end] {
            if {![llength [::ci_%1$s {*}[lrange $args 0 end-1] $pattern]]} {
                lappend ::unmatched "%1$s $pattern"
            }
        }
        return $found
    } $query]
}
read_sdc $::env(MODE_SDC)
foreach query $::unmatched {
    fail "$::env(MODE_SDC): $query matches nothing"
}

# UNCONSTRAINED ENDPOINTS
sta::with_output_to_variable found {check_setup -unconstrained_endpoints -verbose}
if {[string trim $found] ne ""} {
    fail "unconstrained endpoints in $::env(MODE_SDC):\n$found"
}
sta::with_output_to_variable found {check_setup -verbose}
if {[string trim $found] ne ""} {
    puts "note  other constraint gaps:\n$found"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        fail "$name is turned ([$inst getOrient])"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        fail "$name is off the manufacturing grid"
    }
    foreach blockage [$block getBlockages] {
        set keepout [$blockage getBBox]
        if {![$blockage isSoft] && [$keepout xMin] < [$box xMax] && [$box xMin] < [$keepout xMax] \
                && [$keepout yMin] < [$box yMax] && [$box yMin] < [$keepout yMax]} {
            fail "$name lies in a placement blockage"
        }
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] \
                && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 7} {
    fail "[llength $macros] macros, 7 planned"
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            incr open_supplies
            if {$open_supplies <= 5} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 5} {
    fail "$open_supplies supply pins are open in all"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "$net grid: $message"
    }
}

if {$failures} {
    puts "$failures failed"
    exit 1
}
puts "constraints, macros and supplies clean under $::env(MODE_SDC)"
