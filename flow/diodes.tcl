# ============================================================================
# diodes.tcl  Antenna diodes at hardened block edges
# ============================================================================

# The abstracts of agc_quad and of the SRAMs carry no antenna values, and a
# diode or driver protects a gate only from the metal level that joins it.
# check_antennas therefore passes nets across a block edge that break the
# rule in the merged GDS. Each such pin gets an sg13g2_antennanp beside it,
# and so does each gate on the other side of the edge:
#
#   agc_quad   every input port and every gate that the port's net drives,
#              and every SRAM input pin
#   ajka_agc   every gate that a partition output drives, and every SRAM
#              input pin
#
# The procedures add only what is missing, so each stage that changes nets
# calls them again before its placement is legalized.

# An SRAM's pins lie behind a 20 um halo without rows, so its diodes aim
# at a point just outside the halo. The radius only judges whether a pin
# has its diode; the merged GDS's antenna check judges the result.
set ::diode_master_name  sg13g2_antennanp
set ::diode_radius       40.0
set ::diode_macro_offset 22.0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc diode_is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq $::diode_master_name}]
}

proc diode_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc diode_iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [diode_centre [$iterm getInst]]
    }
    return [list $x $y]
}

# A point just outside the macro edge nearest the pin, past the halo, where
# the rows begin
proc diode_macro_point {iterm} {
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set offset [expr {round($::diode_macro_offset * $dbu)}]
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

proc diode_bterm_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance in um from a point to the nearest diode on the net, or -1
proc diode_distance {net point} {
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set best -1
    lassign $point x y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![diode_is_diode $inst]} continue
        lassign [diode_centre $inst] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Legalizing a diode dropped among placed cells moved it 25 um from its gate
# and 42 um from its port pin at the median, since the port buffers and the
# SRAM pin channels are the densest rows. Each diode therefore takes the
# free site nearest its point among fixed and locked cells, hard blockages
# and the other diodes, and stays FIRM while the placed cells around it are
# legalized. In an ECO round, where placed cells stay put, every placed
# cell counts as taken.
proc diode_sites_init {among} {
    set block [ord::get_db_block]
    set ::diode_rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::diode_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
    }
    set ::diode_used [dict create]
    foreach inst [$block getInsts] {
        if {$among eq "placed" || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [diode_is_diode $inst]} {
            diode_sites_take [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            diode_sites_take [$blockage getBBox]
        }
    }
}

proc diode_sites_take {box} {
    dict for {y segments} $::diode_rows {
        set top [lindex $segments 0 4]
        if {$y >= [$box yMax] || $top <= [$box yMin]} continue
        dict lappend ::diode_used $y [list [$box xMin] [$box xMax]]
    }
}

# Lower-left corner and orientation of the free site nearest the point. Two
# sites stay clear on each side, since the padding check wants the padded
# outlines of both neighbours apart.
proc diode_site {point width} {
    lassign $point x y
    set best {}
    set best_cost -1
    foreach row_y [lsort -integer -command {apply {{a b} {upvar y y; expr {abs($a - $y) - abs($b - $y)}}}} [dict keys $::diode_rows]] {
        set height [expr {[lindex [dict get $::diode_rows $row_y] 0 4] - $row_y}]
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$best_cost >= 0 && $dy >= $best_cost} break
        set used [expr {[dict exists $::diode_used $row_y] ? [dict get $::diode_used $row_y] : {}}]
        foreach segment [dict get $::diode_rows $row_y] {
            lassign $segment x0 x1 site orient
            set span [expr {$width + 4 * $site}]
            if {$x1 - $x0 < $span} continue
            foreach candidate [diode_row_candidates $x0 $x1 $site $span [expr {$x - $span / 2}] $used] {
                set cost [expr {abs($candidate + $span / 2 - $x) + $dy}]
                if {$best_cost < 0 || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list [expr {$candidate + 2 * $site}] $row_y $orient $candidate [expr {$candidate + $span}]]
                }
            }
        }
    }
    return $best
}

# The free starts nearest the wanted one on either side within a segment
proc diode_row_candidates {x0 x1 site span wanted used} {
    set start [expr {$x0 + max(0, min(($x1 - $x0 - $span) / $site, round(double($wanted - $x0) / $site))) * $site}]
    set result {}
    foreach step [list $site -$site] {
        set position $start
        while {$position >= $x0 && $position + $span <= $x1} {
            set clear 1
            foreach interval $used {
                lassign $interval left right
                if {$position < $right && $position + $span > $left} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend result $position
                break
            }
            incr position $step
        }
    }
    return $result
}

# A diode on the net at the free site nearest the point
proc diode_add {net point prefix} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::diode_master_name]
    while {[$block findInst "${prefix}_$::diode_next"] ne "NULL"} {
        incr ::diode_next
    }
    set site [diode_site $point [$master getWidth]]
    if {$site eq ""} {
        error "diodes: no free site for a diode on [$net getName]"
    }
    lassign $site x y orient left right
    set diode [odb::dbInst_create $block $master "${prefix}_$::diode_next"]
    incr ::diode_next
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    [$diode findITerm A] connect $net
    dict lappend ::diode_used $y [list $left $right]
    lappend ::diode_firm $diode
    return $diode
}
set ::diode_next 0

# Points that need a diode: {net point radius kind}
proc diode_points {level} {
    set block  [ord::get_db_block]
    set points {}
    set pins   {}

    # Partition ports and their gates
    if {$level eq "agc_quad"} {
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
            set net [$bterm getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [diode_is_diode [$iterm getInst]]} continue
                lappend points [list $net [diode_iterm_point $iterm] $::diode_radius port_load]
            }
            lappend pins [list $net [diode_bterm_point $bterm] $::diode_radius port]
        }
    }

    # Gates driven by a partition
    if {$level eq "ajka_agc"} {
        foreach quad [$block getInsts] {
            if {[[$quad getMaster] getName] ne "agc_quad"} continue
            foreach output [$quad getITerms] {
                set net [$output getNet]
                if {![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [diode_is_diode $inst]} continue
                    lappend points [list $net [diode_iterm_point $iterm] $::diode_radius quad_load]
                }
            }
        }
    }

    # SRAM inputs
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "agc_quad"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend points [list $net [diode_macro_point $iterm] $::diode_radius sram]
        }
    }

    # Port pins last, since a diode beside the port buffer often serves both
    return [concat $points $pins]
}

# ----------------------------------------------------------------------------
# Insertion and audit
# ----------------------------------------------------------------------------

# Adds a diode at every point without one within its radius and returns the
# number added. The caller legalizes the other cells and then releases the
# new diodes with diodes_release.
proc diodes_insert {level prefix {among fixed}} {
    set added [dict create port 0 port_load 0 quad_load 0 sram 0]
    set ::diode_firm {}
    diode_sites_init $among
    foreach entry [diode_points $level] {
        lassign $entry net point radius kind
        set distance [diode_distance $net $point]
        if {$distance >= 0 && $distance <= $radius} continue
        diode_add $net $point $prefix
        dict incr added $kind
    }
    set total [expr [join [dict values $added] +]]
    puts "diodes: $level: $total added ([join [lmap {kind count} $added {format {%s %d} $kind $count}] {, }])"
    return $total
}

proc diodes_release {} {
    foreach diode $::diode_firm {
        $diode setPlacementStatus PLACED
    }
    set ::diode_firm {}
}

# After legalization every point must have a diode on its net within the
# radius. Returns the number that do not, each named in the log.
proc diodes_audit {level} {
    set missing   0
    set distances [dict create]
    foreach entry [diode_points $level] {
        lassign $entry net point radius kind
        set distance [diode_distance $net $point]
        if {$distance < 0 || $distance > $radius} {
            incr missing
            puts "diodes: $level: $kind on [$net getName] has no diode within $radius um (nearest [format %.1f $distance] um)"
            continue
        }
        dict lappend distances $kind $distance
    }
    dict for {kind values} $distances {
        set values [lsort -real $values]
        set count  [llength $values]
        puts [format "diodes: %s: %-9s %5d pins with a diode, median %.1f um, 90%% within %.1f um, farthest %.1f um" \
            $level $kind $count [lindex $values [expr {$count / 2}]] [lindex $values [expr {int(0.9 * $count)}]] [lindex $values end]]
    }
    puts "diodes: $level: $missing pins without a diode within $::diode_radius um"
    return $missing
}
