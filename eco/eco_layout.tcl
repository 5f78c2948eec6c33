set out $::env(STAGE_DIR)
set design fqv_slice
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# EDITS
set channel [open $::env(ECO_EDITS)]
gets $channel header
set renames {}
set connected 0
set gained {}
set lost {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] action name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the base"
    }
    if {$action eq "rename"} {
        lappend renames $inst $net_name
        continue
    }
    if {$action ne "connect"} {
        error "eco: unknown edit $action"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    set previous [$iterm getNet]
    if {$previous eq $net} continue

    # Spare gates and tie nets are dont_touch in the base, and stay so once wired.
    set held {}
    foreach object [list $inst $previous $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$previous ne "NULL"} {
        $iterm disconnect
        dict set lost [$previous getName] $previous
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    dict set gained [$net getName] $net
    incr connected
}
close $channel

# Spare registers take the names of the RTL's registers once they are wired. The database holds bus
# brackets escaped, as the DEF does, and a name with bare brackets leaves its pins out of the parasitics.
foreach {inst name} $renames {
    set name [string map {"\[" "\\\[" "\]" "\\\]"} $name]
    if {[$block findInst $name] ne "NULL"} {
        error "eco: an instance is already named $name"
    }
    $inst rename $name
}
puts "eco: [expr {[llength $renames] / 2}] registers renamed, $connected pins connected anew"

# NETS TO ROUTE
# A net that lost a pin keeps a stub on that pin, which would short the pin's new net, so its wire
# goes and it is routed again. A net that only gained pins keeps its wire and gets branches.
set changed [open $out/changed_nets.tsv w]
puts $changed "net\tkind\tpins\tupper_shapes"
set upper_layers {M5 M6 M7 V4 V5 V6}
set failed 0
dict for {name net} [dict merge $gained $lost] {
    set kind [expr {[dict exists $lost $name] ? "rerouted" : "extended"}]
    set wire [$net getWire]
    set upper 0
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set layer [[[$shape getTechVia] getBottomLayer] getName]
                set layer [dict get {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7} $layer]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer in $upper_layers} {
                incr upper
            }
        }
        if {$kind eq "rerouted"} {
            odb::dbWire_destroy $wire
        }
    }
    # The router works below M5 and routes anew any net with wire above it, which would change
    # the frozen masks.
    if {$upper > 0} {
        puts "eco: $name changes but holds $upper shapes on M5 and above"
        incr failed
    }
    puts $changed "$name\t$kind\t[llength [$net getITerms]]\t$upper"
}
close $changed
if {$failed} {
    error "eco: $failed changed nets reach M5 and above"
}

write_def $out/patched.def
