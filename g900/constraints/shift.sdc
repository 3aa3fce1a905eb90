# ============================================================================
# shift.sdc
# Speed grade 900: scan shift mode constraints
# ============================================================================

# Scan shift runs at 100 MHz in every grade, with the same ports and budgets
# as release 1.x, so the grade reads the frozen mode as it is.
source constraints/shift.sdc
