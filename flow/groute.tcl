# ============================================================================
# groute.tcl
# Global routing and repair on global routes
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/timing.tcl
set out $build/groute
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
# Gates of failing input-port paths
# ----------------------------------------------------------------------------

# A port path's first gate can sit beside a register that drives its other
# input, far from the port. After run 023's clock stage (and run 024's, the
# same database) m_axi_wready's AND with w_valid (w_pop) stood beside
# u_axi_master.w_valid, 173 um south of the pin, and the path went there
# and back north to the w_select registers beside the pin: -78.7 ps, the
# stage's only misses. The w_select registers clock only 8 ps before the
# register mean; the rest of the loss against the reference register is
# the 5% derates on the two clock paths. For each input port with a
# failing path, the first gate after the port's own buffer is moved beside
# the pin when it lies over the reach from it, and the other buffers of the
# path are removed for the repair below to buffer again. On run 024's
# clock-stage database this moved the AND of m_axi_wready and that of
# m_axi_arready, and the worst path through m_axi_wready read +10.3 ps
# after repair_design on placement parasitics.
set cone_reach_um    40
set cone_inset_um    4
proc is_buffer_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match "BUF*" $name] || [string match "HB*" $name]}]
}
estimate_parasitics -placement
set cone_report [open $out/port_gates.txt w]
set core_box [$block getCoreArea]
set moved_gates {}
set old_buffers {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -slack_max 0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    set port_name [get_full_name [get_property [lindex $points 0] pin]]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set port_x [expr {min(max([$box xCenter], [$core_box xMin]), [$core_box xMax])}]
    set port_y [expr {min(max([$box yCenter], [$core_box yMin] + $cone_inset_um * 1000), [$core_box yMax] - $cone_inset_um * 1000)}]
    set gate ""
    set buffers {}
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} continue
        if {[is_buffer_cell $inst]} {
            # The port's own buffer stays at the pin.
            if {[llength $buffers] || $gate ne "" || [[[$inst findITerm A] getNet] getBTerms] eq ""} {
                lappend buffers [$inst getName]
            } else {
                lappend buffers ""
            }
            continue
        }
        if {$gate eq ""} {
            set gate $inst
        }
        if {[$inst findITerm CLK] ne "NULL"} break
    }
    if {$gate eq "" || [$gate findITerm CLK] ne "NULL" || [dict exists $moved_gates [$gate getName]]} continue
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {(abs($gate_x - $port_x) + abs($gate_y - $port_y)) / 1000.0}]
    if {$distance <= $cone_reach_um} continue
    dict set moved_gates [$gate getName] 1
    foreach name $buffers {
        if {$name ne ""} {
            dict set old_buffers $name 1
        }
    }
    $gate setLocation $port_x $port_y
    puts $cone_report [format "%-14s %-28s %-12s moved %.1f um to the pin" $port_name [$gate getName] \
        [[$gate getMaster] getName] $distance]
}
if {[dict size $old_buffers]} {
    remove_buffers {*}[dict keys $old_buffers]
}
puts $cone_report "[dict size $moved_gates] cells moved, [dict size $old_buffers] buffers removed"
close $cone_report
detailed_placement
estimate_parasitics -placement
repair_design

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
write_db $out/$design.odb

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/setup_global.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_global.rpt

# The stage summary on the repaired global routes. The database keeps the
# global routes, which the route stage's detailed router follows.
set stage_loaded groute
source flow/summary.tcl
source flow/macro_hold.tcl
