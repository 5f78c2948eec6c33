# The router's report lists one violation per entry. A route that leaves
# any stops the stage.
proc check_route_violations {report stage} {
    set count 0
    if {[file exists $report]} {
        set channel [open $report]
        set count [llength [regexp -all -inline {violation type:} [read $channel]]]
        close $channel
    }
    puts "$stage: $count violations left by the router"
    if {$count} {
        error "$stage: the route has $count violations, see $report"
    }
}
