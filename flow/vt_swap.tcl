# ============================================================================
# vt_swap.tcl
# Vt swaps on a routed database, shared by flow/swap.tcl and eco/b0_setup.tcl
# ============================================================================

# A cell of another Vt has the same footprint and pins in this library, so
# a swap on a routed database changes no wire. The procedures expect the
# timing and parasitics loaded, and $block set. vt_design_slew_ps is the
# transition limit that the constraints set, restored after each count.
set vt_design_slew_ps 100

# SRAM clock pins carry the 10 ps hold uncertainty of flow.sdc as a pin
# setting, and a pin setting replaces the clock's: set for hold alone, it
# left those pins with no setup uncertainty, so every path into an SRAM was
# timed 28 ps short of sign-off (run 016: +19.9 ps in the flow, -8.1 ps at
# sign-off, from pool bank 1 to pool bank 0). The swap sessions give the
# pins the clk setup uncertainty of constraints/func.sdc again.
set vt_clk_setup_uncertainty_ps 28
proc vt_sram_setup_uncertainty {} {
    global vt_clk_setup_uncertainty_ps
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
    set_clock_uncertainty -setup $vt_clk_setup_uncertainty_ps $pins
}

# Nets of the clock tree, as a dict of names
proc vt_clock_nets {} {
    set nets {}
    foreach net [sta::find_all_clk_nets] {
        dict set nets [$net getName] 1
    }
    return $nets
}

# Data pins over a transition limit, as "pin driver" pairs
proc data_pins_over {limit_ps} {
    global block vt_design_slew_ps
    set clock_nets [vt_clock_nets]
    set_max_transition $limit_ps [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition $vt_design_slew_ps [current_design]
    set pins {}
    foreach pin_name [lsort -unique [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\))} $text]] {
        set split [string last / $pin_name]
        set net NULL
        if {$split > 0} {
            # The report drops the escapes that the database keeps on
            # brackets inside an instance name.
            set inst_name [string range $pin_name 0 [expr {$split - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            }
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
        } else {
            set bterm [$block findBTerm $pin_name]
            if {$bterm ne "NULL"} {
                set net [$bterm getNet]
            }
        }
        if {$net eq "NULL"} {
            error "vt_swap: pin $pin_name of the transition report not found"
        }
        if {[dict exists $clock_nets [$net getName]]} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        lappend pins [list $pin_name $driver]
    }
    return $pins
}

proc faster_master {master} {
    set name [$master getName]
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
            if {$faster eq "NULL"} {
                return NULL
            }
            if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
                error "vt_swap: $name and [$faster getName] differ in size"
            }
            return $faster
        }
    }
    return NULL
}

# The swaps are made with OpenSTA's replace_cell, not with repair_timing:
# on the routed database the resizer's first swap stopped with a
# segmentation fault in the global router's callback, and with
# global_route -start_incremental open the resizer took the wires off the
# nets of the cells it swapped (69 nets after 26 swaps; trials on run 016).
# replace_cell keeps every wire and the nets' extracted parasitics.

# Whether an instance may go one Vt faster here: flip-flops, clock gates,
# clock cells (dont_touch) and hold buffers keep their masters. Hold buffers
# keep their delay, since most of them serve shift paths, which a func
# session does not time.
proc vt_swappable {inst} {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [regexp {DFF|SDF|ICG} $name] || [string match hold* [$inst getName]]} {
        return 0
    }
    return 1
}

# Setup: each cell that drives a pin of the worst path to an endpoint under
# margin_ps goes one Vt faster, in passes until no endpoint is under the
# margin, no cell can go faster, or passes run out. Returns the swap count.
proc vt_setup_swaps {margin_ps passes} {
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set ends [find_timing_paths -path_delay max -slack_max $margin_ps -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $ends]} break
        set drivers {}
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
        set swapped 0
        dict for {name inst} $drivers {
            if {![vt_swappable $inst]} continue
            set faster [faster_master [$inst getMaster]]
            if {$faster eq "NULL"} continue
            replace_cell $name [$faster getName]
            incr swapped
        }
        puts "vt_swap: setup pass $pass, [llength $ends] endpoints under $margin_ps ps, $swapped cells one Vt faster"
        incr total $swapped
        if {!$swapped} break
    }
    return $total
}

# Flip-flops, clock gates and the clock tree keep their masters. Cells that
# were dont_touch already stay so.
proc vt_freeze_clock {value} {
    global block vt_frozen
    if {!$value} {
        foreach inst $vt_frozen {
            $inst setDoNotTouch 0
        }
        set vt_frozen {}
        return
    }
    set_dont_use [get_lib_cells {*/*DFF* */SDF* */ICG*}]
    set vt_frozen {}
    foreach name [dict keys [vt_clock_nets]] {
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend vt_frozen $inst
            }
        }
    }
}

proc vt_wired_nets {} {
    global block
    set count 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { incr count }
    }
    return $count
}

# The driver of each data pin over target_ps goes one Vt faster (R -> L ->
# SL), in up to two rounds. Flip-flops, clock cells and hold buffers keep
# their masters: hold buffers keep their delay, since most of them serve
# shift paths, which a func session does not time. Returns the count of
# swaps and the list of pins whose driver could not go faster.
proc vt_swap_slow_drivers {target_ps} {
    set slew_swaps 0
    set kept {}
    for {set round 1} {$round <= 2} {incr round} {
        set swapped 0
        foreach entry [data_pins_over $target_ps] {
            lassign $entry pin_name driver
            if {$driver eq "NULL"} {
                lappend kept "$pin_name port"
                continue
            }
            set master [$driver getMaster]
            set name [$master getName]
            if {![vt_swappable $driver]} {
                lappend kept "$pin_name [$driver getName] $name"
                continue
            }
            set faster [faster_master $master]
            if {$faster eq "NULL"} {
                lappend kept "$pin_name [$driver getName] $name"
                continue
            }
            replace_cell [$driver getName] [$faster getName]
            incr swapped
        }
        puts "vt_swap: transition round $round, $swapped drivers one Vt faster"
        incr slew_swaps $swapped
        if {!$swapped} break
    }

    return [list $slew_swaps [lsort -unique $kept]]
}

# Hold: a swapped cell on a path that now fails hold at the fast corner
# goes back to its master before the swaps (start_master, a dict of
# instance name to master name), in up to three rounds. Setup is reported
# again afterwards by the caller. Returns the count of cells put back.
proc vt_revert_hold_breakers {start_master} {
    global block
    set total 0
    for {set round 1} {$round <= 3} {incr round} {
        set ends [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $ends]} break
        set reverted 0
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                if {![dict exists $start_master $name]} continue
                set before [dict get $start_master $name]
                if {[[$inst getMaster] getName] eq $before} continue
                replace_cell $name $before
                incr reverted
            }
        }
        puts "vt_swap: hold round $round, [llength $ends] endpoints under 0 ps at the fast corner, $reverted cells put back"
        incr total $reverted
        if {!$reverted} break
    }
    return $total
}
