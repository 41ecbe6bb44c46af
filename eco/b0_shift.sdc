# ============================================================================
# b0_shift.sdc
# Scan shift mode constraints of revision B0
# ============================================================================

source constraints/shift.sdc
source eco/b0_margins.sdc
