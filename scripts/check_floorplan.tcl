set failures 0

proc verdict {name passed detail} {
    global failures
    puts [format "%s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [plain_name $inst]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

# Instances reached from a net through buffers and inverters, as {pin inst}
# pairs. Repair may put an inverter pair on a chain.
proc lockup_latch {inst} {
    return [expr {[string match scan_lockup_* [plain_name $inst]] && [string match DLL* [[$inst getMaster] getName]]}]
}

proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend found [list [[$iterm getMTerm] getName] $inst]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

proc clock_domain {port} {
    set sinks {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] || [regexp {^(BUF|HB)} $master]} {
                set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
                lappend nets [[$inst findITerm $output] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                dict set sinks $inst 1
            }
        }
    }
    return $sinks
}

if {[catch {
    source $::env(FLOW_DIR)/settings.tcl
    source $::env(FLOW_DIR)/pins.tcl
    source $::env(CHECK_DIR)/1_floorplan/sizing.tcl
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) { read_lef $lef }
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_def $::env(CHECK_DEF)

    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    # OUTLINE
    # The die is frozen with the RTL: any other outline fails.
    set die_ok [expr {[$die dx] == round(($core_width + 2 * $core_margin) * $dbu) \
        && [$die dy] == round(($core_height + 2 * $core_margin) * $dbu)}]
    set core_ok [expr {[$core dx] == round($core_width * $dbu) && [$core dy] == round($core_height * $dbu) \
        && [$core xMin] == round($core_margin * $dbu) && [$core yMin] == round($core_margin * $dbu)}]
    verdict outline [expr {$die_ok && $core_ok}] \
        [format "die %.3f x %.3f um, core %.3f x %.3f um, frozen %.3f x %.3f um" \
            [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
            [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
            [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]

    # UTILIZATION
    # The synthesized cells and macros over the frozen core stay within a
    # point of the 48% that sized it.
    set sized [expr {($sized_cell_area + $sized_macro_area) / $core_area}]
    verdict utilization [expr {abs($sized - $utilization) <= 0.01}] \
        [format "synthesis at %.2f%% of the core, plan %.0f%%" [expr {100 * $sized}] [expr {100 * $utilization}]]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    verdict placed_util [expr {$used / $core_area <= $placed_utilization_max}] \
        [format "%.2f%% placed, at most %.0f%%" [expr {100 * $used / $core_area}] [expr {100 * $placed_utilization_max}]]

    # MACROS
    set expected [concat $macros_west $macros_east]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list $inst [[$inst getBBox] xMin]]
        }
    }
    set macros [lmap entry [lsort -integer -index 1 $macros] {lindex $entry 0}]
    set order_ok [expr {[llength $macros] == [llength $expected]}]
    set turned {}
    set misplaced {}
    set overlaps 0
    set grid [expr {max(1, round([$tech getManufacturingGrid]))}]
    set previous_x1 {}
    foreach inst $macros row $expected {
        if {$inst eq "" || $row eq ""} continue
        lassign $row pattern orient
        set box [$inst getBBox]
        if {![string match $pattern [plain_name $inst]] || [$inst getOrient] ne $orient} {
            set order_ok 0
            lappend misplaced "[plain_name $inst] [$inst getOrient]"
        }
        if {[string match *R90* [$inst getOrient]] || [string match *R270* [$inst getOrient]]} {
            lappend turned [plain_name $inst]
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            set order_ok 0
            lappend misplaced "[plain_name $inst] off grid or not fixed"
        }
        if {$previous_x1 ne {} && [$box xMin] < $previous_x1} {
            incr overlaps
        }
        set previous_x1 [$box xMax]
    }
    verdict macro_order [expr {$order_ok && !$overlaps}] \
        "[llength $macros] macros, [expr {[llength $misplaced] ? "out of table: [join $misplaced {, }]" : "west to east as the table"}], $overlaps overlaps"
    verdict macro_turn [expr {![llength $turned]}] \
        [expr {[llength $turned] ? "turned by 90 degrees: [join $turned {, }]" : "none turned by 90 degrees"}]

    # FLUSH SOUTH
    set lifted {}
    foreach inst $macros {
        if {[[$inst getBBox] yMin] != [$core yMin]} {
            lappend lifted [plain_name $inst]
        }
    }
    verdict flush_south [expr {![llength $lifted]}] \
        [expr {[llength $lifted] ? "off the south core edge: [join $lifted {, }]" : "every macro on the south core edge"}]

    # CHANNELS
    set channel_faults {}
    foreach channel $channels {
        lassign $channel left right owners
        set left_box [[find_macro $left] getBBox]
        set right_box [[find_macro $right] getBBox]
        set area [list [$left_box xMax] [$core yMin] [$right_box xMin] [expr {max([$left_box yMax], [$right_box yMax])}]]
        lassign $area x0 y0 x1 y1
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend channel_faults "no blockage between [string map {? /} $left] and [string map {? /} $right]"
        }
        foreach macro [list [find_macro $left] [find_macro $right]] {
            foreach iterm [$macro getITerms] {
                if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
                foreach other [[$iterm getNet] getITerms] {
                    set inst [$other getInst]
                    if {[$iterm isOutputSignal] ? [[$other getMTerm] getName] ne "D" : ![$other isOutputSignal]} continue
                    if {[string match SDFH* [[$inst getMaster] getName]] && ![inside [centre $inst] $area]} {
                        lappend channel_faults "[plain_name $inst] is wired to [plain_name $macro] but lies outside its channel"
                    }
                }
            }
        }
        # Spare registers serve whatever unit an ECO gives them, so a
        # cluster may stand among a channel's registers.
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]] || ![inside [centre $inst] $area]} continue
            if {[string match spare_* [plain_name $inst]]} continue
            set owned 0
            foreach owner $owners {
                if {[string match $owner [plain_name $inst]]} {
                    set owned 1
                }
            }
            if {!$owned} {
                lappend channel_faults "[plain_name $inst] in the channel of [string map {? /} $left]"
            }
        }
    }
    verdict channels [expr {![llength $channel_faults]}] \
        [expr {[llength $channel_faults] ? "[llength $channel_faults] faults, first: [lindex $channel_faults 0]" : "[llength $channels] channels blocked, only their owners' registers inside"}]

    # PIN SIDES
    set side_faults {}
    set edges {north {} south {}}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set name [$bterm getName]
        if {[$box yMax] >= [$die yMax] - $dbu / 10} {
            set side north
        } elseif {[$box yMin] <= [$die yMin] + $dbu / 10} {
            set side south
        } else {
            set side other
        }
        set wanted [expr {[string match s_axis_* $name] ? "north" : "south"}]
        if {$side ne $wanted} {
            lappend side_faults "$name on the $side edge"
        } else {
            dict lappend edges $side [list $name [$box xMin]]
        }
    }
    foreach side {north south} table [list $pin_order_north $pin_order_south] {
        set placed [lmap entry [lsort -integer -index 1 [dict get $edges $side]] {lindex $entry 0}]
        set names {}
        foreach entry $table {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
                for {set bit $first} {$bit <= $last} {incr bit} {
                    lappend names "$bus\[$bit\]"
                }
            } elseif {$entry ne "-"} {
                lappend names $entry
            }
        }
        if {$placed ne $names} {
            lappend side_faults "the $side pins are not in the order of the pin table"
        }
    }
    verdict pin_sides [expr {![llength $side_faults]}] \
        [expr {[llength $side_faults] ? "[llength $side_faults] faults, first: [lindex $side_faults 0]" : "s_axis_* north, all other ports south, in table order"}]

    # SCAN CHAINS
    set chain_file [open $::env(CHECK_DIR)/3_place/$design.chains]
    gets $chain_file
    set listed {}
    set listed_clock {}
    while {[gets $chain_file line] >= 0} {
        lassign [split $line \t] chain clock scan_in scan_out position name
        dict set listed_clock $chain $clock
        dict lappend listed $chain $name
    }
    close $chain_file
    set domains [dict create clk [clock_domain clk] pclk [clock_domain pclk]]
    set chain_faults {}
    set lengths {}
    if {[dict size $listed] != $scan_chains_clk + 1} {
        lappend chain_faults "[dict size $listed] chains listed"
    }
    for {set chain 0} {$chain <= $scan_chains_clk} {incr chain} {
        if {![dict exists $listed $chain]} continue
        set wanted [expr {$chain < $scan_chains_clk ? "clk" : "pclk"}]
        set members [dict get $listed $chain]
        if {[dict get $listed_clock $chain] ne $wanted} {
            lappend chain_faults "chain $chain listed on [dict get $listed_clock $chain]"
        }
        if {$chain < $scan_chains_clk} {
            lappend lengths [llength $members]
        }
        if {[string match $scan_sync_pattern [lindex $members end]]} {
            lappend chain_faults "chain $chain ends on [lindex $members end]"
        }
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set traced {}
        while {1} {
            set loads [loads_through_buffers $net]
            set next [lsearch -all -inline -index 0 $loads SI]
            # A lockup latch of the stitch passes the chain on where it changes clock head.
            set latch {}
            foreach load $loads {
                if {[lindex $load 0] eq "D" && [lockup_latch [lindex $load 1]]} {
                    lappend latch [lindex $load 1]
                }
            }
            if {![llength $next] && [llength $latch] == 1} {
                set net [[[lindex $latch 0] findITerm Q] getNet]
                continue
            }
            if {[llength $next] != 1} break
            set flop [lindex $next 0 1]
            lappend traced [plain_name $flop]
            if {![dict exists [dict get $domains $wanted] $flop]} {
                lappend chain_faults "[plain_name $flop] in chain $chain is not on $wanted"
            }
            set net [[$flop findITerm QN] getNet]
        }
        if {$traced ne $members} {
            set position 0
            while {[lindex $traced $position] eq [lindex $members $position]} {
                incr position
            }
            lappend chain_faults "chain $chain in the layout differs from the list at position $position ([lindex $traced $position] for [lindex $members $position])"
        } elseif {[lsearch -exact -index 1 [loads_through_buffers $net] "scan_out\[$chain\]"] < 0} {
            lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
        }
    }
    set lengths [lsort -integer $lengths]
    if {[llength $lengths] && [lindex $lengths end] - [lindex $lengths 0] > 1} {
        lappend chain_faults "clk chains from [lindex $lengths 0] to [lindex $lengths end] registers"
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![lockup_latch $inst]} {
            lappend chain_faults "[plain_name $inst] is not a scan flop"
        }
    }
    set in_chains 0
    dict for {chain members} $listed {
        incr in_chains [llength $members]
    }
    if {$in_chains != $scan_flops} {
        lappend chain_faults "$in_chains of $scan_flops scan flops in chains"
    }
    verdict scan_chains [expr {![llength $chain_faults]}] \
        [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, first: [lindex $chain_faults 0]" : "[dict size $listed] chains traced, clk lengths [lindex $lengths 0] to [lindex $lengths end], pclk [llength [dict get $listed $scan_chains_clk]]"}]

    # ROUTING LAYERS
    set routing {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend routing [$layer getName]
        }
    }
    set layer_faults {}
    if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
        lappend layer_faults "technology routing layers $routing"
    }
    if {$top_layer ne "M7" || ![string match *-M7 $signal_layers] || ![string match *-M7 $clock_layers]} {
        lappend layer_faults "settings reach $top_layer, $signal_layers, $clock_layers"
    }
    set top_level [[$tech findLayer M7] getRoutingLevel]
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    set layer [$box getTechLayer]
                } elseif {[$box getTechVia] ne "NULL"} {
                    set layer [[$box getTechVia] getTopLayer]
                } else {
                    set layer [[$box getBlockVia] getTopLayer]
                }
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                    lappend layer_faults "[$net getName] has a shape on [$layer getName]"
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend layer_faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    verdict layers [expr {![llength $layer_faults]}] \
        [expr {[llength $layer_faults] ? "[llength $layer_faults] faults, first: [lindex $layer_faults 0]" : "routing layers M1 to M7 only"}]
} message]} {
    puts "FAIL check could not run: $message"
    exit 1
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
exit 0
