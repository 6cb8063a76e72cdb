# ============================================================================
# agc_quad_bist.sdc  Memory-BIST mode constraints of agc_quad
# ============================================================================

set core_period 7.27
source [file join [file dirname [info script]] agc_quad_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# BIST runs at speed with scan off.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off while BIST runs, for the same reason.
set_case_analysis 0 [get_ports test_mode]

# bist_hold is high from the first idle cycle before BIST_EN rises until after
# it falls, so the tracks see only bubbles for the whole run.
set_case_analysis 1 [get_ports bist_hold]

# The functional strobes of every window SRAM stay low while BIST owns the
# macros, which leaves the Liberty's BIST_MEN arcs as the timed ones. BIST_EN
# itself has no timing arc in the macro's Liberty, so holding it would match
# no path.
set window_srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x16_c2_bm_bist"]
foreach sram $window_srams {
    set_case_analysis 0 [get_pins [get_full_name $sram]/A_MEN]
    set_case_analysis 0 [get_pins [get_full_name $sram]/B_MEN]
}

source [file join [file dirname [info script]] agc_quad_budgets.sdc]
