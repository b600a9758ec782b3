# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the TopMetal1 straps directly, and the TopMetal1 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# The Metal5 straps stand in a grid of their own, joined only to TopMetal1. In the rails' grid pdngen takes
# the lowest strap layer as the one every rail must reach, and Metal5 runs parallel to the Metal1 rails, so
# each row between two straps was left as a channel that no repair could close (PDN-0179).
# Each strap is centred on a row, half way between two rails. Centred 0.37 um higher, its edge came 0.11 um
# from the Metal5 pad of the next rail's via stack, which breaks M5.b (0.21 um notch).
define_pdn_grid -name core_straps -voltage_domains CORE
add_pdn_stripe -grid core_straps -layer Metal5 -width 2.2 -pitch 75.6 -offset 32.13
add_pdn_connect -grid core_straps -layers {Metal5 TopMetal1}

# MACRO GRIDS
# The memories' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, crossed here by Metal5 stripes
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
foreach master [lsort -unique $macro_masters] {
    define_pdn_grid -name "grid_$master" -macro -cells $master -voltage_domains CORE -halo {2 2 2 2}
    add_pdn_stripe -grid "grid_$master" -layer Metal5 -width 2.2 -pitch 10.0 -offset 5.0
    add_pdn_connect -grid "grid_$master" -layers {Metal4 Metal5}
    add_pdn_connect -grid "grid_$master" -layers {Metal5 TopMetal1}
}
