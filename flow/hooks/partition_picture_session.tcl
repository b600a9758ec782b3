read_db $::env(PICTURE_DB)
gui::show "source $::env(FLOW_SCRIPTS)/hooks/partition_picture.tcl" false
