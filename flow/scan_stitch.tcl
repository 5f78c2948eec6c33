# SCAN CHAINS BY CLOCK HEAD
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
# inverter or any other cell on the way stops the flow, because a register
# on the falling edge would need the other kind of lockup latch.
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
                    dict set ::gated_flops $inst [dict get $::gated_nets [$net getName]]
                }
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set gclk [[$inst findITerm GCLK] getNet]
                dict set ::gated_nets [$gclk getName] [plain_name $inst]
                lappend nets $gclk
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {[dict exists $::gated_nets [$net getName]]} {
                    dict set ::gated_nets [$output getName] [dict get $::gated_nets [$net getName]]
                }
                lappend nets $output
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

# CLOCK HEADS
# A gated register's head is its clock gate. The tree stage ribs each
# ungated register to the tap whose slice of the strip holds its clock pin,
# so the ungated registers take the number of that slice, worked out as the
# tree stage does.
if {$scan_tap_regions != (1 << $trunk_levels)} {
    error "scan_tap_regions is $scan_tap_regions, but the trunk has [expr {1 << $trunk_levels}] taps"
}
set core [$block getCoreArea]
set region_pitch [expr {([$core xMax] - [$core xMin]) / $scan_tap_regions}]
set heads {}
set groups {}
foreach inst $clk_flops {
    if {[dict exists $gated_flops $inst]} {
        set head "gate [dict get $gated_flops $inst]"
    } else {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        set region [expr {min(max(int(($x - [$core xMin]) / $region_pitch), 0), $scan_tap_regions - 1)}]
        set head "tap $region"
    }
    dict set heads $inst $head
    dict lappend groups $head $inst
}

# Groups run west to east by the x of their middle, each snaked by place,
# and chains 0 to 6 take equal shares of the sequence. Chain 7 takes every
# pclk register.
set middles {}
dict for {head members} $groups {
    set sum 0
    foreach inst $members {
        incr sum [lindex [centre $inst] 0]
    }
    lappend middles [list $head [expr {double($sum) / [llength $members]}]]
}
set ordered {}
foreach entry [lsort -real -index 1 $middles] {
    lassign $entry head middle
    set members [dict get $groups $head]
    lappend ordered {*}[snake_order $members]
    puts [format "scan: head %-45s %5d registers, middle at x %.1f um" $head [llength $members] \
        [expr {$middle / $dbu}]]
}
set gate_groups [llength [lsearch -all [dict keys $groups] "gate *"]]
set tap_groups [expr {[dict size $groups] - $gate_groups}]
puts "scan: [dict size $groups] clk heads, $gate_groups clock gates and $tap_groups tap regions"

set chains {}
set total [llength $ordered]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set first [expr {$chain * $total / $scan_chains_clk}]
    set last [expr {($chain + 1) * $total / $scan_chains_clk - 1}]
    lappend chains [list clk [lrange $ordered $first $last]]
}
lappend chains [list pclk [snake_order $pclk_flops]]

# Each chain ends on the register nearest its scan_out pin that is neither
# a synchronizer's first stage, which would give the crossing a second,
# unsynchronized path out of the block, nor behind a clock gate, whose
# branch arrives apart from the port registers' mean. A clk share of gated
# registers alone takes the nearest such register of another clk share,
# which is then one register shorter.
proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest_end {members port_x port_y} {
    global scan_sync_pattern gated_flops
    set best {}
    set best_distance inf
    foreach inst $members {
        if {[string match $scan_sync_pattern [plain_name $inst]] || [dict exists $gated_flops $inst]} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set ends {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] clock members
    dict set ends $chain [nearest_end $members {*}[pin_centre "scan_out\[$chain\]"]]
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] clock members
    if {[dict get $ends $chain] ne {}} continue
    set pool {}
    foreach entry $chains {
        lassign $entry other_clock other_members
        if {$clock ne "clk" || $other_clock ne "clk"} continue
        foreach inst $other_members {
            if {$inst ni [dict values $ends]} {
                lappend pool $inst
            }
        }
    }
    set tail [nearest_end $pool {*}[pin_centre "scan_out\[$chain\]"]]
    if {$tail eq {}} {
        error "chain $chain on $clock holds no ungated register outside the synchronizers"
    }
    for {set donor 0} {$donor < [llength $chains]} {incr donor} {
        set donor_members [lindex $chains $donor 1]
        set index [lsearch -exact $donor_members $tail]
        if {$index >= 0} break
    }
    lset chains $donor 1 [lreplace $donor_members $index $index]
    lset chains $chain 1 [concat [lindex $chains $chain 1] [list $tail]]
    dict set ends $chain $tail
    puts "scan: chain $chain holds only gated registers and takes its end from chain $donor"
}

# A clk chain whose end lies nearer its first register than its last runs
# the other way, so that the link to the end stays short. That link mostly
# passes from one head to another, and its lockup latch gives it only half
# a cycle.
set stitched {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] clock members
    set tail [dict get $ends $chain]
    set index [lsearch -exact $members $tail]
    set members [lreplace $members $index $index]
    lassign [centre $tail] x y
    lassign [centre [lindex $members 0]] first_x first_y
    lassign [centre [lindex $members end]] last_x last_y
    if {$clock eq "clk" && abs($first_x - $x) + abs($first_y - $y) < abs($last_x - $x) + abs($last_y - $y)} {
        set members [lreverse $members]
        puts "scan: chain $chain runs east to west, towards its end"
    }
    lappend stitched [list $clock [concat $members [list $tail]]]
}

# STITCH
# Where a clk chain passes from one head to another, a lockup latch on the
# launching register's clock holds the bit until that clock falls, which
# gives the link half a cycle of hold. The latch does not invert, so the
# chain keeps its parity. An ungated register's net is still the clk root
# here, and the tree stage ribs the latch to the tap by its own x.
# A movable latch drifts towards the register that it feeds (by up to
# 157 um) and takes its gate's tree or its tap along, so each latch is
# fixed on the free site nearest its launching register, as the spares are.
# A chain leaves a tap region at its edge, so there the latch keeps 2 um
# inside the launching register's region.
set chain_file [open $out/$design.chains w]
puts $chain_file "chain\tclock\tscan_in\tscan_out\tposition\tinstance"
set lockup_file [open $out/$design.lockups w]
puts $lockup_file "chain\tafter_position\tinstance\tclock_net"
set buffer_master [$db findMaster $scan_out_buffer]
set lockup_master [$db findMaster $scan_lockup_master]
if {$lockup_master eq "NULL"} {
    error "no cell $scan_lockup_master"
}
set released {}
set links {}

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
    set lockups 0
    set launcher {}
    foreach inst $members {
        if {$clock eq "clk" && $launcher ne {}} {
            set from [dict get $heads $launcher]
            set to [dict get $heads $inst]
            if {$from eq $to} {
                dict incr links "same [lindex $from 0]"
            } else {
                dict incr links "[lindex $from 0] to [lindex $to 0]"
                set name scan_lockup_${chain}_$lockups
                set latch [odb::dbInst_create $block $lockup_master $name]
                set clock_net [[$launcher findITerm CLK] getNet]
                [$latch findITerm CLK] connect $clock_net
                [$latch findITerm D] connect $previous
                set previous [odb::dbNet_create $block ${name}_q]
                [$latch findITerm Q] connect $previous
                lassign [centre $launcher] x y
                if {[lindex $from 0] eq "tap"} {
                    set west [expr {[$core xMin] + [lindex $from 1] * $region_pitch}]
                    set x [expr {min(max($x, $west + 2 * $dbu), $west + $region_pitch - 2 * $dbu)}]
                }
                place_spare $latch $x $y
                puts $lockup_file "$chain\t[expr {$position - 1}]\t$name\t[plain_name $clock_net]"
                incr lockups
            }
        }
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
        }
        set previous [$output getNet]
        puts $chain_file "$chain\t$clock\tscan_in\[$chain\]\tscan_out\[$chain\]\t$position\t[plain_name $inst]"
        set launcher $inst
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
    puts "scan: chain $chain on $clock, [llength $members] registers, $lockups lockup latches,\
        ends on [plain_name [lindex $members end]]"
}
close $chain_file
close $lockup_file
set crossings 0
foreach kind [lsort [dict keys $links]] {
    if {![string match same* $kind]} {
        incr crossings [dict get $links $kind]
    }
    puts "scan: [dict get $links $kind] clk links $kind"
}
puts "scan: $crossings lockup latches in all"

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
