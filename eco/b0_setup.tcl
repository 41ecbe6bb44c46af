# ============================================================================
# b0_setup.tcl
# Setup and transition recovery of routed B0 by Vt swap
# ============================================================================

# The transition buffers lengthen some setup paths, and a route from the
# guides (eco/b0_route.tcl) changes every wire. On the routed and extracted
# B0, setup paths get a faster Vt, and so does the driver of each data pin
# over the B0 transition limit: footprint and pins stay, so no wire changes
# (flow/vt_swap.tcl). Fill is placed again afterwards, because a gap takes
# the implant of the cells beside it.
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/timing.tcl
source flow/vt_swap.tcl
set out $build/eco

# Transition target of the driver swaps, under the B0 limit of 75 ps
set b0_slew_target_ps 72
set vt_design_slew_ps 75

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
vt_sram_setup_uncertainty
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
set wired_nets [vt_wired_nets]
vt_freeze_clock 1
set setup_swaps [vt_setup_swaps 10 10]
puts "b0_setup: $setup_swaps cells one Vt faster for setup"
report_figures swapped
lassign [vt_swap_slow_drivers $b0_slew_target_ps] slew_swaps kept
puts "b0_setup: $slew_swaps drivers one Vt faster for transition"
report_figures slew_swap
vt_freeze_clock 0
foreach corner {slow fast} {
    read_spef -corner $corner $out/routed.spef
}
report_figures extracted
if {[vt_wired_nets] != $wired_nets} {
    error "b0_setup: $wired_nets nets had wires before the swaps and [vt_wired_nets] after"
}
set file [open $out/swap_kept.txt w]
puts $file "# data pins over $b0_slew_target_ps ps whose driver could not go faster: pin, driver, master (written by eco/b0_setup.tcl)"
puts $file [join $kept \n]
close $file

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
