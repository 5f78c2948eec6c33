source $::env(FLOW_DIR)/settings.tcl
set_thread_count $route_threads
set out $::env(STAGE_DIR)

source $::env(FLOW_DIR)/open_routed.tcl

# FILL
# Filler and decap cells go in ahead of the router, because decaps placed
# next to finished wires can break their spacing.
filler_placement $fill_masters
check_placement
global_connect

# DETAILED ROUTE
# The kit's technology LEF has no antenna rules and no diode cell, so the
# antenna check is expected to find nothing, and any finding stops the stage.
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -verbose 1
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
if {$antenna_nets} {
    error "route: $antenna_nets nets break the antenna rules"
}
source $::env(FLOW_DIR)/violations.tcl
check_route_violations $out/route_drc.rpt route

# The database is written ahead of extraction, which drops the router's patches.
write_db $out/$design.odb
write_def $out/$design.def
source $::env(FLOW_DIR)/parasitics.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
