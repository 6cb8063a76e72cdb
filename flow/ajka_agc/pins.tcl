# ============================================================================
# pins.tcl  Port placement of ajka_agc by interface
# ============================================================================

set start 2_3_grid.odb
source [file join [file dirname [info script]] load.tcl]

set block       [ord::get_db_block]
set die_width   [um [[$block getDieArea] xMax]]
set die_height  [um [[$block getDieArea] yMax]]
set quads       [instances_of agc_quad]
set srams       [instances_of $::env(CAPTURE_SRAM)]

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

# Pins stand on the tracks of their layer, two tracks apart. On TopMetal1,
# pins on every track put two or three wires into each 7.2 um column of
# global routing cells over the SRAMs, which holds about two.
set track_pitch  {Metal2 0.48 Metal3 0.42 TopMetal1 3.28}
set track_offset {Metal2 0.0  Metal3 0.0  TopMetal1 1.64}
set track_step   {Metal2 2    Metal3 2    TopMetal1 2}
set pin_size     {Metal2 {0.2 1.0} Metal3 {1.0 0.2} TopMetal1 {1.64 1.64}}
set taken  [dict create]
set placed [dict create]

# Places a port on the free track of its layer nearest to the wanted
# position along its edge.
proc place_port {name edge layer position} {
    global taken placed track_pitch track_offset track_step pin_size die_width die_height
    set pitch  [dict get $track_pitch $layer]
    set offset [dict get $track_offset $layer]
    set step   [dict get $track_step $layer]
    set length [expr {$edge in {north south} ? $die_width : $die_height}]
    set first  [expr {int(ceil((5.0 - $offset) / $pitch))}]
    set last   [expr {int(floor(($length - 5.0 - $offset) / $pitch))}]
    set wanted [expr {int(round(($position - $offset) / $pitch))}]
    for {set distance 0} {$distance <= $last - $first} {incr distance} {
        foreach track [list [expr {$wanted - $distance}] [expr {$wanted + $distance}]] {
            if {$track < $first || $track > $last} continue
            set free 1
            for {set near [expr {$track - $step + 1}]} {$near < $track + $step} {incr near} {
                if {[dict exists $taken $edge,$layer,$near]} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            dict set taken $edge,$layer,$track 1
            dict incr placed "$edge $layer"
            set along [expr {$offset + $track * $pitch}]
            switch $edge {
                south { set location [list $along 0] }
                north { set location [list $along $die_height] }
                west  { set location [list 0 $along] }
                east  { set location [list $die_width $along] }
            }
            place_pin -pin_name $name -layer $layer -location $location \
                -pin_size [dict get $pin_size $layer] -force_to_die_boundary
            return $along
        }
    }
    error "pins: no free $layer track on the $edge edge for $name"
}

# Blocks the tracks of a layer between two positions along an edge.
proc block_tracks {edge layer low high} {
    global taken track_pitch track_offset
    set pitch  [dict get $track_pitch $layer]
    set offset [dict get $track_offset $layer]
    for {set track [expr {int(floor(($low - $offset) / $pitch))}]} \
        {$offset + $track * $pitch <= $high} {incr track} {
        dict set taken $edge,$layer,$track 1
    }
}

proc quad_pin {quad pin_name axis} {
    set mterm [[$quad getMaster] findMTerm $pin_name]
    if {$mterm eq "NULL"} {
        error "pins: agc_quad has no pin $pin_name"
    }
    set box [$mterm getBBox]
    set origin [$quad getOrigin]
    if {$axis eq "x"} {
        return [um [expr {[lindex $origin 0] + ([$box xMin] + [$box xMax]) / 2}]]
    }
    return [um [expr {[lindex $origin 1] + ([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# North edge over the capture SRAMs
# ----------------------------------------------------------------------------

# The SRAMs fill the west end of the north edge, over u_quad0 and part of
# u_quad1, and block Metal1 to Metal4. Pins above them go on TopMetal1 and
# run south over the macros, between the TopMetal1 straps of the SRAMs' own
# grid.
set sram_spans {}
foreach sram $srams {
    set box [$sram getBBox]
    lappend sram_spans [list [expr {[um [$box xMin]] - 2.0}] [expr {[um [$box xMax]] + 2.0}]]
}

set edge_floor [dbu [expr {$die_height - 5.0}]]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box yMax] < $edge_floor} continue
            block_tracks north TopMetal1 [expr {[um [$box xMin]] - 2.5}] [expr {[um [$box xMax]] + 2.5}]
        }
    }
}

proc north_layer {x} {
    global sram_spans
    foreach span $sram_spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            return TopMetal1
        }
    }
    return Metal2
}

# Metal2 pins keep out of the SRAMs' span.
foreach span $sram_spans {
    block_tracks north Metal2 {*}$span
}

# ----------------------------------------------------------------------------
# ADC, south edge
# ----------------------------------------------------------------------------

# Track order, each bit under the partition pin that it feeds.
for {set bit 0} {$bit < 128} {incr bit} {
    set quad [lindex $quads [expr {$bit / 32}]]
    place_port "adc_data\[$bit\]" south Metal2 [quad_pin $quad "adc_data\[[expr {$bit % 32}]\]" x]
}

# adc_valid feeds all four partitions, so it enters under the middle of the
# row.
set valid_sum 0.0
foreach quad $quads {
    set valid_sum [expr {$valid_sum + [quad_pin $quad adc_valid x]}]
}
place_port adc_valid south Metal2 [expr {$valid_sum / 4}]

# ----------------------------------------------------------------------------
# Detector, north edge
# ----------------------------------------------------------------------------

for {set bit 0} {$bit < 208} {incr bit} {
    set quad [lindex $quads [expr {$bit / 52}]]
    set x [quad_pin $quad "det_data\[[expr {$bit % 52}]\]" x]
    set layer [north_layer $x]
    set placed_x [place_port "det_data\[$bit\]" north $layer $x]
    if {abs($placed_x - $x) > 100.0} {
        error "pins: det_data\[$bit\] at $placed_x um, over 100 um from $x um"
    }
}

# ----------------------------------------------------------------------------
# Pass-through, west and east edges
# ----------------------------------------------------------------------------

# Each bit enters at the height of its pt_west pin on u_quad0 and leaves at
# the height of its pt_east pin on u_quad3.
set first_quad [lindex $quads 0]
set last_quad  [lindex $quads end]
for {set bit 0} {$bit < 128} {incr bit} {
    place_port "pt_in_data\[$bit\]"  west Metal3 [quad_pin $first_quad "pt_west_data\[$bit\]" y]
    place_port "pt_out_data\[$bit\]" east Metal3 [quad_pin $last_quad  "pt_east_data\[$bit\]" y]
}
place_port pt_in_valid  west Metal3 [quad_pin $first_quad pt_west_valid y]
place_port pt_out_valid east Metal3 [quad_pin $last_quad  pt_east_valid y]

# ----------------------------------------------------------------------------
# Clocks, resets and test controls, middle of the north edge
# ----------------------------------------------------------------------------

# These enter above the reset synchronizers and the clock root.
set middle [expr {$die_width / 2}]
foreach name {clk_core clk_cfg rst_core_n rst_cfg_n scan_en test_mode} {
    place_port $name north Metal2 $middle
}

# ----------------------------------------------------------------------------
# Scan chains, north edge
# ----------------------------------------------------------------------------

# Chain k enters above scan_in[k] of u_quad0 and leaves above scan_out[k] of
# u_quad3.
for {set chain 0} {$chain < 8} {incr chain} {
    set x [quad_pin $first_quad "scan_in\[$chain\]" x]
    set layer [north_layer $x]
    set placed_x [place_port "scan_in\[$chain\]" north $layer $x]
    if {abs($placed_x - $x) > 100.0} {
        error "pins: scan_in\[$chain\] at $placed_x um, over 100 um from $x um"
    }
    set x [quad_pin $last_quad "scan_out\[$chain\]" x]
    place_port "scan_out\[$chain\]" north [north_layer $x] $x
}

# ----------------------------------------------------------------------------
# JTAG and AXI, east end of the north edge
# ----------------------------------------------------------------------------

set east_end [expr {$die_width - 10.0}]
set names {jtag_tck jtag_trst_n jtag_tms jtag_tdi jtag_tdo}
foreach channel {aw w b ar r} {
    set channel_names {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^axi_${channel}\[a-z\]" [$bterm getName]]} {
            lappend channel_names [$bterm getName]
        }
    }
    lappend names {*}[lsort -dictionary $channel_names]
}
foreach name $names {
    place_port $name north Metal2 $east_end
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports left unplaced: [lrange $unplaced 0 9]"
}

dict for {side count} $placed {
    puts "pins: [format %-16s $side] [format %4d $count]"
}

write_db $build_dir/2_4_pins.odb
