source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count
set out $::env(STAGE_DIR)

source $::env(FLOW_DIR)/open_routed.tcl
source $::env(FLOW_DIR)/scan_tree.tcl

# NAMES
# Verilog readers refuse a cell and a net of one name.
set clashes {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes]} {
    error "final: [llength $clashes] nets are named like a cell, such as [lrange $clashes 0 4]"
}

# VIEWS
# The database is written ahead of extraction, which drops the router's patches.
set fill_and_taps [concat $tap_master $fill_masters]
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $fill_and_taps $out/$design.v
write_sdc $out/$design.sdc

# PARASITICS AND TIMING
source $::env(FLOW_DIR)/parasitics.tcl
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach clock {clk pclk} {
    report_clock_skew -clock $clock -digits 1
    report_clock_latency -clock $clock -digits 1
}
report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -corner ff -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt
with_scan_enable_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
}

