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
