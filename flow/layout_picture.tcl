# Writes a PNG of a database for the runs records: openroad -no_splash flow/layout_picture.tcl
# with PICTURE_DB, PICTURE_PNG and PICTURE_WIDTH (pixels) in the environment, and QT_QPA_PLATFORM=offscreen.
read_db $::env(PICTURE_DB)

set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set ::picture_resolution [expr {$width_um / $::env(PICTURE_WIDTH)}]

gui::show "source [file join [file dirname [info script]] layout_picture_save.tcl]" false
exit
