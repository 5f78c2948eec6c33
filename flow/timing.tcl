# A constraint that matches nothing stops the stage: each query that the
# SDC calls errors on an empty result, unless it asks for -quiet.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list strict_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
    rename $query {}
    rename strict_$query $query
}

set_dont_use $dont_use
source $::env(RC_TCL)


# REPAIR
# Setup repair first reaches for the thresholds that leak less: a pass with
# the masters of setup_first_bar barred, then one with them allowed for
# what is left. Hold repair may also take the delay cells of
# hold_delay_cells, which give one path the delay of several buffers.
proc repair_setup {args} {
    global dont_use setup_first_bar
    if {[llength $setup_first_bar]} {
        set_dont_use [get_lib_cells $setup_first_bar]
        uplevel 1 [list repair_timing -setup {*}$args]
        unset_dont_use [get_lib_cells $setup_first_bar]
        set_dont_use $dont_use
    }
    uplevel 1 [list repair_timing -setup {*}$args]
}
proc repair_hold {args} {
    global dont_use hold_delay_cells
    if {[llength $hold_delay_cells]} {
        unset_dont_use [get_lib_cells $hold_delay_cells]
    }
    uplevel 1 [list repair_timing -hold {*}$args]
    set_dont_use $dont_use
}
