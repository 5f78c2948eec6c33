source $::env(FLOW_DIR)/settings.tcl
set_thread_count 4

# NAMES
set hold_pattern {^hold[0-9]+$}
set sram_classes {{write data} wd_in* address addr_in* {chip enable} ce_in {write enable} we_in}

source [file join [file dirname [info script]] session.tcl]

proc ps {value} {
    return [format %.3f $value]
}

# The timer takes an instance name with its brackets escaped, as the
# database keeps it, and a bus pin's index bare.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# One pin of the timer by its plain names; a port where the instance is PIN.
proc timer_pin {inst pin} {
    if {$inst eq "PIN"} {
        set found [get_ports -quiet $pin]
    } else {
        set found [get_pins -quiet "[escaped $inst]/$pin"]
    }
    if {[llength $found] != 1} {
        error "the timer has no single pin [expr {$inst eq {PIN} ? $pin : "$inst/$pin"}]"
    }
    return $found
}

# THE PATH REPORT
# Each line of the launch block up to the data arrival, and each line of
# the capture block, as {pin time delta}; the clock edges, the
# reconvergence credit and the hold time as numbers.
proc read_report {text} {
    set edges {}
    set blocks {{} {}}
    set block 0
    set crpr 0.0
    set library {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delta time]} {
            lappend edges $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delta time]} {
            set crpr $delta
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> delta time]} {
            set library $delta
        } elseif {[regexp {^\s*(-?[0-9.]+)?\s+(-?[0-9.]+)\s+data arrival time} $line]} {
            set block 1
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> delta time pin]} {
            lset blocks $block [concat [lindex $blocks $block] [list [list [plain $pin] $time $delta]]]
        }
    }
    return [list $edges $blocks $crpr $library]
}

# HOLD PATH THROUGH A BUFFER
# The worst hold path through the last hold buffer of a chain into one of
# its sinks. The clock arrivals are the launch clock at the start
# register's clock pin and the capture clock at the end's, each from its
# edge; the hold cells' delays are the cell arcs of every hold buffer on
# the path.
proc hold_path {buffer inst pin} {
    global hold_pattern
    set through [timer_pin $buffer Y]
    set sink [timer_pin $inst $pin]
    set ends [find_timing_paths -path_delay min -through $through -to $sink -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    with_output_to_variable text [list sta::report_path_end $end]
    lassign [read_report $text] edges blocks crpr library
    if {[llength $edges] != 2} {
        error "the hold report into [get_full_name $sink] has [llength $edges] clock edges, two wanted"
    }
    set start_name [plain [get_full_name $start]]
    set launch_block [lindex $blocks 0]
    set start_at -1
    for {set index 0} {$index < [llength $launch_block]} {incr index} {
        if {[lindex $launch_block $index 0] eq $start_name} {
            set start_at $index
            break
        }
    }
    if {$start_at < 0} {
        error "the hold report into [get_full_name $sink] has no line for its startpoint $start_name"
    }
    # The launch clock is the start register's clock pin, or for a port
    # the external delay's line, which stands at the reference clock's
    # arrival plus the input delay.
    set launch_clock -
    set launch_register PIN
    if {![sta::Pin_is_top_level_port $start]} {
        set launch_register [plain [get_full_name [get_cells -of_objects $start]]]
    }
    if {$start_at > 0} {
        set launch_clock [ps [expr {[lindex $launch_block $start_at-1 1] - [lindex $edges 0]}]]
    }
    if {![dict exists $::examples [expr {$launch_register eq "PIN"}]]} {
        dict set ::examples [expr {$launch_register eq "PIN"}] $text
    }
    set capture_clock -
    set capture_block [lindex $blocks 1]
    if {[llength $capture_block]} {
        set capture_clock [ps [expr {[lindex $capture_block end 1] - [lindex $edges 1]}]]
    }

    # The last clock pin that both clock paths pass, with its early
    # arrival on the launch side and its late one on the capture side.
    set common -
    set shared_early -
    set shared_late -
    if {$launch_register ne "PIN" && $start_at > 0 && [llength $capture_block]} {
        set capture_times {}
        foreach entry $capture_block {
            dict set capture_times [lindex $entry 0] [lindex $entry 1]
        }
        for {set index [expr {$start_at - 1}]} {$index >= 0} {incr index -1} {
            set name [lindex $launch_block $index 0]
            if {[dict exists $capture_times $name]} {
                set common $name
                set shared_early [ps [expr {[lindex $launch_block $index 1] - [lindex $edges 0]}]]
                set shared_late [ps [expr {[dict get $capture_times $name] - [lindex $edges 1]}]]
                break
            }
        }
    }
    set hold_delay 0.0
    set hold_cells 0
    foreach entry [lrange $launch_block $start_at end] {
        lassign $entry name time delta
        if {[string match */Y $name] && [regexp $hold_pattern [file dirname $name]]} {
            set hold_delay [expr {$hold_delay + $delta}]
            incr hold_cells
        }
    }
    set arrival [lindex $launch_block end 1]
    return [list [ps $slack] $launch_register $launch_clock $capture_clock [ps [expr {abs($crpr)}]] \
        [expr {$library eq {} ? "-" : [ps $library]}] [ps [expr {$arrival - [lindex $edges 0]}]] [ps $hold_delay] $hold_cells \
        $common $shared_early $shared_late]
}

if {[catch {
    set label [setting CELL_STUDY_LABEL]
    set folder [setting CELL_STUDY_DIR]
    foreach name {STUDY_DEF STUDY_SPEF TECH_LEF SDC_FILE RC_TCL CELL_STUDY_ENDPOINTS} {
        readable [setting $name]
    }
    foreach name {CELL_LEFS MACRO_LEFS LIB_FILES} {
        foreach path [setting $name] {
            readable $path
        }
    }
    file mkdir $folder

    # ENDPOINTS
    # The chains' sinks as the layout's study wrote them: the last hold
    # buffer ahead of the sink, and the sink's cell and pin.
    set endpoints {}
    set channel [open [setting CELL_STUDY_ENDPOINTS]]
    set header {}
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string match "#*" $line]} continue
        set fields [split $line \t]
        if {![llength $header]} {
            set header $fields
            foreach column {buffer instance pin} {
                if {$column ni $header} {
                    error "[setting CELL_STUDY_ENDPOINTS] has no column $column"
                }
            }
            continue
        }
        if {[llength $fields] != [llength $header]} {
            error "line $number of [setting CELL_STUDY_ENDPOINTS] has [llength $fields] fields"
        }
        set row [dict create {*}[concat {*}[lmap column $header value $fields {list $column $value}]]]
        dict set endpoints [list [dict get $row buffer] [dict get $row instance] [dict get $row pin]] 1
    }
    close $channel
    if {![dict size $endpoints]} {
        error "no endpoint in [setting CELL_STUDY_ENDPOINTS]"
    }

    # READ
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
        read_lef $lef
    }
    foreach lib [setting LIB_FILES] {
        read_liberty $lib
    }
    read_def [setting STUDY_DEF]
    set block [ord::get_db_block]

    # The port budgets sit at the mean clock arrival, so the parasitics
    # are read ahead of the constraints as sign-off reads them.
    read_spef [setting STUDY_SPEF]
    set ::clock_tree_built 1
    source $::env(FLOW_DIR)/timing.tcl

    # The timer passes no rising edge through a clock gate whose test
    # enable is held at 1, so in shift mode scan_en is left free, as the
    # clock-tree check leaves it. Held, it would drop every path from or
    # to a gated register.
    if {[setting CELL_STUDY_MODE] eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        puts "cell study $label: scan_en is left free, so the gated registers keep their clock"
    }
    read_spef [setting STUDY_SPEF]
    puts "cell study $label: constraints and parasitics read, [dict size $endpoints] endpoints"

    # HOLD PATHS
    sta::set_report_path_format full_clock_expanded
    sta::set_report_path_digits 3
    set out [open $folder/hold_paths_$label.tsv.new w]
    puts $out "# flow/cell_study.tcl, worst hold path through each chain's last hold buffer into each sink,\
        $label, [file tail [setting STUDY_DEF]] with [file tail [setting STUDY_SPEF]]; ps"
    puts $out [join {buffer sink slack startpoint launch_clock capture_clock crpr library_hold data_arrival \
        hold_delay hold_cells common_pin shared_early shared_late} \t]
    set missing 0
    set done 0
    set ::examples {}
    set started [clock seconds]
    dict for {key flag} $endpoints {
        lassign $key buffer inst pin
        set sink [expr {$inst eq "PIN" ? $pin : "$inst/$pin"}]
        set found [hold_path $buffer $inst $pin]
        if {![llength $found]} {
            incr missing
            puts $out [join [list $buffer $sink - - - - - - - - - - - -] \t]
            continue
        }
        puts $out [join [concat [list $buffer $sink] $found] \t]
        if {[incr done] == 1 || $done % 500 == 0} {
            puts "cell study $label: $done hold paths after [expr {[clock seconds] - $started}] s"
        }
    }
    close $out
    file rename -force $folder/hold_paths_$label.tsv.new $folder/hold_paths_$label.tsv
    set out [open $folder/hold_examples_$label.txt w]
    puts $out "# flow/cell_study.tcl, the first hold path of the study from a port and from a register, $label"
    dict for {port text} $::examples {
        puts $out "FIRST HOLD PATH FROM A [expr {$port ? {PORT} : {REGISTER}}], $label"
        puts $out $text
    }
    close $out
    puts "cell study $label: [dict size $endpoints] hold paths in [expr {[clock seconds] - $started}] s, $missing with no path"

    # SRAM CLOCKS
    # Each macro's clock pin against the clock pins of the registers that
    # launch into each class of its inputs.
    set out [open $folder/sram_clocks_$label.tsv.new w]
    puts $out "# flow/cell_study.tcl, clock arrivals at each macro and at the registers that launch into its inputs,\
        $label, late and early rising arrivals in ps"
    puts $out [join {macro pin_class clock_late clock_early registers register register_late register_early} \t]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [plain [$inst getName]]
        set clock_pin [timer_pin $macro clk]
        set macro_late [get_property $clock_pin arrival_max_rise]
        set macro_early [get_property $clock_pin arrival_min_rise]
        foreach {pin_class pattern} $sram_classes {
            set pins [get_pins -quiet [escaped $macro]/$pattern]
            if {![llength $pins]} {
                error "$macro has no $pattern pin"
            }
            set registers [lsort -unique [lmap cell [get_fanin -to $pins -startpoints_only -only_cells] {
                if {[get_property $cell is_macro]} continue
                get_full_name $cell
            }]]
            if {![llength $registers]} {
                error "no register launches into $macro/$pattern"
            }
            foreach register $registers {
                set register_pin [get_pins -quiet [escaped [plain $register]]/CLK]
                if {[llength $register_pin] != 1} {
                    continue
                }
                puts $out [join [list $macro $pin_class [ps $macro_late] [ps $macro_early] [llength $registers] \
                    [plain $register] [ps [get_property $register_pin arrival_max_rise]] \
                    [ps [get_property $register_pin arrival_min_rise]]] \t]
            }
        }
    }
    close $out
    file rename -force $folder/sram_clocks_$label.tsv.new $folder/sram_clocks_$label.tsv
} message]} {
    puts "cell study FAIL [expr {[info exists label] ? $label : {}}]: $message"
    exit 1
}
puts "cell study $label: hold_paths_$label.tsv, sram_clocks_$label.tsv in $folder"
exit 0
