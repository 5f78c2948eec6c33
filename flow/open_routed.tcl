# Stages after the clock tree open their database with both corners and
# the constraints read as for a built tree.
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(PREVIOUS_DB)

# The constraints put the port budgets at the mean clock arrival, so the
# previous stage's extracted wires are read ahead of them, as sign-off
# reads them. Read after, they moved port hold paths by up to 3.5 ps.
set previous_spef [file rootname $::env(PREVIOUS_DB)].spef
if {[file exists $previous_spef]} {
    foreach corner {ss ff} {
        read_spef -corner $corner $previous_spef
    }
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set block [ord::get_db_block]
