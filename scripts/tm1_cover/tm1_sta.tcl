# ============================================================================
# tm1_sta.tcl  agc_quad timing on one extraction, mode and corner
# ============================================================================

set case   $::env(TM1_CASE)
set mode   $::env(TM1_MODE)
set corner $::env(TM1_CORNER)
set out    $::env(TM1_OUT)
set tag    "$case $mode $corner"
file mkdir $out

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "tm1: $::tag: FAIL $message"
}

source [file join [file dirname [info script]] .. flat_timing sta_procs.tcl]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit has fast SRAM views at -55 C only, so they are read with the cells'
# -40 C views.
set views [dict create \
    slow {slow_1p08V_125C slow_1p08V_125C} \
    typ  {typ_1p20V_25C   typ_1p20V_25C} \
    fast {fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $views $corner]} {
    error "unknown corner $corner"
}
lassign [dict get $views $corner] cell_view sram_view

read_liberty $::env(TM1_CELL_LIB_DIR)/sg13g2_stdcell_$cell_view.lib
foreach macro $::env(TM1_SRAMS) {
    read_liberty $::env(TM1_SRAM_LIB_DIR)/${macro}_$sram_view.lib
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(TM1_QUAD_V)
if {![link_design -no_black_boxes agc_quad]} {
    error "agc_quad does not link with $::env(TM1_QUAD_V)"
}
read_spef $::env(TM1_SPEF)
puts "tm1: $tag: [sta::network_leaf_instance_count] cells, parasitics $::env(TM1_SPEF)"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(TM1_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

check_annotation tm1 $::env(TM1_UNANNOTATED_MAX)

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set paths  $::env(TM1_PATHS)
set result {}
foreach {check side} {setup max hold min} {
    set summary [slack_summary tm1 $check $side]
    if {![llength $summary]} continue
    lassign $summary worst total violations
    lappend result $check [format %.4f [sta::time_sta_ui $worst]] [format %.4f [sta::time_sta_ui $total]]
    if {![llength [worst_paths tm1 $check $side $paths $out]]} {
        fail "no $check path in $out/${check}_worst.rpt"
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    puts "tm1: result $tag FAIL"
    exit 1
}
puts "tm1: result $tag $result"
exit 0
