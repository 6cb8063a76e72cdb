# ============================================================================
# ajka_agc.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/ajka_agc.limits.toml", "signoff/ajka_agc.common.toml"]

# ----------------------------------------------------------------------------
# Build results of the release
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/ajka_agc.v"
odb   = "build/ajka_agc/final.odb"
gds   = "build/ajka_agc/final.gds"

# ----------------------------------------------------------------------------
# Hardened partition of the release
# ----------------------------------------------------------------------------

[[macro]]
name = "agc_quad"
lef  = "build/agc_quad/views/agc_quad.lef"
gds  = "build/agc_quad/final.gds"
lib  = { slow = "build/agc_quad/views/agc_quad_slow.lib", typical = "build/agc_quad/views/agc_quad_typ.lib", fast = "build/agc_quad/views/agc_quad_fast.lib" }

