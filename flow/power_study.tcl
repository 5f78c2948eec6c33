set_thread_count 4

source [file join [file dirname [info script]] session.tcl]

# Activity keys are the sign-off run's: no escapes, and a dot before the pin.
proc activity_key {object} {
    return [string map {\\ {} / .} [get_full_name $object]]
}

proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc write_power {path instances} {
    set channel [open $path w]
    puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst $instances {
        puts $channel [join [list [plain $inst] [get_property $inst ref_name] \
            {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $channel
}

if {[catch {
    set folder [setting STUDY_DIR]
    set netlist [readable [setting STUDY_NETLIST]]
    set spef [readable [setting STUDY_SPEF]]
    set sdc [readable [setting STUDY_SDC]]
    set activity [readable [setting STUDY_ACTIVITY]]
    set macros [setting STUDY_MACROS]
    foreach path [concat [setting TECH_LEF] [setting CELL_LEFS] [setting MACRO_LEFS] [setting LIB_FILES]] {
        readable $path
    }
    set started [clock seconds]

    # DESIGN
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
        read_lef $lef
    }
    foreach lib [setting LIB_FILES] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design fqv_slice
    read_spef $spef

    # CONSTRAINTS
    # Port budgets count from the built tree's mean arrival, and the loads
    # that the SDC sets drop annotated parasitics, so the SPEF is read again.
    set ::clock_tree_built 1
    read_sdc $sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    read_spef $spef

    # ACTIVITY
    # The sign-off run's activity file fills an array in its own namespace.
    namespace eval ::so {}
    source $activity
    set pins 0
    set missing {}
    foreach pin [get_pins -hierarchical *] {
        if {[$pin net] eq "NULL"} continue
        incr pins
        if {![info exists ::so::activity([activity_key $pin])]} {
            lappend missing [plain $pin]
        }
    }
    set channel [open $folder/unannotated.txt w]
    foreach pin $missing {
        puts $channel $pin
    }
    close $channel
    puts "power study: $pins connected pins, [llength $missing] without workload activity"

    # REGISTERS
    # Macros are registers to the timer, but their power is not the study's.
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [plain $pin] 1
    }
    set registers {}
    set register_pins {}
    set data_pins {}
    foreach cell [all_registers -cells] {
        if {[get_property $cell ref_name] in $macros} continue
        lappend registers $cell
        foreach pin [get_pins -of_objects $cell] {
            if {[$pin net] eq "NULL"} continue
            set key [activity_key $pin]
            if {![info exists ::so::activity($key)]} {
                error "register pin [plain $pin] has no workload activity"
            }
            set side [expr {[dict exists $clock_pins [plain $pin]] ? "clock" : "data"}]
            lappend register_pins $pin $side
            if {$side eq "data"} {
                lappend data_pins $pin [lindex $::so::activity($key) 1]
            }
        }
    }
    if {![llength $registers]} {
        error "the netlist holds no register"
    }

    # WORKLOAD
    # The timer tells where a pin's activity came from only once the power
    # is known. A register pin whose activity is not the workload's is listed.
    # The platform's SRAM views time read data from the clock edge, and the
    # timer then drops the workload's activity on the read data nets, so the
    # read registers' D pins are listed with none.
    write_power $folder/workload_instances.tsv [get_cells *]
    set origins {}
    set channel [open $folder/register_pins_not_user.txt w]
    foreach {pin side} $register_pins {
        lassign [get_property $pin activity] density duty origin
        dict incr origins "$side $origin"
        if {$origin ne "user"} {
            puts $channel "[plain $pin]\t$origin\t$density\t$duty"
        }
    }
    close $channel
    dict for {origin count} $origins {
        puts "power study: register $origin pins $count"
    }
    set workload {}
    foreach cell $registers {
        dict set workload [plain $cell] [sta::instance_power $cell [sta::cmd_scene]]
    }
    report_power -digits 6 > $folder/report_power_workload.txt
    puts "power study: workload read, [llength $registers] registers, [expr {[clock seconds] - $started}] s"

    # DATA AT REST
    # The density goes to zero and the duty stays the workload's, so the
    # state-dependent clock pin tables and the leakage keep their weights.
    foreach {pin duty} $data_pins {
        sta::set_power_pin_activity $pin 0 $duty
    }
    set channel [open $folder/registers.tsv w]
    puts $channel [join {instance cell internal_w switching_w leakage_w total_w
        rest_internal_w rest_switching_w rest_leakage_w rest_total_w} \t]
    foreach cell $registers {
        set name [plain $cell]
        puts $channel [join [list $name [get_property $cell ref_name] {*}[dict get $workload $name] \
            {*}[sta::instance_power $cell [sta::cmd_scene]]] \t]
    }
    close $channel
    report_power -digits 6 > $folder/report_power_rest.txt
    puts "power study: [expr {[llength $data_pins] / 2}] data pins at rest, [expr {[clock seconds] - $started}] s"
} message]} {
    puts "power study FAIL: $message"
    exit 1
}
puts "power study PASS"
