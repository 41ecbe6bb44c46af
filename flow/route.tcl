# ============================================================================
# route.tcl
# Global and detailed routing
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/timing.tcl
set out $build/route
file mkdir $out

# Settings of this stage alone, kept here so that a change reruns routing and
# not the clock tree: the one input that buffer_ports leaves unbuffered (it is
# under case analysis) and the buffer it gets.
set port_buffered_input   scan_mode
set port_buffer           BUFx4_ASAP7_75t_R

read_db $build/cts/$design.odb
load_corners
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
set_wire_models

# ----------------------------------------------------------------------------
# scan_mode buffer
# ----------------------------------------------------------------------------

# scan_mode reaches the reset bypass of every unit's reset synchronizer
# straight from its port. buffer_ports skips it, as an input under case
# analysis, and run 012's sign-off read 711 slew misses behind it (worst
# 1.259 ns at SS); run 013's tree read 2.45 ns on its loads. A buffer at the
# port gives the net a driver of its own, and repair_design, with the case
# analysis lifted for the pass, buffers the rest of the net. This runs on
# placement parasitics ahead of global routing: inside the incremental route,
# insert_buffer stopped with a floating-point exception in the legalizer.
set block [ord::get_db_block]
estimate_parasitics -placement
foreach bpin [[$block findBTerm $port_buffered_input] getBPins] {
    set port_box [$bpin getBBox]
}
set core_box [$block getCoreArea]
set buffer_x [expr {min(max([$port_box xCenter], [$core_box xMin]), [$core_box xMax]) / 1000.0}]
set buffer_y [expr {min(max([$port_box yCenter], [$core_box yMin]), [$core_box yMax]) / 1000.0}]
insert_buffer -buffer_cell $port_buffer -net $port_buffered_input \
    -location [list $buffer_x $buffer_y] \
    -buffer_name ${port_buffered_input}_port_buffer -net_name ${port_buffered_input}_buffered
unset_case_analysis [get_ports $port_buffered_input]
repair_design
set_case_analysis 0 [get_ports $port_buffered_input]
detailed_placement

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow left after the congestion iterations goes on to the detailed
# router rather than stopping the run, and is reported.
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
write_db $out/${design}_global.odb

estimate_parasitics -global_routing

# The constraints were read above with no wire estimated, so the register
# that the port delays count from was picked on cell delays alone. On run
# 016's global routes it clocked 24.6 ps after the mean at SS, and the worst
# input-port path read -35.3 ps against -9.2 ps from the register nearest
# the mean. They are read again on the global routes.
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Wires are now known well enough for slew, setup and hold. Setup reads
# worse on global routes than after the tree (run 007: -442.3 ps after the
# tree, -555.5 ps here), so it is repaired again before hold. The changed
# nets are routed again incrementally.
global_route -start_incremental

repair_design
repair_timing -setup -repair_tns $setup_repair_tns -max_passes $setup_repair_passes

# The electrical repair runs again behind the setup repair, whose moves
# (209 buffers removed) made m_axi_wdata[112] the worst endpoint of run
# 022's stage: its port buffer was left at the end of a 216 fF net with a
# 205 ps slew (-518.4 ps).
repair_design
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
# Hold is repaired here without margin. With 20 ps, 10,696 endpoints were
# short and the repair had not ended its first pass after 45 minutes; what
# extraction shows is left to a repair on the routed database.
repair_timing -hold
set_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt -allow_congestion
write_guides $out/$design.guide
write_db $out/${design}_repaired.odb

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/setup_global.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_global.rpt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $out/drc.rpt \
    -output_maze $out/maze.log \
    -droute_end_iter $route_end_iteration \
    -drc_report_iter_step 5 \
    -verbose 1
check_antennas -report_file $out/antenna.rpt
write_db $out/$design.odb

set stage_loaded route
source flow/summary.tcl
source flow/macro_hold.tcl
