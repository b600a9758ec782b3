# Double spacing on the nets that placement already shows to be long. Coupling to the wires beside them is
# what the layer RC cannot foresee, and the wider gap bounds it.
source $::env(FLOW_SCRIPTS)/hooks/grt_margin.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set least [expr {$::env(SPACING_LEAST_LENGTH) * $dbu}]
create_ndr -name rc_spacing -spacing {Metal2:Metal5 *2}
set rule [$block findNonDefaultRule rc_spacing]

# LONG NETS
# Half-perimeter of the pins, signal nets only; the clock nets keep the default rule
set spaced 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $least} continue
    $net setNonDefaultRule $rule
    incr spaced
}
puts "spacing: $spaced signal nets over $::env(SPACING_LEAST_LENGTH) um of half-perimeter take double spacing"
