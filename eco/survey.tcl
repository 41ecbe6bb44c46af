# ============================================================================
# survey.tcl
# Transition and hold misses at the B0 margins
# ============================================================================

# SURVEY_ODB is the database, SURVEY_MODE func or shift, and SURVEY_SPEF a
# SPEF that both corners read. Without a SPEF the routed wires are extracted.
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/timing.tcl
set database $::env(SURVEY_ODB)
set mode     $::env(SURVEY_MODE)
set report   $::env(SURVEY_REPORT)

read_db $database
load_corners

if {[info exists ::env(SURVEY_SPEF)]} {
    set spef $::env(SURVEY_SPEF)
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $report].spef
    write_spef $spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints eco/b0_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------------

# Pins over their limit at SS, by net. Pins of clock nets are counted apart,
# because the ECO leaves the clock tree as it is.
set block [ord::get_db_block]
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}

sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow -digits 1
set text [sta::redirect_string_end]
set data_pins 0
set clock_pins 0
set data_nets {}
set worst_data 0.0
foreach {line pin limit slew} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $text] {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
        set net [[sta::sta_to_db_port [get_ports $pin]] getNet]
    } else {
        set net [sta::sta_to_db_net [get_nets -of_objects $object]]
    }
    if {[dict exists $clock_nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
        incr clock_pins
        continue
    }
    incr data_pins
    dict set data_nets [$net getName] $net
    set worst_data [expr {max($worst_data, $slew)}]
}

# Drivers of the nets over the limit, by kind
set drivers {}
dict for {name net} $data_nets {
    set kind port
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG)} $master]} {
            set kind flip-flop
        } elseif {[string match fakeram* $master]} {
            set kind SRAM
        } else {
            set kind logic
        }
    }
    dict incr drivers $kind
}

# ----------------------------------------------------------------------------
# Hold and setup
# ----------------------------------------------------------------------------

set file [open $report w]
puts $file [format "%-28s %s" database $database]
puts $file [format "%-28s %s" mode $mode]
puts $file [format "%-28s %s" parasitics $spef]
puts $file [format "%-28s %d" transition_data_pins $data_pins]
puts $file [format "%-28s %d" transition_data_nets [dict size $data_nets]]
puts $file [format "%-28s %.1f ps" transition_worst_data $worst_data]
puts $file [format "%-28s %s" transition_drivers $drivers]
puts $file [format "%-28s %d" transition_clock_pins $clock_pins]

foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    set kinds {}
    set worst 0.0
    foreach path $paths {
        set pin [get_full_name [$path pin]]
        set slack [expr {[$path slack] * 1e12}]
        set worst [expr {min($worst, $slack)}]
        set cell ""
        catch {set cell [get_property [get_cells -of_objects [$path pin]] ref_name]}
        if {[string match fakeram* $cell]} {
            dict incr kinds SRAM
        } elseif {[regexp {/SI$} $pin]} {
            dict incr kinds scan_input
        } elseif {[regexp {^(SDF|DFF)} $cell]} {
            dict incr kinds flip-flop
        } else {
            dict incr kinds other
        }
    }
    puts $file [format "%-28s %d" hold_endpoints_$corner [llength $paths]]
    puts $file [format "%-28s %.1f ps" hold_worst_$corner $worst]
    puts $file [format "%-28s %s" hold_kinds_$corner $kinds]
}
set setup [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
puts $file [format "%-28s %.1f ps" setup_worst_slow [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $file [format "%-28s %d" setup_endpoints_slow [llength $setup]]
close $file

set handle [open $report]
puts [read $handle]
close $handle
