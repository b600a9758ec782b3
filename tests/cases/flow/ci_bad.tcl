# CONSTRAINTS
set ::env(CI_SDC) [file join [file dirname [info script]] ci_bad.sdc]

# MACROS
# Lane 1 lands 100 um into lane 0, 3 nm off the 5 nm grid, and upside down
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend lanes $inst }
}
lassign $lanes lane0 lane1
lassign [$lane0 getLocation] x y
$lane1 setPlacementStatus PLACED
$lane1 setOrient R180
$lane1 setLocation [expr {$x + 100003}] $y
$lane1 setPlacementStatus FIRM

# SUPPLY PIN
# One functional flip-flop loses its ground. A spare is dont_touch and refuses the edit.
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
        [$inst findITerm VSS] disconnect
        break
    }
}
