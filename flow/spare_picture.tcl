# PICTURE_DB, PICTURE_PNG and PICTURE_WIDTH (pixels) in the environment, and QT_QPA_PLATFORM=offscreen
read_db $::env(PICTURE_DB)
gui::show "source [file join [file dirname [info script]] spare_picture_save.tcl]" false
exit
