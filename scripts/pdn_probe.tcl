# ============================================================================
# pdn_probe.tcl
# DRC of the power grid alone
# ============================================================================

# usage: FLOW_BUILD=DIR openroad -exit scripts/pdn_probe.tcl
# DIR/floorplan holds the floorplan database. flow/pdn.tcl builds the grid,
# with its checks, into DIR/pdn, and scripts/pdn_drc.py runs the kit's deck
# on its GDS there.

source flow/pdn.tcl
source flow/settings_backend.tcl

# ----------------------------------------------------------------------------
# Grid layout
# ----------------------------------------------------------------------------

# Cells that the floorplan has not placed would land at the origin of the
# DEF, so they are removed from this session's copy.
set removed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} continue
    odb::dbInst_destroy $inst
    incr removed
}
puts "pdn_probe: $removed unplaced cells removed, [llength [$block getInsts]] kept"
write_def $out/$design.grid.def

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream.py $out/$design.grid.def $out/$design.grid.gds $design \
    $platform/KLayout/asap7.lyt $tech_lef {*}$cell_lefs {*}$macro_lefs -- {*}$cell_gds \
    >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------------

set start [clock seconds]
exec $python scripts/pdn_drc.py $out/$design.grid.gds $platform/drc/asap7.lydrc $out \
    >@ stdout 2>@ stderr
puts "pdn_probe: deck runs took [expr {[clock seconds] - $start}] s"
