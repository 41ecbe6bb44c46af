# ============================================================================
# route.tcl
# Detailed routing of the repaired global routes
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/timing.tcl
set out $build/route
file mkdir $out

# The groute stage's database holds the repaired netlist and its global
# routes. The detailed route is most of the routing time and is a stage of
# its own, so that a stopped detailed route starts again from that database.
read_db $build/groute/$design.odb
load_corners
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
set_wire_models

# The stage summary is read on the global routes, as the groute stage's is;
# the routed wires are first extracted by the closing stage. Estimated here,
# ahead of the detailed route, so that a database without global routes
# stops the stage at once.
if {![grt::have_routes]} {
    error "route: $build/groute/$design.odb holds no global routes"
}
estimate_parasitics -global_routing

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
