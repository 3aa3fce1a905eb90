# ============================================================================
# dont_use.tcl
# Barred cells for steps that repair without barring
# ============================================================================

# The list is not kept in the database, and some steps repair timing before
# they set it; without it the repair swaps flops to RVT and other cells to
# sizes that the platform bars.
set_dont_use $::env(DONT_USE_CELLS)
