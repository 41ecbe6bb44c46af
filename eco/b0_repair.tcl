# ============================================================================
# b0_repair.tcl
# B0 transition and hold repair, one session
# ============================================================================

# STEP names the session: func_placed and func_routed repair the functional
# mode, shift the scan shift mode. Each runs in a session of its own, because
# the helper behind the port delays cannot replace them once set, and because
# a second incremental global route in one session stopped with EST-0104.
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/timing.tcl
set step $::env(STEP)
set out $build/eco
file mkdir $out

switch $step {
    func_placed {
        set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build/final/$design.odb"}]
        set constraints eco/b0_flow.sdc
        set result $out/${design}_func_placed.odb
        file delete $out/figures.txt
    }
    func_routed {
        set start $out/${design}_func_placed.odb
        set constraints eco/b0_flow.sdc
        set result $out/${design}_func_routed.odb
    }
    shift {
        set start $out/${design}_func_routed.odb
        set constraints eco/b0_shift.sdc
        set result $out/${design}_repaired.odb
    }
    default {
        error "b0_repair: unknown step $step"
    }
}

read_db $start
set block [ord::get_db_block]
load_corners
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
set_wire_models

# ----------------------------------------------------------------------------
# Frozen objects
# ----------------------------------------------------------------------------

# Flip-flops, clock gates and SRAMs cannot be marked dont_touch, because the
# repair then stops at the first buffer it places before one of their pins
# (RSZ-3006). The masters of flip-flops and clock gates are barred instead,
# so that none is resized, and all three are locked while new cells are
# legalized. The marks below are taken off again before the database is
# written.
set_dont_use [get_lib_cells {*/*DFF* */SDF* */ICG*}]

# Clock nets and the buffers that drive them
set frozen {}
set clock_net_names [lmap net [sta::find_all_clk_nets] { $net getName }]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_net_names [$net getName]
    }
}
set clock_nets 0
foreach name [lsort -unique $clock_net_names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend frozen $net
    incr clock_nets
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![string match "ICG*" [[$inst getMaster] getName]]} {
            lappend frozen $inst
        }
    }
}

# Port nets
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend frozen $net
    }
}

foreach object $frozen {
    $object setDoNotTouch 1
}
puts "b0_repair: [llength $frozen] cells and nets frozen, $clock_nets of them clock nets"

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
    dict set start_pins [$net getName] [llength [$net getITerms]]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Hold at both corners, setup at SS and the count of pins over their
# transition limit
proc report_figures {moment} {
    global step out
    set line [format "%-12s %-8s" $step $moment]
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1] 0]
        append line [format "  hold_%s %7.1f ps" $corner [expr {[$path slack] * 1e12}]]
    }
    set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
    append line [format "  setup_slow %7.1f ps" [expr {[$path slack] * 1e12}]]
    append line [format "  transition_misses %6d" [sta::max_slew_violation_count]]
    puts "b0_repair: $line"
    set file [open $out/figures.txt a]
    puts $file $line
    close $file
}

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------

# The routed A0 database keeps the guides of its global route, which give the
# parasitics here. A database without them is routed globally first.
remove_fillers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
    global_route -congestion_iterations 30 -allow_congestion
}
estimate_parasitics -global_routing
report_figures before

# ----------------------------------------------------------------------------
# Driver sizing for transition
# ----------------------------------------------------------------------------

# repair_design mended the transition misses of run 010's routed netlist
# with two buffers a net, 18,400 new and resized cells in all, far over the
# ECO's share. Each driver of a net over its limit is first given a
# faster Vt or a larger size of its own function, the first that clears every
# pin of the net at both corners. A Vt swap keeps the footprint and the pins,
# so its nets keep their wires. repair_design then takes what sizing leaves.
set vt_rank {R 0 L 1 SL 2}

proc transition_pins {{net ""}} {
    sta::redirect_string_begin
    if {$net eq ""} {
        report_check_types -max_slew -violators
    } else {
        report_check_types -max_slew -violators -net $net
    }
    set text [sta::redirect_string_end]
    return [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\))} $text]
}

proc driver_of {pin_name} {
    global block
    set split [string last / $pin_name]
    if {$split < 0} {
        return ""
    }
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        return ""
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            return [list [$candidate getInst] [[$iterm getNet] getName]]
        }
    }
    return ""
}

# Faster masters of the same function, same width first, by width and Vt
proc faster_masters {master} {
    global vt_rank dont_use_cells
    if {![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base size vt]} {
        return {}
    }
    set width [$master getWidth]
    set found {}
    set ranked {}
    foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_*] {
        set name [get_name $cell]
        if {![regexp "^${base}x(\[0-9p\]+f?)_ASAP7_75t_(R|L|SL)\$" $name -> other_size other_vt]} continue
        if {[lsearch -exact $found $name] >= 0} continue
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {$barred} continue
        set other [[ord::get_db] findMaster $name]
        if {$other eq "NULL"} continue
        set other_width [$other getWidth]
        set rank [dict get $vt_rank $other_vt]
        if {$other_width < $width || ($other_width == $width && $rank <= [dict get $vt_rank $vt])} continue
        lappend found $name
        lappend ranked [list $name $other_width $rank]
    }
    if {![llength $found]} {
        return {}
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $ranked]] { lindex $entry 0 }]
}

proc size_for_transition {} {
    global block
    set sized 0
    set left 0
    set seen {}
    foreach pin_name [transition_pins] {
        set driver [driver_of $pin_name]
        if {![llength $driver]} continue
        lassign $driver inst net_name
        set name [$inst getName]
        if {[dict exists $seen $name] || [$inst isDoNotTouch]} continue
        dict set seen $name 1
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {DFF|SDF|ICG|TIE} [$master getName]]} continue
        set cleared 0
        foreach candidate [faster_masters $master] {
            $inst swapMaster [[ord::get_db] findMaster $candidate]
            if {![llength [transition_pins $net_name]]} {
                set cleared 1
                break
            }
        }
        if {$cleared} {
            incr sized
        } else {
            $inst swapMaster $master
            incr left
        }
    }
    puts "b0_repair: $sized drivers sized for transition, $left left to repair_design"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every cell that the repair did not add or resize is locked, so that only
# new and resized cells are legalized, and no A0 cell moves to make room.
proc place_new_cells {} {
    global block start_placement
    set statuses {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_placement $name] || [lindex [dict get $start_placement $name] 0] ne [[$inst getMaster] getName]} {
            $inst setLocation {*}[$inst getLocation]
            continue
        }
        dict set statuses $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    check_placement -verbose
}

# Hold repair keeps setup, so no setup violation is traded for it, and the
# buffer bound stops a runaway repair near the ECO's share of instances.
set hold_lib_cells [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
proc repair_hold {} {
    global hold_lib_cells
    unset_dont_use $hold_lib_cells
    repair_timing -hold -max_buffer_percent 4
    set_dont_use $hold_lib_cells
}

# Transition comes ahead of hold, since sizes and buffers change the hold
# paths. Shift mode times the same nets at its own period, so only func
# repairs them.
#
# Sizing runs on the global routes. Buffering and hold repair run on
# placement parasitics: on global-route parasitics the transition repair of
# run 010's clock-tree database had mended none of its misses after 15
# minutes inside an incremental global route, and hold repair stopped with
# EST-0104 inside it and outside. Placement parasitics read fewer misses than
# the global routes, but aiming under the limit to make up for it buffered
# 7,700 nets of run 010's routed netlist that the routes did not need, and
# lost 45 ps of setup. The second func session and shift repair what the new
# global routes of the changed nets still show.
if {$step ne "shift"} {
    size_for_transition
    estimate_parasitics -global_routing
    report_figures sized
}
estimate_parasitics -placement
if {$step eq "func_placed"} {
    repair_design
}
repair_hold

# Only legalization runs inside the incremental global route, which routes
# the nets of the cells it places. Each new or resized cell is set
# in place once more first, so that its nets count as changed even where
# it needs no move.
global_route -start_incremental
place_new_cells
global_route -end_incremental -congestion_report_file $out/congestion_$step.rpt -allow_congestion
estimate_parasitics -global_routing
report_figures repaired

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# A net loses its wires when a pin joined or left it, or when a cell on it
# was added, moved or resized to another footprint. Its guides came from the
# incremental global routes, and the detailed router routes it again.
set changed_nets {}
proc same_footprint {before after} {
    regsub {_ASAP7_75t_(R|L|SL)$} [lindex $before 0] {} before_cell
    regsub {_ASAP7_75t_(R|L|SL)$} [lindex $after 0] {} after_cell
    return [expr {$before_cell eq $after_cell && [lrange $before 1 end] eq [lrange $after 1 end]}]
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_placement $name] && [same_footprint [dict get $start_placement $name] [placement $inst]]} continue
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
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] != [llength [$net getITerms]]} {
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
puts "b0_repair: [dict size $changed_nets] nets changed, $unrouted of them lost their wires"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

foreach object $frozen {
    $object setDoNotTouch 0
}
write_db $result
