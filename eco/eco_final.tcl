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
# Every path through a changed net, at SS for setup and at FF for hold.
set nets {}
set channel [open $out/changed_nets.tsv]
gets $channel header
while {[gets $channel line] >= 0} {
    set name [lindex [split $line \t] 0]
    if {![string match spare_*_low $name]} {
        lappend nets [get_nets $name]
    }
}
close $channel
set table [open $out/changed_paths.tsv w]
puts $table "net\tsetup_ss_ps\thold_ff_ps"
foreach net $nets {
    set setup [lindex [find_timing_paths -through $net -path_delay max -corner ss] 0]
    set hold [lindex [find_timing_paths -through $net -path_delay min -corner ff] 0]
    puts $table [format "%s\t%s\t%s" [get_full_name $net] \
        [expr {$setup eq "" ? "-" : [format %.1f [sta::time_sta_ui [$setup slack]]]}] \
        [expr {$hold eq "" ? "-" : [format %.1f [sta::time_sta_ui [$hold slack]]]}]]
}
close $table
report_checks -through $nets -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -through $nets -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
