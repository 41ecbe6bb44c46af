# ============================================================================
# b0_func.sdc
# Functional mode constraints of revision B0
# ============================================================================

source constraints/func.sdc
source eco/b0_margins.sdc
