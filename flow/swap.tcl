# ============================================================================
# swap.tcl
# Setup and transition by Vt swap on the closed, routed database
# ============================================================================

# The closing stage repairs on extracted wires with the changed nets
# estimated, and then routes. Run 016's closing route lost 39 ps of setup
# (+10.0 -> -29.2 ps, 18 endpoints) and raised the data pins over 100 ps
# from 27 to 97, once every net was routed again from its guides. A cell of
# another Vt has the same footprint and pins in this library, so a swap
# changes no wire: this session swaps on the close stage's own extraction
# and needs no further routing. It writes the database that final.tcl reads.
#
# Two moves, in this order:
#   1. cells on paths under 10 ps of setup slack at SS go one Vt faster;
#      a swapped cell on a path that then fails hold at FF is put back
#   2. the driver of each data pin over the transition target goes one Vt
#      faster (R -> L -> SL), flip-flops, hold buffers and clock cells
#      excepted
# Hold at SS and FF is reported after each move, and once more on the
# extraction read again; hold failing, or any net that loses its wires,
# stops the stage.

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/timing.tcl
source flow/vt_swap.tcl
set out $build/final
file mkdir $out

# Settings of this session
set swap_setup_margin_ps 10
set swap_setup_passes    10
set swap_slew_target_ps  95

read_db $build/close/$design.odb
set block [ord::get_db_block]
load_corners
set_wire_models
foreach corner {slow fast} {
    read_spef -corner $corner $build/close/routed.spef
}
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
vt_sram_setup_uncertainty
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc report_figures {moment} {
    global out
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
    set line [format "swap   %-10s setup %7.1f ps  tns %9.1f ps  failing %5d" $moment $setup $tns $failing]
    set holds {}
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1]
        set hold [expr {[[lindex $paths 0] slack] * 1e12}]
        lappend holds $hold
        set holding [llength [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
        append line [format "  hold_%s %6.1f ps  failing %4d" $corner $hold $holding]
    }
    append line [format "  data_over_100 %4d  data_over_75 %5d" [llength [data_pins_over 100]] [llength [data_pins_over 75]]]
    puts "swap: $line"
    set file [open $out/swap_figures.txt a]
    puts $file $line
    close $file
    return $holds
}

proc check_moment {moment holds} {
    global wired_nets
    foreach hold $holds {
        if {$hold < 0} {
            error "swap: hold fails after $moment ([join $holds { / }] ps)"
        }
    }
    set now [vt_wired_nets]
    if {$now != $wired_nets} {
        error "swap: $wired_nets nets had wires before the swaps and $now after $moment"
    }
}

file delete $out/swap_figures.txt
report_figures routed

# Masters before the swaps, for the record, and the nets with wires
set wired_nets [vt_wired_nets]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# 1. Setup by Vt swap
# ----------------------------------------------------------------------------

vt_freeze_clock 1
set setup_swaps [vt_setup_swaps $swap_setup_margin_ps $swap_setup_passes]
report_figures setup_swap
set reverted [vt_revert_hold_breakers $start_master]
check_moment "the setup swap" [report_figures hold_back]

# ----------------------------------------------------------------------------
# 2. Transition by Vt swap of the driver
# ----------------------------------------------------------------------------

lassign [vt_swap_slow_drivers $swap_slew_target_ps] slew_swaps kept
check_moment "the transition swap" [report_figures slew_swap]
vt_freeze_clock 0

# The extraction is read again, so that the figures of record come from a
# fresh timing of the swapped netlist.
foreach corner {slow fast} {
    read_spef -corner $corner $build/close/routed.spef
}
check_moment "the swaps, on the extraction" [report_figures extracted]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set file [open $out/swaps.txt w]
puts $file "# instance  master before  master after (written by flow/swap.tcl)"
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_master $name]} {
        error "swap: instance $name was added"
    }
    set now [[$inst getMaster] getName]
    if {[dict get $start_master $name] ne $now} {
        puts $file "$name [dict get $start_master $name] $now"
        incr count
    }
}
close $file
set file [open $out/swap_kept.txt w]
puts $file "# data pins over $swap_slew_target_ps ps whose driver could not go faster: pin, driver, master (written by flow/swap.tcl)"
puts $file [join $kept \n]
close $file
puts "swap: $count instances of another Vt ($setup_swaps setup swaps, $reverted put back for hold, $slew_swaps for transition), record in $out/swaps.txt"

write_db $out/${design}_swapped.odb
