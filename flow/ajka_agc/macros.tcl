# ============================================================================
# macros.tcl  Partitions and capture SRAMs of ajka_agc
# ============================================================================

set start 2_1_floorplan.odb
source [file join [file dirname [info script]] load.tcl]

set block       [ord::get_db_block]
set die         [$block getDieArea]
set die_width   [um [$die xMax]]
set die_height  [um [$die yMax]]
set site_width  0.48
set row_height  3.78

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------

# u_quad0 to u_quad3 stand west to east at the south edge, all R0, so that
# each pt_east pin faces the pt_west pin of the next copy across a channel.
set quads [instances_of agc_quad]
if {[llength $quads] != 4} {
    error "macros: expected 4 instances of agc_quad, found [llength $quads]"
}

set quad_width   [um [[[lindex $quads 0] getMaster] getWidth]]
set west_margin  [expr {ceil(80.0 / $site_width) * $site_width}]
set quad_pitch   [expr {floor(($quad_width + 30.0) / $site_width) * $site_width}]
set south_margin [expr {ceil(15.0 / $row_height) * $row_height}]

set x $west_margin
foreach quad $quads {
    place_macro -macro_name [$quad getName] -location [list $x $south_margin] -orientation R0 -exact
    puts "macros: [format %-10s [$quad getName]] at [format %8.2f $x] [format %8.2f $south_margin]"
    set x [expr {$x + $quad_pitch}]
}

# ----------------------------------------------------------------------------
# Capture SRAMs
# ----------------------------------------------------------------------------

# Both macros stand against the top of the core at its west end, at R0,
# with their pins facing south to the capture logic. The register file at
# the east end collects all readback, so the nets crossing the strip grow
# from about 330 above u_quad0 to 950 above u_quad3, and the east half has
# no height to spare for the 119 um in which a macro blocks Metal1 to
# Metal4. The first stands above the west edge of u_quad0 and not against
# the core's edge, because the north VDD landing at W/6 cuts the outer
# TopMetal2 VSS strap, and only the west margin's TopMetal1 pair then joins
# the macro's VSS grid to the rest. place_macro may move each by a fraction
# of a track to put its pins on the routing grid.
set srams [instances_of $::env(CAPTURE_SRAM)]
if {[llength $srams] != 2} {
    error "macros: expected 2 capture SRAMs, found [llength $srams]"
}

set sram_width  [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
set sram_gap    40.32
set sram_y      [expr {[um [[$block getCoreArea] yMax]] - $sram_height}]
set x [um [[[lindex $quads 0] getBBox] xMin]]
foreach sram $srams {
    place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation R0
    puts "macros: [$sram getName] at [format %8.2f [um [[$sram getBBox] xMin]]] [format %8.2f $sram_y]"
    set x [expr {$x + $sram_width + $sram_gap}]
}

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x 2 -halo_width_y 2

# Cells stay 20 um clear of the SRAMs' pin edge and sides, so that the
# router reaches each of the 346 signal pins along its south edge.
set sram_halo 20.0
foreach sram $srams {
    set box [$sram getBBox]
    create_blockage -region [list [expr {max(0.0, [um [$box xMin]] - $sram_halo)}] [expr {[um [$box yMin]] - $sram_halo}] \
                                  [expr {[um [$box xMax]] + $sram_halo}] $die_height]
}

# The channels between the partitions stay free of cells. A cell placed
# there at the height of the row can only be wired through the channel's own
# 30 um, and global routing overflowed at the top of the first one.
foreach left [lrange $quads 0 end-1] right [lrange $quads 1 end] {
    create_blockage -region [list [um [[$left getBBox] xMax]] [um [[$left getBBox] yMin]] \
                                  [um [[$right getBBox] xMin]] [um [[$left getBBox] yMax]]]
}

# No row stays in a channel either. pdngen joins every row's Metal1 rail to
# the TopMetal1 pair above it with a via stack, and each stack's Metal2 to
# Metal5 pads close the vertical tracks under its ten cut columns, in a
# channel that carries the only vertical routes between the strip and the
# south margin.
set channel_rows 0
foreach left [lrange $quads 0 end-1] right [lrange $quads 1 end] {
    set x0 [[$left getBBox] xMax]
    set x1 [[$right getBBox] xMin]
    set y0 [[$left getBBox] yMin]
    set y1 [[$left getBBox] yMax]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $x0 - [dbu 2.5] && [$box xMax] <= $x1 + [dbu 2.5] &&
            [$box yMin] >= $y0 - [dbu 2.5] && [$box yMax] <= $y1 + [dbu 2.5]} {
            odb::dbRow_destroy $row
            incr channel_rows
        }
    }
}
puts "macros: $channel_rows rows removed from the channels"

# The partition's view is taken before its own routing, so it shows free
# Metal1 to Metal5 over most of its area, and the global router sent top
# nets across the row (3,972 overflows in gcells over the partitions). Those
# layers belong to the partition: the top keeps off them over each copy,
# leaving 1 um along the edges where the partition pins are reached.
set pin_reach 1.0
foreach quad $quads {
    set box [$quad getBBox]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {[$box xMin] + [dbu $pin_reach]}] [expr {[$box yMin] + [dbu $pin_reach]}] \
            [expr {[$box xMax] - [dbu $pin_reach]}] [expr {[$box yMax] - [dbu $pin_reach]}]
    }
}

write_db $build_dir/2_2_macros.odb
