source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set out $::env(STAGE_DIR)

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/timing.tcl
set block [ord::get_db_block]

# LANE DENSITY
# The multiplier lanes hold the partial-product trees, the densest wiring
# of the block, under the M5 and M7 straps. Two sites of padding on each
# side of every lane cell leave the lanes at about two thirds of the
# density elsewhere, so their trees keep to M2 to M4.
set lane_cells [get_cells -hierarchical $lane_pattern]
if {![llength $lane_cells]} {
    error "no cell matches $lane_pattern"
}
set_placement_padding -instances $lane_cells -left $lane_padding -right $lane_padding
puts "placement: [llength $lane_cells] lane cells padded"

# The linear layer's full adders fill a column of gcells to the last track
# at global route, so they get one site of padding too.
set adder_cells [get_cells -hierarchical -filter "ref_name =~ $linear_adder_masters" $linear_adder_pattern]
if {![llength $adder_cells]} {
    error "no $linear_adder_masters cell matches $linear_adder_pattern"
}
set_placement_padding -instances $adder_cells -left $linear_padding -right $linear_padding
puts "placement: [llength $adder_cells] linear layer adders padded"

# NORTH BAND
# The band between the tall macros and the north core edge carries the
# east-west buses past the macro groups. A partial blockage over it keeps
# the engine from spreading there and taking the band's M2 and M4 tracks.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box dy] < $band_macro_height * $dbu} continue
    create_blockage -region [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]] -max_density $band_density
    incr band_count
}
puts "placement: $band_count band blockages at $band_density%"

# MACRO EDGES
# Gcells across a macro's edge keep only part of their tracks, and the last
# overflow of global route sat in such columns. A strip of lower density
# along every macro edge that faces logic leaves those tracks to the wires
# that pass the macro.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set taken_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set strip [expr {round($edge_strip_width * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set strip_count 0
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    foreach {left right} [list [expr {$x0 - $halo - $strip}] [expr {$x0 - $halo}] \
                               [expr {$x1 + $halo}] [expr {$x1 + $halo + $strip}]] {
        if {$left < [$core xMin] || $right > [$core xMax]} continue
        # The strip keeps to the part of the edge that no other macro or
        # blockage faces, such as a tall macro's edge above a short one.
        set spans [list [list $y0 $y1]]
        foreach other [concat $macro_boxes $taken_boxes] {
            lassign $other ox0 oy0 ox1 oy1
            if {$other ne $box && $left < $ox1 + $halo && $right > $ox0 - $halo} {
                set kept {}
                foreach span $spans {
                    lassign $span low high
                    if {$oy0 - $halo > $low} { lappend kept [list $low [expr {min($high, $oy0 - $halo)}]] }
                    if {$oy1 + $halo < $high} { lappend kept [list [expr {max($low, $oy1 + $halo)}] $high] }
                }
                set spans $kept
            }
        }
        foreach span $spans {
            lassign $span low high
            if {$high - $low < $strip} continue
            create_blockage -region [lmap value [list $left $low $right $high] {expr {double($value) / $dbu}}] \
                -max_density $edge_strip_density
            incr strip_count
        }
    }
}
puts "placement: $strip_count macro edge strips at $edge_strip_density%"

# FIRST PLACEMENT
global_placement -density $place_density

# SPARES
source $::env(FLOW_DIR)/spares.tcl

# TIMING-DRIVEN PLACEMENT
# Timing-driven placement may keep the buffers and sizes of its own virtual
# repair; with place_keep_resize at 0 it keeps none, and the repair after
# placement sizes the paths on placed wires.
set keep_resize [expr {[llength $place_keep_resize] ? [list -keep_resize_below_overflow $place_keep_resize] : {}}]
global_placement -incremental -timing_driven -routability_driven -density $place_density {*}$keep_resize

# SCAN
# The chains are stitched on the timing-driven placement, so that their
# links do not pull registers of one clock head together.
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/scan_tree.tcl

# The legalizer counts a partial blockage as a hard one, and its check then
# fails on the taps inside the channels. Once global placement has kept the
# channels, their blockages turn soft (DEF allows no density on a soft
# one), so that legalization and later repair can still put hold buffers
# there.
foreach blockage [$block getBlockages] {
    $blockage setMaxDensity 0
    $blockage setSoft
}

# PORT BUFFERS
# Every switching port meets one buffer ahead of any logic.
buffer_ports -inputs -outputs

# The scan enable leaves are built whole on the timing-driven placement.
# Repair may now split them, with the port free so that it reads their
# slews as sign-off does.
foreach object [concat [$block getNets] [$block getInsts]] {
    if {[string match scan_en_l0_* [$object getName]]} {
        $object setDoNotTouch 0
    }
}

estimate_parasitics -placement
with_scan_enable_free {
    repair_design
}
detailed_placement

# TIMING REPAIR
# Setup repair takes the scan_en tree for a constant and would rebuild it
# with inverters sized for no load (see scan_tree.tcl), so it runs with the
# tree held.
estimate_parasitics -placement
with_scan_tree_held {
    repair_setup
}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr vt_count $vt
    }
}
set cells [expr {[dict get $vt_count L] + [dict get $vt_count R] + [dict get $vt_count SL]}]
puts [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    {*}[lmap vt {L R SL} {expr {100.0 * [dict get $vt_count $vt] / $cells}}]]
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $out/check_setup.rpt

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $tap_master $out/$design.v
write_sdc $out/$design.sdc

if {[file size $out/check_setup.rpt]} {
    error "timing set-up is incomplete, see $out/check_setup.rpt"
}
