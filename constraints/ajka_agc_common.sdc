# ============================================================================
# ajka_agc_common.sdc  Clocks, electricals and crossings of ajka_agc
# ============================================================================

# The mode file sets core_period and cfg_period before it sources this file.
# A cfg_period of "divided" makes clk_cfg the divided copy of clk_core.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]

if {$cfg_period eq "divided"} {
    # The chip divides clk_core by two at its source with the edges aligned,
    # so cfg and core paths are timed as synchronous paths.
    create_generated_clock -name clk_cfg -source [get_ports clk_core] \
        -divide_by 2 [get_ports clk_cfg]
} else {
    create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
}

create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -setup 0.40 [get_clocks {clk_cfg jtag_tck}]
set_clock_uncertainty -hold  0.05 [all_clocks]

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

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_core_n and rst_cfg_n enter the D input of their reset synchronizer, so
# both edges are resolved there. Each pin is referred to its own clock at the
# edge.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg  0.0 [get_ports rst_cfg_n]
set reset_ports [get_ports {rst_core_n rst_cfg_n}]

# An asynchronous reset pin only needs its wire kept within one core period.
set_max_delay 7.27 -ignore_clock_latency -from $reset_ports

# No hold check applies to an asynchronous source.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# TCK and core crossings
# ----------------------------------------------------------------------------

set run_capture  [get_pins u_mbist_ctrl/u_run_sync/u_sync1/D]
set done_capture [get_pins u_jtag_tap/u_done_sync/u_sync1/D]
set fail_capture [get_pins u_jtag_tap/fail_held*/D]

# The MBIST run bit is a level that crosses into clk_core through sync_2ff.
# Its wire is bounded to one core period, so the synchronizer keeps nearly a
# full cycle to resolve.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks jtag_tck] -to $run_capture

# No hold check applies between the two asynchronous clocks.
set_false_path -hold -from [get_clocks jtag_tck] -to $run_capture

# Done returns to jtag_tck through sync_2ff, bounded the same way.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks clk_core] -to $done_capture

# No hold check applies between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to $done_capture

# The fail flags take no reset and change only during a run, so they stay
# constant from the rise of done until the next run starts, through a core
# reset too. The TAP loads them at the falling edge of TCK after the
# synchronized done rises, at least one and a half TCK periods after done
# rose, so a bound of one TCK period settles them before that edge.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_core] -to $fail_capture

# No hold check applies between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to $fail_capture
