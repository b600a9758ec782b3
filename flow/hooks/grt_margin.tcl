set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)

# BLOCK ANTENNAS
# Diodes beside the lane memories' inputs and beside the gates that they drive (hooks/block_antennas.tcl)
source $::env(FLOW_SCRIPTS)/hooks/block_antennas.tcl
::block_antennas
detailed_placement
check_placement
