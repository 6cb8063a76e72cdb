# ============================================================================
# agc_quad.toml  Sign-off configuration of the four-track partition
# ============================================================================

include = "signoff/agc_quad.limits.toml"
design  = "designs/agc_quad.json"
patience = 3

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/agc_quad.v"
odb   = "build/agc_quad/final.odb"
gds   = "build/agc_quad/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The bench is the top's, so the capture SRAMs are simulated too
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/agc_quad_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/agc_quad_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/agc_quad_bist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL declares the ports only"
