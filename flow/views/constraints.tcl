set design $::env(VIEWS_DESIGN)
set views $::env(VIEWS_DIR)
set database $::env(VIEWS_DB)
set mode $::env(VIEWS_MODE)

define_corners slow
foreach library $::env(VIEWS_LIBS_slow) {
    read_liberty -corner slow $library
}
read_db $database
read_spef $views/${design}_slow.spef

# The port budgets count from the register nearest the mean clock arrival, which the SDC finds on the
# routed tree. The written file names that register, so it reads without the sign-off scripts.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_DIR)/$design.$mode.sdc
write_sdc -no_timestamp $views/$design.$mode.resolved.sdc
puts "views: written $design.$mode.resolved.sdc from [file tail $database], ${design}_slow.spef, $design.$mode.sdc"
