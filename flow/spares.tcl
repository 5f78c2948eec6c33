# SPARE CELLS
# Clusters stand on a lattice over the core. A lattice window gets one
# cluster at the middle of its control cells, or two where control logic is
# dense, and none where the engine's arrays outnumber the control cells.
# Spares are placed FIRM on legal sites before the placer spreads the
# logic, so the placer and the legalizer work round them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Cells of the first placement by kind
set control_points {}
set control_registers {}
set array_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set name [spare_name $inst]
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[matches_any $name $spare_control]} {
        lappend control_points $point
        if {[string match SDFH* [$master getName]]} {
            lappend control_registers $point
        }
    } elseif {[matches_any $name $spare_arrays]} {
        lappend array_points $point
    }
}
if {![llength $control_points]} {
    error "no cell matches the control patterns $spare_control"
}

# Blocked areas: macros with their halo and hard blockages. The partial
# blockages of the bus band and the channels take spares like any cell.
set blocked {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc is_blocked {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# LATTICE
lassign $spare_pitch pitch_x pitch_y
set step_x [expr {round($pitch_x * $dbu)}]
set step_y [expr {round($pitch_y * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $step_x))}]
set lattice_rows [expr {int(ceil(double([$core dy]) / $step_y))}]
set windows {}
foreach point $control_points {
    lassign $point x y
    set key [list [expr {($x - [$core xMin]) / $step_x}] [expr {($y - [$core yMin]) / $step_y}]]
    dict lappend windows $key $point
}
set array_count {}
foreach point $array_points {
    lassign $point x y
    dict incr array_count [list [expr {($x - [$core xMin]) / $step_x}] [expr {($y - [$core yMin]) / $step_y}]]
}

# A cluster stands on the control cell nearest the middle of its group, so
# that it never lands inside a macro or a blockage.
proc nearest {points x y} {
    set best {}
    set best_distance inf
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance && ![is_blocked {*}$point]} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

set targets {}
set skipped_array 0
set skipped_sparse 0
foreach key [lsort [dict keys $windows]] {
    set points [dict get $windows $key]
    set arrays [expr {[dict exists $array_count $key] ? [dict get $array_count $key] : 0}]
    if {[llength $points] < $spare_min_cells} {
        incr skipped_sparse
        continue
    }
    if {$arrays > $spare_array_ratio * [llength $points]} {
        incr skipped_array
        continue
    }
    set groups [list $points]
    if {[llength $points] >= $spare_dense_cells} {
        set split [lindex [centroid $points] 0]
        set west {}
        set east {}
        foreach point $points {
            if {[lindex $point 0] < $split} { lappend west $point } else { lappend east $point }
        }
        set groups [list $west $east]
    }
    foreach group $groups {
        set target [nearest $group {*}[centroid $group]]
        if {[llength $target]} {
            lappend targets $target
        }
    }
}

# Any control register still beyond reach of every cluster gets a cluster
# of its own.
set reach [expr {round($spare_reach * $dbu)}]
set added 0
set anchors {}
foreach point [lsort -integer -index 0 $control_registers] {
    lassign $point x y
    set covered 0
    foreach target [concat $targets $anchors] {
        if {abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y) <= $reach} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend targets [nearest $control_points $x $y]
        lappend anchors $point
        incr added
    }
}

# The APB cluster sits among the pclk registers and holds the pclk spares
# and the write-data gates.
set pclk_points {}
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend pclk_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {![llength $pclk_points]} {
    error "no scan register on the pclk net"
}
set targets [linsert $targets 0 [nearest $pclk_points {*}[centroid $pclk_points]]]

# LEGAL SITES
# Each row keeps the intervals that fixed cells, macros and placed spares
# hold. A spare takes the free run nearest its target, rows above and
# below in turn.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex $rows 0 end] getSite] getHeight]
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}
foreach box $blocked {
    lassign $box x0 y0 x1 y1
    foreach row $rows {
        set y [lindex $row 0]
        if {$y + $row_height > $y0 && $y < $y1} {
            dict lappend taken $y [list $x0 $x1]
        }
    }
}

proc free_at {y x width} {
    if {![dict exists $::taken $y]} {
        return 1
    }
    foreach span [dict get $::taken $y] {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} {
            return 0
        }
    }
    return 1
}

proc place_spare {inst target_x target_y} {
    global rows row_height taken
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost inf
    foreach row $rows {
        lassign $row y row_x0 row_x1 orient site_width
        set dy [expr {abs($y + $row_height / 2 - $target_y)}]
        if {$dy > 12 * $row_height} continue
        set x [expr {$row_x0 + (($target_x - $width / 2 - $row_x0) / $site_width) * $site_width}]
        for {set offset 0} {$offset < 400} {incr offset} {
            foreach candidate [list [expr {$x + $offset * $site_width}] [expr {$x - $offset * $site_width}]] {
                if {$candidate < $row_x0 || $candidate + $width > $row_x1} continue
                if {[free_at $y $candidate $width]} {
                    set cost [expr {abs($candidate + $width / 2 - $target_x) + 2 * $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $candidate $y $orient]
                    }
                    break
                }
            }
            if {[llength $best] && $offset * $site_width > $best_cost} break
        }
    }
    if {![llength $best]} {
        error "no free site for [spare_name $inst] near $target_x $target_y"
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
}

# CLUSTERS
proc spare_master {cell} {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::spare_vt]
    if {$master eq "NULL"} {
        error "no master ${cell}_ASAP7_75t_$::spare_vt"
    }
    return $master
}

proc tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
}

set clock_nets [dict create clk [[$block findBTerm clk] getNet] pclk [[$block findBTerm pclk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_file [open $out/spares.tsv w]
puts $spare_file "cluster\tinstance\tmaster\tclock\tx_um\ty_um\torient"

proc add_spare {cluster name cell target tie {clock {}}} {
    global block spare_file clock_nets scan_enable dbu
    set inst [odb::dbInst_create $block [spare_master $cell] $name]
    if {$clock eq ""} {
        tie_inputs $inst $tie
        lappend ::untouched $inst
    } else {
        [$inst findITerm D] connect $tie
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        [$inst findITerm SE] connect $scan_enable
    }
    place_spare $inst {*}$target
    spare_row $cluster $inst [expr {$clock eq "" ? "-" : $clock}]
    return $inst
}

proc spare_row {cluster inst clock} {
    global spare_file dbu
    lassign [$inst getLocation] x y
    puts $spare_file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" $cluster [spare_name $inst] [[$inst getMaster] getName] \
        $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}

set spare_count 0
set untouched {}
for {set index 0} {$index < [llength $targets]} {incr index} {
    set cluster [format "c%02d" $index]
    set target [lindex $targets $index]
    set tie [odb::dbNet_create $block "spare_${cluster}_low"]
    set tie_cell [odb::dbInst_create $block [spare_master $spare_tie] "spare_${cluster}_tie"]
    foreach iterm [$tie_cell getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $tie
        }
    }
    place_spare $tie_cell {*}$target
    spare_row $cluster $tie_cell -
    lappend untouched $tie_cell $tie

    set registers [list clk $spare_registers]
    if {$index == 0} {
        set registers [list pclk $spare_apb_registers clk $spare_registers]
    }
    foreach {clock count} $registers {
        for {set number 0} {$number < $count} {incr number} {
            add_spare $cluster "spare_${cluster}_${clock}_reg$number" $spare_flop $target $tie $clock
            incr spare_count
        }
    }
    foreach {cell count} [concat $spare_gates $spare_buffers] {
        for {set number 0} {$number < $count} {incr number} {
            add_spare $cluster "spare_${cluster}_[string tolower $cell]_$number" $cell $target $tie
            incr spare_count
        }
    }

    # Write-data bits that the RTL leaves unread end on a spare gate's
    # first input, so that an ECO can take them without metal at the pins.
    # Each meets a buffer at its pin first, as every switching port does;
    # the port placement's buffers leave these ports alone.
    # The bits that the RTL reads are found on the netlist, not listed here.
    if {$index == 0} {
        set read_bits {}
        for {set bit 0} {$bit < 32} {incr bit} {
            set port [$block findBTerm "apb_pwdata\[$bit\]"]
            if {$port eq "NULL"} {
                error "no port apb_pwdata\[$bit\]"
            }
            set net [$port getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "apb_pwdata\[$bit\]"]
                $port connect $net
            } elseif {[llength [$net getITerms]]} {
                lappend read_bits $bit
                continue
            }
            set gate [add_spare $cluster [format "spare_%s_pwdata%02d" $cluster $bit] $spare_pwdata_gate $target $tie]
            set buffer [odb::dbInst_create $block [spare_master $spare_port_buffer] [format "pwdata_buffer%02d" $bit]]
            set buffered [odb::dbNet_create $block [format "pwdata_spare%02d" $bit]]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffered
            [$gate findITerm $spare_pwdata_pin] connect $buffered
            set pin [$port getBBox]
            place_spare $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMin] + $row_height}]
            lappend untouched $buffer $net $buffered
            incr spare_count
        }
        puts "spares: apb_pwdata bits [join $read_bits {, }] are read by the design and take no spare gate"
    }
    incr spare_count
}
close $spare_file

# Repair, sizing and the sweeps leave every spare gate, tie and tie net
# alone. The registers stay free, because the clock tree builder stops on a
# register it may not touch.
foreach object $untouched {
    $object setDoNotTouch 1
}
puts "spares: $spare_count cells in [llength $targets] clusters, $skipped_array windows left to the arrays, $skipped_sparse with little control logic, $added for far registers"
