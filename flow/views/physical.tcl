set design $::env(VIEWS_DESIGN)
set views $::env(VIEWS_DIR)
set database $::env(VIEWS_DB)
read_db $database

# NETLISTS
# The plain netlist leaves out cells without logic, such as fill and decap; the one with supply pins keeps
# every cell for LVS
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL} || $signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/$design.v
puts "views: written $design.v from [file tail $database] without [join $physical {, }]"
write_verilog -include_pwr_gnd $views/$design.pg.v
puts "views: written $design.pg.v from [file tail $database]"

# The timing sessions read this netlist, which keeps every cell that the extraction names
write_verilog $::env(VIEWS_WORK)/$design.v
puts "views: timing netlist $::env(VIEWS_WORK)/$design.v from [file tail $database]"

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "views: written $design.lef from [file tail $database]"

# VIA RESISTANCE
source [file join [file dirname [info script]] .. via_resistance.tcl]
puts "views: [::kit_via_resistance $::env(VIEWS_TECH_LEF)] cut layers at the kit's resistance"

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $views/${design}_typ.spef
puts "views: written ${design}_typ.spef from [file tail $database]"

# Sign-off takes this extraction as typical and scales every capacitance by 1.12 for slow and 0.88 for
# fast, with resistance unchanged. The corner files differ from it in the capacitance unit only.
set spef [open $views/${design}_typ.spef]
set text [read $spef]
close $spef
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF$} $text -> unit]} {
    error "no capacitance unit in ${design}_typ.spef"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
    regsub -line {^\*C_UNIT\s+\S+\s+PF$} $text "*C_UNIT [expr {$unit * $scale}] PF" scaled
    set spef [open $views/${design}_$corner.spef w]
    puts -nonewline $spef $scaled
    close $spef
    puts "views: written ${design}_$corner.spef from ${design}_typ.spef, capacitance times $scale"
}
