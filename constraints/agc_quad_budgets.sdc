# ============================================================================
# agc_quad_budgets.sdc  At-speed port budgets of agc_quad
# ============================================================================

# Every budget counts from the mean clock arrival at the partition's own
# registers, so the top can hold its side of each boundary path to the rest
# of the period once the trees are built.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# Clock and reset
# ----------------------------------------------------------------------------

# The reset also opens the track clock gates, whose clock comes early, so a
# hold buffer on the shared reset trunk cost those gates their setup margin.
# The top's reset trunk spans the die, so it is asked for 0.3 ns at least.
set_input_delay  {*}$outside -max 3.0 [get_ports rst_core_n]
set_input_delay  {*}$outside -min 0.3 [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# ADC, south edge
# ----------------------------------------------------------------------------

set adc_ports [get_ports {adc_data[*] adc_valid}]
set_input_delay  {*}$outside -max 3.2 $adc_ports
set_input_delay  {*}$outside -min 0.0 $adc_ports

# ----------------------------------------------------------------------------
# Detector and capture, north edge
# ----------------------------------------------------------------------------

set_output_delay {*}$outside -max 4.1 [get_ports {det_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {det_data[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {cap_raw[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cap_raw[*]}]

# ----------------------------------------------------------------------------
# Pass-through, west to east
# ----------------------------------------------------------------------------

# The feedthrough is combinational, so its own share is the period less both
# budgets (1.27 ns before uncertainty).
set west_ports [get_ports {pt_west_data[*] pt_west_valid}]
set east_ports [get_ports {pt_east_data[*] pt_east_valid}]
set_input_delay  {*}$outside -max 3.0 $west_ports
set_input_delay  {*}$outside -min 0.0 $west_ports
set_output_delay {*}$outside -max 3.0 $east_ports
set_output_delay {*}$outside -min 0.0 $east_ports

# ----------------------------------------------------------------------------
# Settings and readback, north edge
# ----------------------------------------------------------------------------

set setting_ports [get_ports {cfg_ctrl[*] cfg_gain[*] cfg_level[*] cfg_ta[*] ls_sel[*]}]
set_input_delay  {*}$outside -max 3.0 $setting_ports
set_input_delay  {*}$outside -min 0.0 $setting_ports
set_output_delay {*}$outside -max 3.0 [get_ports {ls_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ls_data[*]}]

# ----------------------------------------------------------------------------
# Memory BIST, north edge
# ----------------------------------------------------------------------------

set bist_ports [get_ports {bist_hold bist_en_a bist_en_b bist_men bist_wen bist_ren
                           bist_addr[*] bist_data bist_cmp bist_clear}]
set_input_delay  {*}$outside -max 3.0 $bist_ports
set_input_delay  {*}$outside -min 0.0 $bist_ports
set_output_delay {*}$outside -max 3.0 [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]

# ----------------------------------------------------------------------------
# Scan, north edge
# ----------------------------------------------------------------------------

# At speed the chains only capture: scan_in reaches no enabled input and
# scan_out carries the last flop of each chain to the next partition, which
# gets the same budget as the other north-edge outputs.
set scan_ports [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -max 3.0 $scan_ports
set_input_delay  {*}$outside -min 0.0 $scan_ports
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
