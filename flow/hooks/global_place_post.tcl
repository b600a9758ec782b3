source $::env(FLOW_SCRIPTS)/hooks/spare_cells.tcl
source $::env(FLOW_SCRIPTS)/hooks/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/hooks/tie_plan.tcl

# SPARE GATES
# dont_touch only once the tie plan has wired them, since a dont_touch cell can't be connected. The spare
# flip-flops stay free, because the tree builder stops on a dont_touch sink.
set protected 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]] || [$inst findITerm CLK] ne "NULL"} continue
    $inst setDoNotTouch 1
    incr protected
}
puts "spare cells: $protected gates dont_touch"
