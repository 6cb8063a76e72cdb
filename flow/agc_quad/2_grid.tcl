# ============================================================================
# 2_grid.tcl  Power grid of agc_quad
# ============================================================================

set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x     [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# SRAM column edges, from the placed macros
set column_left  1e9
set column_right -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set column_left  [expr {min($column_left,  double([$box xMin]) / $dbu)}]
        set column_right [expr {max($column_right, double([$box xMax]) / $dbu)}]
    }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails are joined straight up to TopMetal1 straps, which are the
# partition's supply pins. With Metal5 straps beside the rails pdngen made no
# progress in 30 minutes, so Metal5 carries only the SRAM grids below.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 pairs stand every 38 um over the logic bands and every 76 um
# over the SRAM column. A 30 um slot every 190 um is left empty for the
# straps that the top draws across the partition from its south margin.
set strap_width   4.0
set strap_spacing 3.0
set pair_width    [expr {2 * $strap_width + $strap_spacing}]
set slot_width    30.0
set slot_pitch    190.0
set clearance     5.0

set slots {}
for {set x [expr {$core_x + 60.0}]} {$x + $slot_width < $core_x + $core_width} {set x [expr {$x + $slot_pitch}]} {
    lappend slots $x
}

set straps {}
set index 0
for {set x [expr {$core_x + 20.0}]} {$x + $pair_width < $core_x + $core_width - 10.0} {set x [expr {$x + 38.0}]} {
    set over_column [expr {$x + $pair_width > $column_left && $x < $column_right}]
    set keep [expr {!$over_column || $index % 2 == 0}]
    foreach slot $slots {
        if {$x + $pair_width > $slot - $clearance && $x < $slot + $slot_width + $clearance} {
            set keep 0
        }
    }
    if {$keep} {
        lappend straps $x
        add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
            -pitch $slot_pitch -offset [expr {$x - $core_x}] -number_of_straps 1
    }
    incr index
}
puts "floorplan: [llength $straps] TopMetal1 pairs; slots for the top at x = [join $slots {, }] um"

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid on Metal5 across the Metal4 supply pins (VDD!, VDDARRAY!, VSS!)
define_pdn_grid -macro -name sram -cells $::env(WINDOW_SRAM) -voltage_domains CORE \
    -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $build/2_grid.odb
