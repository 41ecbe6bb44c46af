# ============================================================================
# b0_repair.tcl
# B0 hold and transition repair, one mode
# ============================================================================

# STEP names the mode. shift runs first on the A0 database and only repairs
# hold. func then repairs transition and hold, legalizes the new and resized
# cells of both sessions and takes the wires off every changed net. Each mode
# has a session of its own, because the port delays that count from the mean
# clock arrival cannot be replaced within one session.
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/timing.tcl
set step $::env(STEP)
set out $build/eco
file mkdir $out

set a0 [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build/final/$design.odb"}]
switch $step {
    shift {
        set start       $a0
        set constraints eco/b0_shift.sdc
        set result      $out/${design}_shift.odb
        file delete $out/figures.txt
    }
    func {
        set start       $out/${design}_shift.odb
        set constraints eco/b0_flow.sdc
        set result      $out/${design}_repaired.odb
    }
    default {
        error "b0_repair: unknown step $step"
    }
}

read_db $start
set block [ord::get_db_block]
load_corners
set_wire_models

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# eco/b0_extract.tcl has extracted the start database in a session of its
# own. Nets that an earlier session changed have no wires yet and read their
# pins only. The SPEF is read ahead of the constraints, so that the port
# delays count from the register that sign-off finds nearest the mean clock
# arrival.
foreach corner {slow fast} {
    read_spef -corner $corner $out/$step.spef
}
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc report_figures {moment} {
    global step out
    set line [format "%-6s %-10s" $step $moment]
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
        set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 0.0}]
        append line [format "  hold_%s %6.1f ps %5d" $corner $worst [llength $paths]]
    }
    set paths [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 0.0}]
    append line [format "  setup_slow %6.1f ps %5d" $worst [llength $paths]]
    append line [format "  transition_pins %6d" [sta::max_slew_violation_count]]
    puts "b0_repair: $line"
    set file [open $out/figures.txt a]
    puts $file $line
    close $file
}

report_figures extracted

# ----------------------------------------------------------------------------
# Frozen objects
# ----------------------------------------------------------------------------

# Flip-flops, clock gates and SRAMs cannot be marked dont_touch, because the
# repair then stops at the first buffer it places before one of their pins
# (RSZ-3006). The masters of flip-flops and clock gates are barred instead,
# so that none is resized.
set_dont_use [get_lib_cells {*/*DFF* */SDF* */ICG*}]

# Clock nets with the buffers that drive them, and port nets
set frozen {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
        lappend frozen $net
    }
}
foreach net [sta::find_all_clk_nets] {
    if {![$net isSpecial]} {
        lappend frozen $net
    }
}
set frozen [lsort -unique $frozen]
foreach net $frozen {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
            lappend frozen [$iterm getInst]
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend frozen $net
    }
}
foreach object $frozen {
    $object setDoNotTouch 1
}
puts "b0_repair: [llength $frozen] cells and nets frozen"

# ----------------------------------------------------------------------------
# A0 state
# ----------------------------------------------------------------------------

# Legalization and the wires to take off are judged against A0, so that the
# func session also covers what shift changed. shift, which starts from A0,
# keeps its places and pins for func. Fill is left out.
proc placement {inst} {
    lassign [$inst getLocation] x y
    return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
if {$step eq "shift"} {
    set a0_placement {}
    set a0_pins {}
    foreach inst [$block getInsts] {
        if {[string match "FILLER*" [[$inst getMaster] getName]]} continue
        dict set a0_placement [$inst getName] [placement $inst]
    }
    foreach net [$block getNets] {
        dict set a0_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    set file [open $out/a0_state.txt w]
    puts $file [list $a0_placement $a0_pins]
    close $file
} else {
    set file [open $out/a0_state.txt]
    lassign [read $file] a0_placement a0_pins
    close $file
}

# ----------------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------------

# Shift times the same nets at its own period, so only func repairs them. A
# net that repair_design changes is estimated from placement, the others keep
# their extracted wires.
if {$step eq "func"} {
    est::set_parasitics_src placement
    repair_design
    report_figures transition
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Hold repair may not take setup back, and the buffer bound keeps it within
# the ECO's share of instances.
set hold_lib_cells [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
unset_dont_use $hold_lib_cells
repair_timing -hold -max_buffer_percent 3
set_dont_use $hold_lib_cells
report_figures hold

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells move, inside an incremental global route that
# gives their nets new guides. Every other cell is locked around the
# legalizer. Each new or resized cell is set in place once more, so that its
# nets count as changed where it needs no move. There is no full global
# route, since only the changed nets need new guides.
if {$step eq "func"} {
    remove_fillers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set statuses {}
    set moving {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $a0_placement $name] || [lindex [dict get $a0_placement $name] 0] ne [[$inst getMaster] getName]} {
            $inst setLocation {*}[$inst getLocation]
            lappend moving $name
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status ne "PLACED"} continue
        dict set statuses $name $status
        $inst setPlacementStatus LOCKED
    }
    # A site of padding each side keeps a new or resized cell off the pins
    # of its A0 neighbours, as in flow/slew.tcl, whose 10 padded buffers
    # routed without a stop. It does not prevent every DRT-1231 stop: run
    # 016's B0 route still stopped at a scan flip-flop's SE pin with no new
    # or resized cell within 3 um (DR34), and eco/b0_route.tcl then routes
    # from the guides.
    if {[llength $moving]} {
        set_placement_padding -instances [get_cells $moving] -left 1 -right 1
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $out/congestion.rpt -allow_congestion
    report_figures legalized
}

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
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $a0_placement $name] && [same_footprint [dict get $a0_placement $name] [placement $inst]]} continue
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
    if {![dict exists $a0_pins $name] || [dict get $a0_pins $name] ne $pins} {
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
puts "b0_repair: [dict size $changed_nets] nets changed since A0, $unrouted of them lost their wires"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

foreach object $frozen {
    $object setDoNotTouch 0
}
write_db $result
