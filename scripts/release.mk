# ============================================================================
# release.mk  Layouts and sign-off runs that the own checks read
# ============================================================================

# The own checks, the hand-off views, the IR maps and the hot spots read
# the release's layouts in the main flow's folders and the sign-off runs of
# both levels. Another layout is checked by pointing all four at its folders.
RELEASE_QUAD     ?= build/agc_quad
RELEASE_TOP      ?= build/ajka_agc
RELEASE_QUAD_RUN ?= build/signoff/agc_quad
RELEASE_TOP_RUN  ?= build/signoff/ajka_agc
