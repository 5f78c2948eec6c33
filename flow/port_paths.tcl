# Worst port paths at one corner: reference pin, register clock arrivals, common clock point and OCV.
source $::env(FLOW_DIR)/settings.tcl
set_thread_count 4
source $::env(FLOW_DIR)/open_final.tcl

set block [ord::get_db_block]
set period 943.0
set uncertainty 28.0
set out [open $::env(OUT_FILE) w]

# REFERENCE PIN
set reference [lindex [at_mean_arrival clk] 3]
set reference_name [get_full_name $reference]

# CLOCK PATH OF A SINK
# Driver output pins from the port down to the sink, through buffers and gates.
proc clock_chain {pin_name} {
    set chain [list $pin_name]
    set slash [string last / $pin_name]
    set inst [$::block findInst [string range $pin_name 0 $slash-1]]
    set iterm [$inst findITerm [string range $pin_name $slash+1 end]]
    while 1 {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} {
            set chain [linsert $chain 0 [[lindex [$net getBTerms] 0] getName]]
            return $chain
        }
        set inst [$driver getInst]
        set chain [linsert $chain 0 "[$inst getName]/[[$driver getMTerm] getName]"]
        set iterm ""
        foreach name {CLK A} {
            set found [$inst findITerm $name]
            if {$found ne "NULL" && $found ne ""} { set iterm $found; break }
        }
        if {$iterm eq ""} { error "clock_chain: no clock input on [$inst getName]" }
    }
}

proc late {name} { get_property [get_pins $name] arrival_max_rise }
proc early {name} { get_property [get_pins $name] arrival_min_rise }
proc late_port {name} { expr {[string first / $name] < 0 ? [get_property [get_ports $name] arrival_max_rise] : [late $name]} }
proc early_port {name} { expr {[string first / $name] < 0 ? [get_property [get_ports $name] arrival_min_rise] : [early $name]} }

# Common point, shared spread and the unshared spreads of two sinks.
proc compare_clocks {first second} {
    set a [clock_chain $first]
    set b [clock_chain $second]
    set common ""
    set depth 0
    foreach x $a y $b {
        if {$x ne $y} break
        set common $x
        incr depth
    }
    set shared [expr {[late_port $common] - [early_port $common]}]
    set count_a 0
    set count_b 0
    foreach x [lrange $a $depth end] { if {[string match clk_delay_* $x]} { incr count_a } }
    foreach x [lrange $b $depth end] { if {[string match clk_delay_* $x]} { incr count_b } }
    return [list $common $shared $count_a $count_b [lrange $a $depth end-1] [lrange $b $depth end-1]]
}

puts $out "reference $reference_name late [format %.1f [late $reference_name]] early [format %.1f [early $reference_name]]"
set mean [mean_clock_arrival clk]
puts $out "mean [format %.1f $mean]"
puts $out "reference chain [clock_chain $reference_name]"

# PATHS
set rows {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set start_port [expr {[string first / $start] < 0}]
    set finish_port [expr {[string first / $finish] < 0}]
    if {$start_port == $finish_port} continue
    if {$start_port && $start in {rst_n presetn}} continue
    set clock [get_property $end endpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "clk"} continue
    if {[get_property $end startpoint_clock] eq "" || [get_name [get_property $end startpoint_clock]] ne "clk"} continue
    lappend rows [list [get_property $end slack] $start_port $start $finish \
        [get_property $end arrival] [get_property $end required] [get_full_name [get_property $end endpoint_clock_pin]]]
}
set sorted {}
set pairs {}
foreach row [lsort -real -index 0 $rows] {
    set pair [lrange $row 2 3]
    if {[dict exists $pairs $pair]} continue
    dict set pairs $pair 1
    lappend sorted $row
}
set rows $sorted


# PARTS OF ONE PATH
# slack = period - uncertainty + crpr - setup - external - data - (launch late - capture early)
proc parts {row} {
    lassign $row slack start_port start finish arrival required clock_pin
    if {$start_port} {
        set from [get_ports $start]
        set to [get_pins $finish]
    } else {
        set from [get_pins "[string range $start 0 [string last / $start]]CLK"]
        set to [get_ports $finish]
    }
    with_output_to_variable text [list report_checks -from $from -to $to -path_delay max -format full_clock_expanded -digits 3]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> reported] || abs($reported - $slack) > 0.05} {
        error "path $start $finish: the report does not show the path of slack $slack\n$text"
    }
    set crpr 0.0
    set setup 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+[0-9.]+\s+clock reconvergence pessimism} $text -> crpr
    regexp -line {^\s*(-?[0-9.]+)\s+[0-9.]+\s+library setup time} $text -> setup
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[v^]\s+)?(?:input|output) external delay} $text -> external]} {
        error "path $start $finish: no external delay in the report\n$text"
    }
    set setup [expr {-$setup}]
    set external [expr {abs($external)}]
    set reference $::reference_name
    if {$start_port} {
        set port $start
        set register $clock_pin
        set launch [late $reference]
        set capture [early $register]
        set data [expr {$arrival - $launch - $external}]
        lassign [compare_clocks $reference $register] common shared delays_reference delays_register chain_reference chain_register
    } else {
        set port $finish
        set register "[string range $start 0 [string last / $start]]CLK"
        set launch [late $register]
        set capture [early $reference]
        set data [expr {$arrival - $launch}]
        lassign [compare_clocks $register $reference] common shared delays_register delays_reference chain_register chain_reference
    }
    set skew [expr {$launch - $capture}]
    set spreads [expr {([late $reference] - [early $reference]) / 2.0 + ([late $register] - [early $register]) / 2.0}]
    set check [expr {$::period - $::uncertainty + $crpr - $setup - $external - $data - $skew - $slack}]
    if {abs($check) > 0.2} { error "path $port $register: parts sum to [format %.1f $check] ps off the slack" }
    set mid_register [expr {([late $register] + [early $register]) / 2.0}]
    set mid_reference [expr {([late $reference] + [early $reference]) / 2.0}]
    return [dict create port $port register $register slack $slack launch $launch capture $capture skew $skew \
        spreads $spreads offset [expr {$skew - $spreads}] mid_register $mid_register mid_reference $mid_reference \
        common $common shared $shared crpr $crpr data $data setup $setup external $external \
        register_late [late $register] register_early [early $register] \
        delays_reference $delays_reference delays_register $delays_register \
        chain_reference $chain_reference chain_register $chain_register]
}

foreach class {in_to_reg reg_to_out} {
    puts $out ""
    puts $out "CLASS $class"
    set seen 0
    set done {}
    foreach row $rows {
        if {($class eq "in_to_reg") != [lindex $row 1]} continue
        set p [parts $row]
        set key "[dict get $p port] [dict get $p register]"
        if {[dict exists $done $key]} continue
        dict set done $key 1
        if {[incr seen] > $::env(PATH_COUNT)} break
        dict with p {
            puts $out [format "path %-22s %-52s slack %6.1f" $port $register $slack]
            puts $out [format "  launch late %6.1f  capture early %6.1f  late-early %5.1f  (mid offset %6.1f, half spreads %5.1f)" \
                $launch $capture $skew $offset $spreads]
            puts $out [format "  register late %6.1f early %6.1f mid %6.1f (mid - mean %6.1f)  reference mid %6.1f" \
                $register_late $register_early $mid_register [expr {$mid_register - $mean}] $mid_reference]
            puts $out [format "  common %-28s shared spread %5.1f  crpr %5.1f  ocv less credit %5.1f  unshared ocv %5.1f  delay buffers %d / %d" \
                $common $shared $crpr [expr {$spreads - $crpr}] [expr {$spreads - $shared}] $delays_reference $delays_register]
            puts $out [format "  external %6.1f  data %6.1f  setup %5.1f" $external $data $setup]
            if {$seen == 1} {
                puts $out "  reference below common: $chain_reference"
                puts $out "  register below common: $chain_register"
            }
        }
    }
}

# WORST PATH OF EVERY PORT
puts $out ""
puts $out "PORTS"
set done {}
foreach row $rows {
    set port [expr {[lindex $row 1] ? [lindex $row 2] : [lindex $row 3]}]
    if {[dict exists $done $port]} continue
    dict set done $port 1
    set p [parts $row]
    dict with p {
        puts $out [format "port\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" \
            $port $register $slack $launch $capture $offset $spreads $crpr $common $shared $data $setup $external \
            [expr {$mid_register - $mean}]]
    }
}
close $out
