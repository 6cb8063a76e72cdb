# ============================================================================
# agc_quad.toml  Sign-off configuration of the four-track partition
# ============================================================================

include = ["signoff/agc_quad.limits.toml", "signoff/agc_quad.common.toml"]

# ----------------------------------------------------------------------------
# Build results of the release
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/agc_quad.v"
odb   = "build/agc_quad/final.odb"
gds   = "build/agc_quad/final.gds"
