# ============================================================================
# ajka_agc_scan_links.sdc  Scan links between clock domains at speed
# ============================================================================

# Two chains pass from clk_cfg into jtag_tck and from jtag_tck into clk_core
# through lockup latches. At speed scan_en is held low, so these links carry
# nothing, but they still end on scan data pins of the other domain. The only
# functional crossings between these clocks end on the synchronizers and the
# fail flags, whose tighter bounds in the common constraints name their pins
# and take precedence. The links are bounded by one TCK period.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks jtag_tck]
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk_core]

# No hold check applies between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk_core]
