# ============================================================================
# abstract.tcl  LEF and one-corner Liberty view of agc_quad
# ============================================================================

set corner       $::env(CORNER)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# ----------------------------------------------------------------------------
# Placed partition
# ----------------------------------------------------------------------------

# One corner per session: with several corners loaded, write_timing_model
# gives every view the slow corner's clock-to-output, which hides hold
# misses at the top.
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(QUAD_ODB)

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Model constraints
# ----------------------------------------------------------------------------

# Only the clock is declared. A driving cell on clk_core would be counted
# into every arc of the model, and the derates and uncertainty belong to
# the top, which applies them to the partition as to any cell.
create_clock -name clk_core -period 7.27 [get_ports clk_core]
set_clock_latency -source 0 [get_clocks clk_core]

# A view taken after the partition's own clock tree carries the tree's
# insertion delay, which the top's tree is balanced against.
if {$::env(QUAD_CLOCK) eq "propagated"} {
    set_propagated_clock [get_clocks clk_core]
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name agc_quad_$corner -cell_name agc_quad \
    $abstract_dir/agc_quad_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $abstract_dir/agc_quad.lef
}
