source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(ECO_THREADS)
set out $::env(STAGE_DIR)

# BASE
# The base database with its final SPEF, timed as the ECO's layout is, through the nets that the ECO
# changed.
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ECO_BASE_DB)
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set path_nets $::env(ECO_NETS)
set path_table $out/base_paths.tsv
set path_reports $out
source [file dirname [info script]]/path_table.tcl
