# ============================================================================
# clock_balance.tcl
# Unit clock gates moved up the clk tree
# ============================================================================

# The tree builder hangs each unit clock gate at the depth of a register and
# builds the gated tree below it, so the gated registers are clocked about
# 100 ps after the free ones (run 009 at SS: 504 ps against 608 ps). Each
# gate's clock input is moved up the tree one buffer at a time, until its
# registers' mean latency is within half a buffer delay of the free
# registers' mean. Sourced by cts.tcl with the tree built and constraints read.

proc clock_sink_latencies {clock} {
    set found {}
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies $clock]} {
        return $found
    }
    dict for {pin corners} [dict get $latencies $clock] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict set found [$inst getName] [expr {[dict get $corners slow] * 1e12}]
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock gate above a register, or "" for a register on the free tree.
proc clock_gate_above {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        return ""
    }
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [[$driver getInst] getMaster]
        if {[string match "ICG*" [$cell getName]]} {
            return [[$driver getInst] getName]
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The gate or port at the top of a clock net, which a leaf must keep.
proc clock_domain {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match "BUF*" [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Far leaf buffers
# ----------------------------------------------------------------------------

# The tree builder fills each lowest branch with up to 15 leaf buffers by
# count, so a leaf can hang on a branch far from it (run 016: 167 um from
# clkbuf_5_18_0 to clkbuf_leaf_191 of the replay tree, against 20 um at the
# median). The repeaters that such a wire needs later put up to four stages
# in front of that leaf alone, which no later step takes back (586 ps at SS
# against a target of 477 ps). A leaf buffer farther from its driver than
# the limit is hung instead on the nearest branch net of its own domain that
# the clock reaches at about the time it reaches the old one, when that is
# nearer by at least the gain. The window keeps the leaf off the trunk above
# and off its own subtree.
set clock_far_leaf_um      60
set clock_far_leaf_gain_um 20
set clock_far_leaf_early_ps 40
set clock_far_leaf_late_ps  10

proc clock_pin_arrival {iterm} {
    set pin [sta::find_pin [string map {\\ ""} [$iterm getName]]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict size $arrival]} {
        return 0.0
    }
    return [expr {[dict get [lindex [dict values $arrival] 0] slow] * 1e12}]
}

sta::worst_slack_cmd max

set branches {}
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match "BUF*" [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    set drives_flops 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] findITerm CLK] eq $load &&
            ![string match "ICG*" [[[$load getInst] getMaster] getName]]} {
            set drives_flops 1
        }
    }
    if {$drives_flops} {
        lappend leaf_buffers $inst
    } else {
        dict lappend branches [clock_domain $net] [list $net [$inst getLocation] [clock_pin_arrival $output]]
    }
}

set far_report [open $out/clock_far_leaves.txt w]
set far_moved 0
foreach leaf $leaf_buffers {
    set input [$leaf findITerm A]
    set driver [net_driver [$input getNet]]
    if {$driver eq ""} continue
    lassign [$leaf getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
    if {$distance <= $clock_far_leaf_um} continue
    set domain [clock_domain [$input getNet]]
    if {![dict exists $branches $domain]} continue
    set arrival [clock_pin_arrival $driver]
    set best ""
    set best_distance $distance
    foreach branch [dict get $branches $domain] {
        lassign $branch net location branch_arrival
        if {$net eq [$input getNet]} continue
        if {$branch_arrival < $arrival - $clock_far_leaf_early_ps || $branch_arrival > $arrival + $clock_far_leaf_late_ps} continue
        lassign $location branch_x branch_y
        set branch_distance [expr {(abs($x - $branch_x) + abs($y - $branch_y)) / 1000.0}]
        if {$branch_distance < $best_distance} {
            set best $net
            set best_distance $branch_distance
        }
    }
    if {$best eq "" || $best_distance > $distance - $clock_far_leaf_gain_um} continue
    puts $far_report [format "%-56s %6.1f um from %s, now %6.1f um on %s" [$leaf getName] $distance \
        [[$driver getInst] getName] $best_distance [$best getName]]
    $input disconnect
    $input connect $best
    incr far_moved
}
close $far_report
puts "clock_balance: $far_moved far leaf buffers moved to nearer branches"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Unit clock gates
# ----------------------------------------------------------------------------

# A gate whose registers came later after a move, because the upper net
# lies far from it, goes back to its last net and stays there.
set balance_report [open $out/clock_gates.txt w]
set last_net {}
set last_offset {}
set settled {}
for {set round 0} {$round <= $clock_gate_rounds} {incr round} {
    set free {}
    set gated {}
    dict for {name latency} [clock_sink_latencies clk] {
        set gate [clock_gate_above [$block findInst $name]]
        if {$gate eq ""} {
            lappend free $latency
        } else {
            dict lappend gated $gate $latency
        }
    }
    set free_mean [mean $free]
    puts $balance_report [format "round %d: %d free registers, mean %.1f ps" $round [llength $free] $free_mean]

    set moved 0
    dict for {gate values} $gated {
        set offset [expr {[mean $values] - $free_mean}]
        puts $balance_report [format "  %-48s %6d registers  mean %6.1f ps  offset %+6.1f ps" $gate [llength $values] [mean $values] $offset]
        if {$round == $clock_gate_rounds} continue
        set clock_pin [[$block findInst $gate] findITerm CLK]
        if {[dict exists $last_offset $gate] && $offset > [dict get $last_offset $gate]} {
            $clock_pin disconnect
            $clock_pin connect [dict get $last_net $gate]
            dict set settled $gate 1
            dict unset last_offset $gate
            puts $balance_report "    back to [[dict get $last_net $gate] getName]"
            incr moved
            continue
        }
        if {[dict exists $settled $gate] || $offset < $clock_gate_step_ps / 2.0} continue
        set driver [net_driver [$clock_pin getNet]]
        if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} continue
        set upper [[[$driver getInst] findITerm A] getNet]
        dict set last_net $gate [$clock_pin getNet]
        dict set last_offset $gate $offset
        $clock_pin disconnect
        $clock_pin connect $upper
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
}
close $balance_report

# ----------------------------------------------------------------------------
# Overloaded clock nets
# ----------------------------------------------------------------------------

# The tree builder stops its H-tree at 15 sinks a branch, however far apart
# they lie, so where a unit's registers are spread out (lane 0 in run 013,
# 110 to 190 um a branch) one buffer drives up to 16 leaf buffers, and the
# routed slew at their inputs reached 275.7 ps at SS. Each clock net whose
# estimated slew at a load exceeds the limit is split: the half of its loads
# farther from the driver, taken along the longer side of their box, gets a
# copy of the driver placed beside it and fed from the driver's own input, so
# that no stage is added. A gate that drives a long wire gets a buffer beside
# it. A copy placed at the far half instead loaded the net above with its
# wire, and a tenth of the copies then saw over 200 ps.
proc pin_slew {iterm} {
    set pin [sta::find_pin [string map {\\ ""} [$iterm getName]]]
    if {$pin eq "NULL" || $pin eq ""} {
        return 0.0
    }
    return [get_property $pin slew_max]
}

set split_report [open $out/clock_splits.txt w]
set split_index 0
for {set round 0} {$round < $clock_split_rounds} {incr round} {
    set overloaded {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set master [[$driver getInst] getMaster]
        if {![string match "BUF*" [$master getName]] && ![string match "ICG*" [$master getName]]} continue
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            set worst [expr {max($worst, [pin_slew $iterm])}]
        }
        if {$worst > $clock_split_slew_ps} {
            lappend overloaded [list $net $driver $loads $worst]
        }
    }
    puts $split_report [format "round %d: %d clock nets over %.0f ps" $round [llength $overloaded] $clock_split_slew_ps]
    if {![llength $overloaded]} break

    foreach entry $overloaded {
        lassign $entry net driver loads worst
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        set name clock_split_$split_index
        incr split_index
        set points {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            lappend points [list $x $y $iterm]
        }
        lassign [$driver_inst getLocation] center_x center_y
        if {[string match "ICG*" [$master getName]]} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
            set feed $net
            set moved $loads
        } elseif {[llength $loads] > 1} {
            set xs [lmap point $points { lindex $point 0 }]
            set ys [lmap point $points { lindex $point 1 }]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sorted [lsort -integer -index $axis $points]
            set half [expr {[llength $sorted] / 2}]
            set low [lrange $sorted 0 [expr {$half - 1}]]
            set high [lrange $sorted $half end]
            set driver_at [expr {$axis ? $center_y : $center_x}]
            set low_mean [mean [lmap point $low { lindex $point $axis }]]
            set high_mean [mean [lmap point $high { lindex $point $axis }]]
            set far [expr {abs($high_mean - $driver_at) >= abs($low_mean - $driver_at) ? $high : $low}]
            set buffer [odb::dbInst_create $block $master $name]
            set feed [[$driver_inst findITerm A] getNet]
            set moved [lmap point $far { lindex $point 2 }]
        } else {
            continue
        }
        set split_net [odb::dbNet_create $block ${name}_net]
        $split_net setSigType CLOCK
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $split_net
        }
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $split_net
        $buffer setLocation $center_x $center_y
        $buffer setPlacementStatus PLACED
        puts $split_report [format "  %-56s %6.1f ps, %d of %d loads to %s" [$net getName] $worst [llength $moved] [llength $loads] $name]
    }
    estimate_parasitics -placement
}
close $split_report

# ----------------------------------------------------------------------------
# Long clock wires
# ----------------------------------------------------------------------------

# Settings of this step alone, kept here so that a change reruns the clock
# tree and not the stages after it
set clock_repeat_slew_ps  45
set clock_repeat_reach_um 30
set clock_repeat_rounds   4

# A copy made by the split step stands beside its driver, and a net with one
# load is never split, so a far load still sees the whole wire. On run 015's
# routed tree 62 clock pins were estimated over 60 ps at SS (up to 130 ps,
# 100 to 170 um from their drivers), and extraction read the same within a
# few percent. Each clock net over the limit gets a repeater for each side
# on which its far loads lie (beyond the reach from the driver, grouped by
# the dominant direction), placed half way to their centre. The leaf step
# below then balances the extra stage.
proc repeat_long_clock_nets {tag} {
    global block clock_buffer clock_repeat_slew_ps clock_repeat_reach_um clock_repeat_rounds
    set report [open $::out/clock_repeaters_$tag.txt w]
    set reach [expr {$clock_repeat_reach_um * 1000}]
    set index 0
    for {set round 0} {$round <= $clock_repeat_rounds} {incr round} {
        estimate_parasitics -placement
        set worst_pin 0.0
        set over 0
        set long {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
            set worst 0.0
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lappend loads $iterm
                set worst [expr {max($worst, [pin_slew $iterm])}]
            }
            set worst_pin [expr {max($worst_pin, $worst)}]
            if {$worst <= $clock_repeat_slew_ps} continue
            incr over
            set driver [net_driver $net]
            if {$driver eq ""} continue
            lappend long [list $net $driver $loads $worst]
        }
        puts $report [format "round %d: %d clock nets over %.0f ps, worst clock pin %.1f ps" \
            $round $over $clock_repeat_slew_ps $worst_pin]
        if {$round == $clock_repeat_rounds || ![llength $long]} break

        set added 0
        foreach entry $long {
            lassign $entry net driver loads worst
            lassign [$driver getAvgXY] ok driver_x driver_y
            set sides {}
            foreach iterm $loads {
                lassign [$iterm getAvgXY] ok x y
                set dx [expr {$x - $driver_x}]
                set dy [expr {$y - $driver_y}]
                if {abs($dx) + abs($dy) <= $reach} continue
                if {abs($dx) >= abs($dy)} {
                    set side [expr {$dx > 0 ? "east" : "west"}]
                } else {
                    set side [expr {$dy > 0 ? "north" : "south"}]
                }
                dict lappend sides $side [list $x $y $iterm]
            }
            dict for {side points} $sides {
                set center_x [mean [lmap point $points { lindex $point 0 }]]
                set center_y [mean [lmap point $points { lindex $point 1 }]]
                set name clock_repeater_${tag}_$index
                incr index
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
                set repeated [odb::dbNet_create $block ${name}_net]
                $repeated setSigType CLOCK
                foreach point $points {
                    set iterm [lindex $point 2]
                    $iterm disconnect
                    $iterm connect $repeated
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $repeated
                $buffer setLocation [expr {int(($driver_x + $center_x) / 2)}] [expr {int(($driver_y + $center_y) / 2)}]
                $buffer setPlacementStatus PLACED
                puts $report [format "  %-56s %6.1f ps, %d of %d loads %s to %s" \
                    [$net getName] $worst [llength $points] [llength $loads] $side $name]
                incr added
            }
        }
        if {!$added} break
    }
    close $report
}

repeat_long_clock_nets split

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------

# The registers of one leaf buffer sit within a few picoseconds of each
# other, while the leaf buffers themselves spread over 115 ps at SS (run 013:
# 437.6 to 553.2 ps), because the tree builder balances its branches only
# coarsely. The target is the arrival that all but the latest few leaves
# reach, held fixed over the rounds. A leaf that is early by more than half
# a step gets clock buffers at its input, one for each step it is early. A
# late leaf buffer is moved to a nearby net of its own domain whose leaves
# are on time, and goes back, as a gate does, if that made it later. A
# register hung alone on a net that also drives buffers is a leaf of its own.
proc clock_leaves {latencies} {
    set block [ord::get_db_block]
    set leaves {}
    dict for {name latency} $latencies {
        set pin [[$block findInst $name] findITerm CLK]
        if {$pin eq "NULL"} continue
        set driver [net_driver [$pin getNet]]
        if {$driver eq ""} continue
        set unit [[$driver getInst] findITerm A]
        set shared [expr {$unit eq "NULL"}]
        foreach load [[$pin getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[string match "BUF*" [$master getName]] || [string match "ICG*" [$master getName]]} {
                set shared 1
            }
        }
        if {$shared} {
            set unit $pin
        }
        dict lappend leaves $unit $latency
    }
    return $leaves
}

proc insert_clock_delay {unit name} {
    global clock_buffer
    set block [ord::get_db_block]
    lassign [[$unit getInst] getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect [$unit getNet]
    $unit disconnect
    $unit connect $delayed
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# The target is taken on the first call and kept, so that a later call after
# the root, SRAM and repeater steps brings the leaves back to the same
# arrival. A net takes at most one late leaf a round: in run 016 eight late
# leaves joined one delay buffer's net in a round, and all of its leaves
# then came about 20 ps late. A net whose leaves are early by up to a step
# can take one too, as the next round delays the whole net.
set delay_index 0
proc balance_clock_leaves {tag rounds} {
    global clock_leaf_step_ps clock_leaf_quantile clock_leaf_reach_um clock_leaf_target delay_index
    set report [open $::out/clock_leaves_$tag.txt w]
    set step $clock_leaf_step_ps
    set last_net {}
    set last_offset {}
    set settled {}
    for {set round 0} {$round <= $rounds} {incr round} {
        set latencies [clock_sink_latencies clk]
        set leaves [clock_leaves $latencies]
        set leaf_means [lsort -real [lmap values [dict values $leaves] { mean $values }]]
        if {![info exists clock_leaf_target]} {
            set clock_leaf_target [lindex $leaf_means [expr {int([llength $leaf_means] * $clock_leaf_quantile)}]]
        }
        set target $clock_leaf_target
        set early [llength [lmap value $leaf_means { if {$value < $target - $step / 2.0} { set value } else continue }]]
        set late [llength [lmap value $leaf_means { if {$value > $target + $step / 2.0} { set value } else continue }]]
        puts $report [format "round %d: %d leaves, target %.1f ps, registers %.1f to %.1f ps, mean %.1f ps, %d early and %d late by over %.1f ps" \
            $round [dict size $leaves] $target [tcl::mathfunc::min {*}[dict values $latencies]] \
            [tcl::mathfunc::max {*}[dict values $latencies]] [mean [dict values $latencies]] $early $late [expr {$step / 2.0}]]
        if {$round == $rounds} break

        # Nets that feed leaf buffers on time or early, by domain, as new
        # parents for late leaves
        set parents {}
        dict for {unit values} $leaves {
            if {[[$unit getMTerm] getName] ne "A"} continue
            dict lappend parents [$unit getNet] [mean $values]
        }
        set on_time {}
        dict for {net values} $parents {
            set offset [expr {[mean $values] - $target}]
            if {$offset > 0 || $offset < -1.5 * $step} continue
            dict lappend on_time [clock_domain $net] $net
        }

        set changed 0
        set taken {}
        dict for {unit values} $leaves {
            set offset [expr {[mean $values] - $target}]
            set label "[[$unit getInst] getName]/[[$unit getMTerm] getName]"
            if {[dict exists $last_offset $unit] && $offset > [dict get $last_offset $unit]} {
                $unit disconnect
                $unit connect [dict get $last_net $unit]
                dict set settled $unit 1
                dict unset last_offset $unit
                puts $report [format "  %-64s back to %s" $label [[dict get $last_net $unit] getName]]
                incr changed
                continue
            }
            if {[dict exists $settled $unit]} continue

            if {$offset < -$step / 2.0} {
                set count [expr {min(3, max(1, int(round(-$offset / $step))))}]
                for {set index 0} {$index < $count} {incr index} {
                    insert_clock_delay $unit clock_delay_$delay_index
                    incr delay_index
                }
                puts $report [format "  %-64s %+6.1f ps, %d delay buffers" $label $offset $count]
                incr changed
                continue
            }

            # A late leaf buffer is joined to the nearest net of its own
            # domain whose leaves are on time. It then sees about their
            # latency.
            if {$offset <= $step / 2.0 || [[$unit getMTerm] getName] ne "A"} continue
            set domain [clock_domain [$unit getNet]]
            if {![dict exists $on_time $domain]} continue
            lassign [[$unit getInst] getLocation] x y
            set best ""
            set best_distance [expr {$clock_leaf_reach_um * 1000}]
            foreach net [dict get $on_time $domain] {
                if {$net eq [$unit getNet] || [dict exists $taken $net]} continue
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    lassign [[$load getInst] getLocation] load_x load_y
                    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
                    if {$distance < $best_distance} {
                        set best $net
                        set best_distance $distance
                    }
                }
            }
            if {$best eq ""} continue
            dict set taken $best 1
            dict set last_net $unit [$unit getNet]
            dict set last_offset $unit $offset
            $unit disconnect
            $unit connect $best
            puts $report [format "  %-64s %+6.1f ps, to %s at %.1f um" $label $offset [$best getName] [expr {$best_distance / 1000.0}]]
            incr changed
        }
        if {!$changed} break
        estimate_parasitics -placement
    }
    close $report
}

balance_clock_leaves tree $clock_leaf_rounds

repair_clock_nets
