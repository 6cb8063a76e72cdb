# ============================================================================
# 6_eco.tcl  Repair of ajka_agc on its extracted routing
# ============================================================================

# The stage runs as rounds, each in a session of its own with the SDC of one
# mode. The makefile chains them: shift first, which only mends hold, then
# a functional round that only buffers long wires, then a functional round
# that repairs design rules, setup and hold on the extraction of the second.
set mode   $::env(ECO_MODE)
set step   $::env(ECO_STEP)
set start  $::env(ECO_FROM).odb
set result $::env(ECO_TO)
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

set_dont_use $::env(DONT_USE_CELLS)

# A wire buffer that a round adds is sized on an estimate of its bare net,
# and sg13g2_buf_1 sized so drove up to 358.5 fF against its 300 fF limit
# once the net was extracted. The weakest buffer is kept out of the rounds.
set_dont_use sg13g2_buf_1
set ::clock_tree_built 1
read_sdc constraints/ajka_agc_$mode.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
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
    puts "eco: $::result: $stage: [join $fields {, }]"
}

proc electrical_line {stage} {
    set report $::report_dir/${::result}_check_types.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set handle [open $report]
    set misses [regexp -all -line {VIOLATED} [read $handle]]
    close $handle
    puts "eco: $::result: $stage: $misses slew, capacitance and fanout misses"
}

# ----------------------------------------------------------------------------
# Extracted timing of the routed top
# ----------------------------------------------------------------------------

# Each routed database is extracted in a session of its own (extract.tcl),
# because extraction here, ahead of detailed routing, would leave wires that
# the router refuses (DRT-1010).
# Each corner reads its copy scaled as sign-off scales it (extract.tcl).
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/[file rootname $start]_$corner.spef
}

# Setup is repaired to 0.25 ns, design rules with 25% to spare and hold
# with 0.08 ns. With both corners loaded, the divided clk_cfg takes the slow
# latency at the fast corner too, so hold read here is pessimistic there.
slack_line "routed"
electrical_line "routed"

# The shift round is judged on the shift constraints as read. Functional
# rounds release scan_en and test_mode for hold repair, so they are judged
# in both cases.
set cases [expr {$mode eq "shift" ? {sdc} : {func shift}}]
set misses_before [stage_misses $cases]

# The shift round's hold buffers moved three functional hold endpoints at
# the capture SRAMs below zero (0.001 to 0.036 ns, run R25), which the
# functional repair round mends. The functional rounds therefore start
# from the functional set of the routed database before the shift round
# (ECO_FUNC_BEFORE), so that the shift round's effect on them is judged
# with them, at the end of the sizing round. make passes a target's
# variables on to its prerequisites, so only a functional round reads it.
if {$mode eq "func" && [info exists ::env(ECO_FUNC_BEFORE)]} {
    set handle [open $report_dir/$::env(ECO_FUNC_BEFORE)_misses.txt]
    set earlier [read $handle]
    close $handle
    set carried [lmap key [dict keys $misses_before] {if {[dict exists $earlier $key]} continue; set key}]
    puts "check: eco $::env(ECO_FROM): [llength $carried] functional misses that the shift round added, judged after the sizing round"
    set misses_before $earlier
}

# The long-wire round only adds buffers, and the repair round mends the
# timing that they move on their extraction: alone, the long-wire round of
# release 1.0 left 17 setup and 2 hold endpoints that met before it. The
# two are therefore judged together, the long-wire round keeping its
# before set for the repair round.
# The repair round's new buffers are timed on bare nets until the next
# extraction, so a sizing round follows it, and the repair round passes the
# same before set on to it.
if {$step in {repair sizing}} {
    set handle [open $report_dir/$::env(ECO_FROM)_misses_before.txt]
    set misses_before [read $handle]
    close $handle
}
if {$step in {buffers repair}} {
    set handle [open $report_dir/${result}_misses_before.txt w]
    puts $handle $misses_before
    close $handle
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each net's pins and each cell's master and place before the repair, so
# that every net whose pins change or move afterwards is routed again.
# Incremental global routing drops the wires of the nets that the repair
# edits, resized cells included, but not of those whose cells only moved.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set masters [dict create]
set places  [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places  [$inst getName] [$inst getLocation]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# An X1 logic cell or flop that drives a long wire is slow and
# sensitive to the wire's capacitance: in R14 a scan flop drove 0.26 pF and
# a sg13g2_mux4_1 0.25 pF on the readback path from u_capture to
# u_regfile, 3.3 ns of the 7.27 ns window, and eight track-register flops
# drove up to 0.38 pF against their 0.3 pF limit. Repair did not buffer
# those nets (RSZ-0075 on each attempt) and could not size the flops, whose
# scan cell is fixed. Each such driver therefore gets a sg13g2_buf_8 beside
# it that takes over all of its loads, so that it drives a few um only.
# The partitions' output pins are as weak: u_quad3/det_data[38] took
# 4.46 ns into 0.21 pF of wire and four capture multiplexers (sign-off,
# R14), so each partition output whose net spans more than 500 um and whose
# paths have less than 0.5 ns of setup slack gets a sg13g2_buf_8 just
# outside the partition's edge at the pin. Given to every partition output
# over 500 um, 199 of them, these buffers crowded the row above the
# partitions, and the round's detailed route still stood at 4,216
# violations after six iterations (R14 attempt); 12 um off the edge, they
# leave the partition's pin escapes free.
#
# These buffers go in a round of their own, which is routed and extracted
# before any timing repair. insert_buffer leaves the old net's extracted
# wire on the driver and none on the buffer's new net, so that a repair in
# the same session read the scan flop of the readback path still driving
# 0.25 pF through 1.45 ns beside a buffer that drove no wire at all, and
# stopped at -0.238 ns (R14c) on a path whose wires it could no longer see.

# Half the perimeter of the box around a net's pins, in um
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# The worst slow setup slack of the paths through a pin, in ns
proc setup_slack_through {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst 1e9
    foreach path [find_timing_paths -through $pin -path_delay max -scenes slow -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set long_wire_um 750.0
set quad_wire_um 500.0
set quad_slack   0.5
proc strong_drivers_on_long_wires {} {
    global block long_wire_um quad_wire_um quad_slack
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set span [net_span $net]
        if {$span < min($long_wire_um, $quad_wire_um)} continue
        set driver ""
        set loads  {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} continue
        set master [[$driver getInst] getMaster]
        if {[$master getName] eq "agc_quad"} {
            if {$span < $quad_wire_um || [setup_slack_through $driver] >= $quad_slack} continue
            # Straight outside the partition's edge at the pin
            lassign [$driver getAvgXY] found x y
            set box [[$driver getInst] getBBox]
            set y [expr {abs($y - [$box yMax]) < abs($y - [$box yMin]) ? [$box yMax] + [dbu 12.0] : [$box yMin] - [dbu 16.0]}]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] \
                -location [list [um $x] [um $y]] \
                -buffer_name long_wire_$count -net_name long_wire_net_$count
            incr count
            continue
        }
        if {$span < $long_wire_um || [$master isBlock] || ![string match *_1 [$master getName]]
            || [string match sg13g2_buf_* [$master getName]]
            || [string match sg13g2_dlygate* [$master getName]]
            || [string match *gcp* [$master getName]]} continue
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] \
            -location [lmap value [[$driver getInst] getLocation] {um $value}] \
            -buffer_name long_wire_$count -net_name long_wire_net_$count
        incr count
    }
    puts "eco: $::result: $count long wires from X1 cells (over $long_wire_um um) and partition pins (over $quad_wire_um um, under $quad_slack ns of slack) get a sg13g2_buf_8"
}

# ----------------------------------------------------------------------------
# clk_core spread across the levels
# ----------------------------------------------------------------------------

# The repair round logs the spread of the top's clk_core registers, the
# scan lockup latches and the partitions' clock pins at the slow corner.

# The slow clk_core arrival at a pin, midway between early and late, in s
proc slow_arrival {pin {edge rise}} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
    if {![dict exists $found clk_core slow]} {
        return ""
    }
    return [dict get $found clk_core slow]
}

# The top's clk_core registers, lockup latches apart, and the partitions'
# clock pins, at the slow corner
proc core_spread_line {stage} {
    set top {}
    set lockups {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst isBlock]} continue
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend lockups [dict get $corners slow]
        } else {
            lappend top [dict get $corners slow]
        }
    }
    set pins [lmap quad $::quad_names {slow_arrival [get_pins $quad/clk_core]}]
    puts [format "eco: %s: %s: clk_core slow: top registers %.3f to %.3f ns, lockup latches %.3f to %.3f ns, partition pins %s ns" \
        $::result $stage [expr {[tcl::mathfunc::min {*}$top] * 1e9}] [expr {[tcl::mathfunc::max {*}$top] * 1e9}] \
        [expr {[tcl::mathfunc::min {*}$lockups] * 1e9}] [expr {[tcl::mathfunc::max {*}$lockups] * 1e9}] \
        [join [lmap time $pins {format %.3f [expr {$time * 1e9}]}] {, }]]
    return [tcl::mathfunc::max {*}$top]
}

set quad_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "agc_quad"} {
        lappend quad_names [$inst getName]
    }
}
set quad_names [lsort $quad_names]

no_signals_over_partitions
global_route -start_incremental

# The functional SDC makes the scan inputs' hold checks false, so the shift
# round mends those with the shift constraints, where scan_en and test_mode
# are already high. In the functional round both are released for hold
# repair, as in the tree and route stages, so that the chains between
# registers are mended at the functional clocks as well.
if {$mode eq "shift"} {
    repair_timing -hold -hold_margin 0.08 -skip_buffer_removal
} elseif {$step eq "buffers"} {
    strong_drivers_on_long_wires
} else {
    # The partition pins are left where the tree stage put them. Aligned
    # here to the latest of them (six sg13g2_buf_8 in front of u_quad2 and
    # u_quad3, 0.19 ns), they left 28 fast hold endpoints at those
    # partitions' cfg inputs below zero after repair (run R25), while the
    # tree stage already balanced the top to the latest partition register.
    core_spread_line "partition pins as built"
    # Sign-off's extraction reads about 11% above this flow's, which the
    # margins of 25% cover. A load limit of 0.25 pF on every pin, as in the
    # partition, held the top's long wires on sg13g2_buf_8 and larger to
    # 0.19 pF, whose own limits are 2.4 pF and up; with it, this round
    # added 842 buffers on 2,191 nets where the extraction read 112 misses,
    # and its detailed route did not converge (run R13).
    #
    # The repair round's design rule repair put an sg13g2_buf_2 fanout
    # buffer on the bist_hold net from u_mbist_ctrl to u_quad0, 4 mm long,
    # and left the placement buffer behind it driving 0.398 pF, timed on
    # its bare estimate; once routed, that path missed setup by 0.114 ns
    # (release 2.0, first run with the clk_cfg port balance). A sizing round
    # therefore follows on the repair round's extraction: it adds no buffer
    # for design rules or setup, so that no net it times is bare. Hold
    # buffers, which only add delay, it still places.
    set sizing_only [expr {$step eq "sizing" ? {-skip_buffering -skip_gate_cloning} : {}}]
    if {$step ne "sizing"} {
        repair_design -slew_margin 25 -cap_margin 25
    }
    repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_buffer_removal {*}$sizing_only
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 0.08 -skip_buffer_removal
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_buffer_removal {*}$sizing_only
}

# New gates on partition outputs and new drivers of SRAM pins need diodes
source flow/diodes.tcl
source [file join [file dirname [info script]] pin_diodes.tcl]
set diodes [diodes_insert ajka_agc diode_$result placed]
incr diodes [pin_diodes_insert pin_diode_$result placed]

# Only new and resized cells move, so that the routing of the rest holds.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
diodes_release
check_placement -verbose
global_connect
diodes_audit ajka_agc
pin_diodes_audit

set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
        dict set moved $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name    [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {!$touched} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco: $result: [llength $changed] cells added or resized, $diodes diodes, [dict size $moved] moved, $rerouted nets to route again"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router runs at most 30 iterations. In R14c it stood at 14
# violations from its fourth iteration on for 40 minutes. Nets that the
# report names in a violation left after that lose their wires and are
# routed again from their guides, once.
proc route_eco {} {
    set report $::report_dir/${::result}_drc.rpt
    detailed_route -output_drc $report -verbose 1 -droute_end_iter 30
    set left [drt::detailed_route_num_drvs]
    if {$left == 0} {
        return
    }
    # Each violation's sources follow 'srcs:', with or without a type
    # prefix such as 'net:'; names that are no net are passed over.
    set names {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources]] {
                regsub {^[a-z]+:} $source {} source
                if {$source ne ""} {
                    lappend names $source [string map {\\ {}} $source]
                }
            }
        }
    }
    close $handle
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
            && $net ni $nets} {
            lappend nets $net
        }
    }
    puts "eco: $::result: $left router violations left on [llength $nets] signal nets, which are routed again"
    if {![llength $nets]} {
        return
    }
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1 -droute_end_iter 30
}

route_eco
check_antennas -report_file $report_dir/${result}_antenna.rpt
for {set round 1} {$round <= 2 && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    check_placement -verbose
    global_connect
    route_eco
    check_antennas -report_file $report_dir/${result}_antenna.rpt
}
puts "eco: $result: router violations [drt::detailed_route_num_drvs], antenna nets [ant::antenna_violation_count]"
write_db $build_dir/$result.odb

# ----------------------------------------------------------------------------
# New misses
# ----------------------------------------------------------------------------

# The round is judged on its own routing, extracted and scaled as
# extract.tcl scales it, so that every net it changed is read with its
# wires. The long-wire and repair rounds are judged with the sizing round.
stage_extract $report_dir/${result}_check.spef {slow 1.12 fast 0.88}
slack_line "extracted"
set misses_after [stage_misses $cases]
if {$step ni {buffers repair}} {
    stage_no_new_misses "eco $result" $misses_before $misses_after [list $build_dir/$result.odb]
}
