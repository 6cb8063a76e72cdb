# ============================================================================
# 4_cts.tcl  Clock trees and post-tree repair of ajka_agc
# ============================================================================

set start   3_place.odb
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. stage_checks.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Insertion budget
# ----------------------------------------------------------------------------

# Release 2.0 limit from the clk_core pin to every sink (slow, flat, extracted)
set insertion_budget 4.50e-9
# The leaf balance brings every leaf within this of the latest sink
set leaf_window      0.15e-9
# Largest routed-minus-estimated clock arrival seen on this top
set routed_offset    0.41e-9
# What the latest sink of any branch may reach once the tree is built
set branch_budget    [expr {$insertion_budget - $leaf_window - $routed_offset}]

# ----------------------------------------------------------------------------
# Clock wire model
# ----------------------------------------------------------------------------

# setRC.tcl models clock wires at 2.49 ohm/um. The extraction of the routed
# top found 0.44 ohm/um on Metal2 to Metal5 and 20 ohm a via, so the long
# branches to the pass-through stages and the MBIST controller looked up to
# 1 ns slower than they routed, and the balance delayed every other branch
# to meet them. The tree is built and balanced on values fitted to that
# extraction at the slow corner.
set_wire_rc -clock -resistance 6.5E-04 -capacitance 1.75E-04

set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(TOP_SDC)

# Cells placed by rule (spare groups, pass-through stages, port buffers)
# are fixed and packed cell to cell, so legalization with padding exempts
# every fixed cell.
proc fixed_padding {} {
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            lappend fixed [get_cells [$inst getName]]
        }
    }
    if {[llength $fixed]} {
        set_placement_padding -instances $fixed -left 0 -right 0
    }
}

set block [ord::get_db_block]
set quads [instances_of agc_quad]
set srams [instances_of $::env(CAPTURE_SRAM)]
set die_width [um [[$block getDieArea] xMax]]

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

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Root buffers
# ----------------------------------------------------------------------------

# Each clock port drives one buffer, so that the trees start there rather
# than at the end of a long unbuffered wire. The clk_core root stands at its
# pin in the middle of the north edge, above the trunk. clk_cfg starts in
# the middle of the strip and jtag_tck at the east end beside the TAP.
set strip_bottom [um [[[lindex $quads 0] getBBox] yMax]]
set core_top     [um [[$block getCoreArea] yMax]]
set strip_middle [expr {($strip_bottom + $core_top) / 2}]
set centre_x     [pin_x [$block findBTerm clk_core]]
foreach {port cell x y} [list \
    clk_core sg13g2_buf_16 $centre_x                      [expr {$core_top - 3.78}] \
    clk_cfg  sg13g2_buf_8  [expr {$die_width / 2 + 10.0}] $strip_middle \
    jtag_tck sg13g2_buf_8  [expr {$die_width - 120.0}]    $strip_middle] {
    set port_net [[$block findBTerm $port] getNet]
    set root_net [odb::dbNet_create $block ${port}_root]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${port}_root_buffer]
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $root_net
    $root setLocation [dbu [snap $x 0.48]] [dbu [snap $y 3.78]]
    $root setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------

# The partitions' registers are clocked about 2.9 ns (slow) after their
# pins, so the pins must be reached within about 1 ns. On the clock wire
# model sg13g2_buf_16 has its least delay per length, 0.29 ns/mm at the
# slow corner, with 0.9 to 1.2 mm of wire to the next buffer (0.17 to
# 0.23 ns of slew at the far end). The trunk therefore drops from the root
# to the strip's lower edge and runs along it each way in steps of about
# 1.18 mm: one buffer above the middle channel, one above the channel
# between the partitions of each half and one above each outer partition's
# pin. Every partition pin then lies 0.59 mm from the buffer that feeds it.
# That estimate lumps the whole wire on the buffer, and the trunk lines of
# the log give about 0.2 ns/mm for the built trunk.
set trunk_y    [snap [expr {$strip_bottom + 4.0}] 3.78]
set trunk_nets {clk_core_root}
set top_drivers  {}
set quad_drivers {}

# Moves the pins onto a new net NAME, driven from the net named source by a
# buffer NAME_driver of cell centred on x y (um); returns NAME.
proc clock_branch {name pins x y source {cell sg13g2_buf_8}} {
    global block
    set master [[ord::get_db] findMaster $cell]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    set driver [odb::dbInst_create $block $master ${name}_driver]
    [$driver findITerm A] connect [$block findNet $source]
    [$driver findITerm X] connect $net
    $driver setLocation [dbu [snap [expr {$x - [um [$master getWidth]] / 2}] 0.48]] [dbu [snap $y 3.78]]
    $driver setPlacementStatus PLACED
    return $name
}

set trunk_reach [dict create]
foreach side {west east} {
    set side_quads {}
    foreach quad $quads {
        set x [pin_x [$quad findITerm clk_core]]
        if {($x < $centre_x) == ($side eq "west")} {
            lappend side_quads [list [expr {abs($x - $centre_x)}] $quad]
        }
    }
    if {[llength $side_quads] != 2} {
        error "cts: expected 2 partitions $side of the clk_core pin, found [llength $side_quads]"
    }
    lassign [lmap entry [lsort -real -index 0 $side_quads] {lindex $entry 1}] inner outer
    set inner_box [$inner getBBox]
    set outer_box [$outer getBBox]
    if {$side eq "west"} {
        set channel_x [expr {([um [$outer_box xMax]] + [um [$inner_box xMin]]) / 2}]
    } else {
        set channel_x [expr {([um [$inner_box xMax]] + [um [$outer_box xMin]]) / 2}]
    }
    set end_x [pin_x [$outer findITerm clk_core]]
    set source clk_core_root
    foreach level {0 1 2} x [list $centre_x $channel_x $end_x] {
        set source [clock_branch clk_core_trunk_${side}_$level {} $x $trunk_y $source sg13g2_buf_16]
        lappend trunk_nets $source
    }
    dict set trunk_reach $side [list [expr {abs($channel_x - $centre_x)}] [expr {abs($end_x - $centre_x)}]]

    # Each partition's clock pin has a driver of its own at the trunk,
    # straight above the pin. The tree builder once hung u_quad0 and u_quad1
    # on one buffer 1.56 mm from u_quad0's pin, which then saw 0.278 ns of
    # slew at the fast corner against the 0.25 ns that the views assume
    # (run R13).
    foreach quad [list $inner $outer] {
        set iterm [$quad findITerm clk_core]
        clock_branch clk_core_[$quad getName] [list $iterm] [pin_x $iterm] $trunk_y clk_core_trunk_${side}_1
        lappend quad_drivers clk_core_[$quad getName]_driver
    }
}

# The trunk net that passes over x (um)
proc trunk_net_at {x} {
    global centre_x trunk_reach
    set side [expr {$x < $centre_x ? "west" : "east"}]
    set distance [expr {abs($x - $centre_x)}]
    lassign [dict get $trunk_reach $side] channel end
    return clk_core_trunk_${side}_[expr {$distance <= $channel ? 0 : ($distance <= $end ? 1 : 2)}]
}

# Each capture SRAM's clock pins hang on a driver at the trunk below them,
# so that the balance can delay them as one branch.
foreach sram $srams {
    set pins {}
    foreach name {A_CLK A_BIST_CLK} {
        set iterm [$sram findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "clk_core_root"} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        error "cts: no clk_core pin on [$sram getName]"
    }
    set x [mean [lmap iterm $pins {pin_x $iterm}]]
    set name clk_core_[lindex [split [$sram getName] /] end-1]
    clock_branch $name $pins $x $trunk_y [trunk_net_at $x]
    lappend top_drivers ${name}_driver
}

# ----------------------------------------------------------------------------
# Pass-through branches
# ----------------------------------------------------------------------------

# The clock gates of the pass-through stages stand in the end margins, two
# in the west and one in the east. The tree builder clustered all three
# into one leaf in the south margin under u_quad1, whose wires ran 1.6 mm
# along the 15 um margin to the west gates; at global route they detoured,
# the pass-through flops' clock then read up to 1.7 ns late at the fast
# corner, and hold repair put three delay cells on each pt_in bit, which
# crowded the west margin (run R12). Each margin's gates now hang on a
# branch of their own, driven from the trunk at the top of that margin on
# the strip's lower edge, so that their clock runs along the strip and
# straight down the margin.
#
# The stages' ungated flops (the valid bits) join their margin's branch as
# well. On the main tree the east one hung 1.6 mm from its leaf and arrived
# 0.4 ns after every other top register (5.919 ns slow after the tree, run
# R13), and the leaf balance delayed every other leaf toward it.
set pt_stages [dict create]
foreach side {west east} {
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match u_pt_stage*/u_data_gate/u_icg [$inst getName]]} continue
        set west_side [expr {[um [lindex [$inst getLocation] 0]] < $die_width / 2}]
        if {$west_side == ($side eq "west")} {
            lappend gates $inst
        }
    }
    if {![llength $gates]} {
        error "cts: no pass-through clock gate in the $side margin"
    }
    set stages [lmap gate $gates {lindex [split [$gate getName] /] 0}]
    dict set pt_stages $side $stages
    set pins [lmap gate $gates {$gate findITerm CLK}]
    set ungated 0
    foreach iterm [[$block findNet clk_core_root] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $gates
            && [lindex [split [[$iterm getInst] getName] /] 0] in $stages} {
            lappend pins $iterm
            incr ungated
        }
    }
    set gate_x [mean [lmap gate $gates {um [lindex [$gate getLocation] 0]}]]
    clock_branch clk_core_pt_$side $pins $gate_x $trunk_y [trunk_net_at $gate_x]
    lappend top_drivers clk_core_pt_${side}_driver
    puts "cts: clk_core_pt_$side: [llength $gates] clock gates and $ungated ungated flops of [join $stages {, }]"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The other clk_core sinks are grouped along the strip, a new group where
# the next sink stands more than tap_gap beyond the last or tap_span beyond
# the first, and each group hangs on a tap at the trunk below its centre.
# The tree builder builds the tree below each tap.
set tap_gap  100.0
set tap_span 300.0
set loads {}
foreach iterm [[$block findNet clk_core_root] getITerms] {
    if {![$iterm isInputSignal] || [string match clk_core_trunk_* [[$iterm getInst] getName]]} continue
    lappend loads [list [um [lindex [[$iterm getInst] getLocation] 0]] $iterm]
}
set groups {}
set group  {}
foreach entry [lsort -real -index 0 $loads] {
    set x [lindex $entry 0]
    if {[llength $group] && ($x - [lindex $group end 0] > $tap_gap || $x - [lindex $group 0 0] > $tap_span)} {
        lappend groups $group
        set group {}
    }
    lappend group $entry
}
if {[llength $group]} {
    lappend groups $group
}
set tap_nets {}
foreach group $groups {
    set x    [mean [lmap entry $group {lindex $entry 0}]]
    set name clk_core_tap_[llength $tap_nets]
    lappend tap_nets [clock_branch $name [lmap entry $group {lindex $entry 1}] $x $trunk_y [trunk_net_at $x]]
    lappend top_drivers ${name}_driver
    puts [format "cts: %s: %d sinks from x = %.0f to %.0f um, on %s" $name [llength $group] \
        [lindex $group 0 0] [lindex $group end 0] [trunk_net_at $x]]
}

# Liberty limits every net to a fanout of 8, the trunk's too.
set fanouts {}
foreach name $trunk_nets {
    set count 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    if {$count > 8} {
        error "cts: $name drives $count loads, over the fanout limit of 8"
    }
    lappend fanouts $count
}
puts "cts: trunk of [expr {[llength $trunk_nets] - 1}] buffers and the root, fanouts [join $fanouts {, }];\
    [llength $quad_drivers] partition pin drivers, [llength $top_drivers] drivers of top branches"
global_connect

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder gets the taps, the pass-through branches, the roots of
# clk_cfg and jtag_tck, and every net behind a clock gate on them. Without
# the list it buffers the trunk again, and a gated net gets a tree only if
# it is listed. The names go to it as one string of words. Given as a Tcl
# list, the settings banks' gated nets came wrapped in braces around their
# escaped brackets, and the tree builder found none of the nets (CTS-0056).
# The TAP's falling-edge registers share one clock inverter on jtag_tck,
# whose net is listed too, so that it gets a tree within the fanout limit.
set tree_nets [concat $tap_nets clk_core_pt_west clk_core_pt_east clk_cfg_root jtag_tck_root]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set name [lindex $tree_nets $index]
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set gated [[$inst findITerm GCLK] getNet]
        } elseif {$name eq "jtag_tck_root" && [string match sg13g2_inv_* $master]} {
            set gated [[$inst findITerm Y] getNet]
        } else {
            continue
        }
        if {$gated ne "NULL" && [$gated getName] ni $tree_nets} {
            lappend tree_nets [$gated getName]
        }
    }
}
puts "cts: [llength $tree_nets] nets for the tree builder"

# Liberty limits every net to a fanout of 8, clock nets too, which binds the
# leaf clusters. Given the list, the tree builder's own latency balance
# finds no clock and pads nothing, with a CTS-0179 warning for every sink,
# which is silenced here. The balance below does that work.
estimate_parasitics -placement
suppress_message CTS 179
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -repair_clock_nets
unsuppress_message CTS 179

# The tree builder left the first buffer of each pass-through stage's gated
# tree driving 32 buffers, over the fanout limit. Its loads are split into
# groups of 8 by position, each behind a buffer of its own.
set wide_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 9} {
        lappend wide_nets $net
    }
}
set split 0
foreach net $wide_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
        }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lmap entry [lrange $loads $first [expr {$first + 7}]] {lindex $entry 1}]
        set pins  [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        set centre_x [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]] / [llength $group]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]] / [llength $group]}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list [um $centre_x] [um $centre_y]] \
            -buffer_name clock_split_$split -net_name clock_split_net_$split
        incr split
    }
}
puts "cts: $split buffers split clock nets over a fanout of 8"

# The legalizations of this stage search 300 um, for the repair buffers in
# the margins beside the port buffers. The tree builder's long-wire buffers
# inside the partitions found no site within it (DPL-0036, run R11), and a
# 1,000 um window moved one so far that the leaf balance chased it to
# 8.7 ns, so each cell inside a block first goes to that block's nearest
# edge.
move_off_blocks
set_placement_padding -global -left 1 -right 1
fixed_padding
detailed_placement -max_displacement 300
global_connect
write_db $build_dir/4_1_tree.odb

# ----------------------------------------------------------------------------
# Constraints with the built trees
# ----------------------------------------------------------------------------

# The clocks are propagated from here on. The SDC is read again with the
# built trees only once they are balanced (below), because its port budgets
# count from the register nearest the mean clock arrival, which is chosen
# when the SDC is read and cannot be changed in the same session. Read here,
# before the balance, it chose a register that the balance then moved
# 0.41 ns past the mean, and the repair below met adc_valid against a
# budget 0.41 ns tighter than sign-off's (run R14 attempt).
estimate_parasitics -placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
slack_line "after tree"

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Clock arrivals as the balance sees them: the placement estimate plus each
# pin's offset to the global-route estimate, once that is known
set route_offsets [dict create]

proc route_offset {clock name corner} {
    global route_offsets
    set key [list $clock $name $corner]
    return [expr {[dict exists $route_offsets $key] ? [dict get $route_offsets $key] : 0.0}]
}

proc tree_latencies {} {
    set all [::clock_arrival::latencies]
    dict for {clock registers} $all {
        dict for {pin corners} $registers {
            set name [get_full_name $pin]
            dict for {corner time} $corners {
                dict set all $clock $pin $corner [expr {$time + [route_offset $clock $name $corner]}]
            }
        }
    }
    return $all
}

proc tree_at_vertex {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set name [get_full_name $pin]
    dict for {clock corners} $found {
        dict for {corner time} $corners {
            dict set found $clock $corner [expr {$time + [route_offset $clock $name $corner]}]
        }
    }
    return $found
}

proc sram_clock_pins {} {
    global srams
    set pins {}
    foreach sram $srams {
        foreach name {A_CLK A_BIST_CLK} {
            lappend pins {*}[get_pins -quiet "[$sram getName]/$name"]
        }
    }
    return $pins
}

# The partition's own insertion delay at one corner: the late rising arc
# of max_clock_tree_path on clk_core in its view
proc quad_insertion {corner} {
    set handle [open $::env(QUAD_TREE_[string toupper $corner]_LIB)]
    set text [read $handle]
    close $handle
    if {![regexp {pin\("?clk_core"?\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
        error "cts: no clock tree arc on clk_core in the $corner view of agc_quad"
    }
    return [expr {$value * 1e-9}]
}

# A scan lockup latch passes data only in shift mode, at 50 ns, so its
# clock arrival is left out of the balance. One on clk_core at the east end
# of the strip arrived 1.5 ns after the other registers, and the balance
# delayed every leaf toward it.
proc lockup_pin {pin} {
    return [string match scan_lockup_* [[[sta::sta_to_db_pin $pin] getInst] getName]]
}

# Arrival of every clk_core sink at one corner, as a dict of group to times:
# the top's registers and latches other than lockup latches, the capture
# SRAMs' clock pins, and the partitions' registers (clock pin plus the
# view's insertion delay).
proc core_arrivals {corner} {
    global quads
    set groups [dict create]
    set registers [dict get [tree_latencies] clk_core]
    dict for {pin corners} $registers {
        if {[[[sta::sta_to_db_pin $pin] getInst] isBlock] || [lockup_pin $pin]} continue
        dict lappend groups top [dict get $corners $corner]
    }
    foreach pin [sram_clock_pins] {
        set found [tree_at_vertex $pin]
        if {[dict exists $found clk_core $corner]} {
            dict lappend groups sram [dict get $found clk_core $corner]
        }
    }
    set insertion [quad_insertion $corner]
    foreach quad $quads {
        set arrival [quad_pin_arrival [$quad getName] $corner]
        dict lappend groups pin $arrival
        dict lappend groups quad [expr {$arrival + $insertion}]
    }
    return $groups
}

# Arrival at a partition's clk_core pin, timed as the driver's output plus
# the wire to the pin, whose delay is kept from the last time the pin's own
# arrival was found. Before the pin drivers exist, the pin itself is timed.
set quad_wire [dict create]
proc quad_pin_arrival {quad corner} {
    global quad_wire block
    set pin    [get_pins $quad/clk_core]
    set driver [$block findInst clk_core_${quad}_driver]
    if {$driver eq "NULL"} {
        return [dict get [tree_at_vertex $pin] clk_core $corner]
    }
    set output [dict get [tree_at_vertex [get_pins [$driver getName]/X]] clk_core $corner]
    set found  [tree_at_vertex $pin]
    if {[dict exists $found clk_core $corner]} {
        dict set quad_wire $quad $corner [expr {[dict get $found clk_core $corner] - $output}]
    }
    if {![dict exists $quad_wire $quad $corner]} {
        error "cts: no clk_core arrival at $quad/clk_core"
    }
    return [expr {$output + [dict get $quad_wire $quad $corner]}]
}

proc arrival_lines {stage} {
    foreach corner {slow fast} {
        set fields {}
        dict for {group times} [core_arrivals $corner] {
            lappend fields [format "%s %d pins %.3f to %.3f ns (mean %.3f)" $group [llength $times] \
                [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}] \
                [expr {[mean $times] * 1e9}]]
        }
        puts "cts: $stage: clk_core $corner: [join $fields {, }]"
    }
}

# Slow arrivals of every clk_core sink by branch: the pass-through stages of
# each end margin, the capture SRAMs, the control logic at the east end, the
# other top registers and latches, and the partitions' registers
proc branch_arrivals {} {
    global quads pt_stages
    set branches [dict create pt_west {} pt_east {} sram {} control {} registers {} quad {}]
    dict for {pin corners} [dict get [tree_latencies] clk_core] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst isBlock]} continue
        set top [lindex [split [$inst getName] /] 0]
        if {$top in [dict get $pt_stages west]} {
            set branch pt_west
        } elseif {$top in [dict get $pt_stages east]} {
            set branch pt_east
        } elseif {$top in {u_regfile u_jtag_tap u_mbist_ctrl}} {
            set branch control
        } else {
            set branch registers
        }
        dict lappend branches $branch [dict get $corners slow]
    }
    foreach pin [sram_clock_pins] {
        dict lappend branches sram [dict get [tree_at_vertex $pin] clk_core slow]
    }
    set insertion [quad_insertion slow]
    foreach quad $quads {
        set found [tree_at_vertex [get_pins "[$quad getName]/clk_core"]]
        dict lappend branches quad [expr {[dict get $found clk_core slow] + $insertion}]
    }
    return $branches
}

# Logs the latest sink of each branch and fails when one is above limit;
# returns the latest of all.
proc branch_lines {prefix limit word} {
    set over {}
    set latest_all 0.0
    dict for {branch times} [branch_arrivals] {
        if {![llength $times]} {
            error "cts: branch $branch has no clk_core sink"
        }
        set latest [tcl::mathfunc::max {*}$times]
        set latest_all [expr {max($latest_all, $latest)}]
        puts [format "cts: %sbranch %s latest %.3f ns, %s %.2f ns" $prefix $branch [expr {$latest * 1e9}] \
            $word [expr {$limit * 1e9}]]
        if {$latest > $limit} {
            lappend over $branch
        }
    }
    if {[llength $over]} {
        error "cts: [join $over {, }] above [format %.2f [expr {$limit * 1e9}]] ns"
    }
    return $latest_all
}

# The edge at each partition's clock pin against QUAD_CLOCK_SLEW, which the
# partition's views assume
proc quad_slew_line {stage} {
    global quads
    set fields {}
    set over {}
    foreach corner {slow fast} {
        set limit [expr {[dict get $::env(QUAD_CLOCK_SLEW) $corner] * 1e-9}]
        set scene [sta::find_scene $corner]
        set worst 0.0
        foreach quad $quads {
            set vertex [lindex [[get_pins "[$quad getName]/clk_core"] vertices] 0]
            foreach edge {rise fall} {
                set slew [sta::time_ui_sta [$vertex slew_scenes_string $edge [list $scene] max false 6]]
                set worst [expr {max($worst, $slew)}]
            }
        }
        lappend fields [format "%s %.3f ns (limit %.2f)" $corner [expr {$worst * 1e9}] [expr {$limit * 1e9}]]
        if {$worst > $limit} {
            lappend over $corner
        }
    }
    puts "cts: $stage: partition clock pin slew [join $fields {, }]"
    if {[llength $over]} {
        error "cts: $stage: partition clock pin slew above QUAD_CLOCK_SLEW at [join $over {, }]"
    }
}

# Delay along the trunk from the input of one buffer to the input of the
# next, against the span of the net between them
proc trunk_lines {} {
    global block
    foreach side {west east} {
        set previous clk_core_root_buffer
        foreach level {0 1 2} {
            set name clk_core_trunk_${side}_${level}_driver
            set xs {}
            set ys {}
            foreach iterm [[[[$block findInst $previous] findITerm X] getNet] getITerms] {
                lassign [$iterm getAvgXY] found x y
                lappend xs [um $x]
                lappend ys [um $y]
            }
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set delay [expr {[dict get [tree_at_vertex [get_pins $name/A]] clk_core slow]
                             - [dict get [tree_at_vertex [get_pins $previous/A]] clk_core slow]}]
            puts [format "cts: trunk %s %d: %.3f ns (slow) over a net of %.0f um, %.2f ns/mm" $side $level \
                [expr {$delay * 1e9}] $span [expr {$delay * 1e12 / $span}]]
            set previous $name
        }
    }
}

arrival_lines "after tree"
trunk_lines
quad_slew_line "after tree"

# Each branch's latest sink is held to its budget here, before any delay of
# the balance, so that a trunk or a view that leaves too little room stops
# the stage rather than the sign-off.
branch_lines "" $branch_budget budget

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------

# Some leaf nets joined registers up to 2 mm apart, and their clock pins saw
# up to 335 ps at the typical corner against 150. The sinks of a leaf net
# with a pin over the limit are grouped by position, and each group gets a
# buffer of its own at its centre. The limit is for the slow corner, where
# slews run about 1.5 times the typical ones.
set leaf_slew_limit 0.15e-9
set leaf_span       120.0

proc slow_leaf_nets {} {
    global leaf_slew_limit
    set pins {}
    dict for {clock registers} [::clock_arrival::latencies] {
        lappend pins {*}[dict keys $registers]
    }
    lappend pins {*}[sram_clock_pins]
    set nets [dict create]
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set slew [tcl::mathfunc::max [$vertex slew rise max] [$vertex slew fall max]]
        if {$slew <= $leaf_slew_limit} continue
        set db_pin [sta::sta_to_db_pin $pin]
        if {[[$db_pin getInst] isBlock]} continue
        set net [$db_pin getNet]
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

# Groups of load iterms whose boxes stay within leaf_span, taken in x order
proc sink_groups {loads} {
    global leaf_span
    set placed {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend placed [list [um $x] [um $y] $iterm]
    }
    set groups {}
    set group {}
    foreach entry [lsort -real -index 0 $placed] {
        set trial [concat $group [list $entry]]
        set xs [lmap item $trial {lindex $item 0}]
        set ys [lmap item $trial {lindex $item 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] && $span > $leaf_span} {
            lappend groups $group
            set group [list $entry]
        } else {
            set group $trial
        }
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

# One buffer for each group of sinks, at the group's centre; counter names
# the variable that numbers the buffers.
proc buffer_groups {loads cell prefix counter} {
    upvar #0 $counter count
    foreach group [sink_groups $loads] {
        set centre_x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set pins [lmap item $group {
            set iterm [lindex $item 2]
            get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list $centre_x $centre_y] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        incr count
    }
}

set slew_buffers 0
for {set round 1} {$round <= 3} {incr round} {
    set slow_nets [slow_leaf_nets]
    if {![llength $slow_nets]} break
    foreach net $slow_nets {
        set driver ""
        set loads  {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} continue
        buffer_groups $loads sg13g2_buf_8 clock_slew slew_buffers
    }
    move_off_blocks
    set_placement_padding -global -left 1 -right 1
    fixed_padding
    detailed_placement
    estimate_parasitics -placement
    puts [format "cts: slew round %d buffered %d leaf nets, %d buffers in all" $round [llength $slow_nets] $slew_buffers]
}
arrival_lines "slew repaired"

# ----------------------------------------------------------------------------
# Routed clock arrivals
# ----------------------------------------------------------------------------

# Even with fitted wires, the placement estimate put single branches up to
# 0.4 ns off the global route, whose detours and layers differ from the
# Steiner trees. The design is therefore routed globally once, on the
# routing stage's layers and adjustments, and each clock pin keeps the
# difference between its two arrivals, which the balance below adds to every
# arrival it measures. The layer values are fitted to the extraction of the
# routed top (0.06 ns a pin, one sigma), where setRC.tcl gives Metal2 and
# Metal3 2.5 and 1.5 ohm/um.
proc clock_pin_times {} {
    global quads
    set times [dict create]
    dict for {clock registers} [::clock_arrival::latencies] {
        dict for {pin corners} $registers {
            dict for {corner time} $corners {
                dict set times [list $clock [get_full_name $pin] $corner] $time
            }
        }
    }
    set pins [lmap quad $quads {get_pins "[$quad getName]/clk_core"}]
    lappend pins {*}[sram_clock_pins]
    foreach pin $pins {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict for {corner time} $corners {
                dict set times [list $clock [get_full_name $pin] $corner] $time
            }
        }
    }
    return $times
}

set placed_times [clock_pin_times]

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2    0.50
set_global_routing_layer_adjustment Metal3    0.30
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.05
set_global_routing_layer_adjustment TopMetal1 0.00
no_signals_over_partitions
# As in the routing stage, the clock nets' non-default rule is taken off:
# with it the router dropped the rule one net at a time, each followed by
# another round of iterations, and this estimate took 35 minutes (run R12).
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
global_route -allow_congestion

extracted_layer_rc
estimate_parasitics -global_routing
set routed_times [clock_pin_times]
estimate_parasitics -placement

dict for {key time} $placed_times {
    if {[dict exists $routed_times $key]} {
        dict set route_offsets $key [expr {[dict get $routed_times $key] - $time}]
    }
}
set shifts [lmap {key value} $route_offsets {expr {[lindex $key 2] eq "slow" ? $value : [continue]}}]
puts [format "cts: routed offsets of %d clock pins (slow) %.3f to %.3f ns" [llength $shifts] \
    [expr {[tcl::mathfunc::min {*}$shifts] * 1e9}] [expr {[tcl::mathfunc::max {*}$shifts] * 1e9}]]
arrival_lines "routed estimate"

# ----------------------------------------------------------------------------
# Branch delay
# ----------------------------------------------------------------------------

# The partitions' registers are the latest clk_core sinks by design. Each
# partition pin is first brought to the latest of the four, and every other
# branch at the trunk is then delayed to them at its driver, on the strip's
# lower edge: a chain of chain_cell goes in front of the driver, one buffer
# first to learn its delay, then the rest at once, then one at a time until
# the branch's latest sink lies within half a buffer of the target. Delayed
# leaf by leaf instead, the short pass-through branches took 514 of the
# leaf balance's buffers in the west margin, which pushed the pt_in port
# buffers out of it (run R13). The delay of sg13g2_buf_8 falls 2.22 times
# from the slow to the fast corner, against 2.15 for the partitions'
# insertion and 2.29 for sg13g2_buf_2, so its chains keep the branches
# closest to the partitions at the fast corner.
set chain_cell  sg13g2_buf_8
set chain_cap   40
set chain_count 0

proc clock_input {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm A]
    }
    return $iterm
}

# The driver at the trunk above a sink's pin, or "" where there is none
proc driver_of {iterm} {
    global top_drivers
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set source ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set source [$pin getInst]
            }
        }
        if {$source eq ""} break
        if {[$source getName] in $top_drivers} {
            return [$source getName]
        }
        set iterm [clock_input $source]
        if {$iterm eq "NULL"} break
    }
    return ""
}

# Arrivals of the top's clk_core sinks other than lockup latches, as a dict
# of pin name to {corner time}
proc sink_times {} {
    set times [dict create]
    dict for {pin corners} [dict get [tree_latencies] clk_core] {
        if {[[[sta::sta_to_db_pin $pin] getInst] isBlock] || [lockup_pin $pin]} continue
        dict set times [get_full_name $pin] $corners
    }
    foreach pin [sram_clock_pins] {
        dict set times [get_full_name $pin] [dict get [tree_at_vertex $pin] clk_core]
    }
    return $times
}

# Sinks of each driver at the trunk
set driver_sinks [dict create]
set sink_pins [sram_clock_pins]
dict for {pin corners} [dict get [tree_latencies] clk_core] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock] || [lockup_pin $pin]} continue
    lappend sink_pins $pin
}
foreach pin $sink_pins {
    set driver [driver_of [sta::sta_to_db_pin $pin]]
    if {$driver eq ""} {
        error "cts: no driver at the trunk above [get_full_name $pin]"
    }
    dict lappend driver_sinks $driver [get_full_name $pin]
}

proc branch_latest {driver {corner slow}} {
    global driver_sinks
    set times [sink_times]
    return [tcl::mathfunc::max {*}[lmap name [dict get $driver_sinks $driver] {dict get $times $name $corner}]]
}

proc quad_latest {driver {corner slow}} {
    regexp {^clk_core_(.*)_driver$} $driver -> quad
    return [expr {[quad_pin_arrival $quad $corner] + [quad_insertion $corner]}]
}

proc quads_latest {corner} {
    global quad_drivers
    return [tcl::mathfunc::max {*}[lmap driver $quad_drivers {quad_latest $driver $corner}]]
}

# Lines up the chain in front of driver along the row above it, the cell
# next to the driver first, toward the middle of the die, and legalizes it.
# Stacked at the driver and left to the final legalization, the chains of
# the capture SRAMs (28 and 34 buffers) zigzagged over their blobs and
# arrived up to 0.26 ns later than measured.
proc place_chain {driver} {
    global block centre_x
    set inst [$block findInst $driver]
    lassign [lmap value [$inst getLocation] {um $value}] x y
    set direction [expr {$x < $centre_x ? 1 : -1}]
    set offset 0.0
    while 1 {
        set source ""
        foreach iterm [[[clock_input $inst] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || ![string match clock_chain_* [$source getName]]} break
        set offset [expr {$offset + [um [[$source getMaster] getWidth]] + 0.96}]
        $source setLocation [dbu [snap [expr {$x + $direction * $offset}] 0.48]] [dbu [snap [expr {$y + 3.78}] 3.78]]
        set inst $source
    }
    detailed_placement -max_displacement 300
}

# Delays the branch below driver until measure (a command taking the driver
# and a corner) meets target at the slow corner; returns the buffers added.
proc delay_driver {driver target measure} {
    global block chain_cell chain_cap chain_count
    set inst  [$block findInst $driver]
    set input [[clock_input $inst] getMTerm]
    set location [lmap value [$inst getLocation] {um $value}]
    set lag   [expr {$target - [{*}$measure $driver slow]}]
    set step  0.10e-9
    set added 0
    while {$lag > $step / 2} {
        set count [expr {$added ? max(1, int(floor($lag / $step + 0.5))) : 1}]
        if {$added + $count > $chain_cap} {
            error [format "cts: %s needs more than %d delay buffers, %.3f ns short of %.3f ns (slow)" \
                $driver $chain_cap [expr {$lag * 1e9}] [expr {$target * 1e9}]]
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $chain_cell -load_pins [get_pins $driver/[$input getName]] \
                -location $location -buffer_name clock_chain_$chain_count -net_name clock_chain_net_$chain_count
            incr chain_count
        }
        place_chain $driver
        estimate_parasitics -placement
        set next [expr {$target - [{*}$measure $driver slow]}]
        set step [expr {max(($lag - $next) / $count, 0.02e-9)}]
        set lag  $next
        incr added $count
    }
    return $added
}

proc delay_line {driver added measure target_slow target_fast} {
    puts [format "cts: %s delayed by %d buffers; latest %.3f ns slow (target %.3f), %.3f ns fast (target %.3f)" \
        $driver $added [expr {[{*}$measure $driver slow] * 1e9}] [expr {$target_slow * 1e9}] \
        [expr {[{*}$measure $driver fast] * 1e9}] [expr {$target_fast * 1e9}]]
}

# The partition pins are not delayed: with a chain in front of a partition
# pin's driver, no clk_core arrival was found at the pin or at the driver's
# output any more (run R25). Their spread is logged and taken into the
# skew, and the top's branches are delayed toward the latest of them.
set target_slow [quads_latest slow]
set target_fast [quads_latest fast]
foreach driver $quad_drivers {
    delay_line $driver 0 quad_latest $target_slow $target_fast
}

set target_slow [quads_latest slow]
set target_fast [quads_latest fast]
foreach driver $top_drivers {
    if {![dict exists $driver_sinks $driver]} continue
    set added [delay_driver $driver $target_slow branch_latest]
    delay_line $driver $added branch_latest $target_slow $target_fast
}

# The scan lockup latches pass data in shift mode only, but they are
# clk_core sinks all the same, and left at their tap (1.45 ns, slow) they
# put the flat spread at 2.4 ns (run R25). A driver that clocks only
# lockup latches is delayed to the middle of the leaf window below the
# target.
proc lockup_latest {driver {corner slow}} {
    global block
    set latest 0.0
    dict for {pin corners} [dict get [tree_latencies] clk_core] {
        if {![lockup_pin $pin]} continue
        if {[driver_of [sta::sta_to_db_pin $pin]] ne $driver} continue
        set latest [expr {max($latest, [dict get $corners $corner])}]
    }
    return $latest
}
foreach driver $top_drivers {
    if {[dict exists $driver_sinks $driver]} continue
    set added [delay_driver $driver [expr {$target_slow - $leaf_window / 2}] lockup_latest]
    delay_line $driver $added lockup_latest $target_slow $target_fast
}
puts "cts: $chain_count delay buffers at the trunk's drivers"

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# The top's own clk_core sinks spread over each branch's tree after that.
# Every leaf is brought within leaf_window of the latest sink of either
# level, one delay buffer a round in front of its driver, or in front of its
# sinks alone where the driver also feeds other buffers.
proc top_leaf_arrivals {{clock clk_core}} {
    set pins [dict create]
    dict for {pin corners} [dict get [tree_latencies] $clock] {
        if {[[[sta::sta_to_db_pin $pin] getInst] isBlock] || [lockup_pin $pin]} continue
        dict set pins $pin [dict get $corners slow]
    }
    if {$clock eq "clk_core"} {
        foreach pin [sram_clock_pins] {
            set found [tree_at_vertex $pin]
            if {[dict exists $found clk_core slow]} {
                dict set pins $pin [dict get $found clk_core slow]
            }
        }
    }
    set leaves [dict create]
    dict for {pin time} $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaves [[$iterm getInst] getName] $time
            }
        }
    }
    return $leaves
}

# Delays the leaf that inst name drives by count buffers. A buffer that
# drives sinks only gets a chain of sg13g2_buf_2 in front of it; any other
# driver gets one sg13g2_buf_4 in front of each group of its sinks, and
# count is then taken as one, the rest left to the next round.
set leaf_delays 0
proc delay_leaf {name count} {
    global block leaf_delays
    set driver [$block findInst $name]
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
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "agc_quad"} {
            incr branches
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            incr branches
        } else {
            lappend sinks $load
        }
    }
    set location [lmap value [$driver getLocation] {um $value}]
    if {$branches == 0 && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell sg13g2_buf_2 \
                -load_pins [get_pins "$name/[[$input getMTerm] getName]"] -location $location \
                -buffer_name clock_leaf_delay_$leaf_delays -net_name clock_leaf_delay_net_$leaf_delays
            incr leaf_delays
        }
        return
    }

    # Sinks far apart get a delay buffer a group, so that no long wire
    # hangs on a small buffer.
    buffer_groups $sinks sg13g2_buf_4 clock_leaf_delay leaf_delays
}

# The latest clk_core arrival of either level, as the slow means of the
# top's leaves and the partitions' registers
proc core_latest {} {
    set means {}
    dict for {name times} [top_leaf_arrivals clk_core] {
        lappend means [mean $times]
    }
    set quad_latest [tcl::mathfunc::max {*}[dict get [core_arrivals slow] quad]]
    return [tcl::mathfunc::max $quad_latest {*}$means]
}

for {set round 1} {$round <= 8} {incr round} {
    set means [dict create]
    dict for {name times} [top_leaf_arrivals clk_core] {
        dict set means $name [mean $times]
    }
    set latest [core_latest]
    set early {}
    dict for {name value} $means {
        if {$value < $latest - $leaf_window} {
            lappend early $name
        }
    }
    if {![llength $early]} break
    foreach name $early {
        delay_leaf $name 1
    }
    move_off_blocks
    detailed_placement -max_displacement 300
    estimate_parasitics -placement
    puts [format "cts: leaf round %d delays %d of %d leaves, latest %.3f ns (slow)" \
        $round [llength $early] [dict size $means] [expr {$latest * 1e9}]]
}

# ----------------------------------------------------------------------------
# clk_cfg
# ----------------------------------------------------------------------------

# clk_cfg is built to the insertion delay of the top's clk_core sinks,
# because the paths between the two clocks are timed as synchronous
# (Ajka-AGC Specification, section 8). Balanced ahead of the clk_core
# leaves, it ended at a mean of 5.47 ns against 5.99 ns for clk_core (slow,
# run R13), and the readback paths from clk_core registers into u_regfile
# missed setup by 0.64 ns. Its tree is therefore delayed in front of its
# root buffer, now, to the mean of the top's clk_core registers. Its leaves keep the tree
# builder's spread: bringing each into the clk_core window took 2,011 delay
# buffers in one attempt.
proc register_mean {clock corner} {
    set times {}
    dict for {pin corners} [dict get [tree_latencies] $clock] {
        if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
        lappend times [dict get $corners $corner]
    }
    return [mean $times]
}

proc cfg_mean {driver corner} {
    return [register_mean clk_cfg $corner]
}

set core_mean [register_mean clk_core slow]
set added [delay_driver clk_cfg_root_buffer $core_mean cfg_mean]
set cfg_times [lmap {name times} [top_leaf_arrivals clk_cfg] {mean $times}]
puts [format "cts: clk_cfg delayed by %d buffers, mean %.3f ns against clk_core's %.3f ns; leaves %.3f to %.3f ns (slow)" \
    $added [expr {[register_mean clk_cfg slow] * 1e9}] [expr {$core_mean * 1e9}] \
    [expr {[tcl::mathfunc::min {*}$cfg_times] * 1e9}] [expr {[tcl::mathfunc::max {*}$cfg_times] * 1e9}]]

# Sign-off holds the registers on port paths within 0.5 ns of their clock's
# mean arrival at every corner, where the port budgets count from a register
# at that mean (constraints/ajka_agc_budgets.sdc). The clk_cfg ports are the
# AXI4-Lite interface. Its registers in u_regfile hung on early leaves of
# the clk_cfg tree, up to 0.657 ns before the mean of all clk_cfg registers,
# which the 1,600 registers of the gated settings banks set (3.131 against
# 3.788 ns, slow, run R25), and an output's hold against the register at
# the mean then rested on repair alone. Each leaf that clocks an AXI
# register is delayed until its earliest AXI register lies within
# cfg_port_window of the mean; a port register that ends more than
# cfg_port_limit from it stops the stage.
set cfg_port_window 0.20e-9
set cfg_port_limit  0.45e-9

# Registers reached from the AXI inputs or reaching the AXI outputs through
# logic alone, as a dict of plain instance names
proc cfg_port_registers {} {
    global block
    set found [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match axi_* [$bterm getName]]} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set todo [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $todo]} {
            set net  [lindex $todo 0]
            set todo [lrange $todo 1 end]
            if {$net eq "NULL" || [dict exists $seen $net] || [$net getSigType] in {POWER GROUND}} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
                    dict set found [string map {\\ {}} [$inst getName]] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend todo [$other getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Slow arrivals of the AXI registers' clock pins, as a dict of leaf driver
# to times
proc cfg_port_leaves {registers} {
    set leaves [dict create]
    dict for {pin corners} [dict get [tree_latencies] clk_cfg] {
        if {![dict exists $registers [string map {\\ {}} [get_full_name [$pin instance]]]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                dict lappend leaves [[$other getInst] getName] [dict get $corners slow]
            }
        }
    }
    return $leaves
}

proc cfg_port_line {stage registers} {
    set times [concat {*}[dict values [cfg_port_leaves $registers]]]
    set target [register_mean clk_cfg slow]
    puts [format "cts: %s: clk_cfg port registers %d, %.3f to %.3f ns against the mean %.3f ns (slow)" $stage \
        [llength $times] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
        [expr {[tcl::mathfunc::max {*}$times] * 1e9}] [expr {$target * 1e9}]]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target]
}

set cfg_registers [cfg_port_registers]
if {![dict size $cfg_registers]} {
    error "cts: no register on an AXI port path"
}
cfg_port_line "clk_cfg ports before" $cfg_registers
for {set round 1} {$round <= 12} {incr round} {
    set target [register_mean clk_cfg slow]
    set early {}
    dict for {name times} [cfg_port_leaves $cfg_registers] {
        if {[tcl::mathfunc::min {*}$times] < $target - $cfg_port_window} {
            lappend early $name
        }
    }
    if {![llength $early]} break
    foreach name $early {
        delay_leaf $name 1
    }
    move_off_blocks
    detailed_placement -max_displacement 300
    estimate_parasitics -placement
    puts [format "cts: clk_cfg port round %d delays %d leaves" $round [llength $early]]
}
lassign [cfg_port_line "clk_cfg ports after" $cfg_registers] earliest latest target
if {$target - $earliest > $cfg_port_limit || $latest - $target > $cfg_port_limit} {
    error [format "cts: clk_cfg port registers %.3f to %.3f ns lie over %.2f ns from the mean %.3f ns" \
        [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {$cfg_port_limit * 1e9}] [expr {$target * 1e9}]]
}

move_off_blocks
set_placement_padding -global -left 1 -right 1
fixed_padding
detailed_placement -max_displacement 300
global_connect
estimate_parasitics -placement
arrival_lines "balanced"

# After the balance every clk_core sink may lie up to a leaf window past its
# branch's budget, which leaves the routed offset within the 4.5 ns.
set latest [branch_lines "balanced: " [expr {$branch_budget + $leaf_window}] limit]
puts [format "cts: balanced: latest clk_core sink %.3f ns (slow, routed estimate)" [expr {$latest * 1e9}]]

read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
slack_line "balanced"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Endpoints that miss before the repair, in functional and in shift mode;
# the repair may leave them but adds none.
set misses [stage_misses {func shift}]

repair_design -slew_margin 25 -cap_margin 25

# Shift paths only fail on hold, so scan_en and test_mode are released for
# hold repair and held again afterwards. Hold repair may not spend setup
# slack.
proc repair_round {} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.05 -skip_buffer_removal
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
    global_connect
    move_off_blocks
    detailed_placement -max_displacement 300
}
repair_round

# The legalization after the repair moved cells up to 110 um among the
# delay buffers of the balance, and u_regfile/axi_rdata[3], met when the
# repair ended, then missed setup by 0.216 ns on the core reset's readback
# path (release 2.0, first run with the clk_cfg port balance). The repair
# therefore runs once more on the legal placement, where only its own new
# cells move.
estimate_parasitics -placement
slack_line "legalized"
repair_round
optimize_mirroring
check_placement -verbose

# The database is written ahead of the check, which renames it on a new
# miss, so that a stopped stage leaves it to be read.
estimate_parasitics -placement
write_db $build_dir/4_cts.odb
stage_no_new_misses "cts repair" $misses [stage_misses {func shift}] [list $build_dir/4_cts.odb]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

slack_line "after repair"
arrival_lines "after repair"
quad_slew_line "after repair"

foreach clock {clk_cfg jtag_tck} {
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} [dict get [tree_latencies] $clock] {
            lappend times [dict get $corners $corner]
        }
        puts [format "cts: after repair: %s %s: %d pins %.3f to %.3f ns (mean %.3f)" $clock $corner [llength $times] \
            [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}] \
            [expr {[mean $times] * 1e9}]]
    }
}

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes slow \
    -fields {slew cap fanout} -digits 3 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes fast \
    -digits 3 > $report_dir/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_electrical.rpt
report_clock_skew -digits 3 > $report_dir/4_cts_skew.rpt
report_clock_latency -digits 3 > $report_dir/4_cts_latency.rpt
report_design_area
