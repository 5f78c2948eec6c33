set out $::env(STAGE_DIR)
set_thread_count $::env(ECO_THREADS)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $out/patched.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS OF THE CHANGE
set changed {}
set channel [open $out/changed_nets.tsv]
gets $channel header
while {[gets $channel line] >= 0} {
    set name [lindex [split $line \t] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name in the patched design"
    }
    dict set changed $name $net
}
close $channel

# Each changed net's pins with a margin mark where the router may work.
set margin [expr {round(5.0 * $dbu)}]
set windows {}
dict for {name net} $changed {
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$x0 ne "inf"} {
        lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
}

proc in_window {box} {
    foreach window $::windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            return 1
        }
    }
    return 0
}

# HELD NETS
# Every other net becomes special, so the router neither moves nor reroutes it. Its wire near the
# change stays as special shapes that the new wires must keep clear of; wire elsewhere is left out
# of this session, which only hands back the changed nets.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set near 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[in_window [$shape getBox]]} {
                set near 1
                break
            }
        }
        if {$near} {
            set special [odb::dbSWire_create $net ROUTED]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        error "eco route: [$net getName] has a via that is not the technology's"
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
            incr held
        } else {
            incr dropped
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
puts "eco route: [dict size $changed] nets to route, $held held as special wire near them, $dropped left out"

# ROUTING
# The changed nets hold no wire above M4, so the router keeps below M5 and the upper masks stay.
lassign [split $::env(ECO_LAYERS) -] bottom top
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -allow_congestion
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $::env(ECO_ROUTE_SEED) -verbose 1
write_def $out/scratch.def
