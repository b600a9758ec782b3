# Cut resistance as the kit's technology LEF gives it. The layer RC files store their fitted values in the
# database, and extraction must see the kit's, as sign-off's does.
proc ::kit_via_resistance {path} {
    set tech [ord::get_db_tech]
    set lef [open $path]
    set section ""
    set count 0
    foreach line [split [read $lef] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set section $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $section} {
            set section ""
        } elseif {$section ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set layer [$tech findLayer $section]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                $layer setResistance $ohms
                incr count
            }
        }
    }
    close $lef
    if {$count == 0} { error "no cut resistance in $path" }
    return $count
}
