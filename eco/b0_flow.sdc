# ============================================================================
# b0_flow.sdc
# Functional constraints of B0 as the ECO repairs them
# ============================================================================

source constraints/flow.sdc
source eco/b0_margins.sdc
