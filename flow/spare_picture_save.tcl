# The spare cells, highlighted over the whole die, with wires hidden
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_(tie)?[0-9]+$} [$inst getName]]} continue
    gui::highlight_inst [$inst getName] 0
    incr count
}
if {$count == 0} { error "picture: no spare cell in $::env(PICTURE_DB)" }
set die [$block getDieArea]
set resolution [expr {[$die dx] / double([$block getDbUnitsPerMicron]) / $::env(PICTURE_WIDTH)}]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::fit
save_image -resolution $resolution $::env(PICTURE_PNG)
puts "picture: $count spare cells"
