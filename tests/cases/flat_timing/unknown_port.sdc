# ============================================================================
# unknown_port.sdc
# Functional constraints naming a port that does not exist
# ============================================================================

source constraints/vrs_resolver.sdc

# The APB select, misspelt
set_input_delay -clock pclk -max 5000 [get_ports apb_pselect]
