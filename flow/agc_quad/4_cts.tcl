# ============================================================================
# 4_cts.tcl  Clock tree and post-tree repair of agc_quad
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
read_db $build/3_place.odb
read_sdc constraints/agc_quad_func.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/spares.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Pass-through repeaters
# ----------------------------------------------------------------------------

# Each pt_west pin shares one net with its pt_east pin, which buffer_ports
# passes over, so the 1.3 mm feedthrough reaches this stage unbuffered. Hold
# repair then hangs a 1.2 ns delay cell on it and breaks the 1.05 ns left
# for it by the port budgets. Every bit gets a buffer at each pin and two
# repeaters between, on the pin's own height in the south band.
set repeater_master [[ord::get_db] findMaster sg13g2_buf_4]
set repeaters 0
set names {}
foreach bterm [$block getBTerms] {
    if {[string match pt_west_* [$bterm getName]]} {
        lappend names [$bterm getName]
    }
}
foreach west_name $names {
    set east_name [string map {pt_west pt_east} $west_name]
    set west [$block findBTerm $west_name]
    set east [$block findBTerm $east_name]
    set previous [$west getNet]
    $east disconnect
    set west_box [$west getBBox]
    set y [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
    set left  [expr {[$core xMin] + 2000}]
    set right [expr {[$core xMax] - 6000}]
    foreach fraction {0.0 0.35 0.7 1.0} {
        set x [expr {round($left + $fraction * ($right - $left))}]
        set buffer [odb::dbInst_create $block $repeater_master "pt_repeater_${repeaters}"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "pt_feed_${repeaters}"]
        [$buffer findITerm X] connect $previous
        incr repeaters
    }
    $east connect $previous
}
puts "cts: [llength $names] pass-through bits, $repeaters repeaters"

# A port must meet a buffer before any logic. Placement left the scan_in
# ports wired straight to their first scan flops, so any input still without
# one gets a buffer at its pin here. insert_buffer crashes on a net driven by
# a port, so the buffer is built by hand.
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name eq "clk_core" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue

    # Bracket-free names, because a bus bit's bracket inside a longer name is
    # escaped differently in the netlist and the SPEF.
    set plain    [string map {[ _ ] {}} $name]
    set buffered [odb::dbNet_create $block "${plain}_buffered"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    set buffer [odb::dbInst_create $block $port_buffer_master "${plain}_port_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    puts "cts: port buffer added on $name"
}

# ----------------------------------------------------------------------------
# Root buffer
# ----------------------------------------------------------------------------

# The port drives a single buffer just inside the core under the pin, so that
# the top sees one known load, and the tree starts at the north edge rather
# than from a long unbuffered wire into the middle of the partition.
set port_net  [[$block findBTerm clk_core] getNet]
set root_net  [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_core_root_buffer]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMax] - 2 * $row_height}]
$root setPlacementStatus PLACED
global_connect

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty limits every net to a fanout of 8, clock nets too, which binds the
# leaf clusters. Trunk buffers stand 200 um apart, because at 100 um the
# slow-corner insertion grew by 0.17 ns and the spread with it. The tree
# builder still pads the register tree to the gated subtrees at its root;
# its delay-buffer derate of 0 and sg13g2_buf_16 at the root and the gate
# drivers took the latest sink from 2.851 to 2.757 ns (slow) on release
# 1.1's placement.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -delay_buffer_derate 0 \
    -repair_clock_nets

# The tree builder roots each gated branch at the centre of its registers,
# and a clock gate placed among the output registers in the north band then
# drove 450 um of wire itself (1 ns slew after global routing, 0.4 ns hold
# miss). Every gate therefore drives its branch through a buffer beside it.
set gate_index 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$output getNet] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_gate_driver_$gate_index -net_name clock_gate_net_$gate_index
    incr gate_index
}

# A gated branch has only a few registers, and the tree builder hangs them on
# one leaf wire however far apart they stand: leaves up to 1 mm long gave
# 0.35 ns of clock slew at the typical corner. Each leaf whose registers span
# more than 300 um is split into groups of 120 um, and every group away from
# the leaf's driver gets a buffer of its own at its centre.
proc leaf_groups {sinks} {
    set groups {}
    while {[llength $sinks]} {
        set seed [lindex [lsort -real -decreasing -index 1 $sinks] 0]
        lassign [lindex $seed 2] seed_x seed_y
        set group {}
        set rest  {}
        foreach sink $sinks {
            lassign [lindex $sink 2] x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= 120.0} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        lappend groups $group
        set sinks $rest
    }
    return $groups
}

set leaf_buffers 0
set leaves_split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver ""
    set sinks  {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {[$iterm isOutputSignal]} {
            set driver $point
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks [list $iterm 0.0 $point]
        }
    }
    if {$driver eq "" || [llength $sinks] < 2} continue
    lassign $driver driver_x driver_y
    set xs [list $driver_x]
    set ys [list $driver_y]
    foreach sink $sinks {
        lassign [lindex $sink 2] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= 300.0} continue

    set sinks [lmap sink $sinks {
        lassign [lindex $sink 2] x y
        lreplace $sink 1 1 [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }]
    incr leaves_split
    foreach group [leaf_groups $sinks] {
        set centre_x 0.0
        set centre_y 0.0
        foreach sink $group {
            lassign [lindex $sink 2] x y
            set centre_x [expr {$centre_x + $x / [llength $group]}]
            set centre_y [expr {$centre_y + $y / [llength $group]}]
        }
        if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= 100.0} continue
        set pins [lmap sink $group {
            set iterm [lindex $sink 0]
            get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
            -location [list $centre_x $centre_y] \
            -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf_net_$leaf_buffers
        incr leaf_buffers
    }
}
puts "cts: $leaves_split long leaves split by $leaf_buffers buffers"

set_placement_padding -global -left 1 -right 1
spare_padding
detailed_placement
global_connect
write_db $build/4_1_tree.odb

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/agc_quad_func.sdc
estimate_parasitics -placement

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
    puts "cts: $stage: [join $fields {, }]"
}
slack_line "after tree"

# ----------------------------------------------------------------------------
# Gated branch balance
# ----------------------------------------------------------------------------

# Each pin is taken at the midpoint of its early and late arrival, as
# sign-off measures it. SRAM clock pins are no registers to the timer and are
# added by name.
proc sink_arrivals {} {
    set arrivals [dict get [::clock_arrival::latencies] clk_core]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
            set pin   [get_pins "[$inst getName]/$name"]
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {[dict exists $found clk_core]} {
                dict set arrivals $pin [dict get $found clk_core]
            }
        }
    }
    return $arrivals
}

# The clock gate above a sink, or "" for a sink fed from the root
proc clock_gate_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The tree builder balances a gated branch against the free registers only
# coarsely, and some gated branches came out 0.2 ns ahead of them. Each
# branch whose mean arrival at the slow corner leads the free registers by
# more than 40 ps gets a buffer in front of its gate, for up to four rounds.
set delay_cell sg13g2_buf_2
set inserted 0
for {set round 1} {$round <= 4} {incr round} {
    set branches [dict create]
    dict for {pin corners} [sink_arrivals] {
        set gate [clock_gate_of $pin]
        set key  [expr {$gate eq "" ? "root" : [$gate getName]}]
        dict lappend branches $key [dict get $corners slow]
    }
    set root_times [dict get $branches root]
    set reference  [expr {[tcl::mathop::+ {*}$root_times] / [llength $root_times]}]
    set early {}
    dict for {name times} $branches {
        set lead [expr {$reference - [tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$name ne "root" && $lead > 40e-12} {
            lappend early $name
        }
    }
    if {![llength $early]} break
    foreach name $early {
        set clock_pin [get_pins $name/CLK]
        insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin \
            -buffer_name clock_delay_$inserted -net_name clock_delay_net_$inserted
        incr inserted
    }
    estimate_parasitics -placement
    puts "cts: balance round $round delays [llength $early] gated branches"
}

# The free part of the tree spread its registers over 0.39 ns by itself, and
# the split leaves came out latest. Every leaf is therefore brought within
# 0.15 ns of the latest: a leaf whose mean arrival at the slow corner lies
# earlier gets one delay buffer a round, in front of its driver, or in front
# of its registers alone where the driver also feeds a split leaf, which
# must not move with it.
proc leaf_driver_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set leaf_window 150e-12
for {set round 1} {$round <= 6} {incr round} {
    set leaves [dict create]
    dict for {pin corners} [sink_arrivals] {
        set driver [leaf_driver_of $pin]
        if {$driver eq ""} continue
        dict lappend leaves [$driver getName] [dict get $corners slow]
    }
    set means [dict create]
    dict for {name times} $leaves {
        dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set early {}
    dict for {name mean} $means {
        if {$mean < $latest - $leaf_window} {
            lappend early $name
        }
    }
    if {![llength $early]} break
    foreach name $early {
        set driver [[ord::get_db_block] findInst $name]
        set output ""
        set input  ""
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                set output $iterm
            } elseif {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set sinks    {}
        set branches 0
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set pin_name [[$load getMTerm] getName]
            if {$pin_name in {CLK A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} {
                lappend sinks [get_pins "[[$load getInst] getName]/$pin_name"]
            } else {
                incr branches
            }
        }
        lassign [$driver getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {$branches == 0} {
            insert_buffer -buffer_cell $delay_cell \
                -load_pins [get_pins "$name/[[$input getMTerm] getName]"] -location $location \
                -buffer_name clock_delay_$inserted -net_name clock_delay_net_$inserted
        } else {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $sinks -location $location \
                -buffer_name clock_delay_$inserted -net_name clock_delay_net_$inserted
        }
        incr inserted
    }
    estimate_parasitics -placement
    puts [format "cts: leaf round %d delays %d of %d leaves, latest mean %.3f ns" \
        $round [llength $early] [dict size $means] [expr {$latest * 1e9}]]
}

set_placement_padding -global -left 1 -right 1
spare_padding
detailed_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM input drivers
# ----------------------------------------------------------------------------

# The slicer error feeds both the gain update, the partition's worst setup
# path, and the window SRAM's write data, whose hold binds at the fast
# corner. Hold repair put its delay cell at the shared driver and cost the
# gain update 0.68 ns, so every SRAM input whose net has other loads gets a
# buffer of its own beside the pin first.
set sram_drivers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$loads < 2} continue
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_1 \
            -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name sram_input_$sram_drivers -net_name sram_input_net_$sram_drivers
        incr sram_drivers
    }
}
set_placement_padding -global -left 1 -right 1
spare_padding
detailed_placement
global_connect
estimate_parasitics -placement
puts "cts: $sram_drivers SRAM inputs given drivers of their own"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

source flow/stage_checks.tcl
set misses_before [stage_misses {sdc shift}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# Shift paths run from Q straight to the next SCD pin, and only hold can fail
# on them. scan_en and test_mode are released for hold repair so that those
# paths are timed here too, and held again afterwards. Hold repair must not
# spend setup slack, because with it allowed a 0.9 ns delay cell landed on
# the gain update path and cost 0.15 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# The second setup pass can speed up a path that hold repair padded (2 ps
# short at a window SRAM's A_DIN, slow corner), so hold is repaired once
# more, again without spending setup slack.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports {scan_en test_mode}]

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
stage_no_new_misses cts $misses_before [stage_misses {sdc shift}]

write_db $build/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
slack_line "after repair"

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes slow \
    -fields {slew cap fanout} -digits 3 > $reports/4_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes fast \
    -digits 3 > $reports/4_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_electrical.rpt
report_clock_latency -digits 3 > $reports/4_latency.rpt

# Arrival spread over every register and SRAM clock pin
set arrivals [sink_arrivals]
foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $arrivals {
        lappend times [dict get $corners $corner]
    }
    set low  [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
    set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
    set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    puts [format "cts: %s clock pins %d, insertion %.3f to %.3f ns (mean %.3f), spread %.3f ns" \
        $corner [llength $times] $low $high $mean [expr {$high - $low}]]
    if {$corner eq "slow"} {
        set latest $high
    }
}

# Insertion share of the block's clk_core budget
set insertion_share 2.9
puts [format "cts: insertion share: latest sink %.3f ns (slow) against %.1f ns" $latest $insertion_share]
if {$latest > $insertion_share} {
    error "cts: latest clock sink at [format %.3f $latest] ns is above the partition's share of $insertion_share ns"
}

# Clock buffers per quarter of the core, west to east, and in its middle ninth
set quarters {0 0 0 0}
set middle   0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|clkload|clock_delay|clock_leaf|clk_core_root)} $name]} continue
    lassign [$inst getLocation] x y
    set quarter [expr {min(3, ($x - [$core xMin]) * 4 / [$core dx])}]
    lset quarters $quarter [expr {[lindex $quarters $quarter] + 1}]
    if {abs($x - [$core xMin] - [$core dx] / 2) < [$core dx] / 6 &&
        abs($y - [$core yMin] - [$core dy] / 2) < [$core dy] / 6} {
        incr middle
    }
}
puts "cts: clock buffers by quarter [join $quarters { / }], [format %d $middle] in the middle ninth"
