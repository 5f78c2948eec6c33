set skew_limit 80.0                     ;# ps, register skew in a domain
set port_limit 30.0                     ;# ps, port register from the mean arrival
set slew_limits {SS 60.0 TT 60.0 FF 60.0}   ;# ps, clock pin slew by corner, both modes
set failures 0

proc verdict {ok name text} {
    global failures corner mode
    if {!$ok} {
        incr failures
    }
    puts [format "%s %s %s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $corner $mode $text]
}

source [file join [file dirname [info script]] .. flow session.tcl]

# Empty where no rising clock edge reaches the pin.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# The largest of a dict of pin slews, with its pin.
proc worst_slew {slews} {
    set worst 0.0
    set worst_pin ""
    dict for {name slew} $slews {
        if {![string is double -strict $slew]} {
            error "no slew at $name"
        }
        if {$slew >= $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    return [list $worst $worst_pin]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The net at the top of a pin's branch: the walk climbs through buffers and
# inverters and stops at a clock gate output or a port.
proc branch_root {net} {
    global roots
    set path {}
    while {![dict exists $roots [$net getName]]} {
        lappend path [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            dict set roots [$net getName] [$net getName]
            break
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match *INV* [$master getName]]} {
            dict set roots [$net getName] [$net getName]
            break
        }
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            dict set roots [$net getName] [$net getName]
            break
        }
        set net $input
    }
    set root [dict get $roots [$net getName]]
    foreach name $path {
        dict set roots $name $root
    }
    return $root
}

# Every pin of the tree below a port: the walk passes each cell whose input it
# reaches and stops at the clock pins of registers and macros. Returns the pins
# and the cells other than buffers, inverters and clock gates that it passed.
proc tree_pins {port} {
    global leaves leaf_cells
    set pins {}
    set others {}
    set nets [list [get_nets -of_objects $port]]
    set seen [dict create [get_full_name [lindex $nets 0]] 1]
    for {set at 0} {$at < [llength $nets]} {incr at} {
        foreach pin [get_pins -of_objects [lindex $nets $at]] {
            lappend pins $pin
            if {[get_property $pin direction] ne "input" || [dict exists $leaves [get_full_name $pin]]} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {![regexp {^(BUF|ICG)|INV} $master]} {
                lappend others [get_full_name $pin]
            }
            if {[dict exists $leaf_cells [get_full_name $cell]]} continue
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {![llength $next] || [dict exists $seen [get_full_name $next]]} continue
                dict set seen [get_full_name $next] 1
                lappend nets $next
            }
        }
    }
    return [list $pins $others]
}

if {[catch {
    set corner [setting CHECK_CORNER]
    set mode [setting CHECK_MODE]

    # A session may tighten a corner's slew limit, as the self-test does, but never loosen one.
    if {[info exists ::env(CHECK_SLEW_LIMITS)] && $::env(CHECK_SLEW_LIMITS) ne ""} {
        dict for {name value} $::env(CHECK_SLEW_LIMITS) {
            if {![dict exists $slew_limits $name]} {
                error "CHECK_SLEW_LIMITS names $name, a corner without a slew limit"
            }
            if {![string is double -strict $value] || $value > [dict get $slew_limits $name]} {
                error "CHECK_SLEW_LIMITS would loosen the slew limit at $name to $value ps"
            }
            dict set slew_limits $name $value
        }
        puts "INFO slew limits of this session: $slew_limits"
    }
    if {![dict exists $slew_limits $corner]} {
        error "no clock slew limit for corner $corner"
    }
    set slew_limit [dict get $slew_limits $corner]

    # READ
    read_lef [readable [setting TECH_LEF]]
    foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
        read_lef [readable $lef]
    }
    foreach lib [setting LIB_FILES] {
        read_liberty [readable $lib]
    }
    read_def [readable [setting CHECK_DEF]]

    # The SDC takes its port budgets from the built tree's mean arrival.
    set ::clock_tree_built 1
    read_sdc [readable [setting CHECK_SDC]]

    # The timer passes no rising edge through a clock gate whose test enable
    # is held at 1, so in shift mode the scan enable is left free here. The
    # clock arrivals do not depend on its value.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        puts "INFO shift: scan_en is left free, so the gated registers keep their clock"
    }

    # PARASITICS
    # The SPEF comes after the SDC, because a load set before it is timed wrongly until the SPEF is read again.
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        read_spef [readable $::env(CHECK_SPEF)]
        puts "parasitics: $::env(CHECK_SPEF)"
    } else {
        source [readable [setting RC_TCL]]
        if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
            set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
        }
        estimate_parasitics -placement
        puts "parasitics: no SPEF given, so every figure below is an estimate from placement"
    }
    set_propagated_clock [all_clocks]
    set leaves {}
    set leaf_cells {}
    foreach pin [all_registers -clock_pins] {
        dict set leaves [get_full_name $pin] 1
        dict set leaf_cells [get_full_name [get_cells -of_objects $pin]] 1
    }

    # BRANCH OF EVERY CLOCK PIN
    set block [ord::get_db_block]
    set roots {}
    foreach port {clk pclk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no net on port $port"
        }
        dict set roots [[$bterm getNet] getName] [[$bterm getNet] getName]
    }
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "clock gate [$inst getName] drives nothing"
        }
        dict set roots [[$output getNet] getName] [[$output getNet] getName]
        dict set gates [[$output getNet] getName] [$inst getName]
    }

    foreach clock_name {clk pclk} {
        set clock [get_clocks -quiet $clock_name]
        if {[llength $clock] != 1} {
            error "no clock $clock_name in [setting CHECK_SDC]"
        }
        set root_net [[[$block findBTerm $clock_name] getNet] getName]

        # REGISTERS AND MACROS OF THE DOMAIN
        set sinks {}
        set register_times {}
        set macro_count 0
        set no_edge {}
        foreach pin [all_registers -clock $clock_name -clock_pins] {
            set time [arrival $pin]
            if {$time eq ""} {
                lappend no_edge [get_full_name $pin]
                continue
            }
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $pin]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "clock pin $name is not on a net"
            }
            set is_macro [[[$iterm getInst] getMaster] isBlock]
            set root [branch_root [$iterm getNet]]
            dict set sinks $name [list $time $root $is_macro [get_property $pin slew_max]]
            if {$is_macro} {
                incr macro_count
            } else {
                dict set register_times [get_full_name $cell] $time
            }
        }
        if {![dict size $register_times]} {
            error "no register on $clock_name"
        }
        verdict [expr {![llength $no_edge]}] ${clock_name}_arrivals \
            "[llength $no_edge] clock pins with no rising clock arrival, left out below [lrange $no_edge 0 2]"
        set times [lmap {name entry} $sinks {lindex $entry 0}]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        set register_mean [mean [dict values $register_times]]
        puts [format "%s: %d registers, %d macros, arrivals %.1f to %.1f ps, register mean %.1f ps" \
            $clock_name [dict size $register_times] $macro_count $earliest $latest $register_mean]

        # SKEW
        verdict [expr {$latest - $earliest <= $skew_limit}] ${clock_name}_skew \
            [format "%.1f ps over %d clock pins, limit %.0f" [expr {$latest - $earliest}] [dict size $sinks] $skew_limit]

        # GATED BRANCHES
        set ungated [lmap {name entry} $sinks {
            if {[lindex $entry 1] ne $root_net} continue
            lindex $entry 0
        }]
        if {![llength $ungated]} {
            error "no ungated register on $clock_name"
        }
        set ungated_mean [mean $ungated]
        set ungated_low [tcl::mathfunc::min {*}$ungated]
        set ungated_high [tcl::mathfunc::max {*}$ungated]
        dict for {net gate} $gates {
            set branch [lmap {name entry} $sinks {
                if {[lindex $entry 1] ne $net} continue
                lindex $entry 0
            }]
            if {![llength $branch]} continue
            set low [tcl::mathfunc::min $ungated_low {*}$branch]
            set high [tcl::mathfunc::max $ungated_high {*}$branch]
            # A branch fails only where it widens the ungated spread past the limit.
            set widens [expr {$low < $ungated_low || $high > $ungated_high}]
            verdict [expr {$high - $low <= $skew_limit || !$widens}] ${clock_name}_gate [format \
                "%s, %d registers, mean %.1f ps (%+.1f from ungated %.1f), %.1f to %.1f, %.1f ps with the ungated ones" \
                $gate [llength $branch] [mean $branch] [expr {[mean $branch] - $ungated_mean}] $ungated_mean \
                [tcl::mathfunc::min {*}$branch] [tcl::mathfunc::max {*}$branch] [expr {$high - $low}]]
        }
        set other [lmap {name entry} $sinks {
            set root [lindex $entry 1]
            if {$root eq $root_net || [dict exists $gates $root]} continue
            set name
        }]
        verdict [expr {![llength $other]}] ${clock_name}_branches \
            "[llength $other] clock pins under neither the port nor a clock gate [lrange $other 0 4]"

        # PORT REGISTERS
        if {$clock_name eq "clk"} {
            # The stream ports and the ends of the core-clock scan chains.
            set chains {0 1 2 3 4 5 6}
            set inputs [concat [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast verdict_ready}] \
                [get_ports [lmap chain $chains {string cat "scan_in\[" $chain "\]"}]]]
            set outputs [concat [get_ports {s_axis_tready verdict_data[*] verdict_valid}] \
                [get_ports [lmap chain $chains {string cat "scan_out\[" $chain "\]"}]]]
            set port_cells [concat \
                [get_fanout -from $inputs -endpoints_only -only_cells] \
                [get_fanin -to $outputs -startpoints_only -only_cells]]
            set port_registers {}
            foreach cell $port_cells {
                set name [get_full_name $cell]
                if {[dict exists $register_times $name]} {
                    dict set port_registers $name [dict get $register_times $name]
                }
            }
            if {![dict size $port_registers]} {
                error "no clk register found on the ports"
            }
            set worst 0.0
            set worst_name ""
            set over 0
            dict for {name time} $port_registers {
                set gap [expr {abs($time - $register_mean)}]
                if {$gap > $port_limit} {
                    incr over
                    puts [format "  port register %s at %.1f ps, %+.1f from the mean" $name $time \
                        [expr {$time - $register_mean}]]
                }
                if {$gap >= $worst} {
                    set worst $gap
                    set worst_name $name
                }
            }
            verdict [expr {$over == 0}] clk_port_registers [format \
                "%d of %d over %.0f ps from the register mean %.1f, worst %.1f ps at %s" \
                $over [dict size $port_registers] $port_limit $register_mean $worst $worst_name]
        }

        # SLEW
        # Clock pins are those of registers, macros and clock gates. The other
        # pins of the tree are reported, because the limit is set on clock pins.
        set slews {}
        dict for {name entry} $sinks {
            dict set slews $name [lindex $entry 3]
        }
        lassign [tree_pins [get_ports $clock_name]] pins others
        set inner [dict create $clock_name [get_property [get_ports $clock_name] slew_max]]
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[dict exists $leaves $name]} continue
            if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] && \
                    [get_property $pin direction] eq "input"} {
                dict set slews $name [get_property $pin slew_max]
            } else {
                dict set inner $name [get_property $pin slew_max]
            }
        }
        lassign [worst_slew $slews] worst_slew worst_pin
        lassign [worst_slew $inner] inner_slew inner_pin
        verdict [expr {$worst_slew <= $slew_limit}] ${clock_name}_slew [format \
            "worst %.1f ps at %s over %d clock pins, limit %.0f" $worst_slew $worst_pin [dict size $slews] $slew_limit]
        set over [llength [lmap slew [dict values $inner] { if {$slew <= $slew_limit} continue; set slew }]]
        set text [format "worst %.1f ps at %s over %d other pins of the tree, %d over %.0f ps" \
            $inner_slew $inner_pin [dict size $inner] $over $slew_limit]
        puts "INFO ${clock_name}_tree_slew $corner $mode: $text,\
            [llength $others] cells other than buffers, inverters and clock gates [lrange $others 0 2]"
    }
} message]} {
    puts "clock tree FAIL [expr {[info exists corner] ? $corner : {}}] [expr {[info exists mode] ? $mode : {}}]: $message"
    exit 1
}

if {$failures} {
    puts "clock tree FAIL $corner $mode: $failures figures over their limits"
    exit 1
}
puts "clock tree PASS $corner $mode"
exit 0
