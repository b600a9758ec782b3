# The partition enters the top as a cell of its own Liberty view, which has no parameters. The black box
# keeps every parameter of its RTL, even at its default, and the netlist reader rejects them on a cell.
set dump [file join $::env(OBJECTS_DIR) blackbox_cells.il]
foreach module $::env(SYNTH_BLACKBOXES) {
    tee -q -o $dump dump t:$module
    set handle [open $dump]
    set text [read $handle]
    close $handle
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
        setparam -unset $name t:$module
    }
}
