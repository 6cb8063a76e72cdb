# ============================================================================
# 6_fix.tcl  Last fixes of ajka_agc on its routed and extracted database
# ============================================================================

# The functional repair round leaves slew and capacitance misses on weak
# drivers of long wires, which its repair cannot mend: repair_design cannot
# buffer a net whose parasitics come from the extraction (RSZ-0075), so
# X1 scan flops such as u_track_regs3/cfg_ta[36] still drove 0.34 pF
# against their 0.3 pF limit at sign-off's slow corner (R15b). This stage
# buffers them on the routed database and routes the touched nets
# (FIX_STEP buffers). A buffer on a long wire also speeds up the paths that
# met hold only through that wire, which the stage sees only once the
# buffer's net is routed and extracted, so a second session (FIX_STEP hold)
# puts delay cells in front of the data pins that the first left below hold
# and routes them. The two are judged together, after the second.

set start  $::env(FIX_FROM).odb
set result $::env(FIX_TO)
set step   $::env(FIX_STEP)
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use sg13g2_buf_1
set ::clock_tree_built 1
read_sdc constraints/ajka_agc_func.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
source [file join [file dirname [info script]] .. stage_checks.tcl]

# ----------------------------------------------------------------------------
# Timing before the fixes
# ----------------------------------------------------------------------------

# In release 1.0 this stage timed nothing after its buffers, and in R19 one
# of them cost 0.131 ns of hold. The fixes are judged against the round's
# extraction as sign-off scales it, in both cases of scan_en and test_mode.
if {$step eq "buffers"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/$::env(FIX_FROM)_$corner.spef
    }
    set misses_before [stage_misses {func shift}]
    set handle [open $report_dir/${result}_misses_before.txt w]
    puts $handle $misses_before
    close $handle
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $report_dir/$::env(FIX_FROM)_check_$corner.spef
    }
    set handle [open $report_dir/$::env(FIX_FROM)_misses_before.txt]
    set misses_before [read $handle]
    close $handle
}

# ----------------------------------------------------------------------------
# Hold on the first session's extraction
# ----------------------------------------------------------------------------

# A data pin below 0.03 ns of hold at the fast corner gets a delay cell in
# front of it where its setup slack exceeds 0.3 ns, in both cases of
# scan_en and test_mode. The capture SRAM's data pins need about 0.04 ns.
if {$step eq "hold"} {
    source [file join [file dirname [info script]] .. eco_procs.tcl]
    eco_snapshot
    no_signals_over_partitions
    global_route -start_incremental
    set delays [eco_hold_round 0.03 sg13g2_dlygate4sd1_1 0.3 {{0 0} {1 1}} fix_hold]
    source flow/diodes.tcl
    source [file join [file dirname [info script]] pin_diodes.tcl]
    diodes_insert ajka_agc diode_$result placed
    pin_diodes_insert pin_diode_$result placed
    lassign [eco_place_changes] changed moved rerouted
    diodes_release
    diodes_audit ajka_agc
    pin_diodes_audit
    global_route -end_incremental
    puts "fix: $result: $delays delay cells in front of data pins below 0.03 ns of hold, $rerouted nets to route again"
}

if {$step eq "buffers"} {

    # Electrical misses, with a margin

    # The round's extraction is read with its wires 25% heavier than sign-off
    # reads them at the slow corner (a capacitance unit of 1.12 x 1.25), the
    # margin that the repair rounds keep on slew and capacitance, so that a
    # driver near its limit is mended too.
    set margin_spef $build_dir/${result}_margin_slow.spef
    set in  [open $build_dir/$::env(FIX_FROM)_slow.spef]
    set out [open $margin_spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT 1.12 PF$} $line]} {
            set line "*C_UNIT 1.4 PF"
            set scaled 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
        error "fix: no *C_UNIT 1.12 PF line in $::env(FIX_FROM)_slow.spef"
    }
    read_spef -corner slow $margin_spef
    read_spef -corner fast $build_dir/$::env(FIX_FROM)_fast.spef

    set check_report $report_dir/${result}_check_types.rpt
    report_check_types -max_slew -max_capacitance -violators > $check_report

    # Drivers of the nets that a violating pin lies on. Clock nets, the
    # partitions and the SRAMs are left out: the tree stage owns the first,
    # and the others are hardened.
    proc violating_drivers {report} {
        global block
        set drivers [dict create]
        set handle [open $report]
        foreach line [split [read $handle] "\n"] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
            # A port has no instance, and the flow buffers every port.
            set slash [string last / $pin_name]
            if {$slash < 0} continue
            set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]]
            }
            if {$inst eq "NULL"} {
                error "fix: no instance for pin $pin_name in $report"
            }
            set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[[$driver getMaster] isBlock] || [is_clock_net $net]} continue
                dict set drivers [$driver getName] $iterm
            }
        }
        close $handle
        return $drivers
    }

    # A net is a clock net when it reaches a register's or a clock gate's
    # clock pin.
    proc is_clock_net {net} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[get_property $pin is_register_clock]} {
                return 1
            }
        }
        return 0
    }

    # Each driver gets sg13g2_buf_8 beside it for each group of up to eight of
    # its cell loads, taken in order of x, so that no buffer breaks the
    # fanout limit of 8, and one more for its SRAM pins. The hold time of the
    # capture SRAMs' data pins grows as their edge sharpens; the hold session
    # below puts a delay cell in front of any that the buffer leaves short.
    # Each antenna diode on the net goes with the load nearest to it, and
    # stays on the driver where that is a partition pin; diodes_insert then
    # adds those that are missing. No diode is removed: after
    # odb::dbInst_destroy in the same session, repair_antennas crashed
    # (signal 11 in RepairAntennas::setDiodeLoc).
    set added 0
    proc buffer_driver {iterm} {
        global added
        set loads  {}
        set diodes {}
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set inst   [$load getInst]
            set master [$inst getMaster]
            lassign [$load getAvgXY] found x y
            set entry [list $x $y "[$inst getName]/[[$load getMTerm] getName]"]
            if {[diode_is_diode $inst]} {
                lappend diodes $entry
            } elseif {[$master getName] eq "agc_quad"} {
                lappend loads [concat $entry quad]
            } elseif {[$master isBlock]} {
                lappend loads [concat $entry sram]
            } else {
                lappend loads [concat $entry cell]
            }
        }
        # The diodes that go with each load
        set with [dict create]
        foreach diode $diodes {
            lassign $diode dx dy name
            set best {}
            set best_distance -1
            foreach load $loads {
                lassign $load x y load_name
                set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $load_name
                    set best_distance $distance
                }
            }
            if {$best ne ""} {
                dict lappend with $best $name
            }
        }
        set groups {}
        foreach kind {cell sram} {
            set pins [lmap load [lsort -integer -index 0 [lsearch -all -inline -index 3 $loads $kind]] {lindex $load 2}]
            for {set first 0} {$first < [llength $pins]} {incr first 8} {
                lappend groups [lrange $pins $first [expr {$first + 7}]]
            }
        }
        set location [lmap value [[$iterm getInst] getLocation] {um $value}]
        foreach group $groups {
            set pins $group
            foreach pin $group {
                if {[dict exists $with $pin]} {
                    lappend pins {*}[dict get $with $pin]
                }
            }
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] \
                -location $location -buffer_name fix_buffer_$added -net_name fix_buffer_net_$added
            incr added
        }
    }

    set masters [dict create]
    set places  [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places  [$inst getName] [$inst getLocation]
    }

    no_signals_over_partitions
    global_route -start_incremental

    source flow/diodes.tcl
    source [file join [file dirname [info script]] pin_diodes.tcl]
    set drivers [violating_drivers $check_report]
    dict for {name iterm} $drivers {
        buffer_driver $iterm
    }
    puts "fix: $result: [dict size $drivers] drivers of slew or capacitance misses (wires read 25% heavier) get $added sg13g2_buf_8"
    diodes_insert ajka_agc diode_$result placed
    pin_diodes_insert pin_diode_$result placed

    # Placement and routing of the new cells

    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set touched 0
        foreach iterm [$net getITerms] {
            if {![dict exists $masters [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
        if {!$touched} continue
        incr rerouted
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set new_cells 0
    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]]} {
            incr new_cells
        }
    }
    puts "fix: $result: $new_cells cells added, $rerouted nets to route again"

}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

proc route_fix {} {
    detailed_route -output_drc $::report_dir/${::result}_drc.rpt -verbose 1 -droute_end_iter 30
    return [drt::detailed_route_num_drvs]
}

set left [route_fix]
check_antennas -report_file $report_dir/${result}_antenna.rpt
for {set round 1} {$round <= 2 && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    check_placement -verbose
    global_connect
    set left [route_fix]
    check_antennas -report_file $report_dir/${result}_antenna.rpt
}
puts "fix: $result: router violations $left, antenna nets [ant::antenna_violation_count]"
write_db $build_dir/$result.odb

# ----------------------------------------------------------------------------
# New misses
# ----------------------------------------------------------------------------

# Judged on its own extraction, scaled as extract.tcl scales it, so that
# every new cell's net is read with its wires; the buffers' session only
# reports, and the hold session judges both.
stage_extract $report_dir/${result}_check.spef {slow 1.12 fast 0.88}
set misses_after [stage_misses {func shift}]
if {$step eq "hold"} {
    stage_no_new_misses "fix" $misses_before $misses_after [list $build_dir/$result.odb]
}
