# The ECO's cells, highlighted, in the box that holds them with 20 um around
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set margin [expr {20 * $units}]
set box {}
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_eco1_* $name] && ![string match *mse_new* $name]} continue
    set bbox [$inst getBBox]
    if {$box eq ""} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
            [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
    gui::highlight_inst $name 0
    incr count
}
if {$count == 0} { error "picture: no ECO cell in $::env(PICTURE_DB)" }
lassign $box x0 y0 x1 y1
set area [list [expr {double($x0 - $margin) / $units}] [expr {double($y0 - $margin) / $units}] \
    [expr {double($x1 + $margin) / $units}] [expr {double($y1 + $margin) / $units}]]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $::env(PICTURE_WIDTH)}]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
puts "picture: $count ECO cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"
