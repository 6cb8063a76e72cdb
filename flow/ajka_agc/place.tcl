# ============================================================================
# place.tcl  Global and detailed placement of the top's own logic
# ============================================================================

set start 2_4_pins.odb
source [file join [file dirname [info script]] load.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

read_sdc $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Scan enable and test mode are left free in the flow, so that repair sees
# their nets. Sign-off holds them in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set core        [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set site_width  0.48
set row_height  3.78
set quads       [instances_of agc_quad]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell per module, and a settings bank hangs about
# 400 flop resets on it. Buffers behind a tie also carry the reserved
# readback bits across the die, where a tie-driven net with a 7 ns slew was
# left alone by repair. Those buffers go first (a bare remove_buffers made
# the timing-driven placer stop with RSZ-2008), and then every load gets a
# tie of its own.
set tie_buffers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                lappend tie_buffers [$inst getName]
            }
        }
    }
}
puts "place: [llength $tie_buffers] buffers behind tie cells"
if {[llength $tie_buffers]} {
    remove_buffers {*}$tie_buffers
}
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The top's cells fill about a sixth of the free rows, so the target density
# only sets how tightly each group packs around its pins.
global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

# The regions are guides applied here rather than database regions. The
# global placer computes a region's free area from the whole die's fixed
# macros and diverges (GPL-0305), and the detailed placer fails on groups in
# the strip (DPL-0017). The groups are therefore placed freely first, then
# each is mapped into its region with its internal arrangement kept, and
# held there while the other cells are placed again around it.
set region_density 0.45
set regions {}

proc hier_names {pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^($pattern)\[/.\]" [$inst getName] -> name]} {
            dict set names $name 1
        }
    }
    return [lsort -dictionary [dict keys $names]]
}

# Spreads a group over its box by rank, so that the cells keep their order
# in x and in y and fill the box evenly.
proc map_into {insts box} {
    lassign [lmap value $box {dbu $value}] box_x0 box_y0 box_x1 box_y1
    set count [llength $insts]
    set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 0]}]]
    set by_y [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 1]}]]
    set rank 0
    foreach entry $by_x {
        set inst [lindex $entry 0]
        set span [expr {$box_x1 - $box_x0 - [[$inst getMaster] getWidth]}]
        dict set new_x $inst [expr {$box_x0 + round($span * ($rank + 0.5) / $count)}]
        incr rank
    }
    set rank 0
    foreach entry $by_y {
        set inst [lindex $entry 0]
        set span [expr {$box_y1 - $box_y0 - [[$inst getMaster] getHeight]}]
        $inst setLocation [dict get $new_x $inst] [expr {$box_y0 + round($span * ($rank + 0.5) / $count)}]
        $inst setPlacementStatus FIRM
        incr rank
    }
}

proc region_for {name insts box} {
    global regions
    map_into $insts $box
    lappend regions [list $name $insts $box]
    puts "region: [format %-16s $name] [format %5d [llength $insts]] cells [format %7.0f [cell_area $insts]] um2 in [lmap value $box {format %.1f $value}]"
}

# Pass-through stages 1 and 2 fill the west margin from the south edge up,
# beside the pt_in pins and the pt_west pins of u_quad0. Stage 3 stands in
# the east margin beside the pt_out pins.
set pt_stages [hier_names {u_pt_stage[0-9]+}]
if {[llength $pt_stages] != 3} {
    error "place: expected 3 pt_stage instances, found $pt_stages"
}
set west_margin  [um [[[lindex $quads 0] getBBox] xMin]]
set margin_width [expr {$west_margin - 2.0 - $core_left}]
set west_cells   [concat [cells_under [lindex $pt_stages 0]] [cells_under [lindex $pt_stages 1]]]
set east_cells   [cells_under [lindex $pt_stages 2]]
set west_top [expr {$core_bottom + ceil([cell_area $west_cells] / $region_density / $margin_width / $row_height) * $row_height}]
set east_top [expr {$core_bottom + ceil([cell_area $east_cells] / $region_density / $margin_width / $row_height) * $row_height}]
region_for pt_west $west_cells [list $core_left $core_bottom [expr {$core_left + $margin_width}] $west_top]
region_for pt_east $east_cells [list [expr {$core_right - $margin_width}] $core_bottom $core_right $east_top]

# Each settings bank stands in the strip above the partition that it drives.
set quad_top    [um [[[lindex $quads 0] getBBox] yMax]]
set quad_width  [um [[[lindex $quads 0] getBBox] getDX]]
set bank_bottom [expr {ceil(($quad_top + 2.0) / $row_height) * $row_height}]
set bank_top    $bank_bottom
foreach bank [hier_names {u_track_regs[0-9]+}] quad $quads {
    set cells  [cells_under $bank]
    set box    [$quad getBBox]
    set height [expr {ceil([cell_area $cells] / $region_density / $quad_width / $row_height) * $row_height}]
    set bank_top [expr {max($bank_top, $bank_bottom + $height)}]
    region_for $bank $cells [list [um [$box xMin]] $bank_bottom [um [$box xMax]] [expr {$bank_bottom + $height}]]
}

# The register file, TAP and BIST controller stand at the east end of the
# strip, under the AXI and JTAG pins.
set control_cells  [concat [cells_under u_regfile] [cells_under u_jtag_tap] [cells_under u_mbist_ctrl]]
set control_height [expr {$core_top - $bank_top}]
set control_width  [expr {ceil([cell_area $control_cells] / $region_density / $control_height / $site_width) * $site_width}]
region_for control $control_cells [list [expr {$core_right - $control_width}] $bank_top $core_right $core_top]

global_placement -incremental -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

foreach region $regions {
    foreach inst [lindex $region 1] {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Long broadcast nets (settings, BIST, resets, readback selects) cross the
# strip and need repeaters before their slews can be trusted.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# The readback and broadcast paths span the die in one cycle, which only
# sized repeaters meet. Buffer removal is skipped, so that the repeaters
# just placed on the long nets stay. Hold waits for the clock tree.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Reports are of functional mode, with the scan controls held again.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $report_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $report_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt
check_setup -verbose > $report_dir/3_place_check_setup.rpt

report_worst_slack -max -digits 3 >  $report_dir/3_place_summary.rpt
report_tns -digits 3                >> $report_dir/3_place_summary.rpt
report_worst_slack -min -digits 3 >> $report_dir/3_place_summary.rpt
report_design_area                  >> $report_dir/3_place_summary.rpt
puts [exec cat $report_dir/3_place_summary.rpt]
