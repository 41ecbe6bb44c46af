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

repair_clock_nets
