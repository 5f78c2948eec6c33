read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)

# The strip from the APB cluster to the north edge, where every changed net lies, with the routing of the
# changed nets over the placement and the spares that the ECO took in a colour of their own.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

set channel [open $::env(ECO_NETS)]
gets $channel header
set nets 0
while {[gets $channel line] >= 0} {
    set name [lindex [split $line \t] 0]
    if {![string match spare_*_low $name]} {
        incr nets [select -type Net -name $name -highlight 0]
    }
}
close $channel

set channel [open $::env(ECO_SPARES)]
gets $channel header
set cells 0
while {[gets $channel line] >= 0} {
    lassign [split $line \t] cluster instance cell function
    # A taken register goes by its RTL name, whose escaped brackets the pattern matches as two characters.
    if {[regexp {^register (\S+)} $function -> register]} {
        set instance [string map {"\[" "??" "\]" "??"} $register]*
    }
    set found [select -type Inst -name $instance -highlight 1]
    if {$found != 1} {
        error "eco image: $found instances match $instance"
    }
    incr cells
}
close $channel
if {$nets == 0} {
    error "eco image: no changed net found"
}
puts "eco image: $nets nets, $cells spares"
gui::clear_selections
save_image -area $::env(IMAGE_AREA) -width 1600 $::env(IMAGE_FILE)
exit
