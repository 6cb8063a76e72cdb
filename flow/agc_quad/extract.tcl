# ============================================================================
# extract.tcl  Extraction of agc_quad for its repair stages
# ============================================================================

# Sourced by 5_eco.tcl, and run on its own by the ECO stage on the routed
# database before the first round (EXTRACT_FROM names it).
#
# Sign-off extracts the partition bare, with the platform's rules, and reads
# the wires with 12 % more capacitance at the slow corner and 12 % less at the
# fast one. Inside the top, the top's TopMetal1 supply straps run over 57 %
# of the partition and raise the capacitance of the Metal5 wires below them.
# Release 2.0's first routed partition, repaired on one bare extraction read
# unscaled at both corners, met setup by 0.130 ns alone and missed it by
# 0.057 ns under the straps (BIST comparator into bist_fail[2], run R25).
# The repair stages therefore read:
#   slow  the extraction under the straps, scaled by 1.12
#   fast  the bare extraction, scaled by 0.88
# which are the worst cases of check-quad-tm1-cover and of sign-off.
#
# The straps are those that the top places over each partition. Their
# pattern, in the partition's coordinates, is tm1_straps.txt beside this
# file, written by 'make tm1-pattern' from the top's final layout; the
# check check-quad-tm1-cover fails when the top's layout no longer matches
# it.

set quad_straps_file [file join [file dirname [info script]] tm1_straps.txt]

# Scaled copy of a SPEF through its capacitance unit
proc quad_scaled_spef {from to scale} {
    set in [open $from]
    set text [read $in]
    close $in
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
        error "extract: no '*C_UNIT 1 PF' line in $from"
    }
    set out [open $to w]
    puts -nonewline $out $text
    close $out
}

# Adds the straps as special wires of the partition's supply nets; returns
# the wires, for quad_remove_straps.
proc quad_add_straps {} {
    set block [ord::get_db_block]
    set tm1   [[[ord::get_db] getTech] findLayer TopMetal1]
    set unit  [$block getDbUnitsPerMicron]
    set in [open $::quad_straps_file]
    set lines [split [read $in] "\n"]
    close $in
    set wires [dict create]
    set count 0
    foreach line $lines {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        if {[llength $line] != 6 || [lindex $line 1] ne "stripe"} {
            error "extract: unparsed line in $::quad_straps_file: $line"
        }
        lassign $line name kind x0 y0 x1 y1
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            error "extract: no supply net $name for a strap of $::quad_straps_file"
        }
        if {![dict exists $wires $name]} {
            dict set wires $name [odb::dbSWire_create $net ROUTED]
        }
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $unit)}}]
        odb::dbSBox_create [dict get $wires $name] $tm1 {*}$box STRIPE
        incr count
    }
    if {$count == 0} {
        error "extract: no strap in $::quad_straps_file"
    }
    puts "extract: $count TopMetal1 straps of the top added from [file tail $::quad_straps_file]"
    return [dict values $wires]
}

proc quad_remove_straps {wires} {
    foreach wire $wires {
        odb::dbSWire_destroy $wire
    }
}

# Writes PREFIX.spef (bare), PREFIX_straps.spef, PREFIX_slow.spef and
# PREFIX_fast.spef, and reads the last two into the slow and fast corners.
# The database is left as it was; a session that routes again afterwards
# must not extract first (see 5_eco.tcl).
proc quad_extract {prefix} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $prefix.spef
    set wires [quad_add_straps]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef ${prefix}_straps.spef
    quad_remove_straps $wires
    quad_scaled_spef ${prefix}_straps.spef ${prefix}_slow.spef 1.12
    quad_scaled_spef $prefix.spef ${prefix}_fast.spef 0.88
    read_spef -corner slow ${prefix}_slow.spef
    read_spef -corner fast ${prefix}_fast.spef
}

# On its own: extraction of one routed database of the build folder
if {[info exists ::env(EXTRACT_FROM)] && ![info exists ::quad_extract_sourced]} {
    set build $::env(BUILD_DIR)
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $build/$::env(EXTRACT_FROM).odb
    quad_extract $build/$::env(EXTRACT_FROM)
    puts "extract: $::env(EXTRACT_FROM) extracted bare and under the straps"
}
