# ============================================================================
# grid.tcl  Power grid and supply taps of ajka_agc
# ============================================================================

set start 2_2_macros.odb
source [file join [file dirname [info script]] load.tcl]

set block       [ord::get_db_block]
set tech        [ord::get_db_tech]
set die_width   [um [[$block getDieArea] xMax]]
set die_height  [um [[$block getDieArea] yMax]]
set quads       [instances_of agc_quad]
set srams       [instances_of $::env(CAPTURE_SRAM)]
set tm1         [$tech findLayer TopMetal1]
set tm2         [$tech findLayer TopMetal2]

# pdngen counts the offsets of the top grid from the core's lower left corner.
set core_left   [um [[$block getCoreArea] xMin]]
set core_bottom [um [[$block getCoreArea] yMin]]

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Three taps per rail on each long edge, at W/6, W/2 and 5W/6, the VDD tap
# 25 um west of that point and the VSS tap 25 um east of it. In the south
# VDD enters 20.0 um and VSS 32.5 um from the edge, in the north 27.51 um
# and 15.01 um below it.
set taps {}
foreach fraction {1 3 5} {
    set x [expr {$die_width * $fraction / 6.0}]
    lappend taps [list VDD south [snap [expr {$x - 25.0}] 0.01] 20.0]
    lappend taps [list VSS south [snap [expr {$x + 25.0}] 0.01] 32.5]
    lappend taps [list VDD north [snap [expr {$x - 25.0}] 0.01] [snap [expr {$die_height - 27.51}] 0.01]]
    lappend taps [list VSS north [snap [expr {$x + 25.0}] 0.01] [snap [expr {$die_height - 15.01}] 0.01]]
}

# The IR check feeds each net exactly at the points of power.sources in the
# sign-off limits, so the taps computed here must be those points.
set limits_file [file join [file dirname [info script]] .. .. signoff ajka_agc.limits.toml]
set handle [open $limits_file]
set limits [read $handle]
close $handle
foreach net {VDD VSS} {
    set first [string first "sources.$net" $limits]
    if {$first < 0} {
        error "grid: no sources.$net in $limits_file"
    }
    set body [string range $limits $first [string first "\]\]" $limits $first]]
    set locked [regexp -all -inline {"TopMetal2",\s*([0-9.]+),\s*([0-9.]+)} $body]
    set ours [lsearch -all -inline -index 0 $taps $net]
    if {[llength $locked] != 3 * [llength $ours] || [llength $ours] != 6} {
        error "grid: sources.$net lists [expr {[llength $locked] / 3}] points, the grid has [llength $ours] taps"
    }
    foreach tap $ours {
        lassign $tap net edge x y
        set found 0
        foreach {match locked_x locked_y} $locked {
            if {abs($locked_x - $x) < 0.005 && abs($locked_y - $y) < 0.005} {
                set found 1
            }
        }
        if {!$found} {
            error "grid: $net tap at ([format %.2f $x], [format %.2f $y]) is not in sources.$net"
        }
    }
}
puts "grid: 12 taps agree with power.sources"

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD(ARRAY)?!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# TopMetal1 over the partitions
# ----------------------------------------------------------------------------

# The partitions take their current from the middle of their TopMetal1
# supply pins (so the IR check models a hardened block), and only TopMetal1
# carries it there from the tap edges. The top therefore draws its own
# pairs through every span of the partition that its view leaves free of
# TopMetal1 pins and obstructions: the edges, the SRAM column and the
# reserved 30 um slots once the view shows them. A supply wire in the
# partition's obstruction counts as a short at sign-off.
set quad_master [[lindex $quads 0] getMaster]
set quad_width  [um [$quad_master getWidth]]
set taken {}
foreach mterm [$quad_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $tm1} {
                lappend taken [list [um [$box xMin]] [um [$box xMax]]]
            }
        }
    }
}
foreach obstruction [$quad_master getObstructions] {
    if {[$obstruction getTechLayer] eq $tm1} {
        lappend taken [list [um [$obstruction xMin]] [um [$obstruction xMax]]]
    }
}
set free {}
set reach 0.0
foreach span [lsort -real -index 0 $taken] {
    lassign $span span_left span_right
    if {$span_left > $reach} {
        lappend free [list $reach $span_left]
    }
    set reach [expr {max($reach, $span_right)}]
}
if {$reach < $quad_width} {
    lappend free [list $reach $quad_width]
}

# Pairs keep 3 um from the partition's shapes and outline (pdngen cut a
# column 2.6 um from an obstruction) and 4 um from each other (pdngen drops
# a strap closer than that to one of another stripe). Each strap takes a
# whole number of TopVia2 columns (0.9 um cuts on a 1.96 um pitch, 0.5 um
# enclosure) and is at most 19.6 um wide: on a 21.5 um strap pdngen placed
# no via stacks down to Metal1 (PDN-0110).
set clearance  2.0
set keep_off   3.0
set pair_gap   4.0
set pair_width 19.6
set pairs {}
foreach span $free {
    lassign $span span_left span_right
    set room [expr {$span_right - $span_left - 2 * $keep_off}]
    set count [expr {int(ceil(($room + $pair_gap) / (2 * $pair_width + $clearance + $pair_gap)))}]
    set width [expr {(($room + $pair_gap) / $count - $pair_gap - $clearance) / 2}]
    set width [expr {1.94 + 1.96 * floor(($width - 1.9) / 1.96)}]
    if {$width < 5.8} continue
    set used  [expr {$count * (2 * $width + $clearance + $pair_gap) - $pair_gap}]
    set left  [expr {($span_left + $span_right - $used) / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lappend pairs [list [snap [expr {$left + $i * (2 * $width + $clearance + $pair_gap)}] 0.01] $width]
    }
}
if {![llength $pairs]} {
    error "grid: agc_quad leaves no TopMetal1 span for the top"
}
puts "grid: TopMetal1 free over agc_quad at [join [lmap span $free {format %.1f-%.1f {*}$span}] {, }] um"
puts "grid: [llength $pairs] top pairs over each partition"

# Absolute columns: net, left and right edge
set columns {}
foreach quad $quads {
    set quad_left [um [[$quad getBBox] xMin]]
    foreach pair $pairs {
        lassign $pair left width
        set x [expr {$quad_left + $left}]
        lappend columns [list VDD $x [expr {$x + $width}]]
        lappend columns [list VSS [expr {$x + $width + $clearance}] [expr {$x + 2 * $width + $clearance}]]
    }
}

# ----------------------------------------------------------------------------
# Top grid, Metal1 to TopMetal1
# ----------------------------------------------------------------------------

define_pdn_grid -name top -starts_with POWER
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# A VDD and VSS pair whose west edge is at left, counted from the grid's
# origin (the core for the top grid, the instance for a macro grid)
proc tm1_pair {grid left width spacing} {
    add_pdn_stripe -grid $grid -layer TopMetal1 -width $width -spacing $spacing \
        -pitch 10000 -offset [expr {$left + $width / 2}]
}

# Margins and channels
set gap_width 11.74
set margin_pitch 40.0
set gaps {}
set left 0.0
foreach quad $quads {
    lappend gaps [list $left [um [[$quad getBBox] xMin]]]
    set left [um [[$quad getBBox] xMax]]
}
lappend gaps [list $left $die_width]
# The end margins take one narrow pair. With two pairs of 11.74 um, whose
# via stacks then spanned each strap's whole width and closed Metal2 to
# Metal5 under it, the 80 um west margin kept 33 um for the vertical routes
# between the pass-through pins and flops, and the global route of the
# placement overflowed there (run R12). The stacks are now ten cut columns
# wide (below), but the margin keeps one pair: its cells draw little
# current.
set end_width 5.86
foreach gap $gaps {
    lassign $gap gap_left gap_right
    set room  [expr {$gap_right - $gap_left}]
    if {$gap eq [lindex $gaps 0] || $gap eq [lindex $gaps end]} {
        set left [snap [expr {($gap_left + $gap_right) / 2 - $end_width - $clearance / 2}] 0.01]
        tm1_pair top [expr {$left - $core_left}] $end_width $clearance
        continue
    }
    set count [expr {max(1, int(round(($room - 8.0) / $margin_pitch)))}]
    set step  [expr {$room / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set left [snap [expr {$gap_left + ($i + 0.5) * $step - $gap_width - $clearance / 2}] 0.01]
        tm1_pair top [expr {$left - $core_left}] $gap_width $clearance
    }
}

# Columns through the partitions' free spans run the full core height, or
# stop below a capture SRAM.
foreach column $columns {
    lassign $column net column_left column_right
    if {$net eq "VDD"} {
        tm1_pair top [expr {$column_left - $core_left}] [expr {$column_right - $column_left}] $clearance
    }
}

# Columns over each partition's width feed the strip, and pdngen cuts them
# at the partition, so that their stubs join the south margin's Metal1
# rails to the TopMetal2 straps below the partitions. They keep 5 um from
# the columns through the partition.
set column_pitch 50.0
set column_width 7.82
set column_span  [expr {2 * $column_width + $clearance}]
foreach quad $quads {
    set quad_left  [um [[$quad getBBox] xMin]]
    set quad_right [um [[$quad getBBox] xMax]]
    set count [expr {int(round(($quad_right - $quad_left) / $column_pitch))}]
    set step  [expr {($quad_right - $quad_left) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set left [snap [expr {$quad_left + ($i + 0.5) * $step - $column_span / 2}] 0.01]
        set clash 0
        foreach column $columns {
            lassign $column net column_left column_right
            if {$column_left < $left + $column_span + 5.0 && $column_right > $left - 5.0} {
                set clash 1
            }
        }
        if {!$clash} {
            tm1_pair top [expr {$left - $core_left}] $column_width $clearance
        }
    }
}

# Each stack from a Metal1 rail up to TopMetal1 takes at most ten cut
# columns (about 4 um), centred under the strap. Stacks across the whole
# strap width closed Metal2 to Metal5 under it at every rail of its net, so
# a net with pins in two rows under a strap had no vertical way across, and
# the router left one short there in every routed run (R15b, R15c). Ten
# cuts a level give a stack of about 8 ohm (20 ohm a cut, four levels).
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 10

# ----------------------------------------------------------------------------
# Capture SRAMs
# ----------------------------------------------------------------------------

# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5
# crosses them, and TopMetal1 pairs take the current up to TopMetal2. The
# halo stops the top's TopMetal1 pairs 18 um short of each macro's south
# edge, just inside the placement keep-out. The det_data wires come down
# over the macros on TopMetal1 to port buffers in the first row below that
# keep-out, and where the pairs stopped 4 um short, the wires over a pair
# had only that band to leave TopMetal1 in, and global routing sent 50 of
# 86 round through the strip and the south margin (run R13). At 20 um the
# pairs ended short of the port buffers' upper rail, which then had no via
# along the SRAMs, and the flow's estimate read 0.94 % of drop there.
define_pdn_grid -name sram -macro -cells $::env(CAPTURE_SRAM) -grid_over_boundary -starts_with POWER \
    -halo {0 18 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 130.0 -offset 40.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Straps reaching the die edge get no pins: the supplies enter only at the
# tap landings below.
pdngen -skip_trim -dont_add_pins

# The partition's free spans hold no obstruction, so pdngen must have drawn
# each column across the whole partition.
foreach column $columns {
    lassign $column net column_left column_right
    foreach quad $quads {
        set box [$quad getBBox]
        if {$column_left < [um [$box xMin]] || $column_right > [um [$box xMax]]} continue
        set covered 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $tm1} continue
                if {[$wire xMin] <= [dbu $column_left] && [$wire xMax] >= [dbu $column_right]
                    && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
                    set covered 1
                }
            }
        }
        if {!$covered} {
            error "grid: $net column at [format %.2f $column_left] um is cut over [$quad getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# TopMetal2 straps
# ----------------------------------------------------------------------------

# Horizontal straps cross the whole die, and every tap stands on a strap of
# its own net, so it feeds that strap both ways. The taps 12.5 um apart at
# each edge leave VDD and VSS 5 um apart there (TM2.bR), closer than pdngen
# allows straps of different stripes (about 12 um). The straps are
# therefore drawn as plain wires and joined to TopMetal1 by pdngen in a
# second pass over the existing shapes.
set tm2_spacing 5.0
set tm2_gap     13.0
set tm2_target  27.0
set tap_inset   1.0
set south_vdd_y [lindex [lsearch -inline -index 1 [lsearch -all -inline -index 0 $taps VDD] south] 3]
set south_vss_y [lindex [lsearch -inline -index 1 [lsearch -all -inline -index 0 $taps VSS] south] 3]
set north_vss_y [lindex [lsearch -inline -index 1 [lsearch -all -inline -index 0 $taps VSS] north] 3]

# South edge: a narrow VSS strap under the margin's cells, the VDD strap
# through the VDD taps, which also reaches the partitions' pins, and the
# first VSS strap through the VSS taps
set straps {}
set edge_top 5.5
lappend straps [list VSS 1.0 $edge_top]
lappend straps [list VDD [expr {$edge_top + $tm2_spacing}] [expr {$south_vss_y - $tap_inset - $tm2_spacing}]]
set first_bottom [expr {$south_vss_y - $tap_inset}]

# North edge: the VSS strap through the VSS taps at the edge, the VDD strap
# through the VDD taps below it
set north_vss [list [expr {$north_vss_y - 5.0}] [expr {$die_height - 1.0}]]
set north_vdd_top [expr {[lindex $north_vss 0] - $tm2_spacing}]
set north_vdd [list [expr {$north_vdd_top - $tm2_target}] $north_vdd_top]

# Between them, VSS and VDD alternate, starting and ending with VSS. About
# 68% of the height is TopMetal2, under the 70% density limit (TM2.d).
set last_top [expr {[lindex $north_vdd 0] - $tm2_gap}]
set span     [expr {$last_top - $first_bottom + $tm2_gap}]
set count    [expr {int(round($span / ($tm2_target + $tm2_gap)))}]
if {$count % 2 == 0} {
    incr count
}
set width [expr {floor(($span / $count - $tm2_gap) * 100) / 100.0}]
for {set i 0} {$i < $count} {incr i} {
    set y0 [snap [expr {$first_bottom + $i * ($width + $tm2_gap)}] 0.01]
    set y1 [expr {$i == $count - 1 ? $last_top : [snap [expr {$y0 + $width}] 0.01]}]
    lappend straps [list [expr {$i % 2 ? "VDD" : "VSS"}] $y0 $y1]
}
lappend straps [list VDD {*}$north_vdd] [list VSS {*}$north_vss]

set height 0.0
foreach strap $straps {
    lassign $strap net y0 y1
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $wire $tm2 [dbu 1.0] [dbu $y0] [dbu [expr {$die_width - 1.0}]] [dbu $y1] STRIPE
    set height [expr {$height + $y1 - $y0}]
}
puts "grid: [llength $straps] TopMetal2 straps, [format %.2f $width] um in the middle, [format %.1f [expr {100 * $height / $die_height}]]% of the height"

pdngen -reset
define_pdn_grid -name existing -existing
add_pdn_connect -grid existing -layers {TopMetal1 TopMetal2}
pdngen -skip_trim -dont_add_pins

# ----------------------------------------------------------------------------
# Tap landings
# ----------------------------------------------------------------------------

# Each landing is 20 um wide, spans its strap and is a pin of the block.
set tap_width 20.0
set handle [open $build_dir/taps.txt w]
puts $handle "# net  edge   layer      x_um      y_um   landing_y_um"
foreach tap $taps {
    lassign $tap net_name edge x y
    set strap {}
    foreach candidate $straps {
        lassign $candidate strap_net y0 y1
        if {$strap_net eq $net_name && $y0 + $tap_inset <= $y && $y <= $y1 - $tap_inset} {
            set strap $candidate
        }
    }
    if {$strap eq ""} {
        error "grid: no $net_name strap holds the tap at ([format %.2f $x], [format %.2f $y])"
    }
    lassign $strap strap_net y0 y1
    set net [$block findNet $net_name]
    set x0 [dbu [expr {$x - $tap_width / 2}]]
    set x1 [dbu [expr {$x + $tap_width / 2}]]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $tm2 $x0 [dbu $y0] $x1 [dbu $y1] STRIPE

    set bterm [odb::dbBTerm_create $net "${net_name}_tap_${edge}_[format %.0f $x]"]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    odb::dbBox_create $bpin $tm2 $x0 [dbu $y0] $x1 [dbu $y1]

    puts $handle [format "%-5s %-6s %-9s %9.2f %9.2f   %.2f-%.2f" $net_name $edge TopMetal2 $x $y $y0 $y1]
}
close $handle
puts "grid: tap landings written to $build_dir/taps.txt"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_3_grid.odb
