# ============================================================================
# ajka_agc.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/ajka_agc.limits.toml"
design  = "design.json"
patience = 6

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/ajka_agc.v"
odb   = "build/ajka_agc/final.odb"
gds   = "build/ajka_agc/final.gds"

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "agc_quad"
lef  = "build/agc_quad/views/agc_quad.lef"
gds  = "build/agc_quad/final.gds"
lib  = { slow = "build/agc_quad/views/agc_quad_slow.lib", typical = "build/agc_quad/views/agc_quad_typ.lib", fast = "build/agc_quad/views/agc_quad_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ajka_agc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ajka_agc_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ajka_agc_bist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL declares the ports only"
