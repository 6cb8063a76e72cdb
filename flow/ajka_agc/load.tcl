# ============================================================================
# load.tcl  Kit, partition views and wire models for ajka_agc
# ============================================================================

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A stage starts from the netlist or from the previous stage's database,
# which already holds the LEFs.
if {$start eq "netlist"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    read_lef $::env(QUAD_LEF)
}

# From the clock tree on, both corners are timed, with the partition's views
# taken after its own clock tree.
if {[info exists corners]} {
    define_corners slow fast
    foreach lib [concat $::env(SLOW_LIBS) $::env(QUAD_TREE_SLOW_LIB)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(QUAD_TREE_FAST_LIB)] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(SLOW_LIBS) $::env(QUAD_SLOW_LIB)] {
        read_liberty $lib
    }
}

if {$start eq "netlist"} {
    read_verilog $::env(TOP_NETLIST)
    link_design ajka_agc
} else {
    read_db $build_dir/$start
}

# ----------------------------------------------------------------------------
# Wire models
# ----------------------------------------------------------------------------

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source $::env(PLATFORM_DIR)/setRC.tcl

# Layer values fitted to the extraction of a routed top at the slow corner
# (0.06 ns a clock pin, one sigma), for estimates from global routes.
# setRC.tcl gives Metal2 and Metal3 2.5 and 1.5 ohm/um, which put long
# branches up to 1 ns slower than they routed.
proc extracted_layer_rc {} {
    foreach {layer resistance capacitance} {
        Metal2    4.4E-04 1.05E-04
        Metal3    4.4E-04 1.70E-04
        Metal4    4.4E-04 1.15E-04
        Metal5    4.4E-04 2.10E-04
        TopMetal1 1.3E-05 1.35E-04
    } {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance 2.0E-02
    }
    set_layer_rc -via TopVia1 -resistance 4.0E-03
}

# ----------------------------------------------------------------------------
# Shared queries
# ----------------------------------------------------------------------------

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Instances of one master, in name order
proc instances_of {master_name} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Standard cells that a tool placed inside a macro or partition, where no
# row lies, are moved just past the nearest edge of the obstacle, so that
# legalization finds a site there. The tree builder's long-wire repair
# spaces its buffers along a straight line between a clock leaf and its
# sinks, and put four of them inside the partitions, up to 420 um from any
# row (DPL-0036 in the tree stage, run R11). The channels between the
# partitions are hard placement blockages, so the partitions and channels
# count as one obstacle, and a cell leaves it into the south margin, the
# strip or an end margin, on its wire's path round the partitions. Exits
# outside the core do not count.
proc move_off_blocks {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # Boxes that touch or overlap are merged into their bounding box until
    # none touch.
    set merged 1
    while {$merged} {
        set merged 0
        set count [llength $boxes]
        for {set i 0} {$i < $count && !$merged} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
                lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
                lassign [lindex $boxes $j] bx0 by0 bx1 by1
                if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                    set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                                    [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
                    set boxes [lreplace [lreplace $boxes $j $j] $i $i $union]
                    set merged 1
                }
            }
        }
    }

    set past  [dbu 2.0]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set width  [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set choices {}
            foreach choice [list \
                [list [expr {$x - $x0}] [expr {$x0 - $past - $width}] [$cell yMin]] \
                [list [expr {$x1 - $x}] [expr {$x1 + $past}] [$cell yMin]] \
                [list [expr {$y - $y0}] [$cell xMin] [expr {$y0 - $past - $height}]] \
                [list [expr {$y1 - $y}] [$cell xMin] [expr {$y1 + $past}]]] {
                lassign $choice distance new_x new_y
                if {$new_x >= [$core xMin] && $new_x + $width <= [$core xMax] &&
                    $new_y >= [$core yMin] && $new_y + $height <= [$core yMax]} {
                    lappend choices $choice
                }
            }
            if {![llength $choices]} {
                error "move_off_blocks: no exit in the core for [$inst getName]"
            }
            lassign [lindex [lsort -integer -index 0 $choices] 0] distance new_x new_y
            $inst setLocation $new_x $new_y
            puts [format "move_off_blocks: %s moved %.1f um to (%.1f, %.1f)" [$inst getName] [um $distance] \
                [um $new_x] [um $new_y]]
            incr moved
            break
        }
    }
    puts "move_off_blocks: $moved cells moved out of blocks"
    return $moved
}

# Over a partition, the top's TopMetal1 supply pairs fill every slot that
# the partition's own straps leave, and only slivers between them remain.
# They are no routing room for signals, so global routing is given none
# there, and signals go round the partitions through the channels and
# margins. The first placement with the open slots diverged in its
# routability loop (GPL-0305, 134% inflation, run R12); with this setting
# it converged at 106%, though its first overflow figures were the same,
# so the setting is not shown to be what cured it.
proc no_signals_over_partitions {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "agc_quad"} continue
        set box [$inst getBBox]
        set_global_routing_region_adjustment \
            [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \
            -layer TopMetal1 -adjustment 1.0
        incr count
    }
    puts "grt: no TopMetal1 routing room over $count partitions"
}

# Leaf cells below one hierarchical instance; the netlist writer separates
# levels with '/' or '.' depending on the tool that flattened it.
proc cells_under {hier_name} {
    set found {}
    set pattern "^[string map {. \\.} $hier_name]\[/.\]"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}
