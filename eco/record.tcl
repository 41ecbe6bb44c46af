# ============================================================================
# record.tcl
# Instances that the B0 ECO touched, and its limits
# ============================================================================

source flow/settings.tcl
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build/final/$design.odb"}]
set result [expr {[info exists ::env(ECO_RESULT)] ? $::env(ECO_RESULT) : "$build/eco/$design.odb"}]
set report [expr {[info exists ::env(ECO_RECORD)] ? $::env(ECO_RECORD) : "$build/eco/touched.txt"}]

set instance_share_limit 4.0
set slvt_share_limit     28.0

# ----------------------------------------------------------------------------
# Both databases
# ----------------------------------------------------------------------------

read_db $result
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set start_block [[$start_db getChip] getBlock]

proc is_fill {master} {
    return [string match "FILLER*" [$master getName]]
}

proc is_tap {master} {
    return [string match "TAPCELL*" [$master getName]]
}

proc is_flop {master} {
    set name [$master getName]
    return [expr {[string match "*DFF*" $name] || [string match "SDF*" $name]}]
}

# Clock-tree cells are the drivers of the nets that the tree builder marked
# as clock nets, the clock gates among them.
proc clock_cells {block} {
    set cells {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set cells [[$iterm getInst] getName] 1
            }
        }
    }
    return $cells
}

proc placement {inst} {
    lassign [$inst getLocation] x y
    return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# A0 instances
# ----------------------------------------------------------------------------

set start_cells 0
set frozen {}
set start_clock_cells [clock_cells $start_block]
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} continue
    set name [$inst getName]
    dict set before $name [placement $inst]
    if {[$master isBlock]} {
        dict set frozen $name SRAM
    } elseif {[is_flop $master]} {
        dict set frozen $name flip-flop
    } elseif {[dict exists $start_clock_cells $name]} {
        dict set frozen $name clock
    }
    if {![is_tap $master] && ![$master isBlock]} {
        incr start_cells
    }
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set changes {}
set counts [dict create added 0 removed 0 resized 0 moved 0]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} continue
    set name [$inst getName]
    if {![is_tap $master] && ![$master isBlock]} {
        incr cells
        if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
            incr slvt
        }
    }
    set now [placement $inst]
    if {![dict exists $before $name]} {
        lappend changes [list $name added {} $now]
        dict incr counts added
        continue
    }
    set was [dict get $before $name]
    dict unset before $name
    set kinds {}
    if {[lindex $was 0] ne [lindex $now 0]} {
        lappend kinds resized
    }
    if {[lrange $was 1 end] ne [lrange $now 1 end]} {
        lappend kinds moved
    }
    foreach kind $kinds {
        dict incr counts $kind
    }
    if {[llength $kinds]} {
        lappend changes [list $name [join $kinds +] $was $now]
    }
}
dict for {name was} $before {
    lappend changes [list $name removed $was {}]
    dict incr counts removed
}

# ----------------------------------------------------------------------------
# Frozen objects
# ----------------------------------------------------------------------------

set faults {}
foreach change $changes {
    lassign $change name kind
    if {[dict exists $frozen $name]} {
        lappend faults "[dict get $frozen $name] $name $kind"
    }
}
foreach name [dict keys [clock_cells $block]] {
    if {![dict exists $start_clock_cells $name]} {
        lappend faults "clock $name added"
    }
}

set start_pins {}
foreach bterm [$start_block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    dict set start_pins [$bterm getName] $shapes
}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    set name [$bterm getName]
    if {![dict exists $start_pins $name]} {
        lappend faults "pin $name added"
    } elseif {[dict get $start_pins $name] ne $shapes} {
        lappend faults "pin $name moved"
    }
    dict unset start_pins $name
}
foreach name [dict keys $start_pins] {
    lappend faults "pin $name removed"
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set touched [llength $changes]
set share [expr {100.0 * $touched / $start_cells}]
set slvt_share [expr {100.0 * $slvt / $cells}]

set micron [$block getDbUnitsPerMicron]
proc describe {state} {
    global micron
    if {![llength $state]} {
        return "-"
    }
    lassign $state master x y
    return [format "%s %.3f %.3f" $master [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

set file [open $report w]
puts $file [format "%-24s %s" start $start]
puts $file [format "%-24s %s" result $result]
puts $file [format "%-24s %d" a0_cells $start_cells]
puts $file [format "%-24s %d" b0_cells $cells]
dict for {kind count} $counts {
    puts $file [format "%-24s %d" $kind $count]
}
puts $file [format "%-24s %d" touched $touched]
puts $file [format "%-24s %.2f%% (limit %.0f%%)" touched_share $share $instance_share_limit]
puts $file [format "%-24s %d, %.2f%% (limit %.0f%%)" slvt_cells $slvt $slvt_share $slvt_share_limit]
puts $file [format "%-24s %d" frozen_changed [llength $faults]]
puts $file ""
puts $file [format "%-56s %-14s %-36s %s" instance change A0 B0]
foreach change [lsort -index 0 $changes] {
    lassign $change name kind was now
    puts $file [format "%-56s %-14s %-36s %s" $name $kind [describe $was] [describe $now]]
}
close $file

puts [format "record: %d instances touched of %d (%.2f%%): %s" $touched $start_cells $share $counts]
puts [format "record: %d SLVT cells of %d (%.2f%%)" $slvt $cells $slvt_share]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

foreach fault [lrange $faults 0 19] {
    puts "record: frozen object changed: $fault"
}
if {[llength $faults]} {
    error "record: [llength $faults] frozen objects changed"
}
if {$share > $instance_share_limit} {
    error [format "record: %.2f%% of instances touched, over %.0f%%" $share $instance_share_limit]
}
if {$slvt_share > $slvt_share_limit} {
    error [format "record: SLVT share %.2f%%, over %.0f%%" $slvt_share $slvt_share_limit]
}
