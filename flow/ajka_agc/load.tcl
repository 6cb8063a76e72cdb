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
