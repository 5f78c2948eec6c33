source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set out $::env(STAGE_DIR)

source $::env(FLOW_DIR)/open_routed.tcl
set tree_cells [llength [$block getInsts]]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose \
    -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SCAN ENABLE TREE
# The router's timer takes scan_en as a constant in both modes and reads the
# tree's slews at under half of what sign-off reads (150 against 351 ps at a
# far leaf pin at SS), so its sizing took six leaves down to BUFx2 and left two
# leaf nets over the 320 ps limit at sign-off. Repair may still buffer the
# tree where the clock tree moved its gates, but no buffer of the tree ends
# smaller than it came from the clock tree. The walk passes buffers and
# inverters, since repair drives the port with an inverter pair.
source $::env(FLOW_DIR)/scan_tree.tcl
set scan_masters {}
foreach inst [scan_tree_buffers] {
    dict set scan_masters [$inst getName] [$inst getMaster]
}

# REPAIR ON ROUTED WIRES
# Setup is repaired at SS and hold at both corners. The router keeps its
# routes and reroutes only the nets that repair touched.
global_route -start_incremental
with_scan_enable_free {
    repair_design
}
with_scan_tree_held {
    repair_setup -setup_margin $route_setup_margin
}
repair_hold -hold_margin $route_hold_margin
set restored 0
foreach inst [scan_tree_buffers] {
    set name [$inst getName]
    if {![dict exists $scan_masters $name]} continue
    set master [dict get $scan_masters $name]
    if {[[$inst getMaster] getWidth] < [$master getWidth]} {
        $inst swapMaster $master
        incr restored
    }
}
puts "groute: [dict size $scan_masters] buffers on the scan_en tree, $restored taken back to their size"
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_final.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "groute: cells $tree_cells after the tree, [llength [$block getInsts]] after repair"
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

write_db $out/$design.odb
write_def $out/$design.def
