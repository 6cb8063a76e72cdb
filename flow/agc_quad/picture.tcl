# ============================================================================
# picture.tcl  Layout picture of the placed agc_quad
# ============================================================================

set build $::env(BUILD_DIR)

read_db $build/3_place.odb

# Cells, macros and pins only, because the TopMetal1 straps and the SRAM
# grid on Metal5 would hide the placement.
save_image -width 1200 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal5 false} \
    $build/agc_quad_place.png
