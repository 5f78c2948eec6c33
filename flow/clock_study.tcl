source $::env(FLOW_DIR)/settings.tcl
set_thread_count 4

# NAMES
# The tree is read by these patterns alone, so a tree that names its cells
# otherwise needs only this section changed.
set clock_port clk
set root_pattern clk_trunk_root
set trunk_pattern clk_trunk_*
set tap_pattern clk_tap_*
set branch_pattern clk_gate_branch_*
set delay_pattern clk_delay_*
set sram_buffer_pattern clk_sram_*
set far_pattern clkbuf_far_*
set tree_pattern clkbuf_*
set hold_pattern hold*
set gate_masters ICG*
set buffer_masters {BUF* INV*}
set gate_input CLK
set gate_output GCLK
set log_prefix "cts: "

# STUDY
set match_tolerance 0.01                ;# ps between the study and the timer's report

source [file join [file dirname [info script]] session.tcl]

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc um {dbu_value} {
    return [expr {double($dbu_value) / $::dbu}]
}

# Cells by their part in the tree; the first pattern that fits wins.
proc kind_of {name} {
    global root_pattern trunk_pattern tap_pattern branch_pattern delay_pattern sram_buffer_pattern \
        far_pattern tree_pattern hold_pattern
    set name [plain $name]
    foreach {kind pattern} [list root $root_pattern tap $tap_pattern branch $branch_pattern \
            trunk $trunk_pattern delay $delay_pattern sram_buffer $sram_buffer_pattern far $far_pattern \
            tree $tree_pattern hold $hold_pattern] {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    return other
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Late and early arrival of a rising clock edge at a pin; an error where
# none arrives.
proc late {pin} {
    return [arrival $pin arrival_max_rise]
}

proc early {pin} {
    return [arrival $pin arrival_min_rise]
}

proc arrival {pin property} {
    set value [finite [get_property $pin $property]]
    if {$value eq {}} {
        error "no rising clock edge reaches [get_full_name $pin]"
    }
    return $value
}

# A timer figure, or empty where no path gives one
proc finite {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return {}
    }
    return $value
}

proc ps {value} {
    return [expr {$value eq {} ? "-" : [format %.1f $value]}]
}

# The database keeps the escapes of a name, which the timer's pattern takes.
proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "the timer has no single pin [plain $name]"
    }
    return $pin
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The derates on every cell and net, late and early, as the constraints set
# them. The OCV estimate takes them from here.
proc sdc_derates {path} {
    set channel [open [readable $path]]
    set found {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind value]} {
            dict set found $side $kind $value
        }
    }
    close $channel
    foreach side {late early} {
        foreach kind {cell net} {
            if {![dict exists $found $side $kind]} {
                error "$path sets no $side derate on every ${kind}"
            }
        }
        if {[dict get $found $side cell] != [dict get $found $side net]} {
            error "$path derates cells and nets apart ($side), which the OCV estimate does not split"
        }
    }
    return [list [dict get $found late cell] [dict get $found early cell]]
}

# Instance names of a DEF's COMPONENTS section that match a pattern.
proc def_instances {path pattern} {
    set channel [open [readable $path]]
    set names {}
    set inside 0
    set found_section 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^COMPONENTS [0-9]+ ;} $line]} {
                set inside 1
                set found_section 1
            }
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master] && [string match $pattern [plain $name]]} {
            dict set names [plain $name] $master
        }
    }
    close $channel
    if {!$found_section} {
        error "no COMPONENTS section in $path"
    }
    return $names
}

# BALANCING IN THE STAGE LOG
# The clock-tree stage prints the three latest heads before each balancing
# pass, from placement estimates at SS. A line that starts like one of
# these and does not parse stops the study.
proc read_balancing {path} {
    global log_prefix
    set rounds {}
    set round 0
    set late_heads {}
    set lifts {}
    set leaves {}
    set channel [open [readable $path]]
    set number 0
    set patterns {
        {late head } {^late head (\S+) at (-?[0-9.]+) ps$}
        {balance pass } {^balance pass ([0-9]+), target (-?[0-9.]+) ps, ([0-9]+) heads delayed$}
        {one delay buffer } {^one delay buffer is (-?[0-9.]+) ps$}
        {leaves against } {^leaves against (-?[0-9.]+) ps, ([0-9]+) moved up, ([0-9]+) delayed$}
    }
    while {[gets $channel line] >= 0} {
        incr number
        if {![string match "$log_prefix*" $line]} continue
        set text [string range $line [string length $log_prefix] end]
        set kind {}
        foreach {start pattern} $patterns {
            if {[string match "$start*" $text]} {
                set kind $start
                if {![regexp $pattern $text -> a b c]} {
                    close $channel
                    error "unparsed line $number of $path: $line"
                }
                break
            }
        }
        if {$kind eq {} && [string match "* moves up to *" $text]} {
            if {![regexp {^(\S+) at (-?[0-9.]+) ps, (-?[0-9.]+) ps after the next head, moves up to (\S+)$} \
                    $text -> a b c d]} {
                close $channel
                error "unparsed line $number of $path: $line"
            }
            lappend lifts [list [plain $a] $b $c $d]
            continue
        }
        switch -- $kind {
            {late head } {
                lappend late_heads [list [plain $a] $b]
            }
            {balance pass } {
                if {$a == 1} {
                    incr round
                }
                if {!$round} {
                    close $channel
                    error "line $number of $path: balance pass $a before any pass 1"
                }
                lappend rounds [list $round $a $b $c {} $late_heads]
                set late_heads {}
            }
            {one delay buffer } {
                if {![llength $rounds]} {
                    close $channel
                    error "line $number of $path: a delay buffer step before any balancing pass"
                }
                lset rounds end 4 $a
            }
            {leaves against } {
                lappend leaves [list $a $b $c]
            }
        }
    }
    close $channel
    if {![llength $rounds]} {
        error "no balancing pass in $path"
    }
    if {[llength $late_heads]} {
        error "[llength $late_heads] late head lines after the last balancing pass in $path"
    }
    return [list $rounds $lifts $leaves]
}

# THE TREE BELOW THE PORT
# Walk from the port through buffers, inverters and clock gates. A pin that
# the timer calls a register or macro clock pin is a sink, and any other
# load is listed as a stray.
proc walk_tree {clock_net sink_iterms} {
    global cells sinks strays gate_masters buffer_masters gate_input gate_output
    set cells {}
    set sinks {}
    set strays {}
    set queue [list [list $clock_net {} 0]]
    for {set at 0} {$at < [llength $queue]} {incr at} {
        lassign [lindex $queue $at] net parent depth
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [plain [$inst getName]]
            set master [[$inst getMaster] getName]
            if {[dict exists $sink_iterms $iterm]} {
                lappend sinks [list $iterm $parent]
                continue
            }
            set output NULL
            if {[matches_any $master $buffer_masters]} {
                set output [output_iterm $inst]
            } elseif {[string match $gate_masters $master] && [[$iterm getMTerm] getName] eq $gate_input} {
                set output [$inst findITerm $gate_output]
            }
            if {$output eq "NULL"} {
                lappend strays "$name/[[$iterm getMTerm] getName] ($master)"
                continue
            }
            if {[dict exists $cells $name]} {
                error "$name is reached twice from $::clock_port"
            }
            dict set cells $name [dict create inst $inst parent $parent depth [expr {$depth + 1}] \
                input $iterm input_net $net master $master kind [kind_of $name] gate [string match $gate_masters $master]]
            set next [$output getNet]
            if {$next eq "NULL"} {
                error "$name on the clock tree drives no net"
            }
            lappend queue [list $next $name [expr {$depth + 1}]]
        }
    }
}

# Whether a clock gate drives a macro's clock pin
proc feeds_macro {inst} {
    set net [[$inst findITerm $::gate_output] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc head_of {name} {
    global cells heads head_memo
    set path {}
    while {$name ne {} && ![dict exists $heads $name]} {
        if {[dict exists $head_memo $name]} {
            set name [dict get $head_memo $name]
            break
        }
        lappend path $name
        set name [dict get $cells $name parent]
    }
    foreach step $path {
        dict set head_memo $step $name
    }
    return $name
}

# The first cell above one that is not a delay buffer
proc feeder {name} {
    global cells
    set parent [dict get $cells $name parent]
    while {$parent ne {} && [dict get $cells $parent kind] eq "delay"} {
        set parent [dict get $cells $parent parent]
    }
    return $parent
}

proc net_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [plain [[$driver getInst] getName]]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    error "net [plain [$net getName]] on the clock tree has no driver"
}

proc hpwl {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# WORST PATHS AND THEIR COMMON POINT
# For setup the launch clock is late and the capture clock early, for hold
# the reverse. Every figure is checked against the timer's own report of
# the same path end.
proc report_numbers {text} {
    set edges {}
    set blocks {{} {}}
    set block 0
    set crpr {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delta time]} {
            lappend edges $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delta time]} {
            set crpr $delta
        } elseif {[regexp {^\s*(-?[0-9.]+)?\s+(-?[0-9.]+)\s+data arrival time} $line]} {
            set block 1
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> delta time pin]} {
            lset blocks $block [concat [lindex $blocks $block] [list $pin $time]]
        }
    }
    return [list $edges $blocks $crpr]
}

proc clock_pins_to_port {pins} {
    set ordered [lreverse $pins]
    if {![llength $ordered] || [get_full_name [lindex $ordered 0]] ne $::clock_port \
            || ![sta::Pin_is_top_level_port [lindex $ordered 0]]} {
        return {}
    }
    return $ordered
}

# The timer drops its path ends once a pin's arrival is asked for, so
# everything that needs a path end is taken first and the arrivals after.
proc path_ends {delay wanted} {
    global clock_port
    sta::set_report_path_format full_clock_expanded
    sta::set_report_path_digits 3
    set asked [expr {4 * $wanted}]
    while 1 {
        set ends [find_timing_paths -path_delay $delay -group_path_count $asked -endpoint_path_count 1 -sort_by_slack]
        set taken {}
        set skipped {}
        foreach end $ends {
            if {[llength $taken] == $wanted} break
            set start [get_property $end startpoint]
            set finish [get_property $end endpoint]
            set start_clock [get_property $end startpoint_clock]
            set finish_clock [get_property $end endpoint_clock]
            if {$start_clock eq "" || $finish_clock eq "" || [get_name $start_clock] ne $clock_port \
                    || [get_name $finish_clock] ne $clock_port} {
                dict incr skipped "launch or capture on another clock"
                continue
            }
            if {[sta::Pin_is_top_level_port $start] || [sta::Pin_is_top_level_port $finish]} {
                dict incr skipped "a port at either end"
                continue
            }
            set data [[$end path] pins]
            set index [lsearch -exact [lmap pin $data {get_full_name $pin}] [get_full_name $start]]
            if {$index < 0} {
                error "startpoint [get_full_name $start] is not on its own path"
            }
            set launch [clock_pins_to_port [lrange $data [expr {$index + 1}] end]]
            set capture [clock_pins_to_port [[$end target_clk_path] pins]]
            if {![llength $launch] || ![llength $capture]} {
                error "no clock path from $clock_port for [get_full_name $start] to [get_full_name $finish]"
            }
            with_output_to_variable text [list sta::report_path_end $end]
            lappend taken [list [get_property $end slack] [get_full_name $finish] $launch $capture $text]
        }
        if {[llength $taken] == $wanted || [llength $ends] < $asked} break
        set asked [expr {2 * $asked}]
    }
    if {[llength $taken] < $wanted} {
        error "only [llength $taken] $delay paths between $clock_port registers found, $wanted wanted"
    }
    return [list $taken $skipped]
}

proc study_paths {delay wanted} {
    global match_tolerance late_derate early_derate cells clock_port
    lassign [path_ends $delay $wanted] taken skipped
    set rows {}
    foreach entry $taken {
        lassign $entry slack finish launch capture text
        set common 0
        while {$common + 1 < min([llength $launch], [llength $capture]) && \
                [get_full_name [lindex $launch $common+1]] eq [get_full_name [lindex $capture $common+1]]} {
            incr common
        }
        set common_pin [lindex $launch $common]
        set launch_pin [lindex $launch end]
        set capture_pin [lindex $capture end]
        if {[sta::Pin_is_top_level_port $common_pin]} {
            set common_cell $clock_port
            set level 0
        } else {
            set common_cell [plain [get_full_name [get_cells -of_objects $common_pin]]]
            if {![dict exists $cells $common_cell]} {
                error "common point $common_cell is not on the tree below $clock_port"
            }
            set level [dict get $cells $common_cell depth]
        }

        # Shared and unshared delays
        set common_late [late $common_pin]
        set common_early [early $common_pin]
        set launch_late [expr {[late $launch_pin] - $common_late}]
        set launch_early [expr {[early $launch_pin] - $common_early}]
        set capture_late [expr {[late $capture_pin] - $common_late}]
        set capture_early [expr {[early $capture_pin] - $common_early}]
        if {$delay eq "max"} {
            set launch_arrival [late $launch_pin]
            set capture_arrival [early $capture_pin]
            set launch_part $launch_late
            set capture_part $capture_early
            set ocv [expr {$launch_late * (1 - 1 / $late_derate) + $capture_early * (1 / $early_derate - 1)}]
            set range [expr {$capture_late * $early_derate / $late_derate - $capture_early}]
        } else {
            set launch_arrival [early $launch_pin]
            set capture_arrival [late $capture_pin]
            set launch_part $launch_early
            set capture_part $capture_late
            set ocv [expr {$launch_early * (1 / $early_derate - 1) + $capture_late * (1 - 1 / $late_derate)}]
            set range [expr {$launch_late * $early_derate / $late_derate - $launch_early}]
        }
        set crpr [expr {$common_late - $common_early}]

        # Against the timer's report
        lassign [report_numbers $text] edges blocks timer_crpr
        if {[llength $edges] != 2 || $timer_crpr eq {}} {
            error "the timer's report of the path to $finish has no two clock edges or no reconvergence line"
        }
        foreach {side pin time edge} [list launch $launch_pin $launch_arrival [lindex $edges 0] \
                capture $capture_pin $capture_arrival [lindex $edges 1]] {
            set block [lindex $blocks [expr {$side eq "capture"}]]
            set name [get_full_name $pin]
            if {![dict exists $block $name]} {
                error "the timer's report of the path to $finish has no $side clock pin $name"
            }
            set reported [expr {[dict get $block $name] - $edge}]
            if {abs($reported - $time) > $match_tolerance} {
                error [format "%s clock at %s: %.3f ps here, %.3f ps in the timer's report" $side $name $time $reported]
            }
        }
        if {abs(abs($timer_crpr) - $crpr) > $match_tolerance} {
            error [format "path to %s: reconvergence credit %.3f ps at %s, the timer gives %.3f ps" \
                $finish $crpr $common_cell $timer_crpr]
        }
        lappend rows [dict create slack $slack level $level common $common_cell \
            kind [expr {$level == 0 ? "port" : [dict get $cells $common_cell kind]}] \
            shared_late $common_late shared_early $common_early launch $launch_part capture $capture_part \
            crpr $crpr ocv $ocv range $range \
            start [plain [get_full_name [get_cells -of_objects $launch_pin]]] \
            finish [plain [get_full_name [get_cells -of_objects $capture_pin]]]]
    }
    return [list $rows $skipped]
}

proc write_paths {path delay corner rows skipped} {
    global late_derate early_derate written
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set out [open $path.new w]
    puts $out "WORST $check PATHS AT $corner, func, [llength $rows] endpoints, one path each, [file tail $::env(STUDY_DEF)]"
    puts $out ""
    puts $out "Only paths that launch and capture on $::clock_port registers or macros are taken."
    if {[dict size $skipped]} {
        puts $out "Passed over on the way to these [llength $rows] endpoints, in slack order:"
        dict for {reason count} $skipped {
            puts $out "  $count with $reason"
        }
    } else {
        puts $out "None was passed over."
    }
    puts $out ""
    if {$delay eq "max"} {
        puts $out [format "OCV on the unshared parts is D_launch x (1 - 1/%.2f) + D_capture x (1/%.2f - 1)," \
            $late_derate $early_derate]
        puts $out "with D_launch the late and D_capture the early derated delay from the common point to each clock pin."
    } else {
        puts $out [format "OCV on the unshared parts is D_launch x (1/%.2f - 1) + D_capture x (1 - 1/%.2f)," \
            $early_derate $late_derate]
        puts $out "with D_launch the early and D_capture the late derated delay from the common point to each clock pin."
    }
    puts $out "The reconvergence credit is the late less the early arrival at the common point."
    puts $out "Range is how much sooner the early-timed clock's unshared part is than the derates alone make it."
    puts $out "It comes from the Liberty files' ranges of pin capacitance, whose low end early delays take. It"
    puts $out "costs slack as OCV does, and it is not counted in the OCV column."
    puts $out ""

    # Summary
    set slacks [lmap row $rows {dict get $row slack}]
    set ocvs [lmap row $rows {dict get $row ocv}]
    set credits [lmap row $rows {dict get $row crpr}]
    set worst_ocv [lindex [lsort -real -decreasing -index 1 [lmap row $rows {list [dict get $row finish] [dict get $row ocv]}]] 0]
    set shallow [llength [lmap row $rows {if {[dict get $row level] > 2} continue; set row}]]
    puts $out "SUMMARY"
    puts $out [format "slack %.1f to %.1f ps" [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks]]
    puts $out [format "OCV on the unshared parts: mean %.1f ps, max %.1f ps (%s)" [mean $ocvs] \
        [lindex $worst_ocv 1] [lindex $worst_ocv 0]]
    puts $out [format "reconvergence credit: mean %.1f ps, min %.1f ps, max %.1f ps" [mean $credits] \
        [tcl::mathfunc::min {*}$credits] [tcl::mathfunc::max {*}$credits]]
    puts $out [format "unshared launch clock: mean %.1f ps; unshared capture clock: mean %.1f ps" \
        [mean [lmap row $rows {dict get $row launch}]] [mean [lmap row $rows {dict get $row capture}]]]
    puts $out [format "range on the early-timed unshared part: mean %.1f ps, max %.1f ps" \
        [mean [lmap row $rows {dict get $row range}]] [tcl::mathfunc::max {*}[lmap row $rows {dict get $row range}]]]
    puts $out "paths whose clocks share only the root and the trunk's first buffer (level 2 or less): $shallow of [llength $rows]"
    puts $out ""
    puts $out "COMMON POINTS"
    puts $out [format "%5s  %-46s %-11s %5s %9s %9s" level "common cell" kind paths "mean OCV" "mean CRPR"]
    set groups {}
    foreach row $rows {
        dict lappend groups [list [dict get $row level] [dict get $row common] [dict get $row kind]] $row
    }
    foreach key [lsort -integer -index 0 [lsort -index 1 [dict keys $groups]]] {
        set group [dict get $groups $key]
        puts $out [format "%5d  %-46s %-11s %5d %9.1f %9.1f" {*}$key [llength $group] \
            [mean [lmap row $group {dict get $row ocv}]] [mean [lmap row $group {dict get $row crpr}]]]
    }
    puts $out ""
    puts $out "PATHS (ps; levels count cells from $::clock_port to the common point, the port being 0)"
    puts $out [format "%4s %7s %5s  %-46s %8s %8s %8s %8s %6s %6s %6s  %s" rank slack level "common cell" \
        "to late" "to early" launch capture CRPR OCV range "launch register -> capture register"]
    set rank 0
    foreach row $rows {
        incr rank
        puts $out [format "%4d %7.1f %5d  %-46s %8.1f %8.1f %8.1f %8.1f %6.1f %6.1f %6.1f  %s -> %s" $rank \
            [dict get $row slack] [dict get $row level] [dict get $row common] [dict get $row shared_late] \
            [dict get $row shared_early] [dict get $row launch] [dict get $row capture] [dict get $row crpr] \
            [dict get $row ocv] [dict get $row range] [dict get $row start] [dict get $row finish]]
    }
    close $out
    lappend written $path
}

if {[catch {
    set corner [setting STUDY_CORNER]
    set folder [setting STUDY_DIR]
    set path_count [setting STUDY_PATHS]
    set slack_window [setting STUDY_SLACK_WINDOW]
    set written {}
    foreach name {STUDY_DEF STUDY_SPEF TECH_LEF SDC_FILE RC_TCL} {
        readable [setting $name]
    }
    foreach name {CELL_LEFS MACRO_LEFS LIB_FILES} {
        foreach path [setting $name] {
            readable $path
        }
    }
    file mkdir $folder
    lassign [sdc_derates [setting SDC_FILE]] late_derate early_derate

    # Stage log and stage DEFs, which need no timing
    if {$corner eq "SS"} {
        lassign [read_balancing [setting STUDY_CTS_LOG]] rounds lifts leaves
        set stage_holds {}
        if {[info exists ::env(STUDY_STAGE_DEFS)]} {
            foreach entry $::env(STUDY_STAGE_DEFS) {
                if {![regexp {^([^=]+)=(.+)$} $entry -> stage path]} {
                    error "STUDY_STAGE_DEFS entry $entry is not stage=path"
                }
                dict set stage_holds $stage [def_instances $path $hold_pattern]
                puts "clock study: [dict size [dict get $stage_holds $stage]] hold buffers in $path"
            }
        }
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
    set dbu [$block getDbUnitsPerMicron]

    # The tree must stand before the long reads.
    set bterm [$block findBTerm $clock_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $clock_port"
    }
    set clock_net [$bterm getNet]
    set roots [lmap inst [$block getInsts] {
        if {![string match $root_pattern [plain [$inst getName]]]} continue
        set inst
    }]
    if {[llength $roots] != 1} {
        error "[llength $roots] cells match the trunk root pattern $root_pattern, one wanted"
    }
    set sink_iterms {}
    foreach pin [all_registers -clock_pins] {
        dict set sink_iterms [sta::sta_to_db_pin $pin] $pin
    }
    walk_tree $clock_net $sink_iterms
    if {![dict exists $cells [plain [[lindex $roots 0] getName]]]} {
        error "[plain [[lindex $roots 0] getName]] is not on the tree below $clock_port"
    }
    set kinds {}
    dict for {name cell} $cells {
        set kind [dict get $cell kind]
        if {[dict get $cell gate]} {
            set kind [expr {[feeds_macro [dict get $cell inst]] ? "sram_gate" : "gate"}]
            dict set cells $name kind $kind
        }
        dict lappend kinds $kind $name
    }
    set gate_cells [concat [expr {[dict exists $kinds gate] ? [dict get $kinds gate] : {}}] \
        [expr {[dict exists $kinds sram_gate] ? [dict get $kinds sram_gate] : {}}]]
    if {![dict exists $kinds tap]} {
        error "no cell on the tree matches the tap pattern $tap_pattern"
    }
    puts "clock study: [dict size $cells] cells and [llength $sinks] sinks below $clock_port,\
        [llength $strays] other loads"

    # TIMING
    read_spef [setting STUDY_SPEF]
    set ::clock_tree_built 1
    source $::env(FLOW_DIR)/timing.tcl
    read_spef [setting STUDY_SPEF]
    puts "clock study: constraints and parasitics read"
    set clock_sinks [llength [all_registers -clock $clock_port -clock_pins]]
    if {$clock_sinks != [llength $sinks]} {
        error "the walk reaches [llength $sinks] sinks, and the timer clocks $clock_sinks register clock pins by $clock_port"
    }

    # HEADS
    # Taps, clock gates of registers and SRAM buffers head the local trees.
    # Delay buffers and SRAM gates are not heads: a sink counts under the
    # nearest head above it. Gates, gate branches, SRAM buffers, delay and
    # far buffers may be absent from a tree, and count zero then.
    if {$corner eq "SS"} {
        set heads {}
        foreach kind {tap gate sram_buffer} {
            foreach name [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {}}] {
                dict set heads $name $kind
            }
        }
        set head_memo {}
        set head_sinks {}
        set headless {}
        foreach entry $sinks {
            lassign $entry iterm parent
            set head [expr {$parent eq {} ? {} : [head_of $parent]}]
            set time [late [dict get $sink_iterms $iterm]]
            if {$head eq {}} {
                lappend headless $time
            } else {
                dict lappend head_sinks $head $time
            }
        }
        set head_rows {}
        dict for {name kind} $heads {
            set cell [dict get $cells $name]
            set delays 0
            set top $name
            while {[set parent [dict get $cells $top parent]] ne {} && [dict get $cells $parent kind] eq "delay"} {
                incr delays
                set top $parent
            }
            set hang [dict get $cells $top input_net]
            set driver [net_driver $hang]
            set driver_kind [expr {[dict exists $cells $driver] ? [dict get $cells $driver kind] : "port"}]
            set driver_level [expr {[dict exists $cells $driver] ? [dict get $cells $driver depth] : 0}]
            set times [expr {[dict exists $head_sinks $name] ? [dict get $head_sinks $name] : {}}]
            if {![llength $times]} {
                error "head $name has no sink"
            }
            lassign [centre [dict get $cell inst]] x y
            lappend head_rows [list $name $kind [dict get $cell depth] $delays [llength $times] $x $y \
                [plain [$hang getName]] $driver $driver_kind $driver_level \
                [late [sta_pin [dict get $cell input]]] [tcl::mathfunc::min {*}$times] [mean $times] \
                [tcl::mathfunc::max {*}$times]]
        }
        set head_rows [lsort -real -decreasing -index 13 $head_rows]

        set out [open $folder/tree_$corner.txt.new w]
        puts $out "CLOCK TREE HEADS AT $corner, func, [file tail [setting STUDY_DEF]] with [file tail [setting STUDY_SPEF]]"
        puts $out ""
        puts $out "Levels count the cells from $clock_port to the head, the head included. Delays count the delay"
        puts $out "buffers right above it. The head hangs on the net at the top of those, and its driver's level"
        puts $out [format "follows the driver. Arrivals are late (%+.0f%% derate) rising arrivals in ps, at the head's clock input" \
            [expr {100 * ($late_derate - 1)}]]
        puts $out "and at its sinks. Heads are sorted by the mean arrival at their sinks, latest first."
        puts $out ""
        puts $out [format "%-46s %-11s %6s %6s %5s %8s %7s  %-30s %-22s %-6s %5s %7s %7s %7s %7s" head kind levels \
            delays sinks "x um" "y um" "hangs on net" driver "kind" level "at head" min mean max]
        foreach row $head_rows {
            puts $out [format "%-46s %-11s %6d %6d %5d %8.2f %7.2f  %-30s %-22s %-6s %5d %7.1f %7.1f %7.1f %7.1f" {*}$row]
        }
        if {[llength $headless]} {
            puts $out [format "%d sinks under no head, late arrival %.1f to %.1f ps" [llength $headless] \
                [tcl::mathfunc::min {*}$headless] [tcl::mathfunc::max {*}$headless]]
        }
        set all [concat {*}[dict values $head_sinks] $headless]
        puts $out [format "%d sinks, late arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" [llength $all] \
            [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all] \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
        puts $out "latest head now: [lindex $head_rows 0 0] at [format %.1f [lindex $head_rows 0 13]] ps mean"
        set register_rows [lmap row $head_rows {if {[lindex $row 1] eq "sram_buffer"} continue; set row}]
        if {[llength $register_rows]} {
            puts $out [format "latest and earliest heads of registers now: %s at %.1f ps, %s at %.1f ps mean" \
                [lindex $register_rows 0 0] [lindex $register_rows 0 13] [lindex $register_rows end 0] \
                [lindex $register_rows end 13]]
        }
        puts $out ""

        # Gate branches
        puts $out "GATE BRANCHES"
        set branches [expr {[dict exists $kinds branch] ? [lsort -dictionary [dict get $kinds branch]] : {}}]
        if {![llength $branches]} {
            puts $out "No cell on the tree matches $branch_pattern."
        } else {
            puts $out "HPWL spans every pin of the branch's output net. The arrival is late, at the branch's output."
            puts $out [format "%-22s %8s %7s  %-22s %6s %8s %8s  %s" branch "x um" "y um" "fed by" gates \
                "HPWL um" "late ps" "gates driven"]
            foreach name $branches {
                set inst [dict get $cells $name inst]
                set net [[output_iterm $inst] getNet]
                set gates [lmap gate $gate_cells {if {[feeder $gate] ne $name} continue; set gate}]
                lassign [centre $inst] x y
                puts $out [format "%-22s %8.2f %7.2f  %-22s %6d %8.2f %8.1f  %s" $name $x $y \
                    [net_driver [dict get $cells $name input_net]] [llength $gates] [hpwl $net] \
                    [late [sta_pin [output_iterm $inst]]] [join $gates " "]]
            }
        }
        puts $out ""

        # Balancing as the stage logged it
        puts $out "BALANCING IN THE CLOCK-TREE STAGE LOG ([file tail [setting STUDY_CTS_LOG]])"
        puts $out "The stage estimates arrivals from placement at SS, so they differ from the figures above."
        lassign [lindex $rounds 0 5 0] first_head first_time
        if {$first_head eq {}} {
            puts $out "The log names no late head before its first balancing pass."
        } else {
            puts $out "latest head before balancing: $first_head at $first_time ps"
        }
        foreach lift $lifts {
            puts $out [format "moved up the trunk before balancing: %s at %s ps, %s ps after the next head, to %s" {*}$lift]
        }
        if {![llength $lifts]} {
            puts $out "No tap was moved up the trunk before balancing."
        }
        puts $out [format "%5s %4s %9s %7s %9s  %s" round pass "target" delayed "step ps" "latest heads before the pass (ps)"]
        foreach entry $rounds {
            lassign $entry round pass target delayed step late_heads
            puts $out [format "%5d %4d %9.1f %7d %9s  %s" $round $pass $target $delayed \
                [expr {$step eq {} ? "-" : $step}] [join [lmap head $late_heads {join $head " "}] ", "]]
        }
        foreach entry $leaves {
            puts $out [format "leaves against %s ps: %s moved up, %s delayed" {*}$entry]
        }
        close $out
        lappend written $folder/tree_$corner.txt
    }

    # PATHS
    if {$corner eq "SS"} {
        lassign [study_paths max $path_count] rows skipped
        write_paths $folder/paths_setup_$corner.txt max $corner $rows $skipped
    } else {
        lassign [study_paths min $path_count] rows skipped
        write_paths $folder/paths_hold_$corner.txt min $corner $rows $skipped
    }

    if {$corner eq "SS"} {
        # HOLD BUFFERS
        # A buffer's setup slack is the worst of any path through its output.
        set holds {}
        foreach inst [$block getInsts] {
            set name [plain [$inst getName]]
            if {![string match $hold_pattern $name]} continue
            set output [output_iterm $inst]
            set input NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
            if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
                error "hold buffer $name is not connected on both sides"
            }
            set output_pin [sta_pin $output]
            set input_pin [sta_pin $input]
            set setup [finite [get_property $output_pin slack_max]]
            set hold [finite [get_property $output_pin slack_min]]
            set delays {}
            foreach edge {rise fall} {
                set after [finite [get_property $output_pin arrival_max_$edge]]
                set before [finite [get_property $input_pin arrival_max_$edge]]
                if {$after ne {} && $before ne {}} {
                    lappend delays [expr {$after - $before}]
                }
            }
            set delay [expr {[llength $delays] ? [tcl::mathfunc::max {*}$delays] : {}}]
            set stage "after the stages given"
            foreach {stage_name names} $stage_holds {
                if {[dict exists $names $name]} {
                    set stage $stage_name
                    break
                }
            }
            if {![dict size $stage_holds]} {
                set stage "-"
            }
            lassign [centre $inst] x y
            lappend holds [list $name [[$inst getMaster] getName] $stage $x $y $setup $hold $delay]
        }
        set out [open $folder/hold_buffers_$corner.txt.new w]
        puts $out "HOLD BUFFERS AT $corner, func, [file tail [setting STUDY_DEF]] (cells named $hold_pattern)"
        puts $out ""
        puts $out "[llength $holds] hold buffers. Setup and hold slack are the worst of any path through the output,"
        puts $out [format "and the delay is the late (%+.0f%% derate) delay from input to output, the larger of rise and fall." \
            [expr {100 * ($late_derate - 1)}]]
        puts $out ""
        if {[dict size $stage_holds]} {
            puts $out "By stage: a buffer counts at the first stage whose DEF holds it."
            puts $out [format "%-22s %8s %8s %10s" stage "in DEF" added "gone now"]
            set final_names [lmap row $holds {lindex $row 0}]
            set final_set [dict create {*}[concat {*}[lmap name $final_names {list $name 1}]]]
            set previous {}
            foreach {stage_name names} $stage_holds {
                set added [llength [lmap name [dict keys $names] {if {[dict exists $previous $name]} continue; set name}]]
                set gone [llength [lmap name [dict keys $names] {if {[dict exists $final_set $name]} continue; set name}]]
                puts $out [format "%-22s %8d %8d %10d" $stage_name [dict size $names] $added $gone]
                set previous $names
            }
            puts $out [format "%-22s %8d" "[file tail [setting STUDY_DEF]]" [llength $holds]]
            set later [llength [lmap row $holds {if {[lindex $row 2] ne "after the stages given"} continue; set row}]]
            puts $out "$later added after the last stage given"
        } else {
            puts $out "No stage DEFs were given, so the buffers are not split by stage."
        }
        puts $out ""
        set constrained [lmap row $holds {if {[lindex $row 5] eq {}} continue; set row}]
        set unconstrained [expr {[llength $holds] - [llength $constrained]}]
        set near [lsort -real -index 5 [lmap row $constrained {if {[lindex $row 5] >= $slack_window} continue; set row}]]
        if {[llength $constrained]} {
            set slacks [lmap row $constrained {lindex $row 5}]
            puts $out [format "setup slack through them: %.1f to %.1f ps; %d on no constrained path" \
                [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks] $unconstrained]
        }
        puts $out [format "%d within %.0f ps of the setup limit (setup slack below %.0f ps)" [llength $near] \
            $slack_window $slack_window]
        puts $out [format "%-14s %-20s %-12s %8s %7s %8s %8s %8s" buffer cell stage "x um" "y um" "setup" "hold" "delay"]
        foreach row $near {
            lassign $row name master stage x y setup hold delay
            puts $out [format "%-14s %-20s %-12s %8.2f %7.2f %8.1f %8s %8s" $name $master $stage $x $y $setup \
                [ps $hold] [ps $delay]]
        }
        close $out
        lappend written $folder/hold_buffers_$corner.txt

        # COUNTS
        set out [open $folder/counts_$corner.txt.new w]
        puts $out "CELLS OF THE $clock_port TREE, [file tail [setting STUDY_DEF]]"
        puts $out ""
        puts $out "Cells reached from $clock_port through buffers, inverters and clock gates, by the patterns of their names."
        puts $out [format "%-34s %-22s %6s %10s" part pattern cells "in design"]
        set in_design {}
        foreach inst [$block getInsts] {
            dict incr in_design [kind_of [$inst getName]]
        }
        foreach {kind label pattern} [list root "trunk root" $root_pattern trunk "trunk buffers" $trunk_pattern \
                tap "taps" $tap_pattern branch "gate branch buffers" $branch_pattern \
                delay "delay buffers" $delay_pattern tree "tree buffers" $tree_pattern far "far-register buffers" $far_pattern \
                sram_buffer "SRAM clock buffers" $sram_buffer_pattern gate "clock gates of registers" $gate_masters \
                sram_gate "clock gates of SRAMs" $gate_masters hold "hold buffers" $hold_pattern other "other cells" "-"] {
            set count [expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}]
            set total [expr {$kind in {gate sram_gate other} ? "-" : ([dict exists $in_design $kind] ? [dict get $in_design $kind] : 0)}]
            puts $out [format "%-34s %-22s %6d %10s" $label $pattern $count $total]
        }
        set buffers [llength [lmap {name cell} $cells {if {[dict get $cell gate]} continue; set name}]]
        set delay_ahead [tcl::mathop::+ 0 {*}[lmap row $head_rows {lindex $row 3}]]
        set delay_total [expr {[dict exists $kinds delay] ? [llength [dict get $kinds delay]] : 0}]
        puts $out ""
        puts $out "buffers and inverters on the tree: $buffers; clock gates: [expr {[dict size $cells] - $buffers}];\
            sinks: [llength $sinks]"
        puts $out "delay buffers on the heads' paths, summed over the heads: $delay_ahead (a buffer that several heads\
            share counts once for each); delay buffers in all: $delay_total"

        # Input pin capacitance from the Liberty files
        set tree_cap 0.0
        set sink_cap 0.0
        dict for {name cell} $cells {
            set port [sta::Pin_liberty_port [sta_pin [dict get $cell input]]]
            set tree_cap [expr {$tree_cap + [get_property $port capacitance]}]
        }
        foreach entry $sinks {
            set port [sta::Pin_liberty_port [dict get $sink_iterms [lindex $entry 0]]]
            set sink_cap [expr {$sink_cap + [get_property $port capacitance]}]
        }
        puts $out [format "input pin capacitance: %.1f fF at tree cell inputs, %.1f fF at sinks, %.1f fF in all" \
            $tree_cap $sink_cap [expr {$tree_cap + $sink_cap}]]
        if {[llength $strays]} {
            puts $out "[llength $strays] other loads of the tree: [lrange $strays 0 9]"
        } else {
            puts $out "No other load hangs on the tree."
        }
        close $out
        lappend written $folder/counts_$corner.txt
    }

    foreach path $written {
        file rename -force $path.new $path
    }
} message]} {
    puts "clock study FAIL [expr {[info exists corner] ? $corner : {}}]: $message"
    exit 1
}
puts "clock study $corner: [join [lmap path $written {file tail $path}] {, }] in $folder"
exit 0
