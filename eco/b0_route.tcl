# ============================================================================
# b0_route.tcl
# Detailed routing, fill, views and GDS of B0
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
set out $build/eco

read_db $out/${design}_repaired.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Only the nets that the repair left without wires are routed anew, and the
# router keeps the A0 wires of the others unless it finds a violation there.
# On a routed database it can stop with DRT-1231 at a pin of a net that the
# repair did not touch: in run 016 always a scan pin (SE or SI) of an
# unchanged flip-flop, once with no new cell within 3 um of it (DR34). Taking the wires
# off that net alone and starting again met a new such pin each time in run
# 016's closing stage (three attempts, 25 to 40 minutes each). After the
# first stop every signal net therefore loses its wires and the block is
# routed from the guides that match them, as flow/close.tcl does;
# ECO_FROM_GUIDES=1 starts there. The setup and transition lost with the A0
# wires are taken back by Vt swaps in eco/b0_setup.tcl.
set block [ord::get_db_block]
proc remove_signal_wires {} {
    global block
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    puts "b0_route: $count signal nets lose their wires and are routed from their guides"
}
if {[info exists ::env(ECO_FROM_GUIDES)] && $::env(ECO_FROM_GUIDES)} {
    remove_signal_wires
}
for {set attempt 1} {1} {incr attempt} {
    set command [list detailed_route \
        -output_drc $out/drc.rpt \
        -output_maze $out/maze.log \
        -droute_end_iter $route_end_iteration \
        -drc_report_iter_step 5 \
        -verbose 1]
    set failed [catch {tee -file $out/route_$attempt.log $command} message]
    if {!$failed} break
    set file [open $out/route_$attempt.log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$attempt >= 2 || ![llength $pins]} {
        error "b0_route: detailed_route stopped: $message"
    }
    puts "b0_route: detailed route stopped on [lindex $pins 1]"
    remove_signal_wires
}
if {[file size $out/drc.rpt] > 0} {
    error "b0_route: detailed_route left violations, see $out/drc.rpt"
}
check_antennas -report_file $out/antenna.rpt
if {[file size $out/antenna.rpt] > 0} {
    error "b0_route: antenna violations, see $out/antenna.rpt"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream.py $out/$design.def $out/$design.gds $design \
    $platform/KLayout/asap7.lyt $tech_lef {*}$cell_lefs {*}$macro_lefs -- {*}$cell_gds \
    >@ stdout 2>@ stderr
