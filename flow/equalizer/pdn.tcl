# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join TopMetal1 straps in the spine and the south band. The TopMetal2 straps carry power only,
# run the full width over the partitions and are the top's supply pins at the east and west edges.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition's supply pins are its TopMetal1 straps, joined here only by vias to the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells carrier_equalizer -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# MASTER MEMORY
# Its VDD!, VDDARRAY! and VSS! pins run upright on Metal4, crossed here by Metal5 stripes
define_pdn_grid -name master -macro -cells $::env(MASTER_SRAM) -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid master -layer Metal5 -width 2.2 -pitch 10.0 -offset 5.0
add_pdn_connect -grid master -layers {Metal4 Metal5}
add_pdn_connect -grid master -layers {Metal5 TopMetal1}
