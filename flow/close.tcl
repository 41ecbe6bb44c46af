# ============================================================================
# close.tcl
# Closing ECO on the routed database, at extracted parasitics
# ============================================================================

# The repairs of the clock tree and route stages see estimated wires. After
# detailed routing, run 012 read -45.6 ps of setup at SS and -25 ps of hold
# at every corner once extracted, where the global routes had read -55.3 and
# -17.5 ps. This stage repairs the routed block on its extracted wires in
# sessions named by STEP:
#
#   extract_shift  SPEF of the routed database
#   shift          hold at SS and FF in shift mode (constraints/shift.sdc)
#   extract_func   SPEF of the shift session's database
#   func           transition, setup at SS, hold at SS and FF (constraints/flow.sdc)
#   route          detailed routing of the nets that lost their wires
#
# Each mode needs a session of its own, because the port delays that follow
# the clock arrival cannot be replaced once set. Only the route session takes
# the router's 30 GB.

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/timing.tcl
set step $::env(STEP)
set out $build/close
file mkdir $out

# Settings of this stage alone
set close_hold_margin_ps  5
set close_setup_passes    10
set close_buffer_percent  2
set close_data_slew_ps    75
set close_route_attempts  2
set close_setup_margin_ps 10
set close_far_buffer      BUFx4f_ASAP7_75t_R
set close_far_reach_um    20

switch $step {
    extract_shift {
        set start       $build/route/$design.odb
    }
    extract_func {
        set start       $out/${design}_shift.odb
    }
    shift {
        set start       $build/route/$design.odb
        set constraints constraints/shift.sdc
        set result      $out/${design}_shift.odb
        file delete $out/figures.txt
    }
    func {
        set start       $out/${design}_shift.odb
        set constraints constraints/flow.sdc
        set result      $out/${design}_repaired.odb
    }
    route {
        set start       $out/${design}_repaired.odb
        set constraints constraints/flow.sdc
        set result      $out/$design.odb
    }
    default {
        error "close: unknown step $step"
    }
}

read_db $start
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# OpenRCX rewrites the wires of every net it extracts, in the database in
# memory, and the router takes none of those nets as routed. Each repair
# session's start database is therefore extracted in a session of its own,
# which writes the SPEF and saves no database. The platform's rules have one
# corner, which both timing corners read. A net whose wires an earlier
# session took off has no parasitics until it is routed.
if {[string match extract_* $step]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $out/[string range $step 8 end].spef
    write_spef $spef.part
    file rename -force $spef.part $spef
    exit
}

# The route session loads timing only after the router, to keep its memory.
# The SPEF is read ahead of the constraints, whose port delays count from
# the register nearest the mean clock arrival. Chosen without wires, that
# register clocked 96 ps after the mean on run 016's global routes, and its
# port paths read -111.6 ps.
proc load_timing {constraints spef} {
    load_corners
    set_wire_models
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_constraints $constraints
    set_propagated_clock [all_clocks]
}
if {$step ne "route"} {
    load_timing $constraints $out/$step.spef
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Pins over the design's transition limit and over the tighter limit of B0,
# counted apart on clock nets and data nets
proc transition_misses {limit_ps} {
    global block
    set_max_transition $limit_ps [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition 100 [current_design]
    set clock_nets {}
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    set data 0
    set clock 0
    foreach pin_name [lsort -unique [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\))} $text]] {
        set split [string last / $pin_name]
        set net NULL
        if {$split > 0} {
            set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
        }
        if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
            incr clock
        } else {
            incr data
        }
    }
    return [list $data $clock]
}

proc hold_buffers {} {
    global block
    set count 0
    set area 0
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set cell_area [expr {[$master getWidth] * [$master getHeight]}]
        set total [expr {$total + $cell_area}]
        if {[string match hold* [$inst getName]]} {
            incr count
            set area [expr {$area + $cell_area}]
        }
    }
    return [list $count [expr {100.0 * $area / $total}]]
}

proc report_figures {moment} {
    global out step
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
    set line [format "%-6s %-9s setup %7.1f ps  tns %9.1f ps  failing %5d" $step $moment $setup $tns $failing]
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $paths]} {
            set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1]
        }
        set hold [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]
        set holding [llength [lsearch -all -inline -not [lmap path $paths { expr {[$path slack] < 0} }] 0]]
        append line [format "  hold_%s %6.1f ps  failing %4d" $corner [expr {$hold * 1e12}] $holding]
    }
    lassign [transition_misses 100] data_100 clock_100
    lassign [transition_misses $::close_data_slew_ps] data_75 clock_75
    append line [format "  slew_over_100 data %4d clock %3d  slew_over_75 data %5d clock %4d" $data_100 $clock_100 $data_75 $clock_75]
    append line [format "  hold_buffers %5d  %.2f%% of area" {*}[hold_buffers]]
    puts "close: $line"
    set file [open $out/figures.txt a]
    puts $file $line
    close $file
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# On a routed block the router can stop with DRT-1231 on pins of nets that
# the repair never touched, one pin at a time and up to 40 minutes in (run
# 016: three attempts, three pins). After the first such stop every signal
# net loses its wires and the block is routed again from the guides that
# match them, where the router meets no old wire. CLOSE_FROM_GUIDES=1 starts
# there.
proc remove_signal_wires {} {
    global block
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    puts "close: $count signal nets lose their wires and are routed from their guides"
}
if {$step eq "route"} {
    if {[info exists ::env(CLOSE_FROM_GUIDES)] && $::env(CLOSE_FROM_GUIDES)} {
        remove_signal_wires
    }
    for {set attempt 1} {1} {incr attempt} {
        set log $out/route_$attempt.log
        set command [list detailed_route \
            -output_drc $out/drc.rpt \
            -output_maze $out/maze.log \
            -droute_end_iter $route_end_iteration \
            -drc_report_iter_step 5 \
            -verbose 1]
        set failed [catch {tee -file $log $command} message]
        if {!$failed} break
        set handle [open $log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) } [read $handle]]
        close $handle
        if {$attempt >= $close_route_attempts || ![llength $pins]} {
            error "close: detailed route stopped: $message"
        }
        puts "close: detailed route stopped on [lindex $pins 1]"
        remove_signal_wires
    }
    set antenna_nets [check_antennas -report_file $out/antenna.rpt]
    write_db $result

    # The database is saved ahead of extraction, which rewrites its wires.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/routed.spef
    load_timing $constraints $out/routed.spef
    report_figures routed

    set stage_loaded close
    source flow/summary.tcl
    source flow/macro_hold.tcl

    # A violation or antenna left by the router stops the stage.
    set drc_lines 0
    if {[file exists $out/drc.rpt]} {
        set handle [open $out/drc.rpt]
        set drc_lines [llength [split [string trim [read $handle]] \n]]
        close $handle
    }
    if {$drc_lines > 0 || $antenna_nets > 0} {
        error "close: routing left violations ($out/drc.rpt) or $antenna_nets antenna nets"
    }
    exit
}

# Fill from an earlier stage would block the new cells.
if {$step eq "shift"} {
    remove_fillers
}

report_figures extracted

# Nets that the repair changes, and those that an earlier session left
# without wires, are estimated from placement. Every other net keeps its
# extracted parasitics. With the parasitics of detailed routing, setup repair
# stopped with a segmentation fault at its first move on the nets without
# wires.
est::set_parasitics_src placement

# ----------------------------------------------------------------------------
# Starting state
# ----------------------------------------------------------------------------

proc placement {inst} {
    lassign [$inst getLocation] x y
    return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
foreach inst [$block getInsts] {
    dict set start_placement [$inst getName] [placement $inst]
}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Flip-flops, clock gates and clock buffers keep their masters, and clock
# nets their pins: the tree and its balance stay as routed. Clock gates are
# barred by master only, since a repair stops at the first buffer it places
# before a pin of a dont_touch cell (RSZ-3006).
set_dont_use [get_lib_cells {*/*DFF* */SDF* */ICG*}]
proc freeze {value} {
    global block frozen_nets frozen_insts
    foreach name $frozen_nets {
        [$block findNet $name] setDoNotTouch $value
    }
    foreach name $frozen_insts {
        [$block findInst $name] setDoNotTouch $value
    }
}
set frozen_nets {}
set frozen_insts {}
foreach net [sta::find_all_clk_nets] {
    if {[$net isSpecial]} continue
    lappend frozen_nets [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend frozen_insts [$inst getName]
        }
    }
}
set frozen_nets [lsort -unique $frozen_nets]
set frozen_insts [lsort -unique $frozen_insts]
freeze 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Drivers of data pins over the transition limit, by master
proc transition_pins {{net_name ""}} {
    sta::redirect_string_begin
    if {$net_name eq ""} {
        report_check_types -max_slew -violators
    } else {
        report_check_types -max_slew -violators -net $net_name
    }
    set text [sta::redirect_string_end]
    return [lsort -unique [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\))} $text]]
}

# Masters of the same function that are faster: the same width in a faster
# Vt first, then wider ones, narrowest first.
proc faster_masters {master} {
    global barred_vts dont_use_cells
    set vt_rank {R 0 L 1 SL 2}
    if {![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base size vt]} {
        return {}
    }
    set ranked {}
    foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_*] {
        set name [get_name $cell]
        if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_(R|L|SL)\$" $name -> other_vt]} continue
        if {$other_vt in $barred_vts} continue
        if {[llength [lmap pattern $dont_use_cells { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        set other [[ord::get_db] findMaster $name]
        if {$other eq "NULL"} continue
        set width [$other getWidth]
        set rank [dict get $vt_rank $other_vt]
        if {$width < [$master getWidth] || ($width == [$master getWidth] && $rank <= [dict get $vt_rank $vt])} continue
        dict set ranked $name [list $width $rank]
    }
    set order [lsort -integer -index 1 [lsort -integer -index 2 [lmap {name key} $ranked { list $name {*}$key }]]]
    return [lmap entry $order { lindex $entry 0 }]
}

# Each driver of a data net over the limit takes the first faster master
# that clears every pin of the net, or keeps its own.
proc size_for_transition {} {
    global block
    set sized 0
    set left 0
    set seen {}
    foreach pin_name [transition_pins] {
        set split [string last / $pin_name]
        if {$split < 0} continue
        set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net isDoNotTouch] || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL" || [$driver isDoNotTouch]} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {DFF|SDF|ICG|TIE} [$master getName]]} continue
        set cleared 0
        foreach candidate [faster_masters $master] {
            $driver swapMaster [[ord::get_db] findMaster $candidate]
            if {![llength [transition_pins [$net getName]]]} {
                set cleared 1
                break
            }
        }
        if {$cleared} {
            incr sized
        } else {
            $driver swapMaster $master
            incr left
        }
    }
    puts "close: $sized drivers sized for transition, $left nets left over the limit"
}

# A flip-flop keeps its master and a port has none, so a data net that such
# a driver takes over the limit gets a buffer for its far loads instead, half
# way to them, or beside the port for all of them. After run 015's closing
# stage these held 72 of the 78 pins over 100 ps at SS (flip-flop outputs,
# scan inputs and AXI data inputs, up to 115 ps), and 14 such buffers
# cleared them on placement estimates.
proc buffer_far_loads {} {
    global block close_far_buffer close_far_reach_um
    set reach [expr {$close_far_reach_um * 1000}]
    set buffered 0
    set seen {}
    foreach pin_name [transition_pins] {
        set split [string last / $pin_name]
        if {$split < 0} continue
        set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net isDoNotTouch] || [$net isSpecial] || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1

        set driver NULL
        set loads {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            } elseif {[$candidate isInputSignal]} {
                lappend loads $candidate
            }
        }
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports] != 1 || [[lindex $ports 0] getIoType] ne "INPUT"} continue
            set box [[lindex [[lindex $ports 0] getBPins] 0] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
            set far $loads
        } else {
            if {![regexp {DFF|SDF} [[[$driver getInst] getMaster] getName]]} continue
            lassign [$driver getAvgXY] ok driver_x driver_y
            set far {}
            set far_x 0
            set far_y 0
            foreach load $loads {
                lassign [$load getAvgXY] ok load_x load_y
                if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= $reach} continue
                lappend far $load
                incr far_x $load_x
                incr far_y $load_y
            }
            if {![llength $far]} continue
            set x [expr {($driver_x + $far_x / [llength $far]) / 2}]
            set y [expr {($driver_y + $far_y / [llength $far]) / 2}]
        }
        if {![llength $far]} continue
        insert_buffer -buffer_cell $close_far_buffer -net [$net getName] \
            -load_pins [lmap load $far { $load getName }] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name far_buffer_$buffered -net_name far_buffer_${buffered}_net
        incr buffered
    }
    puts "close: $buffered data nets of flip-flops and ports given a buffer for their far loads"
}

# Every repair runs on the extracted parasitics. In func, drivers of data
# nets over the design's transition limit of 100 ps are first given a faster
# master of their function. repair_design buffers, and stopped on a tree that
# it could not build from the global routes (RSZ-0074), as setup repair did
# whenever it buffered. Setup repair therefore resizes and swaps Vt only.
# Hold comes last and may not take setup back. Shift repairs hold only, ahead
# of func, so that the setup repair of func sees every hold buffer.
set hold_lib_cells [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
if {$step eq "func"} {
    size_for_transition
    buffer_far_loads
    repair_timing -setup -setup_margin $close_setup_margin_ps -repair_tns 100 -max_passes $close_setup_passes -sequence "vt_swap,sizeup,swap"
}
unset_dont_use $hold_lib_cells
repair_timing -hold -hold_margin $close_hold_margin_ps -max_buffer_percent $close_buffer_percent
set_dont_use $hold_lib_cells

# Only new and resized cells are legalized, inside an incremental global
# route that gives their nets new guides, and every other cell is locked
# around detailed placement. Each new or resized cell is set in place once
# more, so that its nets count as changed even where it needs no move. There
# is no full global route: the other nets keep the guides that match their
# wires. A full global route gave every net new guides, and the detailed
# router then read 3.5 million violations at 40% of its first pass.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set statuses {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_placement $name] || [lindex [dict get $start_placement $name] 0] ne [[$inst getMaster] getName]} {
        $inst setLocation {*}[$inst getLocation]
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status ne "PLACED"} continue
    dict set statuses $name $status
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_$step.rpt -allow_congestion
report_figures repaired

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# A net loses its wires when a pin joined or left it, or when a cell on it
# was added, moved or given another footprint. A Vt swap keeps footprint and
# pins, so its nets keep their wires.
proc same_footprint {before after} {
    regsub {_ASAP7_75t_(R|L|SL)$} [lindex $before 0] {} before_cell
    regsub {_ASAP7_75t_(R|L|SL)$} [lindex $after 0] {} after_cell
    return [expr {$before_cell eq $after_cell && [lrange $before 1 end] eq [lrange $after 1 end]}]
}
set changed_nets {}
set changed_cells 0
set swapped_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_placement $name]} {
        if {[dict get $start_placement $name] eq [placement $inst]} continue
        if {[same_footprint [dict get $start_placement $name] [placement $inst]]} {
            incr swapped_cells
            continue
        }
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        dict set changed_nets $name 1
    }
}
set unrouted 0
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
# The incremental route leaves some new nets without guides (48 two-pin
# nets behind hold buffers in run 015's func session), and the detailed
# router routes no net without guides. Each such net gets one box over its
# pins, one global-route cell wider all round, on M1 to M3.
proc guide_unguided_nets {} {
    global block
    set cell 570
    set guided 0
    set tech [[ord::get_db] getTech]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
        set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
        if {[llength $boxes] < 2} continue
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
        set x0 [expr {($x0 / $cell - 1) * $cell}]
        set y0 [expr {($y0 / $cell - 1) * $cell}]
        set x1 [expr {($x1 / $cell + 2) * $cell}]
        set y1 [expr {($y1 / $cell + 2) * $cell}]
        set box [odb::new_Rect $x0 $y0 $x1 $y1]
        foreach {layer via_layer} {M1 M2 M2 M3 M3 M3} {
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
            if {$layer eq "M1"} {
                $guide setIsConnectedToTerm 1
            }
        }
        incr guided
    }
    return $guided
}
set guided [guide_unguided_nets]

set line [format "%-6s %d cells added, moved or resized, %d Vt swaps, %d nets changed, %d of them lost their wires, %d given guides" \
    $step $changed_cells $swapped_cells [dict size $changed_nets] $unrouted $guided]
puts "close: $line"
set file [open $out/figures.txt a]
puts $file $line
close $file

# The route session may be waiting for this database, so it appears whole.
freeze 0
write_db $result.part
file rename -force $result.part $result
