# ============================================================================
# agc_quad_func.sdc  Functional-mode constraints of agc_quad
# ============================================================================

set core_period 7.27
source [file join [file dirname [info script]] agc_quad_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan off, so every clock gate follows its enable and
# every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off outside scan, for the same reason.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] agc_quad_budgets.sdc]
