# ============================================================================
# 5_route.tcl  Global and detailed routing of ajka_agc
# ============================================================================

# The stage normally starts from the clock tree. Started from 3_place.odb
# it only routes globally, as a congestion check of the placement.
set start   $::env(ROUTE_FROM)
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir
set prefix [expr {$start eq "3_place.odb" ? "3_congestion" : "5_route"}]

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built [expr {$start ne "3_place.odb"}]
read_sdc $::env(TOP_SDC)
source [file join [file dirname [info script]] .. stage_checks.tcl]

set block [ord::get_db_block]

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
# Layers
# ----------------------------------------------------------------------------

# The top signals on Metal2 to TopMetal1. TopMetal2 carries power only.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# The strip is the only place where the top can run east and west, so the
# horizontal layers keep more of their tracks than in the partition. The
# top's cells fill about a sixth of the rows, which leaves Metal2 and Metal3
# room for pin access at these values. Metal5 and TopMetal1 reach no cell
# pin and keep nearly all of theirs, which the detector wires need over the
# capture SRAMs.
set_global_routing_layer_adjustment Metal2    0.50
set_global_routing_layer_adjustment Metal3    0.30
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.05
set_global_routing_layer_adjustment TopMetal1 0.00
no_signals_over_partitions

# ----------------------------------------------------------------------------
# Block edge diodes
# ----------------------------------------------------------------------------

# The partition puts diodes at its own input pins and their gates; the top
# puts one beside each gate that a partition output drives, each SRAM input
# and, on its side of the edge, each partition input pin (pin_diodes.tcl).
# Each diode takes the nearest free site and stays FIRM while the rest is
# legalized: dropped at the pins and legalized among the placed cells, a
# diode at each of the 2,552 partition input pins once left global routing
# with overflow after 176 extra iterations.
source flow/diodes.tcl
source [file join [file dirname [info script]] pin_diodes.tcl]

# The diodes are loads too: a partition pin that drives four capture
# multiplexers and a port buffer then drove ten pins against Liberty's
# fanout limit of 8, and two such nets read 4.50 and 2.62 ns of slew against
# 2.51 ns (run R13), which nothing mended before detailed routing. The
# design rules are therefore repaired once the diodes stand, with the
# margins of the placement and the ECO rounds.
if {$start ne "3_place.odb"} {
    # Misses before any edit, on the placement estimate. Hold repair in this
    # stage releases scan_en and test_mode, so the shift case counts too.
    estimate_parasitics -placement
    set misses_start [stage_misses {func shift}]

    diodes_insert ajka_agc edge_diode
    pin_diodes_insert pin_diode
    global_connect
    detailed_placement
    diodes_release
    check_placement -verbose
    diodes_audit ajka_agc
    pin_diodes_audit
    estimate_parasitics -placement
    set cells_before [llength [$block getInsts]]
    repair_design -slew_margin 25 -cap_margin 25
    detailed_placement
    global_connect
    check_placement -verbose
    puts "route: design rules repaired after the diodes, [expr {[llength [$block getInsts]] - $cells_before}] cells added"
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The tree builder gives clock nets a non-default rule of double width and
# spacing. In the strip the router could not remove the last overflow with
# them, and dropped the rule one net at a time, each followed by another
# round of 100 iterations (GRT-0273; the clock tree stage's own global
# route took 35 minutes so, run R12). The rule is taken off every net first.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "route: non-default rule taken off $ndr_nets nets"

set congestion $report_dir/${prefix}.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion -verbose

# The router writes the report only when something overflows.
if {![file exists $congestion]} {
    close [open $congestion w]
}

write_guides $build_dir/${prefix}.guide
if {$start eq "3_place.odb"} {
    write_db $build_dir/3_congestion.odb
    exit
}

# Estimates with setRC.tcl read long wires up to 0.8 ns slow, and hold
# repair on them put delay chains on pt_in_data that then missed setup by
# 0.8 ns, so the wires are estimated with the extracted layer values.
extracted_layer_rc
estimate_parasitics -global_routing
slack_line "global route"
set misses_before [stage_misses {func shift}]

# ----------------------------------------------------------------------------
# Repair with routed wires
# ----------------------------------------------------------------------------

# As after the tree, scan_en and test_mode are released for hold repair, so
# that the shift paths are timed. The routed clock wires move the gated
# branches of the settings banks apart, and one round left 24 shift paths
# short of hold, so a second round runs where the first left a miss, with
# the scan controls held for setup and released for hold.
proc worst_slacks {} {
    set worst 1.0
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
    }
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    }
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    return $worst
}

foreach round {1 2} {
    if {$round > 1 && [worst_slacks] >= 0.0} {
        puts "route: no miss after round [expr {$round - 1}], no further round"
        break
    }
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.05 -skip_buffer_removal
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    detailed_placement
    global_connect
    # An incremental global route after these repairs ran for over 20
    # minutes without a result (runs R12 and R13), where a whole one takes
    # about 9, so the design is routed globally again in full.
    file delete -force $congestion
    global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion
    if {![file exists $congestion]} {
        close [open $congestion w]
    }

    estimate_parasitics -global_routing
    slack_line "global route repaired ($round)"
}

# The stage is judged once the whole design is routed globally again and
# estimated from those routes, since the estimates during the rounds read
# nets whose routes miss moved or new pins (EST-0026). The diodes and the
# design rule buffers, placed before any route, are judged against the
# placement estimate, and the repair rounds against the global route
# before them.
set misses_after [stage_misses {func shift}]
stage_no_new_misses "route diodes" $misses_start $misses_after
stage_no_new_misses "route rounds" $misses_before $misses_after

# The adc_valid tree was kept from repair up to here. Antenna repair and
# the ECO rounds may add to its nets.
foreach net {adc_valid_trunk adc_valid_west adc_valid_east} {
    unset_dont_touch [get_nets $net]
}
write_db $build_dir/5_1_grt.odb

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes slow \
    -fields {slew cap fanout} -digits 3 > $report_dir/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes fast \
    -digits 3 > $report_dir/5_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_grt_electrical.rpt
