foreach name {SYNTH_LEVEL SYNTH_NETLIST SYNTH_LIBS SYNTH_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach path [concat $::env(SYNTH_NETLIST) $::env(SYNTH_LIBS) $::env(SYNTH_SDC)] {
    if {![file exists $path]} {
        puts "FAIL  $path is missing"
        exit 1
    }
}
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(SYNTH_LEVEL)
read_sdc $::env(SYNTH_SDC)

# Synthesis leaves the resets' fanout unbuffered, so their recovery checks wait for placement
set sta_recovery_removal_checks_enabled 0
puts [format "FIGURE synthesis_setup_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
