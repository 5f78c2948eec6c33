source $::env(FLOW_DIR)/settings.tcl
set thread_count $::env(ECO_THREADS)
set_thread_count $thread_count
set out $::env(STAGE_DIR)

source $::env(FLOW_DIR)/libraries.tcl
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $out/$design.def
set block [ord::get_db_block]

# VIEWS
write_db $out/$design.odb
write_verilog -remove_cells [concat $tap_master $fill_masters] $out/$design.v

# CHECKS
# The whole layout is checked, since the changed nets were routed against the held wire near them only.
check_placement
drt::check_drc -output_file $out/drc.rpt
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
if {$antenna_nets} {
    error "eco: $antenna_nets nets break the antenna rules"
}

# PARASITICS AND TIMING
source $::env(FLOW_DIR)/parasitics.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# CHANGED PATHS
set path_nets $out/changed_nets.tsv
set path_table $out/changed_paths.tsv
set path_reports $out
source [file dirname [info script]]/path_table.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
