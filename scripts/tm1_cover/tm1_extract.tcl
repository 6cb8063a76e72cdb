# ============================================================================
# tm1_extract.tcl  agc_quad extraction under the top's TopMetal1 straps
# ============================================================================

set case $::env(TM1_CASE)
set out  $::env(TM1_OUT)
file mkdir $out

proc um {dbu} {
    return [format %.3f [expr {$dbu / $::unit}]]
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

read_db $::env(TM1_QUAD_ODB)
set block   [ord::get_db_block]
set quad    [$block getName]
set tm1     [[[ord::get_db] getTech] findLayer TopMetal1]
set unit    [expr {double([$block getDbUnitsPerMicron])}]
set die     [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts "tm1: $case: $quad [um [$die dx]] x [um [$die dy]] um from $::env(TM1_QUAD_ODB)"

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc clip {rect box} {
    lassign $rect x0 y0 x1 y1
    lassign $box  bx0 by0 bx1 by1
    return [list [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
}

# dbInst places a master point p at orient(p) + origin, so a top point goes
# back by the inverse orientation.
proc to_partition {orient origin x y} {
    lassign $origin ox oy
    set u [expr {$x - $ox}]
    set v [expr {$y - $oy}]
    switch $orient {
        R0    { return [list $u $v] }
        R90   { return [list $v [expr {-$u}]] }
        R180  { return [list [expr {-$u}] [expr {-$v}]] }
        R270  { return [list [expr {-$v}] $u] }
        MX    { return [list $u [expr {-$v}]] }
        MY    { return [list [expr {-$u}] $v] }
        MXR90 { return [list $v $u] }
        MYR90 { return [list [expr {-$v}] [expr {-$u}]] }
    }
    error "unknown orientation $orient"
}

proc rect_to_partition {orient origin rect} {
    lassign $rect x0 y0 x1 y1
    lassign [to_partition $orient $origin $x0 $y0] ax ay
    lassign [to_partition $orient $origin $x1 $y1] bx by
    return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# Area of the union of rectangles, summed over slabs between their x edges
proc covered_area {rects} {
    set rects [lsort -integer -index 0 $rects]
    set edges {}
    foreach rect $rects {
        lappend edges [lindex $rect 0] [lindex $rect 2]
    }
    set edges  [lsort -integer -unique $edges]
    set next   0
    set active {}
    set area   0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        while {$next < [llength $rects] && [lindex $rects $next 0] <= $left} {
            lappend active [lindex $rects $next]
            incr next
        }
        set active [lmap rect $active {if {[lindex $rect 2] < $right} continue; set rect}]
        set top ""
        foreach rect [lsort -integer -index 1 $active] {
            lassign $rect x0 y0 x1 y1
            if {$top eq "" || $y0 > $top} {
                set area [expr {$area + ($right - $left) * ($y1 - $y0)}]
                set top $y1
            } elseif {$y1 > $top} {
                set area [expr {$area + ($right - $left) * ($y1 - $top)}]
                set top $y1
            }
        }
    }
    return $area
}

# TopMetal1 shapes of a block's supply nets as {net kind x0 y0 x1 y1}: wires,
# and the TopMetal1 boxes of vias
proc supply_shapes {block layer} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set name [$net getName]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    if {[$sbox getTechLayer] eq $layer} {
                        lappend shapes [list $name stripe [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                lassign [$sbox getViaXY] vx vy
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    lappend shapes [list $name via [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                        [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
                }
            }
        }
    }
    return $shapes
}

# ----------------------------------------------------------------------------
# Top's straps over each instance
# ----------------------------------------------------------------------------

if {$case eq "straps"} {
    set top_db [odb::dbDatabase_create]
    odb::read_db $top_db $::env(TM1_TOP_ODB)
    set top        [[$top_db getChip] getBlock]
    set top_tm1    [[$top_db getTech] findLayer TopMetal1]
    set top_shapes [supply_shapes $top $top_tm1]
    puts "tm1: $case: top [$top getName] from $::env(TM1_TOP_ODB), [llength $top_shapes] TopMetal1 supply shapes"

    set area      [expr {double([$die dx]) * [$die dy]}]
    set instances {}
    set patterns  [dict create]
    set coverage  [dict create]
    foreach inst [$top getInsts] {
        if {[[$inst getMaster] getName] ne $quad} continue
        set name   [$inst getName]
        set orient [$inst getOrient]
        set origin [$inst getOrigin]
        set bbox   [$inst getBBox]
        set box    [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {[rect_to_partition $orient $origin $box] ne $outline} {
            error "$name ($orient at $origin) does not map onto the die of $quad"
        }
        lappend instances $name

        set shapes {}
        foreach shape $top_shapes {
            lassign $shape net kind
            set rect [lrange $shape 2 5]
            if {![overlaps $rect $box]} continue
            lappend shapes [list $net $kind {*}[rect_to_partition $orient $origin [clip $rect $box]]]
        }
        set shapes [lsort $shapes]
        dict set patterns $name $shapes

        set stripes [lmap shape $shapes {if {[lindex $shape 1] ne "stripe"} continue; lrange $shape 2 5}]
        set stripe_cover [expr {100.0 * [covered_area $stripes] / $area}]
        set all_cover    [expr {100.0 * [covered_area [lmap shape $shapes {lrange $shape 2 5}]] / $area}]
        dict set coverage $name $all_cover
        puts [format "tm1: %s: %s %s at (%s, %s) um, %d stripes and %d via boxes, cover %.1f %% (stripes %.1f %%)" \
            $case $name $orient [um [lindex $origin 0]] [um [lindex $origin 1]] \
            [llength $stripes] [expr {[llength $shapes] - [llength $stripes]}] $all_cover $stripe_cover]
        if {![llength $shapes]} {
            error "no TopMetal1 supply shape of the top over $name"
        }
    }
    if {![llength $instances]} {
        error "no instance of $quad in $::env(TM1_TOP_ODB)"
    }
    odb::dbDatabase_destroy $top_db

    # Pattern to extract
    set chosen [lindex $instances 0]
    set differ [lmap name $instances {if {[dict get $patterns $name] eq [dict get $patterns $chosen]} continue; set name}]
    if {[llength $differ]} {
        foreach name $instances {
            if {[dict get $coverage $name] > [dict get $coverage $chosen]} {
                set chosen $name
            }
        }
        puts "tm1: $case: the instances see different patterns, extracted under $chosen's, the largest cover"
    } else {
        puts "tm1: $case: [join $instances {, }] see the same pattern, extracted once under $chosen's"
    }
    set shapes [dict get $patterns $chosen]

    # Partition's own supply shapes on TopMetal1
    set own [supply_shapes $block $tm1]
    set own_stripes [lmap shape $own {if {[lindex $shape 1] ne "stripe"} continue; set shape}]
    set top_stripes [lmap shape $shapes {if {[lindex $shape 1] ne "stripe"} continue; set shape}]

    # A via box inside a strap of its own net adds no metal, so it is left
    # out rather than stacked on the strap.
    set kept    {}
    set covered 0
    foreach shape $shapes {
        lassign $shape net kind
        set rect [lrange $shape 2 5]
        set inside 0
        if {$kind eq "via"} {
            foreach other [concat $top_stripes $own_stripes] {
                if {[lindex $other 0] eq $net && [contains [lrange $other 2 5] $rect]} {
                    set inside 1
                    break
                }
            }
        }
        if {$inside} {
            incr covered
        } else {
            lappend kept $shape
        }
    }

    # Shorts against the partition's own shapes
    set same 0
    foreach shape $kept {
        lassign $shape net kind
        set rect [lrange $shape 2 5]
        if {[$block findNet $net] eq "NULL"} {
            error "$quad has no net $net for the top's $net straps"
        }
        foreach other $own {
            if {![overlaps $rect [lrange $other 2 5]]} continue
            if {[lindex $other 0] ne $net} {
                error "top's $net shape at [lmap value $rect {um $value}] um overlaps $quad's [lindex $other 0]"
            }
            incr same
        }
    }
    puts "tm1: $case: [llength $kept] shapes added, $covered via boxes inside a strap of their net left out,\
          $same overlaps with $quad's own straps of the same net"

    # Special wires
    set file [open $out/straps.txt w]
    set wires [dict create]
    foreach shape $kept {
        lassign $shape net kind x0 y0 x1 y1
        if {![dict exists $wires $net]} {
            dict set wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
        }
        set type [expr {$kind eq "stripe" ? "STRIPE" : "NONE"}]
        odb::dbSBox_create [dict get $wires $net] $tm1 $x0 $y0 $x1 $y1 $type
        puts $file [format "%-4s %-6s %10s %10s %10s %10s" $net $kind [um $x0] [um $y0] [um $x1] [um $y1]]
    }
    close $file
    set cover [expr {100.0 * [covered_area [lmap shape $kept {lrange $shape 2 5}]] / $area}]
    puts [format "tm1: %s: added shapes cover %.1f %% of %s, listed in %s" $case $cover $quad $out/straps.txt]
} elseif {$case ne "bare"} {
    error "unknown case $case"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The finishing step's method, so that the bare case gives its SPEF again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TM1_RULES)
write_spef $out/$quad.spef
puts "tm1: $case: wrote $out/$quad.spef"

# Netlist as the finishing step writes it, so that the timing sessions read
# the same database as the extraction
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $out/$quad.v
