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

# Only the nets that the repair left without wires are routed anew. The
# router keeps the A0 wires of the others unless a violation is found there.
detailed_route \
    -output_drc $out/drc.rpt \
    -output_maze $out/maze.log \
    -droute_end_iter $route_end_iteration \
    -drc_report_iter_step 5 \
    -verbose 1
check_antennas -report_file $out/antenna.rpt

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
