set corner $::env(CORNER_POWER_CORNER)
set level $::env(CORNER_POWER_LEVEL)
set libraries $::env(CORNER_POWER_LIBS)
set macros $::env(CORNER_POWER_MACROS)
set out $::env(CORNER_POWER_OUT)
set partition [expr {[info exists ::env(CORNER_POWER_PARTITION)] ? $::env(CORNER_POWER_PARTITION) : ""}]

# INPUTS
set odb $level/layout/final.odb
set spef $level/parasitics/$corner.spef
set ports $level/power/ports.sdc
set activity $level/activity/activity.tcl
foreach file [list {*}$libraries {*}$macros $odb $spef $ports $activity] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "$file is missing or empty"
    }
}

# LIBERTY AND DATABASE
foreach library $libraries {
    read_liberty $library
}

# The clock-to-output arcs of the memories and the partition are read as combinational, as sign-off's power
# check reads them. With the arcs as given, the read data and the nets behind it lose the workload's activity.
set sources {}
foreach source $macros {
    set stream [open $source]
    set text [read $stream]
    close $stream
    regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text
    set copy [file rootname $out].[file tail $source]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $copy
    dict set sources [file normalize $copy] $source
}
read_db $odb

# PARASITICS AND ACTIVITY
# The top's extraction divides hierarchy with |, so its divider is set for the read only
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
namespace eval ::so {}
source $activity

# POWER BY GROUP
foreach group {cells memories partitions} {
    set count($group) 0
    set power($group) {0 0 0 0}
}
set cell_libraries {}
set memory_libraries {}
set physical 0
set pins 0
set unannotated {}
foreach instance [sta::network_leaf_instances] {
    set signal_pins {}
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
            lappend signal_pins $pin
        }
    }
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
        if {[llength $signal_pins] > 0} {
            error "[get_full_name $instance] ([get_property $instance ref_name]) is connected but has no Liberty cell"
        }
        incr physical
        continue
    }

    set file [get_property [$cell liberty_library] filename]
    if {[get_property $cell is_memory]} {
        set group memories
        dict set memory_libraries [get_name $cell] [dict get $sources [file normalize $file]]
    } elseif {[get_name $cell] eq $partition} {
        set group partitions
    } else {
        set group cells
        dict set cell_libraries $file 1
    }
    incr count($group)
    set power($group) [lmap sum $power($group) part [sta::instance_power $instance [sta::cmd_scene]] { expr {$sum + $part} }]

    # Activity source as the power engine saw it, whatever was set
    foreach pin $signal_pins {
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend unannotated [get_full_name $pin]
        }
    }
}

# CHECKS
if {$pins == 0} {
    error "no connected pin of a Liberty cell was found"
}
set unannotated_file [file rootname $out].unannotated.txt
set stream [open $unannotated_file w]
puts -nonewline $stream [join $unannotated \n]
close $stream
if {[llength $unannotated] > 0} {
    error "[llength $unannotated] of $pins pins have no annotated activity, listed in $unannotated_file"
}
if {[dict size $cell_libraries] != 1} {
    error "the standard cells come from [dict size $cell_libraries] libraries: [dict keys $cell_libraries]"
}

# REPORT
set lines [list "CORNER $corner" "CELL_LIBRARY [dict keys $cell_libraries]"]
dict for {name file} $memory_libraries {
    lappend lines "MEMORY_LIBRARY $name $file"
}
lappend lines "PINS $pins unannotated 0" "PHYSICAL_ONLY $physical"
lappend lines [format "%-12s %9s %12s %12s %12s %12s" GROUP instances internal_mw switching_mw leakage_mw total_mw]
foreach group {cells memories partitions} {
    lappend lines [format "%-12s %9d %12.5f %12.5f %12.6f %12.5f" $group $count($group) {*}[lmap watts $power($group) { expr {$watts * 1e3} }]]
}
set stream [open $out w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
