# INPUTS
# Libraries, database, parasitics and activity are the ones named in sign-off's own power script
set signoff $::env(POWER_SIGNOFF)
set script [open $signoff/power/power.tcl]
set text [read $script]
close $script
namespace eval ::so {}
foreach name {libs odb spef annotate} {
    if {![regexp -line "^set ::so::$name .*\$" $text line]} {
        puts "Error: $signoff/power/power.tcl sets no ::so::$name"
        exit 1
    }
    eval $line
}

foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
source $::so::annotate

# REGISTERS AND CLOCK GATES
# A flip-flop's clock pin is the one Liberty marks as a register clock. The integrated clock gates carry no
# such mark, so their pin is taken by name.
proc plain {object} { string map {\\ {}} [get_full_name $object] }
set registers {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL" || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set clock_pin ""
    foreach pin [get_pins -of_objects $inst] {
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_register_clock]} { set clock_pin $pin }
    }
    if {[string match *lgcp* [get_property $inst ref_name]]} {
        set clock_pin [get_pins -of_objects $inst -filter "name == CLK"]
        if {$clock_pin eq ""} {
            puts "Error: clock gate [plain $inst] has no pin CLK"
            exit 1
        }
    }
    if {$clock_pin ne ""} { lappend registers [list $inst $clock_pin] }
}

# FIRST PASS
# The full power of each register, to be compared with sign-off's table, and the toggle rates behind the
# load share
set rows {}
set stopped {}
foreach register $registers {
    lassign $register inst clock_pin
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    set output_toggles 0.0
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        lassign [get_property $pin activity] toggles duty origin
        if {$origin ne "user"} {
            puts "Error: [plain $pin] has no activity from the workload ($origin)"
            exit 1
        }
        if {[get_property $pin direction] eq "output"} { set output_toggles [expr {max($output_toggles, $toggles)}] }
        if {$pin ne $clock_pin} { lappend stopped $pin $duty }
    }
    lappend rows [list [plain $inst] [get_property $inst ref_name] [get_property $clock_pin lib_pin_name] \
        [lindex [get_property $clock_pin activity] 0] $output_toggles $total]
}

# SECOND PASS
# Every pin of a register except its clock stops toggling and keeps its duty, so the state-dependent clock
# energy is weighted as before. What is left of the internal power is the clock pin's. The duties were read
# in the first pass, because reading an activity after a change propagates the whole design again.
foreach {pin duty} $stopped { sta::set_power_pin_activity $pin 0 $duty }

set table [open $::env(POWER_CLOCK_PINS) w]
puts $table "instance\tcell\tclock_pin\tclock_toggles\toutput_toggles\ttotal_w\tclock_pin_w"
foreach register $registers row $rows {
    lassign [sta::instance_power [lindex $register 0] [sta::cmd_scene]] internal switching
    if {$switching != 0.0} {
        puts "Error: [lindex $row 0] still switches $switching W with its outputs stopped"
        exit 1
    }
    puts $table [join [concat $row $internal] \t]
}
close $table

# CONNECTIONS
# One line for each driver and load instance on a signal net, for the attribution of unnamed cells
set table [open $::env(POWER_CONNECTIONS) w]
puts $table "driver\tload"
foreach net [get_nets -hierarchical *] {
    set drivers {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_pwr_gnd]} continue
        switch [get_property $pin direction] {
            output { lappend drivers [plain [$pin instance]] }
            input { lappend loads [plain [$pin instance]] }
        }
    }
    foreach driver $drivers {
        foreach load $loads { puts $table "$driver\t$load" }
    }
}
close $table
puts "REGISTERS [llength $registers]"
