foreach name {CHECK_ODB CHECK_SDC CHECK_LIBS CHECK_SPEF CHECK_NETLIST CHECK_PARASITICS CHECK_RC_TCL CHECK_RCX_RULES CHECK_TECH_LEF} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_LIBS)] {
    if {![file exists $path]} {
        puts "FAIL  $path is missing"
        exit 1
    }
}

read_db $::env(CHECK_ODB)
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_sdc $::env(CHECK_SDC)
# Clock nets are estimated only when propagated
set_propagated_clock [all_clocks]
source $::env(CHECK_RC_TCL)
write_verilog $::env(CHECK_NETLIST)

switch $::env(CHECK_PARASITICS) {
    placement {
        estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
    }
    global_routing {
        if {![grt::have_routes]} {
            puts "FAIL  $::env(CHECK_ODB) holds no global route"
            exit 1
        }
        estimate_parasitics -global_routing -spef_file $::env(CHECK_SPEF)
    }
    extracted {
        source [file join [file dirname [info script]] .. via_resistance.tcl]
        ::kit_via_resistance $::env(CHECK_TECH_LEF)
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
        write_spef $::env(CHECK_SPEF)
    }
    default {
        puts "FAIL  unknown parasitics $::env(CHECK_PARASITICS)"
        exit 1
    }
}
if {![file exists $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0} {
    puts "FAIL  no SPEF written to $::env(CHECK_SPEF)"
    exit 1
}
puts "wrote $::env(CHECK_SPEF) from $::env(CHECK_PARASITICS) parasitics of $::env(CHECK_ODB)"
