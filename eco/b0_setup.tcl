# ============================================================================
# b0_setup.tcl
# Setup recovery of routed B0 by Vt swap
# ============================================================================

# The transition buffers lengthen some setup paths. On the routed and
# extracted B0 their drivers get a faster Vt, which keeps footprint and
# pins, so no wire changes. Fill is placed again afterwards, because a gap
# takes the implant of the cells beside it.
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/timing.tcl
set out $build/eco

read_db $out/$design.odb
set block [ord::get_db_block]
load_corners
set_wire_models

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# eco/b0_extract.tcl has extracted the routed B0 in a session of its own.
# The SPEF comes ahead of the constraints, as in eco/b0_repair.tcl.
foreach corner {slow fast} {
    read_spef -corner $corner $out/routed.spef
}
set ::clock_tree_built 1
read_constraints eco/b0_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc report_figures {moment} {
    global out
    set line [format "%-6s %-10s" setup $moment]
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
        set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 0.0}]
        append line [format "  hold_%s %6.1f ps %5d" $corner $worst [llength $paths]]
    }
    set paths [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 0.0}]
    append line [format "  setup_slow %6.1f ps %5d" $worst [llength $paths]]
    append line [format "  transition_pins %6d" [sta::max_slew_violation_count]]
    puts "b0_setup: $line"
    set file [open $out/figures.txt a]
    puts $file $line
    close $file
}

report_figures routed

# ----------------------------------------------------------------------------
# Vt swap
# ----------------------------------------------------------------------------

# Flip-flops, clock gates and the clock tree keep their masters. Hold repair
# does not follow, so a swap that takes hold back shows in the figures.
remove_fillers
set_dont_use [get_lib_cells {*/*DFF* */SDF* */ICG*}]
set clock_cells {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
            lappend clock_cells [$iterm getInst]
        }
    }
}
set clock_cells [lsort -unique $clock_cells]
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}
est::set_parasitics_src detailed_routing
repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100 -max_passes 10
report_figures swapped
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream.py $out/$design.def $out/$design.gds $design \
    $platform/KLayout/asap7.lyt $tech_lef {*}$cell_lefs {*}$macro_lefs -- {*}$cell_gds \
    >@ stdout 2>@ stderr
