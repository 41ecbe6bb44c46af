# ============================================================================
# scan.tcl
# Scan flop replacement and chains stitched by location
# ============================================================================

source flow/settings.tcl
source flow/pins.tcl
set out $build/scan
file mkdir $out

read_db $build/pdn/$design.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Synchronizer flops
# ----------------------------------------------------------------------------

set sync_prefixes {}
set handle [open $build/synth/sync_instances.txt]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
        lappend sync_prefixes "[lindex $line 1]."
    }
}
close $handle

proc is_sync {name} {
    foreach prefix $::sync_prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------------

# The clock pin is traced back through clock gates to a clock port.
proc clock_root {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Replacement by scan flops
# ----------------------------------------------------------------------------

# scan_replace crashes on this platform, so each DFFHQN is swapped for the
# SDFH of the same drive and Vt by hand. The instance keeps its name.
set scan_en [[$block findBTerm scan_en] getNet]
set flops {clk {} hclk {}}
set kept_sync 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} $master -> drive vt]} continue
    set name [$inst getName]
    if {[is_sync $name]} {
        incr kept_sync
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set root [clock_root [dict get $nets CLK]]
    if {$root ni {clk hclk}} {
        error "scan: $name is clocked from '$root'"
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en
    dict lappend flops $root $scan_inst
}
global_connect
puts "scan: [llength [dict get $flops clk]] clk flops, [llength [dict get $flops hclk]] hclk flops, $kept_sync synchronizer flops kept"

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set chain_count [expr {$clk_chains + $hclk_chains}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach {port direction} {scan_in INPUT scan_out OUTPUT} {
        set net [odb::dbNet_create $block "$port\[$chain\]"]
        set bterm [odb::dbBTerm_create $net "$port\[$chain\]"]
        $bterm setIoType $direction
        $bterm setSigType SIGNAL
    }
}

# ----------------------------------------------------------------------------
# Rough placement
# ----------------------------------------------------------------------------

# The chains are ordered by location, so the cells get a first, untimed
# placement here.
global_placement -skip_io -density $place_density

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each clock's flops are cut into vertical strips of equal count. A chain runs
# north through the west half of its strip and back south through the east
# half, so both ends lie near the scan pins on the south edge.
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc order_chain {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $north $south] { lindex $entry 0 }]
}

proc split_strips {insts count} {
    set by_x [lmap entry [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]] { lindex $entry 0 }]
    set strips {}
    set total [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last  [expr {($strip + 1) * $total / $count - 1}]
        lappend strips [lrange $by_x $first $last]
    }
    return $strips
}

proc stitch {chain insts} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set spare [$port getNet]
    $port connect $previous
    odb::dbNet_destroy $spare
}

# A chain must not end on a flop whose output already drives a port.
proc free_end {insts} {
    for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
        set net [[[lindex $insts $index] findITerm QN] getNet]
        if {[llength [$net getBTerms]] == 0} {
            return [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
        }
    }
    error "scan: no chain end without a port"
}

set chain_file [open $out/chains.txt w]
set chain 0
foreach {root count} [list clk $clk_chains hclk $hclk_chains] {
    foreach strip [split_strips [dict get $flops $root] $count] {
        set ordered [free_end [order_chain $strip]]
        stitch $chain $ordered
        puts $chain_file "chain $chain $root [llength $ordered]"
        foreach inst $ordered {
            puts $chain_file "  [$inst getName]"
        }
        incr chain
    }
}
close $chain_file

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The scan ports are made in this session, so STA cannot find them, and
# place_pins took no edge constraint for them (STA-0366). In run 010 they all
# sat in the south-west corner, up to 347 um from their chains (scan_out[13]
# at -53.7 ps). Each is now drawn on the south edge below its chain's end, on
# the nearest free track, and place_pins leaves such firm pins where they are.
foreach {pattern edge scan_layer} $pin_sides {
    if {[string match $pattern "scan_in\[0\]"]} break
}
set layer [[ord::get_db_tech] findLayer $scan_layer]
set reference [lindex [[lindex [[$block findBTerm rst_n] getBPins] 0] getBoxes] 0]
set pin_width  [expr {[$reference xMax] - [$reference xMin]}]
set pin_height [expr {[$reference yMax] - [$reference yMin]}]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step
set edge_y [[$block getDieArea] yMin]
set taken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach {port pin_name} {scan_in SI scan_out QN} {
        set bterm [$block findBTerm "$port\[$chain\]"]
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq $pin_name} {
                set end_box [[$iterm getInst] getBBox]
            }
        }
        set track [expr {round((([$end_box xMin] + [$end_box xMax]) / 2.0 - $track_origin) / $track_step)}]
        while {$track in $taken} {
            incr track 2
        }
        lappend taken $track [expr {$track - 1}] [expr {$track + 1}]
        set x [expr {$track_origin + $track * $track_step}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - $pin_width / 2}] $edge_y \
            [expr {$x + $pin_width / 2}] [expr {$edge_y + $pin_height}]
        $bpin setPlacementStatus FIRM
    }
}

place_design_pins

write_db $out/$design.odb
