# ============================================================================
# check_layout.tcl
# Vt share, hold buffers, clock tree and M7 bands of the final layout
# ============================================================================

# usage: openroad -exit scripts/check_layout.tcl
#   CHECK_ODB     database to check (default: the final stage's)
#   CHECK_CORNER  SS (default) or FF, the corner of the clock figures
#   CHECK_FAULT   slvt, hold, skew or m7: plants that fault in memory first,
#                 to show that its check fails
source flow/settings.tcl
source flow/timing.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/final/$design.odb"}]
set corner   [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set fault    [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set max_slvt_share        0.28
set max_hold_share        0.10
set max_clock_skew_ps     47.0
set max_insertion_ps      500.0
set band_layer            M7

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set failures 0
proc result {name ok detail} {
    puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

if {![file exists $database]} {
    puts "FAIL  input                  $database is missing"
    exit 1
}
if {$corner ni {SS FF}} {
    puts "FAIL  input                  unknown corner $corner"
    exit 1
}
if {$fault ni {"" slvt hold skew m7}} {
    puts "FAIL  input                  unknown fault $fault"
    exit 1
}

read_db $database
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

proc area_um2 {master} {
    return [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
}

proc is_counted {master} {
    set name [$master getName]
    return [expr {![$master isBlock] && ![string match TAPCELL* $name] &&
                  ![string match FILLER* $name] && ![string match DECAP* $name]}]
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

if {$fault eq "slvt"} {
    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![is_counted [$inst getMaster]] || ![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base]} continue
        incr index
        if {$index % 3 != 0} continue
        set other [$db findMaster ${base}_ASAP7_75t_SL]
        if {$other ne "NULL" && [$inst swapMaster $other]} {
            incr swapped
        }
    }
    puts "INFO  fault                  $swapped cells swapped to SLVT"
}
if {$fault eq "hold"} {
    set buffer [$db findMaster BUFx24_ASAP7_75t_R]
    for {set index 0} {$index < 8000} {incr index} {
        odb::dbInst_create $block $buffer hold_fault_$index
    }
    puts "INFO  fault                  8000 hold buffers added"
}
if {$fault eq "m7"} {
    set layer [$tech findLayer $band_layer]
    set obstruction [lindex [lsearch -all -inline -not [lmap item [$block getObstructions] {
        expr {[[[$item getBBox] getTechLayer] getName] eq $band_layer ? $item : ""}
    }] ""] 0]
    set box [$obstruction getBBox]
    set net [odb::dbNet_create $block fault_m7_net]
    set wire [odb::dbSWire_create $net ROUTED]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    odb::dbSBox_create $wire $layer [expr {$x - 200}] [$box yMin] [expr {$x + 200}] [$box yMax] NONE
    puts "INFO  fault                  signal wire added on $band_layer inside a band"
}

# ----------------------------------------------------------------------------
# Vt share and hold buffers
# ----------------------------------------------------------------------------

# Cells are counted without macros, taps, fill and decap. Hold buffers are
# the instances that hold repair names hold*.
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_counted $master]} continue
    incr cells
    set area [area_um2 $master]
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set slvt_share [expr {double($slvt) / $cells}]
set hold_share [expr {$hold_area / $cell_area}]
result slvt_share [expr {$slvt_share <= $max_slvt_share}] \
    [format "%d of %d cells SLVT, %.1f%%, target at most %.0f%%" $slvt $cells [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
result hold_buffer_share [expr {$hold_share < $max_hold_share}] \
    [format "%d hold buffers, %.1f of %.1f um2, %.2f%%, target under %.0f%%" $hold_count $hold_area $cell_area \
        [expr {100 * $hold_share}] [expr {100 * $max_hold_share}]]

# ----------------------------------------------------------------------------
# M7 bands
# ----------------------------------------------------------------------------

# No signal or clock wire may run on M7 inside a band. The bands are the M7
# routing obstructions that the floorplan made.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $band_layer} {
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set die [$block getDieArea]
set band_width 0
foreach band $bands {
    incr band_width [expr {[lindex $band 2] - [lindex $band 0]}]
}
result m7_bands [expr {[llength $bands] > 0 && $band_width >= ([$die dx] / 3.0) * 0.99}] \
    [format "%d bands, %.3f of %.3f um die width" [llength $bands] [expr {$band_width / 1000.0}] [expr {[$die dx] / 1000.0}]]

# The routed wires are walked by scripts/m7_wires.py, because the wire shape
# iterators of the database are reached from Python only. A fault planted in
# memory is written out for it first.
set wire_database $database
if {$fault eq "m7"} {
    set wire_database [file join $build check_layout_fault.odb]
    write_db $wire_database
}
if {[catch {exec openroad -python -no_init -no_splash -exit scripts/m7_wires.py $wire_database 2>@1} wire_text]} {
    result m7_reservation 0 "scripts/m7_wires.py failed: [lindex [split $wire_text \n] end]"
} elseif {![regexp {intruders ([0-9]+)} $wire_text -> intruder_count]} {
    result m7_reservation 0 "no count from scripts/m7_wires.py"
} else {
    set intruders [regexp -all -inline {net \S+} $wire_text]
    result m7_reservation [expr {$intruder_count == 0}] \
        "$intruder_count nets on $band_layer inside the bands [lrange $intruders 0 9]"
}

# ----------------------------------------------------------------------------
# Clock skew and insertion delay
# ----------------------------------------------------------------------------

# Skew is taken over the clk registers alone. A unit clock gate's own pin sits
# above its registers on the tree, and the SRAM clock pins are clocked ahead
# of their registers on purpose, so with either counted the figure measures
# the design's intent rather than the tree (run 007: 282.2 ps, which was
# replay's enable register against its gate). Insertion delay counts every
# sink, SRAM clock pins included. Sign-off times the extracted layout; these
# figures follow the tree with wires estimated from placement.
if {$fault eq "skew"} {
    set port_net [[$block findBTerm clk] getNet]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $port_net
        incr moved
        if {$moved == 20} break
    }
    puts "INFO  fault                  $moved flops clocked straight from the clk port"
}
load_libraries $corner
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_models
estimate_parasitics -placement

set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set register_ps {}
if {[dict exists $registers clk]} {
    dict for {pin corners} [dict get $registers clk] {
        if {[dict size $corners] != 1} {
            result clock_report 0 "register [sta::get_full_name $pin] has [dict size $corners] corners, one expected"
            break
        }
        lappend register_ps [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
}

set report [file join $build check_layout_latency_$corner.txt]
report_clock_latency -clocks clk -digits 1 > $report
set handle [open $report]
set text [read $handle]
close $handle

if {[llength $register_ps] == 0} {
    result clock_report 0 "no clk register latencies"
} elseif {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $text -> early late]} {
    result clock_report 0 "no latency line in $report"
} else {
    set register_min [tcl::mathfunc::min {*}$register_ps]
    set register_max [tcl::mathfunc::max {*}$register_ps]
    set skew [expr {$register_max - $register_min}]
    result clock_skew [expr {$skew <= $max_clock_skew_ps}] \
        [format "clk registers at %s: %.1f ps between %.1f and %.1f ps over %d registers, target at most %.1f" \
            $corner $skew $register_min $register_max [llength $register_ps] $max_clock_skew_ps]
    result insertion_delay [expr {$late <= $max_insertion_ps}] \
        [format "clk sinks at %s: %.1f ps latest, %.1f earliest, target at most %.1f" $corner $late $early $max_insertion_ps]
}

puts [expr {$failures ? "LAYOUT CHECK FAIL ($failures)" : "LAYOUT CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
