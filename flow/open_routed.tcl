# Stages after the clock tree open their database with both corners and
# the constraints read as for a built tree.
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set block [ord::get_db_block]
