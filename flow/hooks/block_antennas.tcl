# BLOCK ANTENNAS
# A hard block's view tells the router too little for antenna repair. The partition's abstract carries no
# antenna areas at the top, and a memory's LEF gives only part of the metal inside it: its own wire takes up to
# 41% of the limit on some inputs. check_antennas and repair_antennas therefore pass nets that cross a block's
# edge, while the kit's rule counts the metal on both sides of the pin, and counts a driver or diode only from
# the metal that joins it. A net that a block drives can thus break the rule at the first gate outside the
# block, and a net into a block at the gate inside it.
#
# Each input of a block (a partition or a memory) therefore gets a diode beside its pin, and each gate that a
# block drives a diode beside the gate. The procedure adds only the diodes that are missing, so it runs again
# after every repair that can put a new cell, such as a repair buffer, between a block and its loads. A pin or
# gate takes a diode of its own net that lies within BLOCK_ANTENNA_REACH of it, if there is one, and a new one
# otherwise. Each diode carries the names of the pins and gates that it serves (property block_antenna_for),
# and a pin or gate stays served while a diode of its own net carries its name, however far legalization has
# moved the diode: the memories' halos keep the placer 25 um from their edges, and crowded rows push diodes
# further still.
#
# The caller legalizes the new diodes, and inside an incremental global route they get their guides there.
proc ::block_antennas {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set diode [[ord::get_db] findMaster $::env(KIT_ANTENNA_CELL)]
    if {$diode eq "NULL"} { error "block antennas: no master $::env(KIT_ANTENNA_CELL)" }
    set diode_name [$diode getName]
    set reach [expr {round($::env(BLOCK_ANTENNA_REACH) * $dbu)}]
    set gap [expr {round(4.0 * $dbu)}]
    set diode_width [$diode getWidth]
    set diode_height [$diode getHeight]

    # The diodes already there, by net, with their places, and the pins and gates that they serve by name
    set served {}
    set present {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $diode_name} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} continue
        set tag [odb::dbStringProperty_find $inst block_antenna_for]
        if {$tag ne "NULL"} {
            foreach target [$tag getValue] { dict set served [$net getName] $target 1 }
        }
        lassign [$inst getLocation] x y
        dict lappend present [$net getName] [list $x $y $inst]
    }

    # Where a diode is wanted: beside each block input, outside the block edge nearest to the pin, and at each
    # gate that a block output drives
    set places {}
    set blocks 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr blocks
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set pin [$iterm getBBox]
                set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set sides [list \
                    [list [expr {$cx - [$box xMin]}] [expr {[$box xMin] - $gap - $diode_width}] $cy] \
                    [list [expr {[$box xMax] - $cx}] [expr {[$box xMax] + $gap}] $cy] \
                    [list [expr {$cy - [$box yMin]}] $cx [expr {[$box yMin] - $gap - $diode_height}]] \
                    [list [expr {[$box yMax] - $cy}] $cx [expr {[$box yMax] + $gap}]]]
                lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
                lappend places [list $x $y $net "[$inst getName]/[[$iterm getMTerm] getName]"]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {$load eq $iterm || ![$load isInputSignal]} continue
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || [$master getName] eq $diode_name} continue
                    lassign [[$load getInst] getLocation] x y
                    lappend places [list $x $y $net "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                }
            }
        }
    }

    set added 0
    set index 0
    foreach place $places {
        lassign $place x y net target
        set name [$net getName]
        if {[dict exists $served $name $target]} continue
        set near ""
        foreach at [expr {[dict exists $present $name] ? [dict get $present $name] : {}}] {
            lassign $at dx dy inst
            if {abs($dx - $x) + abs($dy - $y) <= $reach} {
                set near $inst
                break
            }
        }
        if {$near eq ""} {
            while {[$block findInst "block_antenna_$index"] ne "NULL"} { incr index }
            set near [odb::dbInst_create $block $diode "block_antenna_$index"]
            [$near findITerm A] connect $net
            set x [expr {max(0, $x)}]
            set y [expr {max(0, $y)}]
            $near setLocation $x $y
            $near setPlacementStatus PLACED
            dict lappend present $name [list $x $y $near]
            incr added
        }
        set tag [odb::dbStringProperty_find $near block_antenna_for]
        if {$tag eq "NULL"} {
            odb::dbStringProperty_create $near block_antenna_for [list $target]
        } else {
            set targets [$tag getValue]
            lappend targets $target
            $tag setValue $targets
        }
        dict set served $name $target 1
    }
    global_connect
    puts "block antennas: $added diodes added beside the pins of $blocks blocks and the gates that they drive"
    return $added
}
