# ============================================================================
# pin_diodes.tcl  Antenna diodes beside the partitions' input pins, top side
# ============================================================================

# Sourced after flow/diodes.tcl, whose site search it uses.
#
# A diode inside agc_quad protects the partition's gates only from the
# metal level that joins it there, and the top cannot see that level. A top
# wire arriving on Metal2 or Metal3 put two partition gates over the ratio
# in the merged GDS although each net had a diode inside (run R32). Each
# partition input pin therefore also gets an sg13g2_antennanp on the top's
# side of the edge, in the first rows beyond it, where the top's own wire
# into the pin runs on its lowest metal.
#
# The first rows lie 3.78 um beyond a partition's north and south edges and
# 2.4 um west of u_quad0. Where no free site lies within pin_diode_radius,
# as along the channels between partitions, which are blocked for cells,
# the pin gets no diode: a far one would only add metal to the net. The
# audit counts those pins.
set ::pin_diode_offset 3.0
set ::pin_diode_radius 20.0

# A point just outside the partition edge nearest the pin
proc pin_diode_point {iterm} {
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set offset [expr {round($::pin_diode_offset * $dbu)}]
    set box    [[$iterm getInst] getBBox]
    lassign [diode_iterm_point $iterm] x y
    set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    return [list $x $y]
}

# {net point} for every signal input pin of every agc_quad
proc pin_diode_points {} {
    set points {}
    foreach quad [[ord::get_db_block] getInsts] {
        if {[[$quad getMaster] getName] ne "agc_quad"} continue
        foreach iterm [$quad getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend points [list $net [pin_diode_point $iterm]]
        }
    }
    return $points
}

# Adds a diode beside every partition input pin that has none within the
# radius and a free site within it. The new diodes are FIRM, like those of
# diodes_insert, until diodes_release. Returns the number added.
proc pin_diodes_insert {prefix {among fixed}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::diode_master_name]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    diode_sites_init $among
    set added  0
    set beyond 0
    foreach entry [pin_diode_points] {
        lassign $entry net point
        set distance [diode_distance $net $point]
        if {$distance >= 0 && $distance <= $::pin_diode_radius} continue
        set site [diode_site $point [$master getWidth]]
        if {$site eq ""} {
            incr beyond
            continue
        }
        lassign $site x y orient left right
        lassign $point px py
        set cx [expr {$x + [$master getWidth] / 2}]
        set cy [expr {$y + [$master getHeight] / 2}]
        if {(abs($cx - $px) + abs($cy - $py)) / double($dbu) > $::pin_diode_radius} {
            incr beyond
            continue
        }
        while {[$block findInst "${prefix}_$::diode_next"] ne "NULL"} {
            incr ::diode_next
        }
        set diode [odb::dbInst_create $block $master "${prefix}_$::diode_next"]
        incr ::diode_next
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus FIRM
        # A net kept from repair (dont_touch), such as the adc_valid tree,
        # takes its diode all the same: a diode changes no logic.
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $kept
        dict lappend ::diode_used $y [list $left $right]
        lappend ::diode_firm $diode
        incr added
    }
    puts "diodes: ajka_agc: $added added beside partition input pins, $beyond pins with no free site within $::pin_diode_radius um"
    return $added
}

# Distances from each partition input pin to its nearest diode on the top's
# side. Returns the number of pins without one within the radius.
proc pin_diodes_audit {} {
    set values  {}
    set missing 0
    foreach entry [pin_diode_points] {
        lassign $entry net point
        set distance [diode_distance $net $point]
        if {$distance < 0 || $distance > $::pin_diode_radius} {
            incr missing
            continue
        }
        lappend values $distance
    }
    set values [lsort -real $values]
    set count  [llength $values]
    if {$count} {
        puts [format "diodes: ajka_agc: quad_pin  %5d pins with a diode, median %.1f um, 90%% within %.1f um, farthest %.1f um" \
            $count [lindex $values [expr {$count / 2}]] [lindex $values [expr {int(0.9 * $count)}]] [lindex $values end]]
    }
    puts "diodes: ajka_agc: $missing partition input pins without a diode within $::pin_diode_radius um on the top's side"
    return $missing
}
