# ============================================================================
# agc_quad_shift.sdc  Scan-shift mode constraints of agc_quad
# ============================================================================

set core_period 50.0
source [file join [file dirname [info script]] agc_quad_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds scan enable high, so every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]
# Test mode forces every clock gate open, so the chains shift on every edge.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The tester drives and strobes every pin at 20 ns from the mean arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set shift_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk_core]]
set_input_delay  {*}$outside -max 20.0 $shift_inputs
set_input_delay  {*}$outside -min 0.0  $shift_inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0  [all_outputs]
