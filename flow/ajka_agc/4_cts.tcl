# ============================================================================
# 4_cts.tcl  Clock trees and post-tree repair of ajka_agc
# ============================================================================

set start   3_place.odb
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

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

# ----------------------------------------------------------------------------
# Root buffers
# ----------------------------------------------------------------------------

# Each clock port drives one buffer in the strip, so that the trees start
# there rather than at the end of a long unbuffered wire. clk_core and
# clk_cfg share the middle of the strip, because their paths are timed as
# synchronous. jtag_tck starts at the east end beside the TAP.
set strip_bottom [um [[[lindex $quads 0] getBBox] yMax]]
set strip_middle [expr {($strip_bottom + [um [[$block getCoreArea] yMax]]) / 2}]
foreach {port x} [list clk_core [expr {$die_width / 2 - 10.0}] \
                       clk_cfg  [expr {$die_width / 2 + 10.0}] \
                       jtag_tck [expr {$die_width - 120.0}]] {
    set port_net [[$block findBTerm $port] getNet]
    set root_net [odb::dbNet_create $block ${port}_root]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${port}_root_buffer]
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $root_net
    $root setLocation [dbu [snap $x 0.48]] [dbu [snap $strip_middle 3.78]]
    $root setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Partition branch
# ----------------------------------------------------------------------------

# The partitions' registers are clocked about 2.3 ns (slow) after their
# pins, so the four pins hang on a branch of their own from the root, and
# the top's registers are delayed to meet them further down.
set core_root [$block findNet clk_core_root]

# Moves the clock pins onto a new net NAME, driven from clk_core_root by a
# buffer NAME_driver at location (in database units)
proc clock_branch {name pins location} {
    global block core_root
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_driver]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    [$driver findITerm A] connect $core_root
    [$driver findITerm X] connect $net
    $driver setLocation {*}$location
    $driver setPlacementStatus PLACED
}
clock_branch clk_core_quad [lmap quad $quads {$quad findITerm clk_core}] \
    [[$block findInst clk_core_root_buffer] getLocation]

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
# branch of their own, driven from the top of that margin at the strip's
# lower edge, so that their clock runs along the strip and straight down
# the margin.
#
# The stages' ungated flops (the valid bits) join their margin's branch as
# well. On the main tree the east one hung 1.6 mm from its leaf and arrived
# 0.4 ns after every other top register (5.919 ns slow after the tree, run
# R13), and the leaf balance delayed every other leaf toward it.
set pt_branches 0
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
    set gate_x [tcl::mathop::+ {*}[lmap gate $gates {um [lindex [$gate getLocation] 0]}]]
    set gate_x [expr {$gate_x / [llength $gates]}]
    clock_branch clk_core_pt_$side $pins \
        [list [dbu [snap $gate_x 0.48]] [dbu [snap [expr {$strip_bottom + 4.0}] 3.78]]]
    puts "cts: clk_core_pt_$side: [llength $gates] clock gates and $ungated ungated flops of [join $stages {, }]"
    incr pt_branches
}
puts "cts: $pt_branches pass-through clock branches"
global_connect

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Liberty limits every net to a fanout of 8, clock nets too, which binds the
# leaf clusters.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -repair_clock_nets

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

# The tree builder hung u_quad0 and u_quad1 on one buffer 1.56 mm from
# u_quad0's clock pin, which then saw 0.278 ns of slew at the fast corner
# against the 0.25 ns that the partition's views assume (run R13). Each
# partition's clock pin now gets a driver of its own in the strip, straight
# above the pin.
set pin_drivers 0
foreach quad $quads {
    set iterm [$quad findITerm clk_core]
    set pin_box [$iterm getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[$quad getName]/clk_core"] \
        -location [list [snap $pin_x 0.48] [snap [expr {$strip_bottom + 4.0}] 3.78]] \
        -buffer_name clock_pin_[$quad getName] -net_name clock_pin_net_[$quad getName]
    incr pin_drivers
}
puts "cts: $pin_drivers partition clock pins with a driver of their own"

# The legalizations of this stage search 300 um, for the repair buffers in
# the margins beside the port buffers. The tree builder's long-wire buffers
# inside the partitions found no site within it (DPL-0036, run R11), and a
# 1,000 um window moved one so far that the leaf balance chased it to
# 8.7 ns, so each cell inside a block first goes to that block's nearest
# edge.
move_off_blocks
set_placement_padding -global -left 1 -right 1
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
# the top's registers and latches other than lockup latches, the capture SRAMs' clock pins, and the
# partitions' registers (clock pin plus the view's insertion delay).
proc core_arrivals {corner} {
    global quads srams
    set groups [dict create]
    set registers [dict get [tree_latencies] clk_core]
    dict for {pin corners} $registers {
        if {[[[sta::sta_to_db_pin $pin] getInst] isBlock] || [lockup_pin $pin]} continue
        dict lappend groups top [dict get $corners $corner]
    }
    foreach sram $srams {
        foreach name {A_CLK A_BIST_CLK} {
            set pin [get_pins -quiet "[$sram getName]/$name"]
            if {![llength $pin]} continue
            set found [tree_at_vertex $pin]
            if {[dict exists $found clk_core $corner]} {
                dict lappend groups sram [dict get $found clk_core $corner]
            }
        }
    }
    set insertion [quad_insertion $corner]
    foreach quad $quads {
        set pin [get_pins "[$quad getName]/clk_core"]
        set found [tree_at_vertex $pin]
        dict lappend groups pin [dict get $found clk_core $corner]
        dict lappend groups quad [expr {[dict get $found clk_core $corner] + $insertion}]
    }
    return $groups
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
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
arrival_lines "after tree"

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
    global leaf_slew_limit srams
    set pins {}
    dict for {clock registers} [::clock_arrival::latencies] {
        lappend pins {*}[dict keys $registers]
    }
    foreach sram $srams {
        foreach name {A_CLK A_BIST_CLK} {
            lappend pins {*}[get_pins -quiet "[$sram getName]/$name"]
        }
    }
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
    global quads srams
    set times [dict create]
    dict for {clock registers} [::clock_arrival::latencies] {
        dict for {pin corners} $registers {
            dict for {corner time} $corners {
                dict set times [list $clock [get_full_name $pin] $corner] $time
            }
        }
    }
    set pins [lmap quad $quads {get_pins "[$quad getName]/clk_core"}]
    foreach sram $srams {
        foreach name {A_CLK A_BIST_CLK} {
            lappend pins {*}[get_pins -quiet "[$sram getName]/$name"]
        }
    }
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
# Balance with the partitions
# ----------------------------------------------------------------------------

# The register trees of clk_core and clk_cfg are delayed near their roots
# until their mean slow arrival meets that of the partitions' registers.
# clk_cfg is balanced too, because its paths to clk_core are timed as
# synchronous. The delay goes in front of each branch that reaches no
# partition pin, where the tree builder split the root's loads.
proc reaches_quad {net depth} {
    if {$depth > 30} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            if {[[$inst getMaster] getName] eq "agc_quad"} {
                return 1
            }
            continue
        }
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL" &&
            [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
            [reaches_quad [$output getNet] [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

# Lists {net pins} for the branches below net that reach no partition pin
proc register_branches {net} {
    set free {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "agc_quad"} continue
        set output [$inst findITerm X]
        set buffer [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"}]
        if {$buffer && [reaches_quad [$output getNet] 0]} {
            lappend branches {*}[register_branches [$output getNet]]
        } else {
            lappend free [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $free]} {
        lappend branches [list $net $free]
    }
    return $branches
}

proc register_mean {clock corner} {
    set times {}
    dict for {pin corners} [dict get [tree_latencies] $clock] {
        if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
        lappend times [dict get $corners $corner]
    }
    return [mean $times]
}

# One buffer is tried first to learn its delay, then the rest go in at once.
# The first one takes over the root's whole register branch, which a
# sg13g2_buf_4 drove 0.74 ns late, so the chain is of the root's own cell.
set delay_cell sg13g2_buf_8
set delays 0

# insert_buffer may extend the names it is given, so the balance buffers
# are found by the start of their names.
proc balance_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_balance_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
proc delay_branches {root_name count} {
    global delays delay_cell block
    set root_location [lmap value [[$block findInst ${root_name}_buffer] getLocation] {um $value}]
    for {set index 0} {$index < $count} {incr index} {
        foreach branch [register_branches [$block findNet $root_name]] {
            lassign $branch net pins
            insert_buffer -buffer_cell $delay_cell -load_pins $pins -location $root_location \
                -buffer_name clock_balance_$delays -net_name clock_balance_net_$delays
            incr delays
        }
    }
    estimate_parasitics -placement
}

# Delays the register tree of clock below root_name until its mean slow
# arrival meets target
proc delay_register_tree {clock root_name target} {
    global delays
    set lag [expr {$target - [register_mean $clock slow]}]
    set added 0
    if {$lag > 0.06e-9} {
        set first $delays
        set before [balance_buffers]
        delay_branches $root_name 1
        set next [expr {$target - [register_mean $clock slow]}]
        if {abs($next) >= abs($lag)} {
            # The first buffer overshot, so the tree builder's own balance
            # is kept.
            foreach buffer [balance_buffers] {
                if {[lsearch -exact $before $buffer] >= 0} continue
                set input  [[$buffer findITerm A] getNet]
                set output [[$buffer findITerm X] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm getInst] ne $buffer} {
                        $iterm disconnect
                        $iterm connect $input
                    }
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
            }
            estimate_parasitics -placement
            set next $lag
        } else {
            set added [expr {$delays - $first}]
        }
        set step [expr {max($lag - $next, 0.02e-9)}]
        set more [expr {$added ? int(floor($next / $step + 0.5)) : 0}]
        if {$more > 0} {
            delay_branches $root_name $more
            incr added $more
        }
        set lag [expr {$target - [register_mean $clock slow]}]
    }
    return [list $added $lag]
}

# clk_core's register tree goes to the partitions' mean here. clk_cfg
# follows once the leaves of clk_core are balanced, further below.
lassign [delay_register_tree clk_core clk_core_root [mean [dict get [core_arrivals slow] quad]]] added lag
puts [format "cts: clk_core register tree delayed by %d buffers, %.3f ns left to the partitions (slow)" \
    $added [expr {$lag * 1e9}]]

# The top's own clk_core sinks spread over 0.7 ns after that, the registers
# at the east end latest. Every leaf is brought within 0.15 ns of the latest
# sink of either level, one delay buffer a round in front of its driver, or
# in front of its sinks alone where the driver also feeds other buffers.
proc top_leaf_arrivals {{clock clk_core}} {
    global srams
    set pins [dict create]
    dict for {pin corners} [dict get [tree_latencies] $clock] {
        if {[[[sta::sta_to_db_pin $pin] getInst] isBlock] || [lockup_pin $pin]} continue
        dict set pins $pin [dict get $corners slow]
    }
    if {$clock ne "clk_core"} {
        set srams_of_clock {}
    } else {
        set srams_of_clock $srams
    }
    foreach sram $srams_of_clock {
        foreach name {A_CLK A_BIST_CLK} {
            set pin [get_pins -quiet "[$sram getName]/$name"]
            if {![llength $pin]} continue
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

# ----------------------------------------------------------------------------
# Partition branch delay
# ----------------------------------------------------------------------------

# The capture SRAMs sit behind the tree builder's own delay chains and can
# arrive up to 0.5 ns after the partitions' registers, while the leaf balance
# below can only delay. The partitions' branch is therefore delayed, a
# buffer at a time, until their latest register lies mid-window below the
# latest of the top's leaves.
set leaf_window 150e-12

proc leaf_latest {} {
    set means {}
    dict for {name times} [top_leaf_arrivals] {
        lappend means [mean $times]
    }
    return [tcl::mathfunc::max {*}$means]
}

proc quad_latest {} {
    return [tcl::mathfunc::max {*}[dict get [core_arrivals slow] quad]]
}

set quad_delays 0
set quad_location [lmap value [[$block findInst clk_core_quad_driver] getLocation] {um $value}]
set lag [expr {[leaf_latest] - $leaf_window / 2 - [quad_latest]}]
while {$lag > 0.05e-9 && $quad_delays < 12} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins clk_core_quad_driver/A] -location $quad_location \
        -buffer_name clock_quad_delay_$quad_delays -net_name clock_quad_delay_net_$quad_delays
    incr quad_delays
    estimate_parasitics -placement
    set lag [expr {[leaf_latest] - $leaf_window / 2 - [quad_latest]}]
}
puts [format "cts: partition branch delayed by %d buffers, %.3f ns left (slow)" $quad_delays [expr {$lag * 1e9}]]

# The pass-through branches are short, so their flops arrived about 0.35 ns
# before the latest leaf, and the leaf balance below put 514 delay buffers
# on their leaves in the west margin, beside 128 hold buffers. The margin
# then held 73% of its area in cells, the legalizer pushed the pt_in port
# buffers out into the south margin, and global routing overflowed by 1,732
# in the south-west corner (run R13). Each branch is delayed at its driver
# instead, in the empty upper part of its margin, until its latest leaf
# meets the latest of the other leaves. With the branch's mean set
# mid-window below it instead, its own latest leaf, 0.3 ns after its mean,
# became the latest of all, and the leaf balance delayed every other leaf
# and left the partitions 0.25 ns early (run R13).
proc pt_branch_latest {stages} {
    set means {}
    dict for {name times} [top_leaf_arrivals] {
        set inside 0
        foreach pin [[[ord::get_db_block] findInst $name] getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
            foreach load [[$pin getNet] getITerms] {
                if {[lindex [split [[$load getInst] getName] /] 0] in $stages} {
                    set inside 1
                }
            }
        }
        if {$inside} {
            lappend means [mean $times]
        }
    }
    return [tcl::mathfunc::max {*}$means]
}

# The target leaves the branch's own leaves out: they spread by 0.25 ns, so
# with them the latest leaf rose with every buffer and the loop never closed
# (run R13).
proc leaf_latest_outside {stages} {
    set means {}
    dict for {name times} [top_leaf_arrivals] {
        set inside 0
        foreach iterm [[ord::get_db_block] findInst $name] {
            foreach pin [$iterm getITerms] {
                if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
                foreach load [[$pin getNet] getITerms] {
                    if {[lindex [split [[$load getInst] getName] /] 0] in $stages} {
                        set inside 1
                    }
                }
            }
        }
        if {!$inside} {
            lappend means [mean $times]
        }
    }
    return [tcl::mathfunc::max {*}$means]
}

foreach side {west east} {
    set stages   [dict get $pt_stages $side]
    set driver   clk_core_pt_${side}_driver
    set location [lmap value [[$block findInst $driver] getLocation] {um $value}]
    set delays   0
    set target   [leaf_latest_outside [concat {*}[dict values $pt_stages]]]
    set lag [expr {$target - [pt_branch_latest $stages]}]
    while {$lag > 0.04e-9 && $delays < 16} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $driver/A] -location $location \
            -buffer_name clock_pt_${side}_delay_$delays -net_name clock_pt_${side}_delay_net_$delays
        incr delays
        estimate_parasitics -placement
        set lag [expr {$target - [pt_branch_latest $stages]}]
    }
    puts [format "cts: clk_core_pt_%s delayed by %d buffers, %.3f ns left (slow)" $side $delays [expr {$lag * 1e9}]]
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
    estimate_parasitics -placement
    puts [format "cts: leaf round %d delays %d of %d leaves, latest %.3f ns (slow)" \
        $round [llength $early] [dict size $means] [expr {$latest * 1e9}]]
}

# clk_cfg is built to the insertion delay of the top's clk_core sinks,
# because the paths between the two clocks are timed as synchronous
# (Ajka-AGC Specification, section 8). Balanced to the partitions' mean
# ahead of the partition branch and the leaf balance, which then raised
# clk_core by about 0.5 ns, it ended at a mean of 5.47 ns against 5.99 ns
# for clk_core (slow, run R13), and the readback paths from clk_core
# registers into u_regfile missed setup by 0.64 ns. Its register tree is
# therefore delayed at its root, now, to the mean of the top's clk_core
# registers. Its leaves keep the tree builder's spread: bringing each into
# the clk_core window took 2,011 delay buffers in one attempt.
lassign [delay_register_tree clk_cfg clk_cfg_root [register_mean clk_core slow]] added lag
set cfg_times [lmap {name times} [top_leaf_arrivals clk_cfg] {mean $times}]
puts [format "cts: clk_cfg register tree delayed by %d buffers, %.3f ns left to clk_core's mean; leaves %.3f to %.3f ns (slow)" \
    $added [expr {$lag * 1e9}] [expr {[tcl::mathfunc::min {*}$cfg_times] * 1e9}] \
    [expr {[tcl::mathfunc::max {*}$cfg_times] * 1e9}]]

move_off_blocks
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement 300
global_connect
estimate_parasitics -placement
arrival_lines "balanced"
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
slack_line "balanced"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal

# Shift paths only fail on hold, so scan_en and test_mode are released for
# hold repair and held again afterwards. Hold repair may not spend setup
# slack.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal

global_connect
move_off_blocks
detailed_placement -max_displacement 300
optimize_mirroring
check_placement -verbose

write_db $build_dir/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
slack_line "after repair"
arrival_lines "after repair"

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
