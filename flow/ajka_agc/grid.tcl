# ============================================================================
# grid.tcl  Power grid and supply taps of ajka_agc
# ============================================================================

set start 2_2_macros.odb
source [file join [file dirname [info script]] load.tcl]

set block       [ord::get_db_block]
set die_width   [um [[$block getDieArea] xMax]]
set die_height  [um [[$block getDieArea] yMax]]
set quads       [instances_of agc_quad]
set srams       [instances_of $::env(CAPTURE_SRAM)]

# pdngen counts the offsets of the top grid from the core's lower left corner.
set core_left   [um [[$block getCoreArea] xMin]]
set core_bottom [um [[$block getCoreArea] yMin]]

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
# TopMetal2 straps and tap landings
# ----------------------------------------------------------------------------

# Horizontal VDD and VSS pairs cross the whole die on rows of 20 um, from a
# VDD row just above the south margin to a VSS row 10 um below the north
# edge. The landings end on these rows. Each strap is wider than its row and
# grows away from its partner (VDD down, VSS up), because the partitions
# draw about 0.26 A through the top, and a 20 um strap fed from one tap lost
# up to 9 mV along its length. TopMetal2 wider than 30 um needs slits
# (Slt.c.TM2), so the straps stay just under that. Straps of 5 um and wider
# need 5 um between them over a parallel run of 50 um.
set tm2_width   20.0
set tm2_growth  9.5
set tm2_spacing 5.0
set tm2_pairs   14
set tm2_first   20.0
set tm2_last    [expr {$die_height - 10.0}]
set tm2_pitch   [expr {floor(($tm2_last - $tm2_first - 2 * $tm2_width - $tm2_spacing) / ($tm2_pairs - 1) * 100) / 100.0}]
set strap_width [expr {$tm2_width + $tm2_growth}]

# The north VDD landings cut the outermost VSS strap, and over the west
# capture SRAM that left the macro's own VSS grid joined to the taps only
# through the west margin (14.8 mV at sign-off). Grown, the VSS strap below
# reaches 3 um under the macros' south edge, where their TopMetal1 straps
# drop onto it.
set tm2_rows {}
set tm2_straps {}
for {set i 0} {$i < $tm2_pairs} {incr i} {
    set y [expr {$tm2_first + $i * $tm2_pitch}]
    lappend tm2_rows [list VDD $y [expr {$y + $tm2_width}]]
    lappend tm2_straps [list VDD [expr {$y - $tm2_growth}] [expr {$y + $tm2_width}]]
    set y [expr {$y + $tm2_width + $tm2_spacing}]
    lappend tm2_rows [list VSS $y [expr {$y + $tm2_width}]]
    lappend tm2_straps [list VSS $y [expr {$y + $strap_width}]]
}

# Three taps per rail on each long edge, at W/6, W/2 and 5W/6, the VDD tap
# 25 um west of that point and the VSS tap 25 um east of it. Each landing
# runs from the die edge to the row of the nearest strap of its own rail.
# Straps of the other rail that it crosses are cut around it while pdngen
# runs.
set tap_width 20.0
set taps {}
foreach fraction {1 3 5} {
    set x [expr {$die_width * $fraction / 6.0}]
    foreach edge {south north} {
        foreach net {VDD VSS} offset {-25.0 25.0} {
            set rows [lsearch -all -inline -index 0 $tm2_rows $net]
            if {$edge eq "south"} {
                set y0 0.0
                set y1 [lindex $rows 0 2]
            } else {
                set y0 [lindex $rows end 1]
                set y1 $die_height
            }
            lappend taps [list $net $edge [snap [expr {$x + $offset}] 0.01] $y0 $y1]
        }
    }
}

set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set cuts {}
foreach tap $taps {
    lassign $tap net edge x y0 y1
    foreach strap $tm2_straps {
        lassign $strap strap_net strap_y0 strap_y1
        if {$strap_net eq $net || $strap_y1 <= $y0 || $strap_y0 >= $y1} continue
        set x0 [expr {$x - $tap_width / 2 - $tm2_spacing}]
        set x1 [expr {$x + $tap_width / 2 + $tm2_spacing}]
        lappend cuts [odb::dbObstruction_create $block $tm2 [dbu $x0] [dbu [expr {$strap_y0 + 0.5}]] \
                                                     [dbu $x1] [dbu [expr {$strap_y1 - 0.5}]]]
    }
}

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -starts_with POWER
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $tm2_spacing -pitch $tm2_pitch \
    -offset [expr {$tm2_first + $tm2_width - $strap_width / 2 - $core_bottom}] -number_of_straps $tm2_pairs

# TopMetal1 pairs stand in each margin and channel over the full height, and
# at about 100 um over the strip of each partition. pdngen stops the latter
# at the partition, whose own grid owns that area. Below a partition they
# are kept out of the south margin, and the margin's rails are fed along
# Metal1 from the margins and channels. Stubs of them left in the margin
# make pdngen fail its channel repair (PDN-0179).
set tm1_width   10.0
set tm1_spacing 4.0
set pair_span   [expr {2 * $tm1_width + $tm1_spacing}]

# A VDD and VSS pair whose west edge is at left, counted from the grid's
# origin (the core for the top grid, the instance for a macro grid)
proc tm1_pair {grid left width spacing} {
    add_pdn_stripe -grid $grid -layer TopMetal1 -width $width -spacing $spacing \
        -pitch 10000 -offset [expr {$left + $width / 2}]
}

set columns {}
set left 0.0
foreach quad $quads {
    lappend columns [list $left [um [[$quad getBBox] xMin]]]
    set left [um [[$quad getBBox] xMax]]
}
lappend columns [list $left $die_width]
foreach column $columns {
    lassign $column column_left column_right
    tm1_pair top [snap [expr {($column_left + $column_right - $pair_span) / 2 - $core_left}] 0.01] $tm1_width $tm1_spacing
}

set tm1 [[ord::get_db_tech] findLayer TopMetal1]
foreach quad $quads {
    set box [$quad getBBox]
    lappend cuts [odb::dbObstruction_create $block $tm1 [$box xMin] 0 [$box xMax] [$box yMin]]
}

foreach quad $quads {
    set quad_left  [um [[$quad getBBox] xMin]]
    set quad_width [um [[$quad getBBox] getDX]]
    set count [expr {int(round($quad_width / 100.0))}]
    set step  [expr {$quad_width / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set left [snap [expr {$quad_left + ($i + 0.5) * $step - $pair_span / 2 - $core_left}] 0.01]
        tm1_pair top $left $tm1_width $tm1_spacing
    }
}

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# TopMetal2 drops onto each partition's TopMetal1 supply pins. The top draws
# its own TopMetal1 pairs through the slots that the partition grid leaves
# free.
set quad_master [[lindex $quads 0] getMaster]
set pin_spans {}
foreach mterm [$quad_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            lappend pin_spans [list [um [$box xMin]] [um [$box xMax]]]
        }
    }
}
set pin_spans [lsort -real -index 0 $pin_spans]
if {![llength $pin_spans]} {
    error "grid: agc_quad has no TopMetal1 supply pins"
}

# The reserved slots are the gaps clearly wider than the regular spacing
# between the partition's own pairs (gaps inside a pair are under 10 um).
# Each slot takes a top pair centred in it.
set gaps {}
set reach [lindex $pin_spans 0 1]
foreach span [lrange $pin_spans 1 end] {
    lassign $span span_left span_right
    if {$span_left > $reach} {
        lappend gaps [list $reach $span_left]
    }
    set reach [expr {max($reach, $span_right)}]
}
set widths {}
foreach gap $gaps {
    set width [expr {[lindex $gap 1] - [lindex $gap 0]}]
    if {$width > 10.0} {
        lappend widths $width
    }
}
set widths  [lsort -real $widths]
set typical [lindex $widths [expr {[llength $widths] / 2}]]

set clearance 2.0
set slot_width 10.0
set slots {}
foreach gap $gaps {
    lassign $gap gap_left gap_right
    set room [expr {$gap_right - $gap_left}]
    if {$room < 1.8 * $typical || $room < 2 * $slot_width + 3 * $clearance} continue
    lappend slots [snap [expr {($gap_left + $gap_right - 2 * $slot_width - $clearance) / 2}] 0.01]
}
puts "grid: [llength $slots] TopMetal1 slots in agc_quad at [join [lmap slot $slots {format %.2f $slot}] {, }] um"
if {![llength $slots]} {
    error "grid: agc_quad leaves no TopMetal1 slot for the top"
}

define_pdn_grid -name quad -macro -cells agc_quad -grid_over_boundary -starts_with POWER
foreach slot $slots {
    tm1_pair quad $slot $slot_width $clearance
}
add_pdn_connect -grid quad -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Capture SRAMs
# ----------------------------------------------------------------------------

# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5
# crosses them, and TopMetal1 pairs take the current up to TopMetal2. The
# halo stops the top's TopMetal1 pairs 4 um short of each macro's south
# edge. Without it they stopped at the 1.64 um minimum, and the VDD straps
# ended 1.55 um from the macro grid's own straps (TM1.b).
define_pdn_grid -name sram -macro -cells $::env(CAPTURE_SRAM) -grid_over_boundary -starts_with POWER \
    -halo {0 4 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 130.0 -offset 40.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# Straps reaching the die edge get no pins: the supplies enter only at the
# tap landings below.
pdngen -skip_trim -dont_add_pins

foreach cut $cuts {
    odb::dbObstruction_destroy $cut
}

# ----------------------------------------------------------------------------
# Tap landings
# ----------------------------------------------------------------------------

# Each landing runs from the die edge to its own rail's outer strap and is a
# pin of the block, so the supplies enter exactly there.
set handle [open $build_dir/taps.txt w]
puts $handle "# net  edge   layer      x_um      y_um"
foreach tap $taps {
    lassign $tap net_name edge x y0 y1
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

    puts $handle [format "%-5s %-6s %-9s %9.2f %9.2f" $net_name $edge TopMetal2 $x [expr {($y0 + $y1) / 2}]]
}
close $handle
puts "grid: tap landings written to $build_dir/taps.txt"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_3_grid.odb
