# ============================================================================
# final.tcl
# Fill, final database, netlist and GDS
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
set out $build/final
file mkdir $out

# flow/swap.tcl has given setup and transition paths faster Vt on the close
# stage's database, and flow/slew.tcl has mended the last data pins over the
# transition limit and routed them, in the sessions before this one.
read_db $out/${design}_slew.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# buffer_ports gives a port a new net and leaves the old name on the net
# behind its buffer. Where synthesis drove several equal outputs from one net
# (px_tkeep[8] to [11]), that net keeps a port bit's name, and a Verilog
# netlist then reads it as the port itself: sign-off found a loop and two
# drivers on px_tkeep[8] in run 012. Such nets are renamed.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq $net} continue
    $net rename "${name}_core"
    incr renamed
}
puts "final: $renamed nets renamed off port names"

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
