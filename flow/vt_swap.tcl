source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set out $::env(STAGE_DIR)

source $::env(FLOW_DIR)/open_routed.tcl
source $::env(FLOW_DIR)/scan_tree.tcl

# THRESHOLD VOLTAGE BY SLACK
# Setup repair reaches for SLVT cells wherever a path was short, and many of
# them end on paths with margin once routed. Each cell moves one threshold
# up, SLVT to LVT and then LVT to RVT, when the worst setup path through its
# outputs at SS keeps vt_swap_margin; otherwise it goes back. The three
# flavours of a cell share its layout and pins, so the routes stand and only
# the implant changes. Cells are tried from the most slack down. Clock cells,
# registers, spares and the other cells that repair must leave alone keep
# their threshold.
if {![file exists $previous_spef]} {
    error "no parasitics at $previous_spef"
}
# Pin slacks and path queries are in the constraints' unit (ps), and the
# worst-slack queries in seconds.
set margin $vt_swap_margin
set margin_s [expr {$vt_swap_margin * 1e-12}]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
# Limits are counted with scan_en free, as sign-off times its tree.
proc limit_count {} {
    with_scan_enable_free {
        expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
    }
}
set limits_before [limit_count]
puts [format "vt swap: setup %.1f ps, hold %.1f ps before" [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]
if {$setup_before < $margin_s} {
    puts [format "vt swap: setup is under the margin of %.1f ps, so nothing moves" $vt_swap_margin]
}

# Every cell between a clock port and the register and macro clock pins:
# buffers, inverters and clock gates of the tree, the SRAM gates and the
# delay buffers.
proc clock_network {} {
    global block
    set cells [dict create]
    set nets {}
    foreach port {clk pclk} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [dict exists $cells [$inst getName]]} continue
            if {[string match ICG* [$master getName]]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
            } elseif {[$master isSequential]} {
                continue
            }
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}
set clock_cells [clock_network]
puts "vt swap: [dict size $clock_cells] cells on the clock network keep their threshold"

proc candidates {from} {
    global vt_swap_keep
    set found {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![regexp "^(.*)_ASAP7_75t_${from}\$" $master -> base]} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
        set skip 0
        foreach pattern $vt_swap_keep {
            if {[string match $pattern $master] || [string match $pattern [get_full_name $cell]]} {
                set skip 1
                break
            }
        }
        if {$skip || [dict exists $::clock_cells [$inst getName]]} continue
        lappend found [list $cell $base]
    }
    return $found
}

proc output_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set moved [dict create]
set swapped [dict create]
foreach {from to} {SL L L R} {
    if {$setup_before < $margin_s} break
    set keyed {}
    foreach entry [candidates $from] {
        lassign $entry cell base
        lappend keyed [list $cell $base [output_slack $cell]]
    }
    set tried 0
    set kept 0
    set bulk 0
    foreach entry [lsort -real -decreasing -index 2 $keyed] {
        lassign $entry cell base slack
        if {$slack < $margin} break
        # Far from the margin the moves go in at once, unchecked; the
        # paths that end under it come back below.
        if {$slack >= $margin + $vt_swap_bulk} {
            set name [get_full_name $cell]
            if {![dict exists $swapped $name]} {
                dict set swapped $name [get_property $cell ref_name]
            }
            replace_cell $cell ${base}_ASAP7_75t_$to
            incr bulk
            incr kept
            dict incr moved "$from>$to"
            continue
        }
        incr tried
        set old [get_property $cell ref_name]
        replace_cell $cell ${base}_ASAP7_75t_$to
        if {[output_slack $cell] < $margin} {
            replace_cell $cell $old
        } else {
            incr kept
            dict incr moved "$from>$to"
            set name [get_full_name $cell]
            if {![dict exists $swapped $name]} {
                dict set swapped $name $old
            }
        }
    }
    puts "vt swap: $from to $to, [llength $keyed] cells free to move, $bulk at once, $tried checked one by one, $kept moved"
}

# A move changes its cell's input pins, which the check of its own outputs
# does not see. Moved cells on any path left under the margin go back to
# the threshold that they came with.
set returned 0
for {set round 0} {$round < 10} {incr round} {
    set worst [sta::worst_slack_cmd max]
    if {$worst >= $margin_s || $worst >= $setup_before} break
    set back 0
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            foreach cell [get_cells -quiet -of_objects [get_property $point pin]] {
                set name [get_full_name $cell]
                if {[dict exists $swapped $name]} {
                    replace_cell $cell [dict get $swapped $name]
                    dict unset swapped $name
                    incr back
                }
            }
        }
    }
    incr returned $back
    if {$back == 0} break
}
# A weaker flavour can leave its net over the slew or capacitance limit:
# the moved drivers of every net over a limit go back.
for {set round 0} {$round < 3 && [limit_count] > $limits_before} {incr round} {
    with_scan_enable_free {
        report_check_types -max_slew -max_capacitance -violators > $out/limits_swap.rpt
    }
    set back 0
    set file [open $out/limits_swap.rpt]
    foreach line [split [read $file] \n] {
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] != 1} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            foreach cell [get_cells -quiet -of_objects $driver] {
                set name [get_full_name $cell]
                if {[dict exists $swapped $name]} {
                    replace_cell $cell [dict get $swapped $name]
                    dict unset swapped $name
                    incr back
                }
            }
        }
    }
    close $file
    incr returned $back
    if {$back == 0} break
}

# A flavour with another input load can speed up its driver and take hold
# from the driver's other loads: where hold ends under its floor, the moved
# cells on every net of those paths go back.
set hold_floor_s [expr {min($hold_before, $eco_hold_margin * 1e-12)}]
for {set round 0} {$round < 5 && [sta::worst_slack_cmd min] < $hold_floor_s} {incr round} {
    set back 0
    foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_floor_s * 1e12}] -group_path_count 200 \
            -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
                foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
                    set name [get_full_name $cell]
                    if {[dict exists $swapped $name]} {
                        replace_cell $cell [dict get $swapped $name]
                        dict unset swapped $name
                        incr back
                    }
                }
            }
        }
    }
    incr returned $back
    if {$back == 0} break
}

set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
set limits_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "vt swap: setup %.1f ps, hold %.1f ps after, %d slew and capacitance violations (%d before), %d cells taken back" \
    [expr {$setup_after * 1e12}] [expr {$hold_after * 1e12}] $limits_after $limits_before $returned]
if {$setup_after < min($margin_s, $setup_before) || $hold_after < $hold_floor_s || $limits_after > $limits_before} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/failed_setup.rpt
    error "vt swap: the moves left setup, hold or the limits worse than before"
}

set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] && ![string match {*FILL*} [[$inst getMaster] getName]]
        && ![string match {*DECAP*} [[$inst getMaster] getName]] && ![string match {TAPCELL*} [[$inst getMaster] getName]]} {
        dict incr counts $vt
    }
}
puts "vt swap: cells now RVT [dict get $counts R], LVT [dict get $counts L], SLVT [dict get $counts SL]"

write_db $out/$design.odb
write_def $out/$design.def
file copy -force $previous_spef $out/$design.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
