# ============================================================================
# undriven_pready.sed
# Leaves apb_pready without a driver
# ============================================================================

s/\.Y(apb_pready)/.Y(undriven_pready)/
/^ *assign apb_pready = /d
