# ============================================================================
# 5_route.tcl  Global and detailed routing of agc_quad
# ============================================================================

set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $build/4_cts.odb

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# No placement estimate is made here. Its net callbacks stay armed through
# the diode and placement edits below, and repair_design then refuses the
# global-route parasitics (EST-0104).
set ::clock_tree_built 1
read_sdc constraints/agc_quad_func.sdc
source flow/spares.tcl
source [file join [file dirname [info script]] .. stage_checks.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc slack_line {stage} {
    set fields {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend fields [format "%s %s WNS %.3f TNS %.2f" $corner $check $wns $tns]
        }
    }
    puts "route: $stage: [join $fields {, }]"
}

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------

# The kit's cells sit on a 0.48 um grid across and 0.42 um up. The platform's
# tracks miss it, and the router then ran three times longer, so Metal1 to
# Metal5 must carry these pitches, which the floorplan normally sets.
set x_pitch [expr {round(0.48 * $dbu)}]
set y_pitch [expr {round(0.42 * $dbu)}]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    set grid  [$block findTrackGrid $layer]
    set wrong [expr {$grid eq "NULL"}]
    if {!$wrong} {
        lassign [$grid getGridPatternX 0] x_origin x_count x_step
        lassign [$grid getGridPatternY 0] y_origin y_count y_step
        set wrong [expr {$x_step != $x_pitch || $y_step != $y_pitch}]
    }
    if {$wrong} {
        if {$grid ne "NULL"} {
            odb::dbTrackGrid_destroy $grid
        }
        make_tracks $name -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
        puts "route: $name tracks replaced"
    }
}

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# Crowding Metal2 slowed detailed routing most. These adjustments took under
# half the time of a flat 0.2 on blocks of this size.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# SRAM edge keep-out
# ----------------------------------------------------------------------------

# The SRAM's abstract blocks Metal1 over the whole macro, but its layout has
# wide Metal1 at the edge, which needs 0.22 um to a parallel wire. The router
# kept only the minimum spacing (M1.e at the lower edge in the first sign-off
# run), so Metal1 is kept out of a 0.3 um ring around each SRAM.
set metal1 [$tech findLayer Metal1]
set ring   [expr {round(0.3 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0  [$box xMin]
    set y0  [$box yMin]
    set x1  [$box xMax]
    set y1  [$box yMax]
    odb::dbObstruction_create $block $metal1 [expr {$x0 - $ring}] [expr {$y0 - $ring}] [expr {$x1 + $ring}] $y0
    odb::dbObstruction_create $block $metal1 [expr {$x0 - $ring}] $y1 [expr {$x1 + $ring}] [expr {$y1 + $ring}]
    odb::dbObstruction_create $block $metal1 [expr {$x0 - $ring}] $y0 $x0 $y1
    odb::dbObstruction_create $block $metal1 $x1 $y0 [expr {$x1 + $ring}] $y1
}

# ----------------------------------------------------------------------------
# Block edge diodes
# ----------------------------------------------------------------------------

# With no wire estimate before global routing, the diodes are judged on pin
# loads alone. Hold repair in this stage releases scan_en and test_mode, so
# the shift case counts too.
source flow/diodes.tcl
set misses_before [stage_misses {func shift}]
diodes_insert agc_quad edge_diode
global_connect
set_placement_padding -global -left 1 -right 1
spare_padding
detailed_placement
diodes_release
diodes_audit agc_quad
stage_no_new_misses "route diodes" $misses_before [stage_misses {func shift}]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set congestion $reports/5_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion -verbose

estimate_parasitics -global_routing
slack_line "global route"
set misses_before [stage_misses {func shift}]

# Repair with the routed wires, then reroute only the nets that moved.
# As after the tree, scan_en and test_mode are released for hold repair so
# that the shift paths are timed. Sign-off reads the slow corner with 12%
# more wire capacitance than this estimate, and a first route left slew and
# capacitance misses that passed here, so electrical repair keeps a 20%
# margin and setup 0.1 ns. Hold delay cells placed here on paths with less
# setup slack than that lost up to 0.3 ns once rerouted, so hold repair
# keeps the same setup margin and setup is repaired once more around them.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
global_connect

estimate_parasitics -global_routing
slack_line "global route repaired"

# Legalizing the repair's buffers and rerouting their nets took the slow
# setup from +0.092 to -0.140 ns on a gain update (max displacement 50 um),
# so setup is repaired once more on the rerouted wires, and hold after it,
# since a setup pass can speed up a path that hold repair padded.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
set_case_analysis 0 [get_ports {scan_en test_mode}]

# repair_timing can leave an endpoint short of hold (RSZ-0064). Once it left
# a flop-to-flop path 0.0001 ns short with 6.7 ns of setup to spare, so any
# endpoint still below zero gets one delay cell in front of its pin.
source flow/eco_procs.tcl
set hold_cells [eco_hold_round 0.0 sg13g2_dlygate4sd1_1 1.0 {{0 0} {1 1}} route_hold]
puts "route: $hold_cells delay cells in front of pins that hold repair left short"

global_route -start_incremental
diodes_insert agc_quad edge_diode
global_connect
detailed_placement
diodes_release
global_route -end_incremental -congestion_report_file $congestion
global_connect
diodes_audit agc_quad

estimate_parasitics -global_routing
slack_line "global route repaired again"

# The repairs are judged on the global route, before and after, every net
# routed globally. repair_timing refuses to run after repair_antennas in one
# session (EST-0104), and the antenna jumpers on a long input wire moved hold
# by 0.14 ns (bist_hold into the collar, fast corner), so the antenna repair
# is left, like the one after detailed routing, to the ECO stage, which
# repairs the misses of the extraction.
stage_no_new_misses "route" $misses_before [stage_misses {func shift}]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect
check_placement -verbose
estimate_parasitics -global_routing

write_db $build/5_1_grt.odb
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes slow \
    -fields {slew cap fanout} -digits 3 > $reports/5_1_setup.rpt

# ----------------------------------------------------------------------------
# Gate to detailed routing
# ----------------------------------------------------------------------------

# Detailed routing starts only without overflow and with setup within
# 0.2 ns (under 3% of the period), since it takes most of the run and cannot
# mend either. Setup reads pessimistic here and came out 20 to 45 ps better
# once routed and extracted; what remains is for the ECO stage.
set overflow [expr {[file exists $congestion] && [file size $congestion] > 0}]
set setup    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$overflow || $setup < -0.2} {
    puts "route: stopped before detailed routing (overflow $overflow, slow setup WNS [format %.3f $setup] ns)"
    exit 1
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

proc route_details {} {
    detailed_route -output_drc $::reports/5_route_drc.rpt -save_guide_updates -verbose 1
}
route_details

# Antenna repair after routing reruns the router's first passes, 6 to 12
# minutes a round, so it is allowed two rounds.
check_antennas -report_file $reports/5_antenna.rpt
for {set round 1} {$round <= 2 && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_connect
    route_details
    check_antennas -report_file $reports/5_antenna.rpt
}
set violations [drt::detailed_route_num_drvs]
puts "route: router violations $violations, antenna nets [ant::antenna_violation_count]"

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build/5_route.odb

# ----------------------------------------------------------------------------
# Post-route timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_route.spef
}
slack_line "extracted"

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes slow \
    -fields {slew cap fanout} -digits 3 > $reports/5_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes fast \
    -digits 3 > $reports/5_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_electrical.rpt

# ----------------------------------------------------------------------------
# Misses on the extraction
# ----------------------------------------------------------------------------

# Reported for the ECO stage, which repairs them on this extraction.
stage_misses {func shift}
