# ============================================================================
# pins.tcl
# Pin groups held to their edges
# ============================================================================

proc place_design_pins {} {
    global pin_sides
    set block [ord::get_db_block]
    set edges {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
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
        set_io_pin_constraint -region [dict get $regions $edge]:* -pin_names $names
    }
    place_pins -hor_layers M6 -ver_layers M5 -min_distance 0.128
}
