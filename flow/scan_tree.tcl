# SCAN ENABLE TREE
# The buffers and inverters that the scan_en port drives, level by level.
proc scan_tree_buffers {} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
                lappend found $inst
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend next $output
                }
            }
        }
        set nets $next
    }
    return $found
}

# Setup repair takes the tree for a constant, since scan_en is held at 0 in
# both of the router's modes, and may take its buffers out and drive its
# leaves with inverter pairs instead. Each setup repair runs with the tree
# held; the tree's slews are repaired by repair_design.
proc with_scan_tree_held {body} {
    set held {}
    foreach inst [scan_tree_buffers] {
        lappend held $inst [[$inst findITerm Y] getNet]
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    uplevel 1 $body
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# Both modes hold scan_en by case analysis, and the timer then reads the
# tree's slews at about half of what sign-off reads, which times the tree
# with the port free (193 against 353 ps at a clock gate's SE pin at SS).
# Slew and capacitance repair and their counts run with the port free, and
# the port then takes its mode's value again.
proc with_scan_enable_free {body} {
    set port [get_ports scan_en]
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value ni {0 1}} {
        error "scan_en holds no case value (\"$value\")"
    }
    unset_case_analysis $port
    set code [catch {uplevel 1 $body} result options]
    set_case_analysis $value $port
    return -options $options $result
}
