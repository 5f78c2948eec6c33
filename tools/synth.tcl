array set arg {
    top fqv_slice
    vts {L R}
    threads 4
    effort medium
    slvt_limit 35
    seed 0
}
array set arg $argv
foreach key {files sdc platform out} {
    if {![info exists arg($key)]} {
        error "synth.tcl: give $key"
    }
}
set out $arg(out)
set lib_dir $arg(platform)/lib/NLDM
file mkdir $out

# LIBRARIES
# Standard cells first, since the first library sets the units (ps, fF); the macros come last.
foreach vt $arg(vts) {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram7_64x256.lib]

read_lef $arg(platform)/lef/asap7_tech_1x_201209.lef
foreach vt $arg(vts) {
    read_lef $arg(platform)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef [list $arg(platform)/lef/fakeram_256x128.lef $arg(platform)/lef/fakeram7_256x32.lef $arg(platform)/lef/fakeram7_64x256.lef]
flow_source $arg(platform)/setRC.tcl

# CELLS
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop), latches, the platform's thin cells, and scan flops and
# clock gates, which the layout and the RTL place themselves.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}
set_thread_count $arg(threads)

# DESIGN
set_flatten_separator .
set channel [open $arg(files)]
set sources [split [string trim [read $channel]] \n]
close $channel
read_rtl -top $arg(top) {*}$sources

# Top-level units stay modules, so that every cell of the flat netlist carries its unit's path.
set_keep_hierarchy {fqv_ingest fqv_query_slot fqv_chain_scheduler fqv_perm_engine fqv_mont_lane fqv_fold fqv_compare fqv_apb_regs fqv_cdc}

# REGISTERS
# Registers pair by name with the RTL for the equivalence check and sign-off's register check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $arg(sdc)

# The instantiated clock gates stay, also where an enable is constant, and
# so do the test-mode reset selects, which a remap would give a consensus
# term of the raw reset pin.
set gates [get_cells -hierarchical {*u_icg *u_reset_mux *u_early_mux *u_pin_inverter *u_mode_inverter}]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] instantiated library cells kept"

# Synthesis applies case analysis at a pin alone and does not carry scan_mode = 0 through the kept reset
# selects, so it would time each raw reset pin through the closed test-mode side to every register of its
# domain and to the far domain's reset synchronizer, a path that cannot meet, and then relax the whole clock.
# In functional mode a reset pin reaches only its own synchronizer's first stage through an inverter, and
# the layout's timer, which does carry the case analysis, times that path.
set_false_path -from [get_ports {rst_n presetn}]

# BUILD
synthesize -effort $arg(effort) -seed $arg(seed) -stages $out/stages

# NETLIST
write_netlist -flat -paths $out/$arg(top).v
write_register_record -flat $out/registers.tsv
file copy -force $arg(sdc) $out/$arg(top).sdc

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# CELL COUNTS BY UNIT AND VT
# The lanes are counted apart from the rest of the engine.
set vt_names {L LVT R RVT SL SLVT}
set counts {}
set areas {}
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set vt macro
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
        set vt [dict get $vt_names $tag]
    } else {
        set vt other
    }
    set name [get_full_name $cell]
    if {[regexp {^u_engine[./](?:g_lane\[([0-9]+)\][./]u_lane|u_lane([0-9]+))[./]} $name -> first second]} {
        set unit u_engine.lane$first$second
    } elseif {[regexp {^(u_[a-z]+[0-9]*)[./]} $name -> head]} {
        set unit $head
    } else {
        set unit top
    }
    foreach key [list $unit,$vt all,$vt] {
        dict incr counts $key
    }
    set area [get_property $cell area]
    set kind [expr {$vt eq "macro" ? "macros" : "cells"}]
    foreach key [list $unit all $kind] {
        dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
    }
    incr total
}
set columns {LVT RVT SLVT macro other}
set units [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
set report [format "%-18s %8s %8s %8s %8s %8s %8s %12s\n" unit {*}$columns total area_um2]
foreach unit [concat [lsearch -all -inline -not $units all] all] {
    set row {}
    set sum 0
    foreach vt $columns {
        set value [expr {[dict exists $counts $unit,$vt] ? [dict get $counts $unit,$vt] : 0}]
        lappend row $value
        incr sum $value
    }
    append report [format "%-18s %8d %8d %8d %8d %8d %8d %12.1f\n" $unit {*}$row $sum [dict get $areas $unit]]
}
append report [format "standard cells %.1f um2, macros %.1f um2\n" [dict get $areas cells] [dict get $areas macros]]
set slvt [expr {[dict exists $counts all,SLVT] ? [dict get $counts all,SLVT] : 0}]
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
append report [format "SLVT share %.1f%% of %d cells (limit %s%%)\n" $share $total $arg(slvt_limit)]
append report [format "worst slack %.1f ps, total negative slack %.1f ps (ideal clocks, wires by fan-out)\n" [worst_slack] [total_negative_slack]]
set channel [open $out/cell_counts.txt w]
puts -nonewline $channel $report
close $channel
puts -nonewline $report

# The specification allows SLVT on at most 35% of the cells.
if {$share > $arg(slvt_limit)} {
    puts stderr "synth.tcl: SLVT on [format %.1f $share]% of the cells, over the limit of $arg(slvt_limit)%"
    exit 1
}
