# ============================================================================
# 6_finish.tcl  Fill, GDS, netlist and hand-off views of agc_quad
# ============================================================================

set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views

# ----------------------------------------------------------------------------
# Hand-off views, one corner a session
# ----------------------------------------------------------------------------

# write_abstract_lef bloats every obstruction and merges neighbours, which
# on TopMetal1 joined the supply pairs into two blocks 543 and 391 um wide
# and hid the 27 to 141 um slots that the partition's grid leaves for the
# top's straps. The route and ECO stages limit signals to Metal5 and below
# (set_routing_layers), so TopMetal1 holds only the supply straps: the
# view's TopMetal1 obstructions are replaced by those straps' exact shapes. Every other layer keeps the bloated shapes.
proc exact_top_obstructions {lef} {
    set block [ord::get_db_block]
    set tm1   [[[ord::get_db] getTech] findLayer TopMetal1]
    set unit  [expr {double([$block getDbUnitsPerMicron])}]
    set rects {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $tm1} continue
                lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {[$sbox xMin] / $unit}] \
                    [expr {[$sbox yMin] / $unit}] [expr {[$sbox xMax] / $unit}] [expr {[$sbox yMax] / $unit}]]
            }
        }
    }
    if {![llength $rects]} {
        error "views: no TopMetal1 supply shapes found in agc_quad"
    }
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set out {}
    set in_obs 0
    set skip 0
    set replaced 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            if {!$replaced} {
                lappend out "      LAYER TopMetal1 ;" {*}$rects
                set replaced 1
            }
            set in_obs 0
            set skip 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer eq "TopMetal1"}]
            if {$skip && $replaced} {
                continue
            } elseif {$skip} {
                lappend out $line {*}$rects
                set replaced 1
                continue
            }
        } elseif {$skip && [regexp {^\s*RECT} $line]} {
            continue
        }
        lappend out $line
    }
    if {!$replaced} {
        error "views: no OBS section in $lef"
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    puts "views: [llength $rects] exact TopMetal1 obstructions in [file tail $lef]"
}

# write_abstract_lef gives the pins no antenna values, so the top's
# check_antennas and repair_antennas, and sign-off's antenna check, could
# not judge a top wire into a partition input. Each input pin gets the gate
# area that its net reaches inside the partition, summed from the cells'
# ANTENNAGATEAREA in the kit's cell LEF. SRAM pins carry no such value and
# add nothing; a pin whose net reaches no cell gate keeps no value. The
# partition's diodes are left out of the view (no ANTENNADIFFAREA), since a
# diode inside counts only from the level that joins it there, which the
# top cannot see. The partition's own wire on the net is not in the view.
proc cell_gate_areas {lef} {
    set areas [dict create]
    set handle [open $lef]
    set macro {}
    set pin {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            set pin {}
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
            dict set areas $macro $pin [expr {[dict exists $areas $macro $pin] ? [dict get $areas $macro $pin] + $area : $area}]
        }
    }
    close $handle
    if {![dict size $areas]} {
        error "views: no ANTENNAGATEAREA in $lef"
    }
    return $areas
}

proc input_gate_areas {lef} {
    set cells [cell_gate_areas $::env(CELL_LEF)]
    set block [ord::get_db_block]
    set gates [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set area 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $cells [$master getName] $pin]} {
                set area [expr {$area + [dict get $cells [$master getName] $pin]}]
            }
        }
        if {$area > 0} {
            dict set gates [$bterm getName] $area
        }
    }
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set out {}
    set pin {}
    set written 0
    foreach line $lines {
        lappend out $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set input 0
            continue
        }
        if {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            set input 1
            continue
        }
        if {$pin ne "" && $input && [regexp {^\s*USE\s+SIGNAL\s*;} $line] && [dict exists $gates $pin]} {
            lappend out "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" [dict get $gates $pin]]
            incr written
            set pin {}
        }
    }
    if {$written != [dict size $gates]} {
        error "views: $written of [dict size $gates] input pins found in $lef for ANTENNAGATEAREA"
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    set inputs 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}} {
            incr inputs
        }
    }
    puts "views: ANTENNAGATEAREA on $written of $inputs input pins in [file tail $lef]"
}

# With both corners loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses at the top, so each corner's view is
# written in a session of its own, started with VIEW_CORNER set.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set key    [string toupper $corner]_LIBS
    foreach lib $::env($key) {
        read_liberty $lib
    }
    read_db $build/6_final.odb
    source $::env(PLATFORM_DIR)/setRC.tcl

    # The top drives clk_core through its own tree, and write_timing_model
    # would count the SDC's driving cell on that port into every arc, so the
    # clock port is left out of set_driving_cell here.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        set ports {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ne "clk_core"} {
                lappend ports $port
            }
        }
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }

    read_spef $build/6_final.spef
    set ::clock_tree_built 1
    read_sdc constraints/agc_quad_func.sdc
    set_clock_latency -source 0 [all_clocks]

    write_timing_model -library_name agc_quad_$corner -cell_name agc_quad $views/agc_quad_$corner.lib
    # The abstract keeps the routed shapes themselves. With whole layers
    # blocked, the top could not draw its TopMetal1 straps in the reserved
    # slots (PDN-0179).
    if {$corner eq "slow"} {
        write_abstract_lef $views/agc_quad.lef
        exact_top_obstructions $views/agc_quad.lef
        input_gate_areas $views/agc_quad.lef
    }
    puts "views: $corner written"
    exit
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $build/5_eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only. The kit's decap cells break Metal1 spacing (M1.b).
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v
file copy -force $build/6_final.odb $build/final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The DEF is streamed by KLayout's converter with the platform's layer map,
# and every cell takes its layout from the kit's GDS through its FOREIGN name.
set cell_gds "$::env(KIT_CELLS)/gds/sg13g2_stdcell.gds"
set sram_gds "$::env(KIT_SRAM)/gds/$::env(WINDOW_SRAM).gds"
set lefs     [join [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] ,]
exec strm2gds $build/6_final.def $build/6_final.gds \
    --lefdef-map $::env(PLATFORM_DIR)/sg13g2.map \
    --lefdef-no-implicit-lef \
    --lefdef-lefs $lefs \
    --lefdef-lef-layouts $cell_gds,$sram_gds \
    >& $build/6_stream.log
file copy -force $build/6_final.gds $build/final.gds
puts "finish: GDS [format %.1f [expr {[file size $build/final.gds] / 1e6}]] MB"

# ----------------------------------------------------------------------------
# Parasitics for the views
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

save_image -width 1000 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $build/agc_quad_final.png
puts "finish: picture $build/agc_quad_final.png"
