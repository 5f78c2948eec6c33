source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set out $::env(STAGE_DIR)

# READ DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The outline is frozen with the RTL. The synthesized area is only
# reported against the utilization that sized it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
source $::env(TRACKS_TCL)

set record [open $out/sizing.tcl w]
puts $record "set sized_cell_area $cell_area"
puts $record "set sized_macro_area $macro_area"
puts $record "set sized_core_width $core_width"
puts $record "set sized_core_height $core_height"
close $record

# PLACE MACROS
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Each row is {instance orientation x}. A mirrored macro followed by an
# unmirrored one is a facing pair with the channel between them.
proc pack_macros {rows x0} {
    global macro_channel macro_gap dbu
    set placed {}
    set x $x0
    set last_orient {}
    foreach row $rows {
        lassign $row pattern orient
        set inst [find_macro $pattern]
        if {$last_orient ne {}} {
            set x [expr {$x + (($last_orient eq "MY" && $orient eq "R0") ? $macro_channel : $macro_gap)}]
        }
        lappend placed [list $inst $orient $x]
        set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
        set last_orient $orient
    }
    return [list $placed $x]
}

lassign [pack_macros $macros_west $core_x0] west_row west_end
lassign [pack_macros $macros_east 0.0] east_row east_width
set east_x0 [expr {$core_x1 - $east_width}]
set macro_rows $west_row
foreach row $east_row {
    lassign $row inst orient x
    lappend macro_rows [list $inst $orient [expr {$x + $east_x0}]]
}
if {$east_x0 - $west_end < 100.0} {
    error "the engine region between the macro groups is only [expr {$east_x0 - $west_end}] um wide"
}

foreach row $macro_rows {
    lassign $row inst orient x
    set x [expr {round($x * $dbu) / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# PINS
source $::env(FLOW_DIR)/pins.tcl

proc expand_pins {order} {
    set names {}
    foreach entry $order {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend names "$bus\[$bit\]"
            }
        } else {
            lappend names $entry
        }
    }
    return $names
}

set tracks [[$block findTrackGrid [[$db getTech] findLayer $pin_layer]] getGridX]
set track_origin [expr {double([lindex $tracks 0]) / $dbu}]
set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
set pitch_tracks [expr {round($pin_pitch / $track_pitch)}]
set centre_track [expr {round(($die_width / 2.0 - $track_origin) / $track_pitch)}]
set north [expand_pins $pin_order_north]
set south [expand_pins $pin_order_south]
set north_first [expr {$centre_track - ([llength $north] - 1) * $pitch_tracks / 2}]
set south_first [expr {$centre_track - [lsearch -exact $south clk] * $pitch_tracks}]
foreach {names first y} [list $north $north_first $die_height $south $south_first 0.0] {
    for {set slot 0} {$slot < [llength $names]} {incr slot} {
        set port [lindex $names $slot]
        if {$port eq "-"} continue
        set x [expr {$track_origin + ($first + $slot * $pitch_tracks) * $track_pitch}]
        place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is missing from the pin order"
    }
}

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

# The constraints are read once the flops are rebuilt, because the timer drops an exception whose registers
# were destroyed under it.
source $::env(FLOW_DIR)/timing.tcl

# CHANNELS
# Address, write data and enables come from flops in the macro's channel,
# and read data lands in one there. The registers wired straight to a
# channel's macro pins join an inclusive region over the channel, so the
# placer cannot pull them toward their far loads. A partial blockage keeps
# other logic out and leaves room for the hold buffers of every input.
set channel_index 0
foreach channel $channels {
    lassign $channel left right
    set left_box [[find_macro $left] getBBox]
    set right_box [[find_macro $right] getBBox]
    set box [list [$left_box xMax] [$left_box yMin] [$right_box xMin] [expr {max([$left_box yMax], [$right_box yMax])}]]
    create_blockage -region [lmap value $box {expr {double($value) / $dbu}}] -max_density $channel_density

    set members {}
    foreach macro [list [find_macro $left] [find_macro $right]] {
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$iterm isOutputSignal] ? [[$other getMTerm] getName] ne "D" : ![$other isOutputSignal]} continue
                if {[string match SDFH* [[[$other getInst] getMaster] getName]]} {
                    dict set members [$other getInst] 1
                }
            }
        }
    }
    set region [odb::dbRegion_create $block channel_$channel_index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region channel_$channel_index]
    foreach inst [dict keys $members] {
        if {[$inst getGroup] ne "NULL"} {
            error "[$inst getName] is wired to the macros of two channels"
        }
        $group addInst $inst
    }
    puts "channel $channel_index: [dict size $members] registers"
    incr channel_index
}

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $out/$design.odb
write_def $out/$design.def
