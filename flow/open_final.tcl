# ONE CORNER ON EXTRACTED WIRES
# The final database with one corner's libraries and its SPEF, read again
# after the constraints, which set loads that drop annotated parasitics.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(FINAL_DB)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
read_spef $::env(SPEF_FILE)
