set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

define_corners $corner
foreach library $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $library
}

# DESIGN
# Both levels are read from their netlists, the top flat with each partition's own extraction at every instance.
# write_timing_model drops a hard block's internal clock latency from the clock_tree_path arcs that it
# writes, so a partition's timing model inside the top would leave its flip-flops out of the top's insertion
# (tests/cases/views/clock_tree_path). The netlists also keep the supply ports out of the models.
foreach netlist $::env(VIEWS_NETLISTS) {
    read_verilog $netlist
}
link_design $design
read_spef $views/${design}_$corner.spef
set sources [concat $::env(VIEWS_NETLISTS) ${design}_$corner.spef]
if {[info exists ::env(VIEWS_PARTITION)]} {
    set partitions [get_cells -quiet -filter "ref_name == $::env(VIEWS_PARTITION)" *]
    if {![llength $partitions]} {
        puts "views: no instance of $::env(VIEWS_PARTITION) in $design"
        exit 1
    }
    foreach instance $partitions {
        read_spef -path [get_full_name $instance] $::env(VIEWS_PARTITION_SPEF)
    }
    lappend sources $::env(VIEWS_PARTITION_SPEF)
}
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The level above adds the source latency up to the block's pin itself
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -scene $corner $views/${design}_$corner.lib
set sources [concat $sources [file tail $::env(VIEWS_SDC)] [lmap library $::env(VIEWS_LIBS_$corner) { file tail $library }]]
puts "views: written ${design}_$corner.lib from [join $sources {, }]"

# CLOCK INSERTION
# The reference for the views check. The model writer leaves the SDC's derates out of every arc, so the
# timer reports the insertion without them too.
foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
}
puts "views: clock insertion of ${design}_$corner.lib, without derates"
report_clock_latency -include_internal_latency -digits 5
puts "views: end of clock insertion"
