source $::env(FLOW_DIR)/settings.tcl
set_thread_count 3
set out $::env(VIEWS_DIR)
set view $::env(VIEW)

# LIBRARIES
# A session that times the block reads the libraries of one corner and no
# other. With several corners loaded the fast model gets the slow clock to
# output, which hides hold misses at the top.
if {[info exists ::env(LIB_FILES)]} {
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
}
read_db $::env(FINAL_DB)

switch $view {
    lef {
        # ABSTRACT
        # Every layer in use, M1 to M7, is blocked over the whole block, so
        # the top reaches only the M5 signal pins on the edges and the M7
        # supply landing segments.
        write_abstract_lef -bloat_occupied_layers $out/$design.lef
    }

    netlist {
        # NETLISTS
        # The timing netlist leaves out the cells without logic. The second
        # one keeps them, with supply connections, for LVS-style comparison.
        set physical_masters {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
                    lappend physical_masters [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical_masters $out/$design.v
        write_verilog -include_pwr_gnd $out/${design}_lvs.v
    }

    spef {
        # EXTRACTION
        # The kit has one set of extraction rules, so the SPEF of every
        # corner holds the same RC. The corners differ in their Liberty only.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_ARGS)
        foreach corner $::env(CORNERS) {
            write_spef $out/${design}_$corner.spef
        }
    }

    sdc -
    liberty {
        # CONSTRAINTS ON EXTRACTED WIRES
        # The port budgets count from the mean register clock arrival, so the
        # SPEF is read before the constraints. It is read again after them,
        # because the output loads that they set are timed wrongly until then.
        set corner $::env(CORNER)
        read_spef $::env(SPEF_FILE)
        set ::clock_tree_built 1
        source $::env(FLOW_DIR)/timing.tcl
        read_spef $::env(SPEF_FILE)

        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        report_checks -path_delay max -through [get_ports s_axis_tvalid] -digits 1
        report_checks -path_delay max -to [get_ports verdict_valid] -digits 1

        if {$view eq "sdc"} {
            write_sdc $out/$design.sdc
        } else {
            write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
        }
    }

    default {
        error "unknown view $view"
    }
}
