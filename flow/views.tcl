source $::env(FLOW_DIR)/settings.tcl
set_thread_count 4
set out $::env(VIEWS_DIR)
set view $::env(VIEW)

# LIBRARIES
# A session that times the block reads the libraries of one corner and no
# other. With several corners loaded the fast model gets the slow clock to
# output, which hides hold misses at the top.
if {[info exists ::env(LIB_FILES)]} {
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
}
if {$view ni {ports_model raise}} {
    read_db $::env(FINAL_DB)
}

# {xMin yMin xMax yMax} less a list of holes, as rectangles. Slabs between
# the holes' x edges with the same free spans are merged.
proc cover_without {box holes} {
    lassign $box x0 y0 x1 y1
    set edges [list $x0 $x1]
    foreach hole $holes {
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]
    set slabs {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set taken {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $left && $hx1 >= $right} {
                lappend taken [list $hy0 $hy1]
            }
        }
        set free {}
        set bottom $y0
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span low high
            if {$low > $bottom} {
                lappend free [list $bottom $low]
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $y1} {
            lappend free [list $bottom $y1]
        }
        if {[llength $slabs] && [lindex $slabs end 2] eq $free && [lindex $slabs end 1] == $left} {
            lset slabs end 1 $right
        } else {
            lappend slabs [list $left $right $free]
        }
    }
    set rects {}
    foreach slab $slabs {
        lassign $slab left right free
        foreach span $free {
            lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
        }
    }
    return $rects
}

# Port arcs as the timer sees them from the clock port: setup and hold of an
# input, late and early clock to output, for each edge at the port (setup_fall
# is the setup of a falling input). Every port delay is 0 on the port's own
# clock and the uncertainty is removed, because the model holds neither. A
# port without a clock must have no path at all.
proc port_arcs {ports} {
    set arcs {}
    foreach {name direction clock} $ports {
        set port [get_ports $name]
        set side [expr {$direction eq "input" ? "from" : "to"}]
        if {$clock eq "-"} {
            set found [find_timing_paths -$side $port -path_delay min_max]
            lappend arcs [list $name $direction - [expr {[llength $found] ? "unexpected" : "none"}] -]
            continue
        }
        foreach edge {rise fall} {
            set late [find_timing_paths -${edge}_$side $port -path_delay max -sort_by_slack]
            set early [find_timing_paths -${edge}_$side $port -path_delay min -sort_by_slack]
            if {$direction eq "input"} {
                set period [get_property [get_clocks $clock] period]
                lappend arcs [list $name $direction $clock setup_$edge \
                    [expr {[llength $late] ? $period - [get_property [lindex $late 0] slack] : "-"}]]
                lappend arcs [list $name $direction $clock hold_$edge \
                    [expr {[llength $early] ? -[get_property [lindex $early 0] slack] : "-"}]]
            } else {
                lappend arcs [list $name $direction $clock late_$edge \
                    [expr {[llength $late] ? [get_property [lindex $late 0] arrival] : "-"}]]
                lappend arcs [list $name $direction $clock early_$edge \
                    [expr {[llength $early] ? [get_property [lindex $early 0] arrival] : "-"}]]
            }
        }
    }
    return $arcs
}

# Rows of a table that write_arcs wrote, by port and arc.
proc read_arcs {file} {
    set rows {}
    set source [open $file]
    foreach line [split [read $source] \n] {
        if {$line eq "" || [string match #* $line]} continue
        set row [split $line \t]
        if {[llength $row] != 6} {
            error "cannot read the line '$line' of $file"
        }
        dict set rows [lindex $row 0],[lindex $row 3] $row
    }
    close $source
    if {![dict size $rows]} {
        error "$file lists no port"
    }
    return $rows
}

proc retime_ports {ports} {
    foreach {name direction clock} $ports {
        set port [get_ports $name]
        set use [expr {$clock eq "-" ? "clk" : $clock}]
        if {$direction eq "input"} {
            set_input_delay 0 -clock $use $port
        } else {
            set_output_delay 0 -clock $use $port
        }
    }
    unset_clock_uncertainty -setup -hold [all_clocks]
}

proc write_arcs {file derated plain {others {}}} {
    set table [open $file.new w]
    puts $table "# port\tdirection\tclock\tarc\tderated\tplain"
    foreach with $derated without $plain {
        puts $table [join [concat $with [lindex $without 4]] \t]
    }
    foreach row $others {
        puts $table [join $row \t]
    }
    close $table
    file rename -force $file.new $file
}

switch $view {
    lef {
        # ABSTRACT
        # Every layer in use, M1 to M7, is blocked over the whole die. The
        # writer lays that blockage over the pins too, and a router at the
        # top then finds no access to them, so each pin shape, grown by its
        # layer's pitch, is cut out of its own layer's blockage.
        write_abstract_lef -bloat_occupied_layers $out/$design.lef.written
        set block [ord::get_db_block]
        set dbu [$block getDefUnits]
        set die [$block getDieArea]
        set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

        set holes {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [$box getTechLayer]
                    set grow [$layer getPitch]
                    dict lappend holes [$layer getName] [list \
                        [expr {max([$box xMin] - $grow, [lindex $die_box 0])}] \
                        [expr {max([$box yMin] - $grow, [lindex $die_box 1])}] \
                        [expr {min([$box xMax] + $grow, [lindex $die_box 2])}] \
                        [expr {min([$box yMax] + $grow, [lindex $die_box 3])}]]
                }
            }
        }

        set source [open $out/$design.lef.written]
        set lines [split [read $source] \n]
        close $source
        set text {}
        set inside 0
        set layer {}
        foreach line $lines {
            if {[regexp {^  OBS\s*$} $line]} {
                set inside 1
            } elseif {$inside && [regexp {^  END\s*$} $line]} {
                set inside 0
            } elseif {$inside && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
                lappend text $line
                if {[dict exists $holes $layer]} {
                    foreach rect [cover_without $die_box [dict get $holes $layer]] {
                        lappend text [format "     RECT  %s %s %s %s ;" \
                            {*}[lmap value $rect {expr {double($value) / $dbu}}]]
                    }
                }
                continue
            } elseif {$inside && [dict exists $holes $layer] && [regexp {^\s*RECT } $line]} {
                continue
            }
            lappend text $line
        }
        set target [open $out/$design.lef w]
        puts -nonewline $target [join $text \n]
        close $target
        file delete $out/$design.lef.written
        foreach layer [dict keys $holes] {
            puts "abstract: [llength [dict get $holes $layer]] pin openings in the $layer blockage"
        }
    }

    netlist {
        # NETLISTS
        # The timing netlist leaves out the cells without logic. The second
        # one keeps them, with supply connections, for LVS-style comparison.
        set physical_masters {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
                    lappend physical_masters [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical_masters $out/$design.v
        write_verilog -include_pwr_gnd $out/${design}_lvs.v
    }

    sdc -
    liberty -
    ports_flat {
        # CONSTRAINTS ON EXTRACTED WIRES
        # The port budgets count from the mean register clock arrival, so the
        # SPEF is read before the constraints. It is read again after them,
        # because the output loads that they set are timed wrongly until then.
        set corner $::env(CORNER)
        read_spef $::env(SPEF_FILE)
        set ::clock_tree_built 1
        source $::env(FLOW_DIR)/timing.tcl
        read_spef $::env(SPEF_FILE)
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1

        if {$view eq "sdc"} {
            write_sdc $out/${design}_$::env(MODE).sdc
        } elseif {$view eq "liberty"} {
            write_timing_model -library_name ${design}_$corner -cell_name $design $::env(MODEL_FILE)
        } else {
            # FLAT PORT ARCS
            # Each port's clock is the one that captures its paths, or
            # launches them for an output. The reset inputs are listed only.
            set ports {}
            set async {}
            foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
                set name [get_full_name $port]
                set direction [get_property $port direction]
                if {$name in $::env(ASYNC_PORTS)} {
                    lappend async [list $name $direction - async - -]
                    continue
                }
                if {$direction eq "input"} {
                    set ends [find_timing_paths -from $port -path_delay max -group_path_count 10]
                    set clocks [lsort -unique [lmap end $ends {get_name [get_property $end endpoint_clock]}]]
                } else {
                    set ends [find_timing_paths -to $port -path_delay max -group_path_count 10]
                    set clocks [lsort -unique [lmap end $ends {get_name [get_property $end startpoint_clock]}]]
                }
                if {[llength $clocks] > 1} {
                    error "port $name has paths of several clocks: $clocks"
                }
                lappend ports $name $direction [expr {[llength $clocks] ? [lindex $clocks 0] : "-"}]
            }

            unset_input_delay [all_inputs -no_clocks]
            unset_output_delay [all_outputs]
            retime_ports $ports
            set derated [port_arcs $ports]

            # THE BLOCK AS THE MODEL WRITER TIMES IT
            # The writer leaves out every arc from one output of a cell to
            # another, such as a full adder's CON to SN. The block is timed
            # again without them, and the difference is what the model is
            # raised by.
            set output_arcs {}
            foreach cell [get_lib_cells */*] {
                if {[llength [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]] < 2} continue
                foreach arc_set [get_timing_edges -of_objects $cell] {
                    if {![regexp {^\S+ (\S+) -> (\S+)$} [get_name $arc_set] -> from to]} {
                        error "cannot read the arc set '[get_name $arc_set]'"
                    }
                    if {[get_property [get_lib_pins [get_full_name $cell]/$from] direction] eq "output"} {
                        lappend output_arcs [list $cell $from $to]
                    }
                }
            }
            puts "views: [llength $output_arcs] arcs between two outputs of one cell"
            foreach arc $output_arcs {
                lassign $arc cell from to
                set_disable_timing -from $from -to $to $cell
            }
            set derated_writer [port_arcs $ports]

            unset_timing_derate
            set plain_writer [port_arcs $ports]
            foreach arc $output_arcs {
                lassign $arc cell from to
                unset_disable_timing -from $from -to $to $cell
            }
            set plain [port_arcs $ports]
            write_arcs $::env(PORTS_FILE) $derated $plain $async
            write_arcs $::env(WRITER_PORTS_FILE) $derated_writer $plain_writer $async
        }
    }

    ports_model {
        # MODEL PORT ARCS
        # The model is timed inside a wrapper with the flat session's ports,
        # clocks and loads, once plain and once with the derates that the
        # constraints set on every cell, as a top level derates the model.
        set flat [read_arcs $::env(PORTS_FILE)]
        set ports {}
        foreach row [dict values $flat] {
            lassign $row name direction clock
            dict set ports $name [list $direction $clock]
        }

        set buses [dict create clk input pclk input]
        set widths {}
        dict for {name info} $ports {
            set base $name
            if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
                set width [expr {$bit + 1}]
                if {[dict exists $widths $base]} {
                    set width [expr {max($width, [dict get $widths $base])}]
                }
                dict set widths $base $width
            }
            dict set buses $base [lindex $info 0]
        }
        set declarations {}
        set connections {}
        dict for {base direction} $buses {
            if {[dict exists $widths $base]} {
                lappend declarations "  $direction \[[expr {[dict get $widths $base] - 1}]:0\] $base;"
            } else {
                lappend declarations "  $direction $base;"
            }
            lappend connections ".$base\($base\)"
        }
        set wrapper [open $::env(MODEL_PORTS_FILE).v w]
        puts $wrapper "module model_top ([join [dict keys $buses] {, }]);"
        puts $wrapper [join $declarations \n]
        puts $wrapper "  $design u_block ([join $connections {, }]);"
        puts $wrapper "endmodule"
        close $wrapper
        read_verilog $::env(MODEL_PORTS_FILE).v
        link_design model_top

        read_sdc $::env(PORTS_SDC)
        set_propagated_clock [all_clocks]
        set timed {}
        dict for {name info} $ports {
            if {![dict exists $flat $name,async]} {
                lappend timed $name {*}$info
            }
        }
        retime_ports $timed
        set plain [port_arcs $timed]
        source $::env(DERATES_SDC)
        set derated [port_arcs $timed]
        write_arcs $::env(MODEL_PORTS_FILE) $derated $plain

        # MODEL AGAINST FLAT
        # A model is optimistic where it asks less setup or hold than the
        # block, or gives a later early or an earlier late clock to output,
        # on either edge at the port. The figures with derates decide,
        # because the top times so.
        set tolerance $::env(MODEL_TOLERANCE)
        set layout "%-22s %-5s %-10s %9s %9s %9s %9s  %s"
        set report [open $::env(COMPARE_FILE).new w]
        puts $report [format $layout port clock arc flat model "flat 0%" "model 0%" verdict]
        set gaps 0

        # LISTED GAPS
        # An arc over the tolerance passes only where the list names it for
        # this corner with a reason, and only up to the optimism it states.
        # A listed arc that is within the tolerance is itself a gap, so the
        # list cannot outlive its cause.
        set listed {}
        set source [open $::env(MODEL_GAPS)]
        foreach line [split [read $source] \n] {
            if {$line eq "" || [string match #* $line]} continue
            set row [split $line \t]
            if {[llength $row] != 5 || ![string is double -strict [lindex $row 3]] || [lindex $row 4] eq ""} {
                error "cannot read the line '$line' of $::env(MODEL_GAPS)"
            }
            lassign $row corner name kind most reason
            if {$corner eq $::env(CORNER)} {
                dict set listed $name,$kind [list $most $reason 0]
            }
        }
        close $source
        set groups {}
        foreach arc $derated arc_plain $plain {
            lassign $arc name direction clock kind model_value
            set model_plain [lindex $arc_plain 4]
            set flat_value -
            set flat_plain -
            set verdict ok
            if {$kind eq "unexpected"} {
                set verdict "GAP the model has paths where the block has none"
            } elseif {![dict exists $flat $name,$kind]} {
                set verdict "GAP the block has no $kind arc here"
            } else {
                lassign [dict get $flat $name,$kind] name direction clock kind flat_value flat_plain
                if {$flat_value eq "-" || $model_value eq "-"} {
                    if {$flat_value ne $model_value} {
                        set verdict "GAP one side has no path"
                    }
                } else {
                    set optimism [expr {[string match early* $kind] ? $model_value - $flat_value
                                                                    : $flat_value - $model_value}]
                    if {$optimism > $tolerance} {
                        set verdict [format "GAP model optimistic by %.1f ps" $optimism]
                        if {[dict exists $listed $name,$kind]} {
                            lassign [dict get $listed $name,$kind] most reason
                            dict set listed $name,$kind [list $most $reason 1]
                            if {$optimism <= $most} {
                                set verdict [format "LISTED model optimistic by %.1f ps, at most %.1f: %s" \
                                    $optimism $most $reason]
                            }
                        }
                    }
                    regsub {\[\d+\]$} $name {[*]} group
                    dict lappend groups [list $group $kind] [list $flat_value $model_value $optimism]
                }
            }
            if {[string match GAP* $verdict]} {
                incr gaps
            }
            set figures [lmap value [list $flat_value $model_value $flat_plain $model_plain] {
                expr {$value eq "-" ? "-" : [format %.1f $value]}
            }]
            puts $report [format $layout $name $clock $kind {*}$figures $verdict]
        }
        dict for {key entry} $listed {
            if {![lindex $entry 2]} {
                puts $report [format $layout [lindex [split $key ,] 0] - [lindex [split $key ,] 1] - - - - \
                    "GAP listed, but within the tolerance or not timed"]
                incr gaps
            }
        }
        dict for {key row} $flat {
            if {[lindex $row 3] eq "async"} {
                puts $report [format $layout [lindex $row 0] - async - - - - "not compared"]
            } elseif {[lindex $row 3] eq "unexpected"} {
                puts $report [format $layout [lindex $row 0] - none - - - - "GAP the block has paths but no clock"]
                incr gaps
            }
        }

        # Worst figure of each bus: the largest requirement or late time,
        # the smallest early time, and the largest optimism.
        puts $report ""
        puts $report [format "%-22s %-10s %5s %9s %9s %9s" ports arc count flat model optimism]
        dict for {key rows} $groups {
            lassign $key group kind
            set pick [expr {[string match early* $kind] ? "min" : "max"}]
            set worst_flat [tcl::mathfunc::$pick {*}[lmap row $rows {lindex $row 0}]]
            set worst_model [tcl::mathfunc::$pick {*}[lmap row $rows {lindex $row 1}]]
            set most [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
            puts $report [format "%-22s %-10s %5d %9.1f %9.1f %9.1f" $group $kind [llength $rows] \
                $worst_flat $worst_model $most]
        }
        puts $report ""
        puts $report "$gaps gaps over $tolerance ps"
        close $report
        file rename -force $::env(COMPARE_FILE).new $::env(COMPARE_FILE)
        puts "model against flat: $gaps gaps over $tolerance ps"
        if {$gaps} {
            error "model against flat: $gaps gaps over $tolerance ps, see $::env(COMPARE_FILE)"
        }
    }

    raise {
        # MODEL RAISED TO FLAT TIMING
        # Each arc of the written model is raised by what the arcs that the
        # writer leaves out add to the block's timing on the same edge: setup,
        # hold and late clock to output go up, early clock to output comes
        # down. The input checks hold the derates already, and the clock to
        # output is plain because the top derates it. Every amount is rounded
        # up to 0.01 ps.
        set full [read_arcs $::env(PORTS_FILE)]
        set writer [read_arcs $::env(WRITER_PORTS_FILE)]
        set raises {}
        dict for {key row} $full {
            lassign $row name direction clock kind
            if {![regexp {^(setup|hold|late|early)_(rise|fall)$} $kind -> check edge]} continue
            if {![dict exists $writer $key]} {
                error "$name $kind is missing from $::env(WRITER_PORTS_FILE)"
            }
            set column [expr {$direction eq "input" ? 4 : 5}]
            set with [lindex $row $column]
            set without [lindex [dict get $writer $key] $column]
            if {$with eq "-" && $without eq "-"} continue
            if {$with eq "-" || $without eq "-"} {
                error "$name $kind has a path on one side only, which a raise cannot mend"
            }
            set amount [expr {$check eq "early" ? $without - $with : $with - $without}]
            if {$amount < -0.005} {
                error [format "%s %s is %.2f ps better with every arc than without some" $name $kind [expr {-$amount}]]
            }
            if {$amount >= 0.005} {
                set amount [expr {ceil($amount * 100) / 100.0}]
                dict set raises $name,$check,$edge [list $clock $kind [expr {$check eq "early" ? -$amount : $amount}] 0]
            }
        }

        set source [open $::env(MODEL_FILE)]
        set lines [split [read $source] \n]
        close $source
        set text {}
        set pin {}
        set related {}
        set type {}
        set early 0
        set shift {}
        foreach line $lines {
            if {$shift ne ""} {
                if {![regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
                    error "cannot read the table line '$line' of $::env(MODEL_FILE)"
                }
                set values {}
                foreach value [split $numbers ,] {
                    set digits [expr {[regexp {\.(\d+)$} $value -> fraction] ? max(2, [string length $fraction]) : 2}]
                    lappend values [format %.${digits}f [expr {$value + $shift}]]
                }
                lappend text $head[join $values ,]$tail
                if {[string match *)* $tail]} {
                    set shift {}
                }
                continue
            }
            lappend text $line
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            } elseif {[regexp {^\s*timing\(\)} $line]} {
                set related {}
                set type {}
                set early 0
            } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
            } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
            } elseif {[regexp {^\s*sdf_cond :} $line]} {
                set early 1
            } elseif {[regexp {^\s*(?:(rise|fall)_constraint|cell_(rise|fall))\(} $line -> constraint_edge delay_edge]} {
                switch -glob $type {
                    setup_* { set check setup }
                    hold_* { set check hold }
                    *_edge { set check [expr {$early ? "early" : "late"}] }
                    default { continue }
                }
                set key $pin,$check,$constraint_edge$delay_edge
                if {[dict exists $raises $key] && [lindex [dict get $raises $key] 0] eq $related} {
                    set entry [dict get $raises $key]
                    set shift [lindex $entry 2]
                    lset entry 3 [expr {[lindex $entry 3] + 1}]
                    dict set raises $key $entry
                }
            }
        }

        # A note of each raise below the library line, and a table of them.
        set notes {}
        set table [open $::env(RAISES_FILE).new w]
        puts $table "# port\tclock\tarc\traise (ps)"
        dict for {key entry} $raises {
            lassign $entry clock kind amount count
            set name [lindex [split $key ,] 0]
            if {$count != 1} {
                error "$name $kind: $count tables of the clock $clock in $::env(MODEL_FILE), not one"
            }
            lappend notes [format "  /* %s %s raised by %.2f ps to flat timing, %s */" $name $kind [expr {abs($amount)}] \
                "for arcs between two outputs of one cell that the writer leaves out."]
            puts $table [join [list $name $clock $kind [format %.2f $amount]] \t]
            puts [format "views: %s %s raised by %.2f ps" $name $kind [expr {abs($amount)}]]
        }
        close $table
        set at [lsearch -regexp $text {^library \(}]
        if {$at < 0} {
            error "no library line in $::env(MODEL_FILE)"
        }
        set text [linsert $text [expr {$at + 1}] {*}$notes]
        set target [open $::env(LIBERTY_FILE).new w]
        puts -nonewline $target [join $text \n]
        close $target
        file rename -force $::env(RAISES_FILE).new $::env(RAISES_FILE)
        file rename -force $::env(LIBERTY_FILE).new $::env(LIBERTY_FILE)
        puts "views: [dict size $raises] arcs raised"
    }

    default {
        error "unknown view $view"
    }
}
