source $::env(FLOW_DIR)/settings.tcl
set_thread_count 4
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT_FILE)

source $::env(FLOW_DIR)/open_final.tcl

# PATH CLASSES
# The four worst paths of every endpoint, from different startpoints, are
# sorted into classes by their ends here, not by group_path, under which the
# timer put one path into two groups. A path goes to the first class that
# fits: a reset input, a port at either end, a macro at either end, a change
# of clock, the slots' read registers to the scheduler's transport
# registers (up to 330 um, launched from a gated branch), or else its clock's
# register paths. Instance pins hold a slash and ports do not.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] 1
    }
}
set classes {reset_in in_to_out in_to_reg reg_to_out from_macro to_macro clk_to_pclk pclk_to_clk slot_read clk pclk}

proc path_class {end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set start_name [get_full_name $start]
    set start_port [expr {[string first / $start_name] < 0}]
    set finish_port [expr {[string first / [get_full_name $finish]] < 0}]
    set start_clock [get_property $end startpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
    set finish_clock [get_property $end endpoint_clock]
    set finish_clock [expr {$finish_clock eq "" ? "none" : [get_name $finish_clock]}]
    if {$start_port && $start_name in $::env(ASYNC_PORTS)} {
        return reset_in
    } elseif {$start_port && $finish_port} {
        return in_to_out
    } elseif {$start_port} {
        return in_to_reg
    } elseif {$finish_port} {
        return reg_to_out
    } elseif {[dict exists $::macros [get_full_name [get_cells -of_objects $start]]]} {
        return from_macro
    } elseif {[dict exists $::macros [get_full_name [get_cells -of_objects $finish]]]} {
        return to_macro
    } elseif {$start_clock ne $finish_clock} {
        return ${start_clock}_to_$finish_clock
    } elseif {[string match {u_slot[0-3].read_data_q*} $start_name]} {
        return slot_read
    }
    return $finish_clock
}

# SUMMARY
set target [open $report.new w]
puts $target "$::env(FINAL_DB), $corner, mode $mode, [file tail $::env(SPEF_FILE)]"
puts $target ""
set worst {}
foreach delay {max min} {
    set found {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 4 \
            -unique_paths_to_endpoint] {
        set class [path_class $end]
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $found $class $pin] || $slack < [lindex [dict get $found $class $pin] 0]} {
            dict set found $class $pin [list $slack $end]
        }
    }
    puts $target "SUMMARY $corner $mode [expr {$delay eq "max" ? "setup" : "hold"}]"
    puts $target [format "%-12s %9s %9s %9s %11s" class endpoints worst failing "total (ps)"]
    foreach class $classes {
        if {![dict exists $found $class]} {
            puts $target [format "%-12s %9s %9s %9s %11s" $class 0 - - -]
            continue
        }
        set ends [lsort -real -index 0 [dict values [dict get $found $class]]]
        set failing 0
        set total 0.0
        foreach row $ends {
            if {[lindex $row 0] < 0} {
                incr failing
                set total [expr {$total + [lindex $row 0]}]
            }
        }
        puts $target [format "%-12s %9d %9.1f %9d %11.1f" $class [llength $ends] [lindex $ends 0 0] $failing $total]
        dict set worst $delay $class [lrange $ends 0 4]
    }
    puts $target ""

    # Registers at the ports, which the neighbours' budgets count from
    if {$delay eq "max"} {
        set port_cells {}
        foreach {class point} {in_to_reg endpoint reg_to_out startpoint} {
            if {![dict exists $found $class]} continue
            foreach row [dict values [dict get $found $class]] {
                dict set port_cells [get_full_name [get_cells -of_objects [get_property [lindex $row 1] $point]]] 1
            }
        }
    }
}

# CLOCK ARRIVALS
# Midway between early and late at each register clock pin, as the port
# budgets count them.
puts $target "CLOCK ARRIVALS $corner $mode (ps, registers without the macros)"
puts $target [format "%-6s %9s %9s %9s %9s %14s %14s" clock registers minimum mean maximum "port registers" "from the mean"]
foreach clock {clk pclk} {
    set all {}
    set ports {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        lappend all $arrival
        if {[dict exists $port_cells [get_full_name $cell]]} {
            lappend ports $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set spread [expr {[llength $ports] ? max(abs([tcl::mathfunc::max {*}$ports] - $mean), \
        abs([tcl::mathfunc::min {*}$ports] - $mean)) : 0.0}]
    puts $target [format "%-6s %9d %9.1f %9.1f %9.1f %14d %14.1f" $clock [llength $all] \
        [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] [llength $ports] $spread]
}
puts $target ""
close $target

# WORST PATHS
# Setup at SS and hold at FF, the five worst endpoints of each class.
set delay [expr {$corner eq "FF" ? "min" : "max"}]
foreach class $classes {
    set target [open $report.new a]
    puts $target "WORST PATHS $class $corner $mode $delay"
    close $target
    if {![dict exists $worst $delay $class]} continue
    foreach row [dict get $worst $delay $class] {
        set end [lindex $row 1]
        report_checks -from [get_property $end startpoint] -to [get_property $end endpoint] -path_delay $delay \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report.new
    }
}
file rename -force $report.new $report
