set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set database $::env(VIEWS_DB)

define_corners $corner
foreach library $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $library
}
read_db $database
read_spef $views/${design}_$corner.spef
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The level above adds the source latency up to the block's pin itself
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -scene $corner $views/${design}_$corner.lib
set sources [concat [file tail $database] ${design}_$corner.spef [file tail $::env(VIEWS_SDC)] \
    [lmap library $::env(VIEWS_LIBS_$corner) { file tail $library }]]
puts "views: written ${design}_$corner.lib from [join $sources {, }]"
