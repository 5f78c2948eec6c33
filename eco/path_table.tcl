# Every path through a changed net, at SS for setup and at FF for hold, with its endpoint. The base
# has no new nets, and a net that it lacks gets a row marked absent.
set nets {}
set table [open $path_table w]
puts $table "net\tsetup_ss_ps\thold_ff_ps\tsetup_endpoint\thold_endpoint"
set channel [open $path_nets]
gets $channel header
while {[gets $channel line] >= 0} {
    set name [lindex [split $line \t] 0]
    if {[string match spare_*_low $name]} {
        continue
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $table "$name\tabsent\tabsent\t-\t-"
        continue
    }
    lappend nets $net
    set row [list $name]
    set ends {}
    foreach {delay corner} {max ss min ff} {
        set path [lindex [find_timing_paths -through $net -path_delay $delay -corner $corner] 0]
        if {$path eq ""} {
            lappend row -
            lappend ends -
        } else {
            lappend row [format %.1f [sta::time_sta_ui [$path slack]]]
            lappend ends [get_full_name [[$path endpoint] pin]]
        }
    }
    puts $table [join [concat $row $ends] \t]
}
close $channel
close $table

report_checks -through $nets -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $path_reports/setup.rpt
report_checks -through $nets -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $path_reports/hold.rpt
