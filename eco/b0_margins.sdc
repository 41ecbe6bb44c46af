# ============================================================================
# b0_margins.sdc
# Hold uncertainty and data transition limit of B0
# ============================================================================

# Sourced after the A0 constraints of a mode, whose values it replaces.

# ----------------------------------------------------------------------------
# Hold uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------------

# The design limit becomes 75 ps. The clock tree, which B0 leaves as it is,
# keeps the A0 limit of 100 ps through its clocks' own limit, which OpenSTA
# applies to clock pins in place of the design's.
set_max_transition 75 [current_design]
set_max_transition -clock_path 100 [get_clocks {clk hclk}]
