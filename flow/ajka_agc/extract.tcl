# ============================================================================
# extract.tcl  Parasitics of one routed ajka_agc database
# ============================================================================

set start   $::env(EXTRACT_FROM).odb
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

# Extraction runs in a session of its own. Done in the routing session, it
# leaves wires that a later detailed route there refuses (DRT-1010), and
# once it wrote no SPEF at all (RCX-0134, no extraction data).
set spef $build_dir/$::env(EXTRACT_FROM).spef
file delete -force $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef

# Sign-off extracts the same rules once and reads the slow corner's wires
# with 12% more capacitance and the fast corner's with 12% less, by the
# SPEF's capacitance unit. Read at the nominal values, the routed top met
# setup by -0.036 ns on a readback path that sign-off then read at
# -0.418 ns, where X1 cells drive long wires (run R14). The ECO rounds
# therefore read a copy for each corner, scaled the same way.
foreach {corner unit} {slow 1.12 fast 0.88} {
    set in  [open $spef]
    set out [open [file rootname $spef]_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
            set line "*C_UNIT $unit PF"
            set scaled 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
        error "extract: no *C_UNIT 1 PF line in $spef"
    }
}

# Slack as the next stage reads it
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        puts [format "extract: %s %s %s WNS %.3f" $::env(EXTRACT_FROM) $corner $check $wns]
    }
}
