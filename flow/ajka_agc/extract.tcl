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

# Slack as the next stage reads it
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        puts [format "extract: %s %s %s WNS %.3f" $::env(EXTRACT_FROM) $corner $check $wns]
    }
}
