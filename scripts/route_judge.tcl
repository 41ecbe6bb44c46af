# ============================================================================
# route_judge.tcl
# Global route of a placed database, to judge placements
# ============================================================================

# Reads the database named by JUDGE_ODB, routes it globally with the route
# stage's layer adjustments and writes the congestion report into JUDGE_OUT.
# JUDGE_ARGS adds options to global_route. Clocks stay ideal. Nothing is
# written back, so the flow's stages never see this route.

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/timing.tcl

set out $::env(JUDGE_OUT)
file mkdir $out

read_db $::env(JUDGE_ODB)
load_libraries SS
read_constraints constraints/flow.sdc
set_wire_models

estimate_parasitics -placement
puts "placement parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set extra [expr {[info exists ::env(JUDGE_ARGS)] ? $::env(JUDGE_ARGS) : ""}]
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 30 \
    -allow_congestion -verbose {*}$extra

estimate_parasitics -global_routing
puts "global-route parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]]
puts "failing endpoints $failing"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
