source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CI_STAGE).odb
if {[info exists ::env(CI_CASE)] && $::env(CI_CASE) ne ""} {
    source $::env(CI_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passes {}
set failures {}

proc verdict {ok message} {
    if {$ok} {
        lappend ::passes $message
    } else {
        lappend ::failures $message
    }
}

# CONSTRAINTS
# Every warning while the SDC is read counts, above all an object that matches nothing
set sdc $::env(CI_SDC)
utl::teeStringBegin
read_sdc $sdc
set text [utl::teeStringEnd]
set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $text]
verdict [expr {$warnings == 0}] "[file tail $sdc] read with no warning ($warnings)"

utl::teeStringBegin
check_setup -verbose
set text [string trim [utl::teeStringEnd]]

# The spare flip-flops' clock pins are tied low on purpose (hooks/spare_cells.tcl), so they are taken out of
# the unclocked pins, and nothing else is
set spare_pins 0
set kept {}
foreach line [split $text "\n"] {
    if {[regexp {^\s+(spare_\d+_\d+)/CLK$} $line -> name]} {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        if {$net ne "NULL" && [regexp {^spare_\d+_tie\d+_net$} [$net getName]]} {
            incr spare_pins
            continue
        }
    }
    lappend kept $line
}
set filtered {}
foreach line $kept {
    if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
        set count [expr {$count - $spare_pins}]
        if {$count == 0} continue
        set line "Warning: There are $count unclocked register/latch pins besides the spares."
    }
    lappend filtered $line
}
set text [string trim [join $filtered "\n"]]
set lines [expr {$text eq "" ? 0 : [llength [split $text "\n"]]}]
if {$spare_pins} { puts "note  $spare_pins spare flip-flop clock pins tied low, left out of check_setup" }
verdict [expr {$lines == 0}] "check_setup clean under [file tail $sdc] ($lines lines)"

if {$::env(CI_LAYOUT)} {
    # MACROS
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    verdict [expr {[llength $macros] in {2 3}}] "two or three lane memories ([llength $macros])"
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                       && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
        verdict [expr {$x % $grid == 0 && $y % $grid == 0}] \
            "$name on the manufacturing grid ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
        verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name fixed ([$inst getPlacementStatus])"
        set planned [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "R0" : "MX"}]
        verdict [expr {[$inst getOrient] eq $planned}] "$name oriented $planned ([$inst getOrient])"
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} continue
            set otherbox [$other getBBox]
            set apart [expr {[$box xMax] <= [$otherbox xMin] || [$otherbox xMax] <= [$box xMin]
                             || [$box yMax] <= [$otherbox yMin] || [$otherbox yMax] <= [$box yMin]}]
            verdict $apart "$name clear of [$other getName]"
        }
    }

    # SUPPLY PINS
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    verdict [expr {[llength $open] == 0}] "every supply pin on a supply net ([llength $open] open[expr {[llength $open] ? ": [lrange $open 0 2]" : ""}])"

    # The placed cells are not yet legal, so the grid is checked with the fixed macros only
    foreach net {VDD VSS} {
        set connected [expr {![catch {check_power_grid -net $net -floorplanning} result] && $result == 1}]
        verdict $connected "$net grid connected to its pins and the macros"
    }
}

foreach message $passes {
    puts "pass  $message"
}
foreach message $failures {
    puts "FAIL  $message"
}
puts "ci check: [llength $passes] passed, [llength $failures] failed"
exit [expr {[llength $failures] ? 1 : 0}]
