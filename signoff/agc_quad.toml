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
# Port budgets of the partition
# ----------------------------------------------------------------------------

# The partition's own budgets, against clk_core at the mean arrival of its
# registers; the top keeps 0.6 to 0.8 ns of each boundary path.

[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10
against   = "mean"

[[timing.port]]
name     = ["adc_data*", "adc_valid"]
input_ns = [0.0, 3.2]

[[timing.port]]
name      = ["det_data*"]
output_ns = [0.0, 4.1]

[[timing.port]]
name      = ["cap_raw*"]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL declares the ports only"
