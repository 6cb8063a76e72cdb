# ============================================================================
# 5_eco.tcl  Repair of agc_quad on its extracted routing
# ============================================================================

set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# A round reads one routed database with its SPEF and writes the next.
set from $::env(ECO_FROM)
set to   $::env(ECO_TO)

# A sizing round adds no buffer for setup or design rules, so that every
# net that it times has its extracted wires (see the repair below).
set sizing [expr {[info exists ::env(ECO_SIZING)] && $::env(ECO_SIZING)}]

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
read_db $build/$from.odb

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc constraints/agc_quad_func.sdc
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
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
    puts "eco: $stage: [join $fields {, }]"
}

proc electrical_line {stage} {
    set report $::reports/${::to}_check_types.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set handle [open $report]
    set misses [regexp -all -line {VIOLATED} [read $handle]]
    close $handle
    puts "eco: $stage: $misses slew, capacitance and fanout misses"
}

set ::quad_extract_sourced 1
source [file join [file dirname [info script]] extract.tcl]

# ----------------------------------------------------------------------------
# Extracted timing of the routed block
# ----------------------------------------------------------------------------

# Post-route repair ran on global-route estimates, which read the SRAM data
# pins' wires and the long comparator nets of the BIST collar low. The
# previous stage's result was extracted bare and under the top's straps
# (extract.tcl) in a session of its own or after its database was written.
# Extraction in this session would rewrite the wires in a form that the
# detailed router then refuses (DRT-1010, non-orthogonal wire), so those
# SPEFs are read instead.
read_spef -corner slow $build/${from}_slow.spef
read_spef -corner fast $build/${from}_fast.spef

# Sign-off times with 5% on-chip variation, and the SPEFs read here are
# scaled as it scales its wires (extract.tcl). Read unscaled, the first
# repair left the LMS coefficient path into u_asym 0.151 ns short at
# sign-off while it read +0.061 ns here, and a margin of 0.25 ns then left
# the BIST comparator path at +0.240 ns here, +0.130 ns at sign-off and
# -0.057 ns under the top's straps (run R25). On the scaled extraction
# under the straps, setup is repaired to a margin of 0.10 ns, and electrical
# repair keeps 25%.
slack_line "routed"
electrical_line "routed"

# Hold repair releases scan_en and test_mode, so the shift case is judged
# as well. The stage is judged as a whole: the first round repairs new
# cells on bare nets (a fanout buffer there missed setup by 0.65 ns once
# routed), which the second round mends on the first's extraction, so the
# first round keeps its before set for the second.
set misses_file $build/5_eco_misses_before.txt
if {$from eq "5_route"} {
    set misses_before [stage_misses {func shift}]
    set out [open $misses_file w]
    puts $out $misses_before
    close $out
} else {
    set in [open $misses_file]
    set misses_before [read $in]
    close $in
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each net's pins and each cell's master and place before the repair, so
# that every net whose pins change or move afterwards is routed again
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

global_route -start_incremental

# The floorplan stage gives every tied RESET_B a tie cell of its own, and
# the core is sized on the synthesized cells without them. In release 2.1's
# first layout (run R29) those 1,390 sg13g2_tiehi cells were 10,088 um2, and
# the partition ended at 54.23 % utilization against the specification's
# 52 +/- 2 %. In the first round, the tie cells of RESET_B pins that lie
# within 30 um (Manhattan, from the first cell of a group) are merged into
# groups of at most 6 pins, below the Liberty fanout limit of 8, each driven
# by the group's first tie cell, which keeps its place. A tie net carries no
# timing arc. Spare groups keep their own ties.
proc merge_reset_ties {radius fanout} {
    set block [ord::get_db_block]
    set unit  [expr {double([$block getDbUnitsPerMicron])}]
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || [string match spare_* [$inst getName]]} continue
        set output [$inst findITerm L_HI]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            if {[[$iterm getMTerm] getName] ne "RESET_B" ||
                ![string match sg13g2_sdfrbpq* [[[$iterm getInst] getMaster] getName]]} {
                set loads {}
                break
            }
            lappend loads $iterm
        }
        if {![llength $loads]} continue
        lassign [$inst getLocation] x y
        lappend ties [list [expr {$x / $unit}] [expr {$y / $unit}] $inst $net $loads]
    }
    set ties [lsort -real -index 0 [lsort -real -index 1 $ties]]
    set count [llength $ties]
    set used  [lrepeat $count 0]
    set groups  0
    set removed 0
    set area    0.0
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex $used $i]} continue
        lset used $i 1
        incr groups
        lassign [lindex $ties $i] x0 y0 keep keep_net keep_loads
        set pins [llength $keep_loads]
        set near {}
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[lindex $used $j]} continue
            lassign [lindex $ties $j] x y
            if {$x - $x0 > $radius} break
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$distance <= $radius} {
                lappend near [list $distance $j]
            }
        }
        foreach pair [lsort -real -index 0 $near] {
            set j [lindex $pair 1]
            lassign [lindex $ties $j] x y inst net loads
            if {$pins + [llength $loads] > $fanout} continue
            lset used $j 1
            incr pins [llength $loads]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $keep_net
            }
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / ($unit * $unit)}]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts [format "eco: %d RESET_B tie cells merged into %d, %d removed (%.0f um2)" \
        $count $groups $removed $area]
    if {$count && !$removed} {
        error "eco: no RESET_B tie cell merged"
    }
}
if {$from eq "5_route"} {
    merge_reset_ties 30.0 6
}

# repair_design leaves an SRAM's own output unbuffered, and one read-data
# wire loaded B_DOUT with 83 fF against 64. Each SRAM output whose wire
# exceeds 40 fF at the slow corner (as read here, scaled and under the
# straps) gets a buffer at the pin.
proc total_capacitance {net_name} {
    sta::redirect_string_begin
    report_net -scene slow -digits 4 $net_name
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*([0-9.]+)} $report -> value]} {
        error "eco: no capacitance reported for $net_name"
    }
    return $value
}

set sram_outputs 0
foreach inst [$block getInsts] {
    if {$sizing || ![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set net_name [get_full_name [get_nets -of_objects [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]]
        if {[total_capacitance $net_name] <= 0.040} continue
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $net_name] \
            -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
            -buffer_name sram_output_$sram_outputs -net_name sram_output_net_$sram_outputs
        incr sram_outputs
    }
}
puts "eco: $sram_outputs SRAM outputs buffered"

# Buffers that a round adds have bare nets until the next round's
# extraction. On the extraction under the straps, the first round's design
# rule repair split the select net of ls_sel[1] behind a new sg13g2_buf_1
# that drove 241 fF, and the second round's split it again behind another;
# each read fast on its bare nets, and the second round ended 0.413 ns
# short of setup on ls_data (release 2.0, first run on this extraction).
# The last round therefore only sizes cells for setup and design rules,
# on nets that are all extracted; hold repair, whose cells only add delay,
# still buffers.
# Hold may not spend setup slack, and, as in the tree stage, scan_en and
# test_mode are released so that the shift paths are repaired too.
if {!$sizing} {
    repair_design -slew_margin 25 -cap_margin 25
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.02 -skip_buffer_removal

# The flow maps and repairs on the kit's standard-cell Liberty (0.1.4);
# sign-off reads the platform's (0.1.3), and in the flat design the
# partition's registers hang on the top's tree. Release 2.0's flat timing
# on the kit's Liberty missed hold by 0.007 ns at a window SRAM's A_ADDR[3]
# and by 0.005 ns at A_DIN[2], where the partition alone kept 0.013 ns
# (run R25). The SRAMs' inputs have over 5 ns of setup to spare, so each
# SRAM input pin below 0.08 ns of hold gets one delay cell in front of it.
proc sram_hold_cells {} {
    set block  [ord::get_db_block]
    set unit   [expr {double([$block getDbUnitsPerMicron])}]
    set margin 0.08
    set cells  0
    set worst  1.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin  [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set hold [get_property $pin slack_min]
            if {$hold >= $margin} continue
            set worst [expr {min($worst, $hold)}]
            if {[get_property $pin slack_max] < 1.0} {
                puts "eco: [get_full_name $pin] has [format %.3f $hold] ns of hold but under 1 ns of setup, no delay cell"
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set name sram_hold_$::sram_hold_count
            insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
                -location [list [expr {$x / $unit}] [expr {$y / $unit}]] \
                -buffer_name $name -net_name sram_hold_net_$::sram_hold_count
            incr ::sram_hold_count
            incr cells
        }
    }
    puts [format "eco: %d SRAM input pins below %.2f ns of hold get a delay cell (worst %.3f ns)" $cells $margin $worst]
}
set sram_hold_count 0
sram_hold_cells

set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$sizing} {
    repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
} else {
    repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_buffer_removal
}

# Sign-off's extraction read one placement buffer's load 11% above this
# flow's (307.8 against 276.2 fF, limit 300 fF), and repair_design passed
# over it. Every driver above 240 fF is upsized in place, since a new
# buffer would cost setup on the paths it joins. Clock buffers stay, as
# the tree was balanced with them.
set_max_capacitance 0.24 [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 3
set report [sta::redirect_string_end]
set plain_names [dict create]
foreach inst [$block getInsts] {
    dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}
set upsized 0
foreach {- pin_name} [regexp -all -inline -line {^(\S+)\s+0\.240\s} $report] {
    # A port has no driver in the block to upsize.
    if {[llength [get_ports -quiet $pin_name]]} continue
    set inst_name [file dirname $pin_name]
    if {[string match clk* $inst_name]} continue
    if {![dict exists $plain_names $inst_name]} {
        error "eco: no instance for pin '$pin_name'"
    }
    set inst [dict get $plain_names $inst_name]
    set cell_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $cell_name -> base size]} {
        error "eco: no drive strength in $cell_name of $inst_name"
    }
    foreach stronger {2 4 8 16} {
        set master [[ord::get_db] findMaster ${base}_$stronger]
        if {$stronger > $size && $master ne "NULL"} {
            $inst swapMaster $master
            incr upsized
            break
        }
    }
}
set_max_capacitance 10 [current_design]
puts "eco: $upsized drivers above 240 fF upsized"

# Repair times only function and shift, and a sg13g2_buf_1 fanout buffer
# driving 184 fF at 1.15 ns of slew left the bist mode 0.054 ns short
# (release 2.0's first sign-off run). Every signal driver above 0.9 ns of
# slow-corner slew takes its next drive strength, as release 1.1's ECO did
# for 111 of them.
source flow/eco_procs.tcl
set_max_transition 0.9 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set report [sta::redirect_string_end]
set_max_transition 10 [current_design]
set slow_drivers [dict create]
foreach {- pin_name} [regexp -all -inline -line {^(\S+)\s+0\.900\s} $report] {
    set inst_name [file dirname $pin_name]
    if {![dict exists $plain_names $inst_name]} continue
    set inst  [dict get $plain_names $inst_name]
    set iterm [$inst findITerm [file tail $pin_name]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK" || [$inst isDoNotTouch] || [eco_fixed_master [$inst getMaster]]} continue
    dict set slow_drivers $inst 1
}
set slew_upsized 0
foreach inst [dict keys $slow_drivers] {
    set master [eco_stronger_master $inst]
    if {$master ne "NULL"} {
        $inst swapMaster $master
        incr slew_upsized
    }
}
puts "eco: $slew_upsized drivers above 0.9 ns of slew upsized"

# The setup repair and both upsizing steps can speed up a path into an
# SRAM input after its delay cell was judged. In release 2.1's first sizing
# round a driver upsized to sg13g2_buf_4 took a window SRAM's A_DIN 0.075 ns
# short of hold at the fast corner, so the SRAM inputs are judged again.
# Only these pins get delay here: a general hold repair at this point put a
# 0.97 ns delay cell on a net shared with the gain update and left it
# 0.525 ns short of setup.
unset_case_analysis [get_ports {scan_en test_mode}]
sram_hold_cells
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Delay cells in front of SRAM pins and buffers on port nets need diodes
source flow/diodes.tcl
diodes_insert agc_quad diode_$to placed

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
global_connect
diodes_audit agc_quad

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name    [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $moved [[$iterm getInst] getName]] >= 0} {
                set touched 1
                break
            }
        }
    }
    set wire [$net getWire]
    if {$touched && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental
puts "eco: [llength $changed] cells added or resized, [llength $moved] moved, $rerouted routed nets rerouted"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/${to}_drc.rpt -verbose 1
check_antennas -report_file $reports/${to}_antenna.rpt
for {set round 1} {$round <= 2 && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_connect
    detailed_route -output_drc $reports/${to}_drc.rpt -verbose 1
    check_antennas -report_file $reports/${to}_antenna.rpt
}
puts "eco: router violations [drt::detailed_route_num_drvs], antenna nets [ant::antenna_violation_count]"
write_db $build/$to.odb

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------

quad_extract $build/$to
slack_line "repaired"
electrical_line "repaired"

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes slow \
    -fields {slew cap fanout} -digits 3 > $reports/${to}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes fast \
    -digits 3 > $reports/${to}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${to}_electrical.rpt

# ----------------------------------------------------------------------------
# New misses
# ----------------------------------------------------------------------------

# The stage is judged after its last round, on that round's own routing
# and extraction, so no net that it changed is read without wires.
set misses_after [stage_misses {func shift}]
if {$to eq "5_eco"} {
    stage_no_new_misses "eco" $misses_before $misses_after [list $build/$to.odb $build/$to.spef]
}
