# ============================================================================
# pins.tcl
# Pin groups held to their edges
# ============================================================================

proc place_design_pins {} {
    global pin_sides clock_pins clock_pin_span
    set block [ord::get_db_block]
    set edges {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "FIRM"} continue
        set name [$bterm getName]
        set found 0
        foreach {pattern edge layer} $pin_sides {
            if {[string match $pattern $name]} {
                dict lappend edges $edge $name
                set found 1
                break
            }
        }
        if {!$found} {
            error "pins: $name belongs to no pin group"
        }
    }
    set regions {west left east right north top south bottom}
    dict for {edge names} $edges {
        set names [lsearch -all -inline -not -regexp $names "^([join $clock_pins |])\$"]
        set_io_pin_constraint -region [dict get $regions $edge]:* -pin_names $names
    }

    # The clock pins stand at the middle of the south edge, below the roots
    # of their trees. From the corner, the clk root wire was long enough for
    # repair_clock_nets to buffer it after the tree was balanced (run 009:
    # six buffers, about 100 ps on the gated trees only).
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set_io_pin_constraint -region bottom:[expr {$middle - $clock_pin_span / 2.0}]-[expr {$middle + $clock_pin_span / 2.0}] \
        -pin_names $clock_pins
    place_pins -hor_layers M6 -ver_layers M5 -min_distance 0.128
}
