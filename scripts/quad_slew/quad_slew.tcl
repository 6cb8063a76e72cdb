# ============================================================================
# quad_slew.tcl  Clock slew that the top delivers at each partition's clk_core
# ============================================================================
#
# The partition's timing views are written with a stated clock slew at
# clk_core (QUAD_CLOCK_SLEW, one value a corner). This session times the
# top's final netlist with its parasitics and the partition's view of one
# corner, and fails where the top's tree delivers a slower edge at any
# u_quad*/clk_core pin.

set corner $::env(SLEW_CORNER)
set limit  [dict get $::env(QUAD_CLOCK_SLEW) $corner]

set views [dict create \
    slow {slow_1p08V_125C slow_1p08V_125C} \
    typ  {typ_1p20V_25C   typ_1p20V_25C} \
    fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cell_view sram_view

read_liberty $::env(KIT_CELLS)/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $::env(SLEW_SRAMS) {
    read_liberty $::env(KIT_SRAM)/lib/${macro}_$sram_view.lib
}
read_liberty $::env(SLEW_VIEW_DIR)/agc_quad_$corner.lib
read_verilog $::env(SLEW_TOP_V)
if {![link_design -no_black_boxes ajka_agc]} {
    error "ajka_agc does not link with the agc_quad view"
}
read_spef $::env(SLEW_TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

set pins [get_pins -quiet */clk_core -filter "direction == input"]
set quad_pins {}
foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "agc_quad"} {
        lappend quad_pins $pin
    }
}
if {[llength $quad_pins] != 4} {
    puts "quad_slew: $corner: FAIL [llength $quad_pins] partition clock pins found, 4 expected"
    exit 1
}

set worst 0.0
set failed 0
foreach pin $quad_pins {
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
        set value [sta::time_sta_ui [$vertex slew $edge max]]
        set slew [expr {max($slew, $value)}]
    }
    set worst [expr {max($worst, $slew)}]
    set verdict [expr {$slew <= $limit ? "ok" : "over"}]
    puts [format "quad_slew: %s: %s slew %.3f ns (view assumes at most %.3f ns) %s" \
        $corner [get_full_name $pin] $slew $limit $verdict]
    if {$slew > $limit} {
        incr failed
    }
}
if {$failed} {
    puts [format "quad_slew: %s: FAIL %d partition clock pins over %.3f ns, worst %.3f ns" $corner $failed $limit $worst]
    exit 1
}
puts [format "quad_slew: %s: PASS worst %.3f ns against %.3f ns" $corner $worst $limit]
exit 0
