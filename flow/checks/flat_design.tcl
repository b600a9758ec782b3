foreach name {FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF
              FLAT_TOP_SDC FLAT_PARTITION_SDC FLAT_CLOCKS FLAT_REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_SPEF) \
                  $::env(FLAT_PARTITION_SPEF) $::env(FLAT_TOP_SDC) $::env(FLAT_PARTITION_SDC)] {
    if {![file exists $path]} {
        puts "FAIL  $path is missing"
        exit 1
    }
}
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# DESIGN
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design equalizer
set partitions [lsort [lmap cell [get_cells -filter "ref_name == carrier_equalizer" *] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
    puts "FAIL  four partition instances linked to their netlist ($partitions)"
    exit 1
}

# PARASITICS
sta::redirect_file_begin $reports/spef_$corner.log
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
sta::redirect_file_end
set unread [regexp -all -line {^Warning.*spef line} [read [open $reports/spef_$corner.log]]]
puts "FIGURE flat_spef_lines_unread_$corner $unread"

# CONSTRAINTS
# The top's SDC is read whole. The partition's SDC budgets its ports, which the real paths replace here, so its
# clocks, port delays, drivers, loads, derates and limits are compared or dropped, and every other command is
# applied to each instance with its ports taken as the instance's pins.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_TOP_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

proc partition_commands {path} {
    set reader [interp create]
    $reader eval {set recorded {}}
    foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_driving_cell set_load
                     set_timing_derate set_max_fanout set_max_transition set_max_capacitance set_case_analysis
                     set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
        $reader eval [list proc $command args "lappend ::recorded \[list $command {*}\$args\]"]
    }
    $reader eval {
        proc get_ports {args} { return [lmap name [lindex $args end] { list port $name }] }
        proc get_clocks {args} { return [lmap name [lindex $args end] { list clock $name }] }
        proc get_pins {args} { return [lmap name [lindex $args end] { list pin $name }] }
        proc get_cells {args} { return [lmap name [lindex $args end] { list cell $name }] }
        proc all_inputs {args} { return {{inputs *}} }
        proc all_outputs {args} { return {{outputs *}} }
        proc current_design {args} { return {{design *}} }
        proc at_mean_arrival {clock} { return [list -clock [list [list clock $clock]]] }
        rename source tcl_source
        proc source {path} {
            if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} { return }
            uplevel #0 [list tcl_source $path]
        }
    }
    $reader eval [list source $path]
    set recorded [$reader eval {set recorded}]
    interp delete $reader
    return $recorded
}

proc flat_objects {instance objects} {
    set found {}
    foreach object $objects {
        lassign $object kind name
        switch $kind {
            port { lappend found {*}[get_pins $instance/$name] }
            pin { lappend found {*}[get_pins $instance/$name] }
            cell { lappend found {*}[get_cells $instance/$name] }
            clock { lappend found {*}[get_clocks $name] }
            default { error "a $kind object has no place in a partition exception" }
        }
    }
    if {![llength $found]} { error "[join $objects] matches nothing in $instance" }
    return $found
}

set dropped {}
set applied 0
foreach command [partition_commands $::env(FLAT_PARTITION_SDC)] {
    set name [lindex $command 0]
    switch $name {
        create_clock {
            set period [lindex $command [expr {[lsearch $command -period] + 1}]]
            foreach instance $partitions {
                foreach object [lindex $command end] {
                    set loads [get_pins -of_objects [get_nets $instance/[lindex $object 1]] -filter "direction == input"]
                    set clocks [get_property [lindex $loads 0] clocks]
                    set periods [lmap clock $clocks { get_property $clock period }]
                    if {[llength $periods] != 1 || abs([lindex $periods 0] - $period) > 1e-3} {
                        puts "FAIL  the partition's clock of $period ns at $instance/[lindex $object 1] is the top's ($periods)"
                        exit 1
                    }
                }
            }
            lappend dropped $name
        }
        set_clock_uncertainty - set_input_delay - set_output_delay - set_driving_cell - set_load - set_timing_derate -
        set_max_fanout - set_max_transition - set_max_capacitance {
            lappend dropped $name
        }
        set_case_analysis {
            foreach instance $partitions {
                set_case_analysis [lindex $command 1] [flat_objects $instance [lindex $command 2]]
            }
            incr applied
        }
        set_false_path - set_multicycle_path - set_max_delay - set_min_delay - set_disable_timing {
            foreach instance $partitions {
                set arguments {}
                for {set index 1} {$index < [llength $command]} {incr index} {
                    set word [lindex $command $index]
                    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to}} {
                        set objects [lindex $command [incr index]]
                        if {[lsearch -index 0 $objects port] >= 0 && $word ne "-through"} {
                            set word -through
                        }
                        lappend arguments $word [flat_objects $instance $objects]
                    } elseif {[string is double -strict $word] || [string match -* $word]} {
                        lappend arguments $word
                    } else {
                        lappend arguments [flat_objects $instance $word]
                    }
                }
                $name {*}$arguments
            }
            incr applied
        }
        default {
            puts "FAIL  the partition's SDC has a command that this check can't place: $command"
            exit 1
        }
    }
}
puts "partition SDC: $applied commands applied to each instance, [llength $dropped] replaced by the top's\
      ([join [lsort -unique $dropped] {, }])"

# ANNOTATION
# Outputs that drive nothing have no parasitics, nor, before the tree, do the ideal clock nets. The report lists
# unannotated drivers, then partly annotated drivers each with its unannotated loads indented below it.
report_parasitic_annotation -report_unannotated > $reports/annotation_$corner.txt
set annotation [read [open $reports/annotation_$corner.txt]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
    puts "FAIL  the parasitic annotation report has no count of unannotated drivers"
    exit 1
}
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
set unloaded 0
set ideal 0
set missing {}
set section ""
set counted {unannotated 0 partly 0}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} { set section unannotated; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section partly; continue }
    if {![regexp {^ (\S.*)$} $line -> name] || $section eq ""} continue
    dict incr counted $section
    set pin [get_pins -quiet $name]
    set loads {}
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} { set loads [get_pins -quiet -of_objects $net -filter "direction == input"] }
    }
    set clocked [expr {$name in $sources || ([llength $pin] && [llength [get_property $pin clocks]])}]
    if {[llength $pin] && ![llength $loads]} {
        incr unloaded
    } elseif {$::env(FLAT_CLOCKS) eq "ideal" && $clocked} {
        incr ideal
    } else {
        lappend missing $name
    }
}
if {[dict get $counted unannotated] != $listed || [dict get $counted partly] != $partly} {
    puts "FAIL  the annotation report lists $listed and $partly drivers, of which $counted were read"
    exit 1
}
puts "FIGURE flat_unloaded_drivers_$corner $unloaded"
puts "FIGURE flat_ideal_clock_drivers_$corner $ideal"
puts "FIGURE flat_unannotated_drivers_$corner [llength $missing]"

# A case may add its own constraints
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
    source $::env(FLAT_CASE)
}
