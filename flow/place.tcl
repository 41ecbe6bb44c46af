# ============================================================================
# place.tcl
# Placement, repair and legalization
# ============================================================================

source flow/settings.tcl
source flow/timing.tcl

# PLACE_STOP=global ends the stage after global placement, in its own folder.
# CI stops there.
set global_only [expr {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"}]
set out [expr {$global_only ? "$build/global_place" : "$build/place"}]
file mkdir $out

read_db $build/scan/$design.odb
load_libraries SS
read_constraints constraints/flow.sdc
check_constraints $out/check_setup.rpt
set_wire_models

# ----------------------------------------------------------------------------
# Gate sizing before placement
# ----------------------------------------------------------------------------

# ABC maps each unit without the macros' clock-to-output (about 230 ps) and
# relaxes every path up to the unit's deepest one, so many paths leave
# synthesis with slow gates and no room for wires. Sized here against the
# real timing with a margin for the wires (without wires, run 009's scan
# netlist read -85.8 ps and +23.8 ps after this step, in 128 s).
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap" \
    -setup_margin $presize_margin_ps -repair_tns 100 -max_passes $presize_passes
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Without the timing-driven rounds, placement of the pipelined netlist took
# 7 minutes, but its worst paths crossed the die several times and spent up
# to 1.2 ns in wire buffers, so the rounds stay in despite their run time.
# The stop at global placement leaves the rounds out. They took most of run
# 013's 100 minutes up to here, and CI judges constraints, taps and the
# floorplan there, not slack.
#
# Registers start from the positions of a reference placement
# (place_seed), held while the other cells get their initial places around
# them, and the placement then spreads them from there. Two placements
# of nearly the same netlist differed by a factor of two in slack and
# placed replay's spill registers 100 um apart (runs/022), so the seed keeps
# the structure of the better one.
set timing_option [expr {$global_only ? {} : {-timing_driven}}]
if {$place_seed ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set seeded {}
    set missing 0
    set handle [open $place_seed]
    while {[gets $handle line] >= 0} {
        if {[string index $line 0] eq "#"} continue
        lassign [split $line " "] name x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr missing
            continue
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        lappend seeded $inst
    }
    close $handle
    puts "place: [llength $seeded] registers seeded, $missing seed names not in the netlist"
    global_placement -skip_nesterov_place -density $place_density -pad_left 1 -pad_right 1
    foreach inst $seeded {
        $inst setPlacementStatus PLACED
    }
    global_placement -skip_initial_place {*}$timing_option -density $place_density -pad_left 1 -pad_right 1
} else {
    global_placement {*}$timing_option -density $place_density -pad_left 1 -pad_right 1
}
write_db $out/${design}_global.odb
if {$global_only} {
    exit
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
write_db $out/${design}_repaired.odb

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# SLVT is free from here on, and its share of cells is counted at the end of
# the flow. On run 010's placement this step took 62 s and moved the worst
# slack from -253.2 to -5.4 ps with 245 Vt swaps and 5 larger cells.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -repair_tns $place_repair_tns -max_passes $place_repair_passes
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/$design.odb
write_def $out/$design.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# The summary of slack, failing endpoints and cell counts is written by
# summary.tcl, which also serves saved databases of earlier runs.
set stage_loaded place
source flow/summary.tcl
