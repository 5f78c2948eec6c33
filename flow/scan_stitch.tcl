# SCAN CHAINS BY LOCATION
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers reached from a clock port through buffers and clock gates. An
# inverter or any other cell on the way stops the flow, because a chain
# that changes clock edge would need a lockup latch.
proc clock_sinks {port} {
    set block [ord::get_db_block]
    set sinks {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "CLK"} {
                lappend sinks $inst
                if {[dict exists $::gated_nets [$net getName]]} {
                    dict set ::gated_flops $inst 1
                }
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set gclk [[$inst findITerm GCLK] getNet]
                dict set ::gated_nets [$gclk getName] 1
                lappend nets $gclk
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isBlock]} {
                continue
            } else {
                error "[plain_name $inst] ($master) on the $port network"
            }
        }
    }
    return $sinks
}

# Column-wise snake over the die: columns of scan_column_width run west to
# east, and the order turns at the top and bottom of each column.
proc snake_order {insts} {
    global scan_column_width dbu
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set column [expr {int($x / ($scan_column_width * $dbu))}]
        lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}
proc by_x {insts} {
    set keyed [lmap inst $insts {list $inst [lindex [centre $inst] 0]}]
    return [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
}

set gated_nets {}
set gated_flops {}
set clk_flops [clock_sinks clk]
set pclk_flops [clock_sinks pclk]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set domain {}
foreach inst $clk_flops { dict lappend domain $inst clk }
foreach inst $pclk_flops { dict lappend domain $inst pclk }
foreach inst $flops {
    if {![dict exists $domain $inst] || [llength [dict get $domain $inst]] != 1} {
        error "[plain_name $inst] is clocked by [expr {[dict exists $domain $inst] ? [dict get $domain $inst] : "no port"}]"
    }
}

# Chains 0 to 6 take equal shares of the core-clock registers from west to
# east, and chain 7 takes every pclk register.
set chains {}
set ordered [by_x $clk_flops]
set total [llength $ordered]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set first [expr {$chain * $total / $scan_chains_clk}]
    set last [expr {($chain + 1) * $total / $scan_chains_clk - 1}]
    lappend chains [list clk [snake_order [lrange $ordered $first $last]]]
}
lappend chains [list pclk [snake_order $pclk_flops]]

# Each chain ends on the register nearest its scan_out pin that is neither
# a synchronizer's first stage, which would give the crossing a second,
# unsynchronized path out of the block, nor behind a clock gate, whose
# branch arrives apart from the port registers' mean.
proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set stitched {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] clock members
    lassign [pin_centre "scan_out\[$chain\]"] port_x port_y
    set best -1
    set best_distance inf
    for {set index 0} {$index < [llength $members]} {incr index} {
        set inst [lindex $members $index]
        if {[string match $scan_sync_pattern [plain_name $inst]] || [dict exists $gated_flops $inst]} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "chain $chain on $clock holds no ungated register outside the synchronizers"
    }
    set tail [lindex $members $best]
    lappend stitched [list $clock [concat [lreplace $members $best $best] [list $tail]]]
}

# STITCH
set chain_file [open $out/$design.chains w]
puts $chain_file "chain\tclock\tscan_in\tscan_out\tposition\tinstance"
set buffer_master [$db findMaster $scan_out_buffer]
set released {}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc has_loads {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}
for {set chain 0} {$chain < [llength $stitched]} {incr chain} {
    lassign [lindex $stitched $chain] clock members
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
        }
        set previous [$output getNet]
        puts $chain_file "$chain\t$clock\tscan_in\[$chain\]\tscan_out\[$chain\]\t$position\t[plain_name $inst]"
        incr position
    }

    # Until now scan_out is held low, by a tie cell, a constant net or a
    # port buffer behind either, so the port moves to a net of its own.
    set held [$scan_out getNet]
    set source $held
    while {[set driver [driver_of $source]] ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set source [[$driver findITerm A] getNet]
    }
    if {$driver ne "NULL" && ![string match TIELO* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [plain_name $driver], not held low"
    }
    $scan_out disconnect
    lappend released $held
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [centre [lindex $members end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain on $clock, [llength $members] registers, ends on [plain_name [lindex $members end]]"
}
close $chain_file

# The constants and port buffers that held scan_out low go away once
# nothing reads them.
foreach net $released {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        if {[has_loads $net]} break
        set driver [driver_of $net]
        set upstream NULL
        if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
            set upstream [[$driver findITerm A] getNet]
        }
        if {$driver ne "NULL"} {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# SCAN ENABLE TREE
# Leaves drive the SE pins of one small tile each and are kept as built.
# Every level above takes tiles three times as wide, and stays free for
# repair, which sizes it for slew.
proc tile_groups {iterms tile fanout} {
    global dbu
    set tiles {}
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        dict lappend tiles [format "%05d %05d" [expr {int($x / ($tile * $dbu))}] [expr {int($y / ($tile * $dbu))}]] $iterm
    }
    set groups {}
    foreach key [lsort [dict keys $tiles]] {
        set members [dict get $tiles $key]
        for {set first 0} {$first < [llength $members]} {incr first $fanout} {
            lappend groups [lrange $members $first [expr {$first + $fanout - 1}]]
        }
    }
    return $groups
}

set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
set leaves {}
set level 0
set tile $scan_leaf_tile
set fanout $scan_leaf_fanout
set master [$db findMaster $scan_leaf_buffer]
while {$level == 0 || [llength $loads] > $scan_tree_fanout} {
    set drivers {}
    foreach group [tile_groups $loads $tile $fanout] {
        set name "scan_en_l${level}_[llength $drivers]"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set x 0
        set y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [centre [$iterm getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        if {$level == 0} {
            lappend leaves $buffer $net
        }
        lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    set tile [expr {$tile * 3}]
    set fanout $scan_tree_fanout
    set master [$db findMaster $scan_tree_buffer]
    incr level
}
foreach iterm $loads {
    $iterm connect $scan_enable
}
foreach object $leaves {
    $object setDoNotTouch 1
}
puts "scan: scan_en tree of $level levels, [llength $loads] buffers on the port"
