# ============================================================================
# slew.tcl
# Last data pins over the transition limit, on the swapped database
# ============================================================================

# After the Vt swaps of flow/swap.tcl, run 016 (final stage of 6ffdd73) left
# 36 data pins over the design's 100 ps at SS, the same 36 at sign-off:
# nets of LVT scan flip-flops, which the swap session leaves alone, up to
# 109 ps, and long nets of SLVT drivers, up to 151 ps, which no Vt can
# speed further. This stage mends them in sessions named by STEP:
#
#   repair   1. the flip-flop that drives a data pin over 95 ps goes one Vt
#               faster (same footprint and pins, so no wire changes); a
#               flip-flop on a path that then fails hold at FF is put back
#            2. each net still over 97 ps gets a buffer for the loads beyond
#               slew_reach_um of its driver, half way to them (beside the
#               port for an input port); only the new cells are legalized,
#               with a site of padding each side, and only the changed nets
#               lose their wires
#   route    detailed routing of those nets, extraction of the routed
#            database and its figures: setup, hold at SS and FF, data pins
#            over the limit. Hold failing stops the stage.
#
# final.tcl then reads the routed database. The target has a margin below
# the limit, since the new nets are timed on placement estimates until the
# route session extracts them.

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/timing.tcl
source flow/vt_swap.tcl
set step $::env(STEP)
set out $build/final
file mkdir $out

# Settings of this stage
set slew_swap_target_ps   95
set slew_target_ps        97
set slew_buffer           BUFx6f_ASAP7_75t_SL
set slew_reach_um      15
set slew_route_attempts 3

switch $step {
    repair {
        set start  $out/${design}_swapped.odb
        set result $out/${design}_slew_placed.odb
    }
    route {
        set start  $out/${design}_slew_placed.odb
        set result $out/${design}_slew.odb
    }
    default {
        error "slew: unknown step $step"
    }
}
read_db $start
set block [ord::get_db_block]

proc load_timing {spef} {
    load_corners
    set_wire_models
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_constraints constraints/flow.sdc
    vt_sram_setup_uncertainty
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc report_figures {moment} {
    global out
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
    set line [format "slew   %-10s setup %7.1f ps  failing %5d" $moment $setup $failing]
    set holds {}
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1]
        set hold [expr {[[lindex $paths 0] slack] * 1e12}]
        lappend holds $hold
        set holding [llength [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
        append line [format "  hold_%s %6.1f ps  failing %4d" $corner $hold $holding]
    }
    append line [format "  data_over_100 %4d  data_over_%d %4d  data_over_%d %4d" [llength [data_pins_over 100]] \
        $::slew_target_ps [llength [data_pins_over $::slew_target_ps]] \
        $::slew_swap_target_ps [llength [data_pins_over $::slew_swap_target_ps]]]
    puts "slew: $line"
    set file [open $out/slew_figures.txt a]
    puts $file $line
    close $file
    return $holds
}

proc pin_iterm {pin_name} {
    global block
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "slew: instance of pin $pin_name not found"
    }
    return [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
}

# ----------------------------------------------------------------------------
# Route session
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 at a pin whose access a new neighbour
# took (flow/close.tcl). The new cells stand a site apart from their
# neighbours for that reason; should it still happen, the net of that pin
# loses its wires and the route starts again, up to slew_route_attempts.
if {$step eq "route"} {
    for {set attempt 1} {1} {incr attempt} {
        set log $out/slew_route_$attempt.log
        set command [list detailed_route \
            -output_drc $out/slew_drc.rpt \
            -output_maze $out/slew_maze.log \
            -droute_end_iter $route_end_iteration \
            -drc_report_iter_step 5 \
            -verbose 1]
        set failed [catch {tee -file $log $command} message]
        if {!$failed} break
        set handle [open $log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
        close $handle
        if {$attempt >= $slew_route_attempts || ![llength $pins]} {
            error "slew: detailed route stopped: $message"
        }
        set net [[pin_iterm [lindex $pins 1]] getNet]
        puts "slew: detailed route stopped on [lindex $pins 1]; [$net getName] loses its wires"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set antenna_nets [check_antennas -report_file $out/slew_antenna.rpt]
    set drc_lines 0
    if {[file exists $out/slew_drc.rpt]} {
        set handle [open $out/slew_drc.rpt]
        set drc_lines [llength [split [string trim [read $handle]] \n]]
        close $handle
    }
    if {$drc_lines > 0 || $antenna_nets > 0} {
        error "slew: routing left violations ($out/slew_drc.rpt) or $antenna_nets antenna nets"
    }
    write_db $result.part
    file rename -force $result.part $result

    # The database is saved ahead of extraction, which rewrites its wires.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/slew_routed.spef
    load_timing $out/slew_routed.spef
    foreach hold [report_figures routed] {
        if {$hold < 0} {
            error "slew: hold fails on the routed database"
        }
    }
    set file [open $out/slew_kept.txt w]
    puts $file "# data pins over 100 ps on the routed database: pin, driver (written by flow/slew.tcl)"
    foreach entry [data_pins_over 100] {
        lassign $entry pin driver
        puts $file "$pin [expr {$driver eq "NULL" ? "port" : [$driver getName]}]"
    }
    close $file
    exit
}

# ----------------------------------------------------------------------------
# Repair session
# ----------------------------------------------------------------------------

load_timing $build/close/routed.spef
file delete $out/slew_figures.txt
report_figures swapped

# Nets that the buffers change are estimated from placement; every other
# net keeps its extracted parasitics (as in flow/close.tcl).
est::set_parasitics_src placement

foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set start_place [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
set wired_nets [vt_wired_nets]

# 1. Flip-flops one Vt faster. The swap session leaves flip-flops alone
# because the clock tree was balanced on their clock pins; a Vt twin of a
# scan flip-flop has the clock pin of the same size, and this stage swaps
# only the few that drive a pin over the target.
set flop_swaps 0
foreach entry [data_pins_over $slew_swap_target_ps] {
    lassign $entry pin_name driver
    if {$driver eq "NULL" || [$driver isDoNotTouch]} continue
    if {![regexp {DFF|SDF} [[$driver getMaster] getName]]} continue
    set faster [faster_master [$driver getMaster]]
    if {$faster eq "NULL"} continue
    replace_cell [$driver getName] [$faster getName]
    incr flop_swaps
}
set start_master {}
dict for {name place} $start_place {
    dict set start_master $name [lindex $place 0]
}
set reverted [vt_revert_hold_breakers $start_master]
report_figures flop_swap
if {[vt_wired_nets] != $wired_nets} {
    error "slew: a Vt swap took wires off a net"
}

# 2. A buffer for the far loads of each net still over the target, half way
# from the driver to them; a net of an input port gets it beside the port.
# Clock nets are left out, as are nets whose loads all lie within reach.
# The incremental global route is opened ahead of the buffers, so that their
# new nets are routed by it; the flip-flop swaps above came before it, since
# inside it the resizer's swaps took the wires off the swapped cells' nets
# (DR32).
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set clock_nets [vt_clock_nets]
set buffered 0
set nets {}
foreach entry [data_pins_over $slew_target_ps] {
    set net [[pin_iterm [lindex $entry 0]] getNet]
    if {[dict exists $clock_nets [$net getName]] || [$net isSpecial]} continue
    dict set nets [$net getName] $net
}
# The nets are gathered before the first buffer, which moves loads to a net
# of its own.
dict for {net_name net} $nets {
    set source NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$source eq "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] != 1} continue
        set box [[lindex [[lindex $ports 0] getBPins] 0] getBBox]
        set source_x [$box xCenter]
        set source_y [$box yCenter]
    } else {
        lassign [$source getAvgXY] ok source_x source_y
    }
    set reach [expr {$slew_reach_um * 1000}]
    set far {}
    set far_x 0
    set far_y 0
    foreach load $loads {
        lassign [$load getAvgXY] ok load_x load_y
        if {abs($load_x - $source_x) + abs($load_y - $source_y) <= $reach} continue
        lappend far $load
        incr far_x $load_x
        incr far_y $load_y
    }
    if {![llength $far]} {
        puts "slew: every load of $net_name lies within $slew_reach_um um, no buffer"
        continue
    }
    set x [expr {($source_x + $far_x / [llength $far]) / 2000.0}]
    set y [expr {($source_y + $far_y / [llength $far]) / 2000.0}]
    insert_buffer -buffer_cell $slew_buffer -net [$net getName] \
        -load_pins [lmap load $far { $load getName }] \
        -location [list $x $y] \
        -buffer_name slew_buffer_$buffered -net_name slew_buffer_${buffered}_net
    puts "slew: $net_name ([llength $loads] loads): buffer for [llength $far] of them at ($x, $y) um"
    incr buffered
}
report_figures buffered

# Only new cells are legalized, with a site of padding each side; every
# other cell is locked around detailed placement.
set statuses {}
set new_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} {
        lappend new_insts $inst
        $inst setLocation {*}[$inst getLocation]
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status ne "PLACED"} continue
    dict set statuses $name $status
    $inst setPlacementStatus LOCKED
}
if {[llength $new_insts]} {
    set_placement_padding -instances [get_cells slew_buffer_*] -left 1 -right 1
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/slew_congestion.rpt -allow_congestion

# A net loses its wires when a pin joined or left it, or a cell on it was
# added or moved; a Vt swap keeps both.
set changed_nets {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $start_place $name]} {
        lassign [dict get $start_place $name] master x0 y0 orient
        if {$x == $x0 && $y == $y0 && [$inst getOrient] eq $orient} continue
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] 1
        }
    }
}
if {$moved} {
    error "slew: $moved locked cells moved in legalization"
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        dict set changed_nets $name 1
    }
}
# A changed net that the incremental route left without guides gets one box
# over its pins, a global-route cell wider all round, on M1 to M3, as in
# flow/close.tcl, since the detailed router routes no net without guides.
proc guide_net {net} {
    set cell 570
    set tech [[ord::get_db] getTech]
    set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set box [odb::new_Rect [expr {($x0 / $cell - 1) * $cell}] [expr {($y0 / $cell - 1) * $cell}] \
        [expr {($x1 / $cell + 2) * $cell}] [expr {($y1 / $cell + 2) * $cell}]]
    foreach {layer via_layer} {M1 M2 M2 M3 M3 M3} {
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
        if {$layer eq "M1"} {
            $guide setIsConnectedToTerm 1
        }
    }
}
set unrouted 0
set guided 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        if {[llength [$net getBTerms]]} {
            error "slew: port net $name has no guides after the incremental global route"
        }
        guide_net $net
        incr guided
    }
}

# Every net that now lacks wires, changed or not, is routed by the next
# session; the count shows whether the incremental route took wires off
# nets that this session did not change.
set wireless 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr wireless
}
set line [format "slew   %d flip-flops one Vt faster (%d put back for hold), %d buffers, %d nets changed, %d lost their wires here, %d given guides, %d nets to route" \
    $flop_swaps $reverted $buffered [dict size $changed_nets] $unrouted $guided $wireless]
puts "slew: $line"
set file [open $out/slew_figures.txt a]
puts $file $line
close $file

# Record of the instances changed here
set file [open $out/slew_changes.txt w]
puts $file "# instance  master before  master after  x y in um (written by flow/slew.tcl)"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {![dict exists $start_place $name]} {
        puts $file [format "%s - %s %.3f %.3f" $name $now [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    } elseif {[lindex [dict get $start_place $name] 0] ne $now} {
        puts $file [format "%s %s %s %.3f %.3f" $name [lindex [dict get $start_place $name] 0] $now [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}
close $file

write_db $result.part
file rename -force $result.part $result
