# ============================================================================
# hold_shift.tcl
# Hold repair of the clock-tree database in shift mode
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/timing.tcl
set out $build/cts

read_db $out/$design.odb
load_corners
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
set_wire_models
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The functional repair leaves the ports and the paths between the clocks,
# which shift times as synchronous, to this pass.
puts "hold_shift: before repair"
report_worst_slack -min -digits 1

unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
repair_timing -hold -allow_setup_violations
set_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/$design.odb

puts "hold_shift: after repair"
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_shift.rpt
