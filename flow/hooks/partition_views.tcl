# Timing view of the routed partition at the one corner in CORNERS, from its extracted parasitics. The
# constraints are read fresh from the views SDC, which gives the clock pin no driver.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The top adds the source latency up to the partition's pin itself
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEWS_DIR)/carrier_equalizer_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/carrier_equalizer.lef
}
puts "views: carrier_equalizer_$corner.lib written"
