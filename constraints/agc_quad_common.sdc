# ============================================================================
# agc_quad_common.sdc  Clock, margins and port electricals of agc_quad
# ============================================================================

# The mode file sets core_period before it sources this file.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port electricals
# ----------------------------------------------------------------------------

# The top drives and loads every partition pin through a repeater placed
# within about 50 um of it: a sg13g2_buf_4 drives each input, and each output
# sees one buffer input plus that wire (about 10 fF).
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_max_fanout 8 [current_design]
