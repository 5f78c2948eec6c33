source $::env(FLOW_DIR)/settings.tcl
set_thread_count $route_threads
set out $::env(STAGE_DIR)

source $::env(FLOW_DIR)/open_routed.tcl
source $::env(FLOW_DIR)/scan_tree.tcl

# TIMING ON EXTRACTED WIRES
# The route stage wrote its parasitics beside its database, and the opener
# read them. Extracting here would drop the router's patches from the
# database.
if {![file exists $previous_spef]} {
    error "no parasitics at $previous_spef"
}
# Each round reads the margins on extracted wires and repairs what misses
# them. A round's rerouting can lengthen nets that it did not touch (a shift
# round once left nine nets by slot 2's SRAM over the slew limit and hold at
# 1.9 ps), so the margins are read again on the new wires, for up to
# eco_rounds rounds.
proc eco_margins {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set limits [with_scan_enable_free {
        expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
    }]
    return [list $setup $hold $limits]
}
set rounds 0
while 1 {
    lassign [eco_margins] setup_before hold_before limits_before
    puts [format "eco: extracted, setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
        $setup_before $hold_before $limits_before]
    if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin && $limits_before == 0} {
        puts "eco: nothing to repair after $rounds rounds"
        break
    }
    if {$rounds == $eco_rounds} {
        puts "eco: margins still missed after $rounds rounds"
        break
    }
    incr rounds

    # REPAIR
    # Cells that repair adds or resizes are placed in the gaps of the fill, and
    # only their nets are rerouted. Every other cell is locked through the
    # legalization, so the routes of the rest stand.
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    # A hold buffer placed by its load can leave a long wire from its
    # driver, over the slew limit once routed.
    with_scan_enable_free {
        repair_design
    }
    with_scan_tree_held {
        repair_setup -setup_margin $eco_setup_margin
    }
    repair_hold -hold_margin $eco_hold_margin {*}$::env(HOLD_REPAIR_ARGS)
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            set master_before [lindex [dict get $before [$inst getName]] 0]
            if {$master_before ne [$inst getMaster]} {
                $inst setPlacementStatus PLACED
            }
        }
    }
    detailed_placement
    set changed_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    dict for {name net} $changed_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $changed_nets] nets to route again"
    filler_placement $fill_masters
    check_placement
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
    source $::env(FLOW_DIR)/violations.tcl
    check_route_violations $out/route_drc.rpt eco

    # The round's wires are extracted from its DEF for the next reading.
    write_def $out/$design.def
    source $::env(FLOW_DIR)/parasitics.tcl
}
write_db $out/$design.odb
if {$rounds == 0} {
    write_def $out/$design.def
    source $::env(FLOW_DIR)/parasitics.tcl
}

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt
