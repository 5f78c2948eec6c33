source $::env(FLOW_DIR)/settings.tcl
set_thread_count $cts_threads
set out $::env(STAGE_DIR)

# LIBRARIES
# The macros have one view, which serves every corner.
define_corners {*}$cts_corners
foreach corner $cts_corners {
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner $corner [string map [list _SS_ [dict get $cts_library_tags $corner]] $lib]
    }
}
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/timing.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed_cells [llength [$block getInsts]]
set core [$block getCoreArea]
set clk_net [[$block findBTerm clk] getNet]

# CLOCK SINKS
# An SRAM's clock comes through a gate of its own, which stands at the
# macro's clock pin and takes the SRAM's place on the register tree.
proc macro_behind {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            if {[llength [$net getITerms]] != 2} {
                error "SRAM clock gate [$gate getName] drives more than its macro"
            }
            return $iterm
        }
    }
    return {}
}

set registers {}
set gates {}
set srams {}
set sram_inputs {}
set sram_gates {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $iterm
        lappend sram_inputs $iterm
    } elseif {[string match ICG* [$master getName]]} {
        set macro_pin [macro_behind $inst]
        if {$macro_pin eq {}} {
            lappend gates $inst
        } else {
            lappend srams $macro_pin
            lappend sram_inputs $iterm
            lappend sram_gates [$inst getName]
            lassign [$macro_pin getAvgXY] found x y
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
        }
    } else {
        lappend registers $iterm
    }
}
puts "cts: clk drives [llength $registers] registers, [llength $gates] clock gates and [llength $srams] SRAMs,\
    [llength $sram_gates] of them through a gate"

proc new_buffer {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_location {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
}

# A net named like a cell stops netlist readers, so clock nets get a suffix.
proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

# TRUNK
# A one-dimensional H-tree along the strip: every level halves the span, so
# each tap sits behind the same number of buffers and the same wire length.
# The root buffer stands at the port and drives the middle of the trunk.
set core_width [expr {[$core xMax] - [$core xMin]}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set trunk_y [expr {[$core yMin] + $trunk_height * ([$core yMax] - [$core yMin])}]
set port_y [expr {[$core yMin] + 1.08 * $dbu}]

foreach iterm [$clk_net getITerms] {
    $iterm disconnect
}
set root [new_buffer $trunk_buffer clk_trunk_root $centre_x $port_y]
[$root findITerm A] connect $clk_net
set root_net [new_clock_net clk_trunk_root]
[$root findITerm Y] connect $root_net

set level_nets [list $root_net]
set level_nets_by_level {}
set level_x [list $centre_x]
set trunk_cells [list $root]
for {set level 0} {$level <= $trunk_levels} {incr level} {
    set count [expr {1 << $level}]
    set pitch [expr {$core_width / $count}]
    set nets {}
    set xs {}
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {[$core xMin] + ($index + 0.5) * $pitch}]
        set parent [lindex $level_nets [expr {$level == 0 ? 0 : $index / 2}]]
        set name [expr {$level == $trunk_levels ? "clk_tap_$index" : "clk_trunk_${level}_$index"}]
        set buffer [new_buffer $trunk_buffer $name $x $trunk_y]
        [$buffer findITerm A] connect $parent
        set net [new_clock_net $name]
        [$buffer findITerm Y] connect $net
        lappend nets $net
        lappend xs $x
        lappend trunk_cells $buffer
    }
    lappend level_nets_by_level $nets
    set level_nets $nets
    set level_x $xs
}
set tap_nets $level_nets
set tap_cells [lrange $trunk_cells end-[expr {[llength $tap_nets] - 1}] end]
set tap_x $level_x
set tap_count [llength $tap_nets]
set tap_pitch [expr {$core_width / $tap_count}]
puts [format "cts: trunk of %d buffers, %d taps %.1f um apart at y %.1f um, first at x %.1f um" \
    [llength $trunk_cells] $tap_count [expr {double($tap_pitch) / $dbu}] [expr {$trunk_y / $dbu}] [expr {[lindex $tap_x 0] / $dbu}]]

proc tap_index {x} {
    global core tap_pitch tap_count
    set index [expr {int(($x - [$core xMin]) / $tap_pitch)}]
    return [expr {min(max($index, 0), $tap_count - 1)}]
}

# RIBS
# Each register goes to the tap whose slice of the strip holds it.
foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    $iterm connect [lindex $tap_nets [tap_index $x]]
}

# GATES ON THE TRUNK
# A gate stands on the trunk's row above the middle of its registers, so
# its input wire is short and the long way down to its registers is driven
# by its own tree. It is fed from the trunk level above the taps, and is as
# many stages from the port as a tap is; its tree is one level deeper than
# a tap's, which the larger gate cell makes up in part.
set gate_nets {}
set gated_registers {}
set gate_sources [lindex $level_nets_by_level $gate_level]
foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
        error "clock gate [$gate getName] drives nothing"
    }
    set xs {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend gated_registers $iterm
    }
    if {![llength $xs]} {
        error "clock gate [$gate getName] drives no register"
    }
    set gate_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set index [tap_index $gate_x]
    new_location $gate $gate_x [expr {$trunk_y - 2160}]
    set master [[ord::get_db] findMaster $gate_master]
    if {$master eq "NULL"} {
        error "no cell $gate_master"
    }
    $gate swapMaster $master
    [$gate findITerm CLK] connect [lindex $gate_sources [expr {$index >> ($trunk_levels - $gate_level)}]]
    lappend gate_nets $gclk
    puts [format "cts: %s with %d registers at tap %d, x %.1f um" [$gate getName] [llength $xs] $index \
        [expr {$gate_x / $dbu}]]
}
detailed_placement
foreach cell $trunk_cells {
    $cell setPlacementStatus FIRM
}

# LOCAL TREES
# The SRAM clock pins stay off until the register trees stand.
set pclk_net [[$block findBTerm pclk] getNet]
set tree_nets [concat $tap_nets $gate_nets [list $pclk_net]]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -root_buf $trunk_buffer -buf_list $tree_buffers -sink_clustering_enable -balance_levels \
    -max_sink_slew $sink_slew_max


# FIXED SITES
# Buffers that must stand at one place take the nearest free site of any
# row, fixed there, and the legalizer moves the cells under them.
proc snap_to_row {inst x y} {
    set width [[$inst getMaster] getWidth]
    set cap [[[ord::get_db] findMaster $::tap_master] getWidth]

    # The nearest site of any row, inside the row's fixed end caps. In a
    # channel between SRAMs the rows are short, and a row above the macros
    # may lie nearer in y but far from the registers.
    set best {}
    set best_distance inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set first [expr {int(ceil($cap / double($site)))}]
        set last [expr {int(floor(([$box dx] - $cap - $width) / double($site)))}]
        if {$last < $first} continue
        set column [expr {round(($x - $width / 2 - [$box xMin]) / double($site))}]
        set column [expr {min(max($column, $first), $last)}]
        set left [expr {[$box xMin] + $column * $site}]
        set distance [expr {abs($left + $width / 2 - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best [list $row $left]
            set best_distance $distance
        }
    }
    lassign $best row left

    # Spares and taps are fixed before the tree is built, so the buffer
    # steps along its row to the nearest site that none of them holds.
    set site [[$row getSite] getWidth]
    set row_y [[$row getBBox] yMin]
    set spans [expr {[dict exists $::fixed_spans $row_y] ? [dict get $::fixed_spans $row_y] : {}}]
    for {set step 0} {$step < 200} {incr step} {
        set candidate [expr {$left + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
        set clear 1
        foreach span $spans {
            if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                set clear 0
                break
            }
        }
        if {$clear} break
    }
    if {!$clear} {
        error "no free site for [$inst getName] in its row"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $candidate $row_y
    $inst setPlacementStatus FIRM
    dict lappend ::fixed_spans $row_y [list $candidate [expr {$candidate + $width}]]
}
# Taps stand fixed or locked inside the rows, so a buffer steps past them too.
set fixed_spans {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# BUFFERS TO THEIR LOADS
# Where rows are full, the tree builder leaves a buffer far from its loads,
# with a slow edge at the far end (slot 3's read gate had its first buffer
# 70 um from its leaves). Such a buffer moves to the middle of its loads:
# leaves first, which the legalizer takes to the nearest room, and then the
# buffers above them, which are fixed on the nearest free site. A buffer
# above the leaves moves only beyond the far reach, since nearer ones stand
# where the tree builder balanced its branches (moved at the leaf reach,
# context 0's registers spread over 34 ps).
proc load_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set moved 0
foreach pattern {{^clkbuf_leaf_[0-9]} {^clkbuf_[0-9]}} {
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        lassign [load_centre $inst] x y
        lassign [[$inst findITerm A] getAvgXY] found buffer_x buffer_y
        set leaf [string match clkbuf_leaf_* [$inst getName]]
        if {abs($x - $buffer_x) + abs($y - $buffer_y) <= ($leaf ? $leaf_reach : $far_reach) * $dbu} continue
        if {$leaf} {
            new_location $inst $x $y
        } else {
            snap_to_row $inst $x $y
        }
        incr moved
    }
    detailed_placement
}
puts "cts: $moved tree buffers moved to their loads"

# FAR REGISTERS
# In the channels between SRAMs the leaf still ends at the channel mouth,
# with a wire down the whole channel whose slow edge is the wire's own.
# The registers far from a leaf get a buffer of their own amid them, fed
# beside the leaf. It is fixed in its row, and the legalizer moves the
# cells under it. A leaf whose loads are all far, such as one that drives
# only a lockup latch fixed in a full row (the legalizer had left one
# 119 um from its latch, 81 ps of slew at SS), is itself fixed amid them.

set split 0
set fixed_leaves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    lassign [[$inst findITerm Y] getAvgXY] found buffer_x buffer_y
    set far {}
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) > $far_reach * $dbu} {
            lappend far [list $iterm $x $y]
        }
    }
    if {![llength $far]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far]}]
    if {[llength $far] == $loads} {
        snap_to_row $inst $x $y
        incr fixed_leaves
        continue
    }
    if {[llength $far] < 2} continue
    set buffer [new_buffer [[$inst getMaster] getName] clkbuf_far_$split $x $y]
    snap_to_row $buffer $x $y
    set net [new_clock_net clkbuf_far_$split]
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach entry $far {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
    }
    incr split
}
detailed_placement
puts "cts: $split leaves split for their far registers, $fixed_leaves leaves fixed amid theirs"
set tree_cells [llength [$block getInsts]]

# HEADS
# Every clk sink is counted under its head: a tap buffer, a clock gate or
# the buffer of an SRAM.
set heads {}
foreach cell $tap_cells {
    dict set heads [$cell getName] [list $cell A]
}
foreach gate $gates {
    dict set heads [$gate getName] [list $gate CLK]
}

proc head_of {net} {
    global heads
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            puts "cts: net [$net getName] with [llength [$net getITerms]] pins has no driver"
            return {}
        }
        set inst [$driver getInst]
        if {[dict exists $heads [$inst getName]]} {
            return [$inst getName]
        }
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $::sram_gates [$inst getName]] >= 0} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            puts "cts: clock path stops at [$inst getName] ($master)"
            return {}
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
}

proc arrival {pin_name} {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
        error "no single pin $pin_name"
    }
    return [get_property $pin arrival_max_rise]
}

# {head {pin arrival}} for every clk register and SRAM clock pin
proc sink_arrivals {} {
    global registers gated_registers srams sram_inputs
    estimate_parasitics -placement
    set found {}
    set sinks [concat $registers $gated_registers $srams]
    set inputs [concat $registers $gated_registers $sram_inputs]
    foreach iterm $sinks input $inputs {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$input getNet] eq "NULL"} continue
        set head [head_of $net]
        if {$head eq {}} {
            error "[[$iterm getInst] getName] hangs under no head of the tree"
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        dict set found $head $name [arrival $name]
    }
    return $found
}

proc spread {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $low $high $mean [expr {($low + $high) / 2}]]
}

proc insert_ahead {head_name} {
    global heads delay_buffer
    lassign [dict get $heads $head_name] inst pin_name
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    lassign [$pin getAvgXY] found x y
    set number [incr ::delay_count]
    set buffer [new_buffer $delay_buffer clk_delay_$number $x $y]
    set delayed [new_clock_net clk_delay_$number]
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $pin connect $delayed
}
set delay_count 0

# Heads on one net that all want delay share a chain of delay buffers at
# the net's driver, as long as the fewest of them want; each keeps only the
# rest. The chain's last buffer is a trunk buffer, which drives the net's
# old wire. Launch and capture clocks of paths among them share the chain.
proc share_delay {wanted_name} {
    upvar $wanted_name wanted
    global heads delay_buffer share_delays trunk_buffer
    if {!$share_delays} return
    set groups {}
    dict for {head count} $wanted {
        lassign [dict get $heads $head] inst pin_name
        set net [[$inst findITerm $pin_name] getNet]
        dict lappend groups [$net getName] $head
    }
    dict for {net_name group} $groups {
        if {[llength $group] < 2} continue
        set shared [tcl::mathfunc::min {*}[lmap head $group {dict get $wanted $head}]]
        set net [[ord::get_db_block] findNet $net_name]
        lassign [[$net getFirstOutput] getAvgXY] found x y
        for {set step 0} {$step < $shared} {incr step} {
            set number [incr ::delay_count]
            set master [expr {$step == $shared - 1 ? $::trunk_buffer : $delay_buffer}]
            set buffer [new_buffer $master clk_delay_$number $x $y]
            set delayed [new_clock_net clk_delay_$number]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delayed
            foreach head $group {
                lassign [dict get $heads $head] inst pin_name
                set pin [$inst findITerm $pin_name]
                $pin disconnect
                $pin connect $delayed
            }
            set net $delayed
        }
        foreach head $group {
            dict incr wanted $head [expr {-$shared}]
        }
        puts "cts: $shared delay buffers shared by [llength $group] heads on $net_name"
    }
}

proc latest_middle {arrivals} {
    set target -inf
    dict for {head pins} $arrivals {
        if {[string match clk_sram_* $head]} continue
        set target [expr {max($target, [lindex [spread [dict values $pins]] 3])}]
    }
    return $target
}

# BALANCE
# The tree builder balances each listed net alone, so heads whose registers
# come early get delay buffers ahead of them, until every head's midpoint
# lies within the tolerance of the latest. SRAM heads never set the target.
# A head gets a buffer only for three quarters of one buffer's delay or
# more, so that overshoot does not move the target up on every pass.
proc balance {passes} {
    global delay_step balance_tolerance
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set arrivals [sink_arrivals]
        set target [latest_middle $arrivals]
        set middles [lmap {head pins} $arrivals {list $head [lindex [spread [dict values $pins]] 3]}]
        foreach entry [lrange [lsort -real -decreasing -index 1 $middles] 0 2] {
            puts [format "cts: late head %s at %.1f ps" {*}$entry]
        }
        set added {}
        set wanted {}
        dict for {head pins} $arrivals {
            set middle [lindex [spread [dict values $pins]] 3]
            set goal [expr {[string match clk_sram_* $head] ? $target - $::sram_lead : $target}]
            set count [expr {int(($goal - $middle) / $delay_step + 0.25)}]
            if {$goal - $middle <= $balance_tolerance || $count < 1} continue
            dict set wanted $head $count
            dict set added $head [list $count $middle]
        }
        share_delay wanted
        dict for {head count} $wanted {
            for {set step 0} {$step < $count} {incr step} {
                insert_ahead $head
            }
        }
        puts [format "cts: balance pass %d, target %.1f ps, %d heads delayed" $pass $target [dict size $added]]
        if {![dict size $added]} break
        detailed_placement

        # One delay buffer's worth, measured on this pass
        set arrivals [sink_arrivals]
        set steps {}
        dict for {head entry} $added {
            lassign $entry count middle
            lappend steps [expr {([lindex [spread [dict values [dict get $arrivals $head]]] 3] - $middle) / $count}]
        }
        set delay_step [expr {max(5.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
        puts [format "cts: one delay buffer is %.1f ps" $delay_step]
    }
}
# LATE HEADS UP THE TRUNK
# A head, tap or gate, whose tree is far slower than the rest would set the
# target for all. It moves one trunk level up, beside its parent buffer.
set arrivals [sink_arrivals]
set middles [lsort -real -decreasing -index 1 [lmap {head pins} $arrivals {list $head [lindex [spread [dict values $pins]] 3]}]]
foreach entry $middles {
    puts [format "cts: before balancing %-45s %6.1f ps" {*}$entry]
}
for {set index 0} {$index < [llength $middles] - 1} {incr index} {
    lassign [lindex $middles $index] head middle
    set next [lindex $middles $index+1 1]
    if {$middle - $next < $lift_gap} break
    lassign [dict get $heads $head] head_inst head_pin
    set input [$head_inst findITerm $head_pin]
    set parent [[[$input getNet] getFirstOutput] getInst]
    set grandparent [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $grandparent
    puts [format "cts: %s at %.1f ps, %.1f ps after the next head, moves up to %s" $head $middle [expr {$middle - $next}] [$grandparent getName]]
}

balance $balance_passes

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own at its clock pin, fed from the nearby
# ungated tree net, driven by one of the two largest buffers, whose arrival
# leaves the SRAM nearest sram_lead ahead of the register target, which
# gives its write data part of the macro's input hold. A weak leaf over a long
# wire would give it a slow edge. The buffer and the long macro pin take far more than a register
# leaf, so the source is picked twice: first for a guessed delay, then for
# the delay measured behind it.
proc clock_sources {} {
    global block
    estimate_parasitics -placement
    set sources {}
    foreach inst [$block getInsts] {
        if {![string match BUFx12f* [[$inst getMaster] getName]] && ![string match BUFx8* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        if {![string match clk_tap_* [head_of $net]] && ![string match clk_trunk* [$net getName]]} continue
        lassign [$output getAvgXY] found x y
        lappend sources [list $net $x $y [arrival "[$inst getName]/Y"]]
    }
    return $sources
}

# Where balancing has put delay ahead of every net within reach, the
# earliest of them serves, and the SRAM comes late by the difference.
proc pick_source {sources iterm wanted} {
    global sram_reach dbu
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    set best_arrival -inf
    set earliest {}
    set earliest_arrival inf
    foreach source $sources {
        lassign $source net x y time
        if {abs($x - $pin_x) + abs($y - $pin_y) > $sram_reach * $dbu} continue
        if {$time <= $wanted && $time > $best_arrival} {
            set best $net
            set best_arrival $time
        }
        if {$time < $earliest_arrival} {
            set earliest $net
            set earliest_arrival $time
        }
    }
    if {$best eq {} && $earliest ne {}} {
        puts [format "cts: no clk tree net within %.0f um of %s arrives by %.1f ps; %s at %.1f ps serves" \
            $sram_reach [[$iterm getInst] getName] $wanted [$earliest getName] $earliest_arrival]
        return [list $earliest $earliest_arrival]
    }
    if {$best eq {}} {
        error "no clk tree net within $sram_reach um of [[$iterm getInst] getName]"
    }
    return [list $best $best_arrival]
}

set target [latest_middle [sink_arrivals]]
set sources [clock_sources]
set late_heads {}
set index 0
foreach iterm $srams input $sram_inputs {
    lassign [pick_source $sources $iterm [expr {$target - $sram_lead - $sram_delay_guess}]] source time
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer [new_buffer $sram_buffer clk_sram_$index $pin_x $pin_y]
    set net [new_clock_net clk_sram_$index]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $input connect $net
    dict set heads [$buffer getName] [list $buffer A]
    lappend late_heads [list $iterm [$buffer findITerm A] $buffer $time]
    incr index
}
detailed_placement

set arrivals [sink_arrivals]
set sources [clock_sources]
foreach entry $late_heads {
    lassign $entry anchor input buffer source_time
    set delay [expr {[lindex [spread [dict values [dict get $arrivals [$buffer getName]]]] 3] - $source_time}]
    lassign [pick_source $sources $anchor [expr {$target - $sram_lead - $delay}]] source time
    $input disconnect
    $input connect $source
    puts [format "cts: %s on %s, %.1f ps behind it" [$buffer getName] [$source getName] $delay]
}
balance 2

# LEAVES
# Within a tap the tree builder leaves some leaves far off the rest, most
# where SRAM channels are full. A leaf later than the target by more than
# the leaf tolerance moves up one level of its own tree, and one earlier
# than that gets delay buffers ahead of it.
proc trim_leaves {} {
    global block heads delay_step leaf_tolerance
    set arrivals [sink_arrivals]
    set target [latest_middle $arrivals]
    set leaves {}
    dict for {head pins} $arrivals {
        if {[string match clk_sram_* $head]} continue
        dict for {pin time} $pins {
            set inst [$block findInst [file dirname $pin]]
            set net [[$inst findITerm [file tail $pin]] getNet]
            set driver [[$net getFirstOutput] getInst]
            if {![string match clkbuf_* [$driver getName]]} continue
            dict lappend leaves [$driver getName] $time
        }
    }
    set lifted 0
    set delayed 0
    dict for {name times} $leaves {
        set middle [lindex [spread $times] 3]
        set leaf [$block findInst $name]
        set input [$leaf findITerm A]
        if {$middle > $target + $leaf_tolerance} {
            set parent [[[$input getNet] getFirstOutput] getInst]
            if {![string match clkbuf_* [$parent getName]]} continue
            set net [[$parent findITerm A] getNet]
            $input disconnect
            $input connect $net
            incr lifted
        } elseif {$middle < $target - $leaf_tolerance} {
            set count [expr {int(($target - $middle) / $delay_step + 0.25)}]
            if {$count < 1} continue
            dict set heads $name [list $leaf A]
            for {set step 0} {$step < $count} {incr step} {
                insert_ahead $name
            }
            dict unset heads $name
            incr delayed
        }
    }
    detailed_placement
    puts [format "cts: leaves against %.1f ps, %d moved up, %d delayed" $target $lifted $delayed]
}
trim_leaves

# SKEW SUMMARY
proc skew_summary {} {
    global heads port_offset_max
    set arrivals [sink_arrivals]
    set all {}
    dict for {head pins} $arrivals {
        lassign [spread [dict values $pins]] low high mean
        puts [format "cts: head %-45s %5d sinks %6.1f to %6.1f ps" $head [dict size $pins] $low $high]
        foreach {pin time} $pins {
            dict set all [string map {\\ {}} $pin] [list $head $time]
        }
    }
    set times [lmap {pin entry} $all {lindex $entry 1}]
    lassign [spread $times] low high mean
    puts [format "cts: clk skew %.1f ps, arrivals %.1f to %.1f ps, mean %.1f ps, %d sinks" \
        [expr {$high - $low}] $low $high $mean [llength $times]]

    # Port registers
    set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast verdict_ready}]
    set outputs [get_ports {s_axis_tready verdict_data[*] verdict_valid}]
    set port_cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to $outputs -startpoints_only -only_cells]]
    set worst 0.0
    set count 0
    set gated 0
    foreach cell [lsort -unique [lmap cell $port_cells {get_full_name $cell}]] {
        if {$cell eq {}} continue
        set pin [string map {\\ {}} "$cell/CLK"]
        if {![dict exists $all $pin]} continue
        lassign [dict get $all $pin] head time
        if {![string match clk_tap_* $head]} {
            incr gated
            puts "cts: port register $cell under $head"
        }
        set offset [expr {$time - $mean}]
        if {abs($offset) > $port_offset_max} {
            puts [format "cts: port register %s %+.1f ps from the mean" $cell $offset]
        }
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        incr count
    }
    if {!$count} {
        error "no port register found on the clk tree"
    }
    puts [format "cts: %d port registers, %d gated, worst %+.1f ps from the mean" $count $gated $worst]
}
skew_summary

# TIMING WITH THE TREE
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again, and the clock wires go back to M5.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set balanced_cells [llength [$block getInsts]]

# TIMING REPAIR
# Hold is repaired at the corners loaded, with the margin of the settings.
source $::env(FLOW_DIR)/scan_tree.tcl
with_scan_tree_held {
    repair_setup
}
set before_hold [llength [$block getInsts]]
repair_hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
skew_summary
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach clock {clk pclk} {
    report_clock_skew -clock $clock -digits 1
    report_clock_latency -clock $clock -digits 1
}
set final_cells [llength [$block getInsts]]
puts "cts: cells $placed_cells placed, [expr {$tree_cells - $placed_cells}] added by the trunk and tree,\
    [expr {$balanced_cells - $tree_cells}] by balancing, [expr {$final_cells - $balanced_cells}] by repair,\
    of them $hold_buffers hold buffers, $final_cells in all"
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $tap_master $out/$design.v
write_sdc $out/$design.sdc
