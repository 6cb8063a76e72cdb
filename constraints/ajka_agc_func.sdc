# ============================================================================
# ajka_agc_func.sdc  Functional-mode constraints of ajka_agc
# ============================================================================

set core_period 7.27
set cfg_period  divided
source [file join [file dirname [info script]] ajka_agc_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan enable low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Test mode is low outside scan, so every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ajka_agc_budgets.sdc]
