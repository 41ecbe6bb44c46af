# ============================================================================
# flow.sdc
# Functional constraints as the flow repairs them
# ============================================================================

source constraints/func.sdc

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# The flow leaves scan_en free, so that it gets a buffer tree and the shift
# paths get hold repair. Sign-off holds it by case analysis in each mode
# instead. scan_mode stays at 0: free, it would time rst_n through every
# reset synchronizer's bypass into each register, a path of neither mode.
set scan_control [get_ports scan_en]
unset_case_analysis $scan_control
set_input_delay {*}$core_clock -max 375 $scan_control
set_input_delay {*}$core_clock -min 0   $scan_control

# ----------------------------------------------------------------------------
# SRAM input hold
# ----------------------------------------------------------------------------

# Macro inputs are repaired to the 10 ps hold uncertainty of the hold and
# transition ECO already, because that ECO could not add a delay cell to each
# of them within its share of instances.
set sram_instances  [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set sram_clock_pins [get_pins -of_objects $sram_instances -filter "name == clk"]
set_clock_uncertainty -hold 10 $sram_clock_pins

# A pin setting replaces the clock's on that pin, so the clk setup
# uncertainty of func.sdc is set on the same pins again: set for hold alone,
# it left every path into an SRAM 28 ps short of sign-off (DR31).
set_clock_uncertainty -setup 28 $sram_clock_pins

# The scan enable switches only in shift, at the 10 ns test clock, where
# shift.sdc times it. Its setup against the functional period is left out of
# repair, and its hold is kept.
set_false_path -setup -from $scan_control
