source $::env(FLOW_DIR)/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)

# The offscreen view has no size of its own, so every picture names its area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# The routed picture shows the wiring under the unit colours.
set routed [expr {[info exists ::env(SHOW_ROUTING)] && $::env(SHOW_ROUTING)}]
set width 2400                          ;# pixels, which keeps a routed picture under 3 MB
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
gui::set_display_controls "Layers/*" visible $routed
gui::set_display_controls "Nets/*" visible $routed
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# UNITS
# Each unit gets a highlight group of its own, so the picture shows where placement put it. Later groups win,
# so the lanes come after the rest of the engine.
set unit_groups {
    0 {u_engine.*}
    1 {u_engine.g_lane*}
    2 {u_scheduler.*}
    3 {u_fold.*}
    4 {u_compare.*}
    5 {u_ingest.*}
    6 {u_slot*}
    7 {u_apb.* u_cdc.*}
}
if {[info exists ::env(IMAGE_FILE)]} {
    foreach {group patterns} $unit_groups {
        foreach pattern $patterns {
            set found [select -type Inst -name $pattern -highlight $group]
            if {!$found} {
                error "no instance matches $pattern"
            }
            puts "image: $found instances of $pattern in group $group"
        }
    }
    gui::clear_selections
    save_image -area $area -width $width $::env(IMAGE_FILE)
}

# SPARES
# The spare cells alone, over the placement, show the lattice of clusters.
if {[info exists ::env(SPARE_IMAGE)]} {
    gui::clear_highlights -1
    set found [select -type Inst -name spare_* -highlight 0]
    if {!$found} {
        error "no spare cell in the layout"
    }
    puts "image: $found spare cells"
    gui::clear_selections
    save_image -area $area -width $width $::env(SPARE_IMAGE)
}

# CONGESTION
# With a congestion report, the overflowing gcells of the router are drawn as markers over the placement.
if {[info exists ::env(CONGESTION_FILE)]} {
    set congestion [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION_FILE)]
    puts "congestion: [$congestion getMarkerCount] overflowing gcells"
    gui::select_marker_category $congestion
    save_image -area $area -width $width $::env(CONGESTION_IMAGE)
}

exit
