foreach name {RC_MODE RC_ODB RC_SDC RC_LIBS RC_SCALE RC_TCL RC_RULES RC_TECH_LEF RC_NETS RC_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach path [concat $::env(RC_ODB) $::env(RC_SDC) $::env(RC_LIBS) $::env(RC_TCL)] {
    if {![file exists $path]} {
        puts "FAIL  $path is missing"
        exit 1
    }
}
if {![string is double -strict $::env(RC_SCALE)]} {
    puts "FAIL  RC_SCALE $::env(RC_SCALE) is no number"
    exit 1
}

# CORNER
# The flow's slow corner, whose layer RC and extracted capacitance both carry sign-off's scale. Timed at
# nominal capacitance, P9's global route read +0.315 ns where the flow's own timing read -0.011 ns.
define_corners slow
foreach library $::env(RC_LIBS) {
    read_liberty -corner slow $library
}
read_db $::env(RC_ODB)
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)

# PARASITICS
if {$::env(RC_MODE) eq "estimate"} {
    if {![grt::have_routes]} {
        puts "FAIL  $::env(RC_ODB) holds no global route"
        exit 1
    }
    estimate_parasitics -global_routing
    if {[info exists ::env(RC_CONGESTION)] && $::env(RC_CONGESTION)} {
        source [file join [file dirname [info script]] .. hooks rc_congestion.tcl]
        ::congestion_parasitics [file rootname $::env(RC_OUTPUT)]_congestion [list slow $::env(RC_SCALE)]
    }
} elseif {$::env(RC_MODE) eq "extract"} {
    if {![file exists $::env(RC_RULES)]} {
        puts "FAIL  $::env(RC_RULES) is missing"
        exit 1
    }
    source [file join [file dirname [info script]] .. via_resistance.tcl]
    ::kit_via_resistance $::env(RC_TECH_LEF)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RC_RULES)
    set nominal [file rootname $::env(RC_OUTPUT)].spef
    write_spef $nominal
    set handle [open $nominal]
    set text [read $handle]
    close $handle
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(RC_SCALE) PF" text]} {
        puts "FAIL  $nominal has no capacitance unit of 1 PF"
        exit 1
    }
    set handle [open [file rootname $::env(RC_OUTPUT)]_slow.spef w]
    puts -nonewline $handle $text
    close $handle
    read_spef -corner slow [file rootname $::env(RC_OUTPUT)]_slow.spef
} else {
    puts "FAIL  unknown RC_MODE $::env(RC_MODE)"
    exit 1
}

# NETS
# The routed database's long nets, with their wire and pin capacitance at the slow corner in pF, where both
# sides carry the same scale
if {![file exists $::env(RC_NETS)]} {
    puts "FAIL  $::env(RC_NETS) is missing"
    exit 1
}
set wanted {}
set handle [open $::env(RC_NETS)]
while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) (.+)$} $line -> length name] || ![string is double -strict $length]} {
        puts "FAIL  $::env(RC_NETS) has a line that can't be read: $line"
        exit 1
    }
    dict set wanted $name $length
}
close $handle
set scene [sta::cmd_scene]
set output [open $::env(RC_OUTPUT) w]
set count 0
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} continue
    set name [$db_net getName]
    if {![dict exists $wanted $name]} continue
    puts $output "[dict get $wanted $name] [$net wire_capacitance $scene max] [$net pin_capacitance $scene max] $name"
    incr count
}
close $output
if {$count != [dict size $wanted]} {
    puts "FAIL  [expr {[dict size $wanted] - $count}] of the [dict size $wanted] long nets are not in $::env(RC_ODB)"
    exit 1
}
puts "FIGURE [set ::env(RC_MODE)]_nets $count"
puts [format "FIGURE %s_setup_wns_ns %.3f" [expr {$::env(RC_MODE) eq "extract" ? "extracted" : "estimated"}] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
