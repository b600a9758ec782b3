# The batch session opens the database and hands this file to the GUI, which draws and saves the picture
if {![gui::enabled]} {
    read_db $::env(PICTURE_DB)
    gui::show "source [file normalize [info script]]" false
    exit
}

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::fit
save_image -width 800 $::env(PICTURE)
