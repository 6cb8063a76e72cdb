# ============================================================================
# ajka_agc_bist.sdc  Memory-BIST mode constraints of ajka_agc
# ============================================================================

set core_period 7.27
set cfg_period  divided
source [file join [file dirname [info script]] ajka_agc_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# BIST runs at speed with scan enable low.
set_case_analysis 0 [get_ports scan_en]

# Test mode is low while BIST runs, so every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]

# The functional strobe of each capture SRAM stays low while BIST owns it,
# which leaves the Liberty's BIST arcs as the timed ones. BIST_EN has no
# timing arc in the macro's Liberty, so holding it would match no path.
foreach sram [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] {
    set_case_analysis 0 [get_pins [get_full_name $sram]/A_MEN]
}

source [file join [file dirname [info script]] ajka_agc_budgets.sdc]
