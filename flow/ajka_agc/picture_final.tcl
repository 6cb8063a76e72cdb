# ============================================================================
# picture_final.tcl  Layout picture of the routed ajka_agc
# ============================================================================

read_db $::env(BUILD_DIR)/6_final.odb

# The supply straps on TopMetal1 and TopMetal2 would cover the signal wires.
save_image -width 1200 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $::env(BUILD_DIR)/ajka_agc_final.png
