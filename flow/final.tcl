# ============================================================================
# final.tcl
# Fill, final database, netlist and GDS
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
set out $build/final
file mkdir $out

read_db $build/route/$design.odb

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
