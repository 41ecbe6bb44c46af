# ============================================================================
# cts.tcl
# Clock trees, SRAM clock pins and timing repair
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/timing.tcl
set out $build/cts
file mkdir $out

read_db $build/place/$design.odb
set block [ord::get_db_block]
load_corners
read_constraints constraints/flow.sdc
set_wire_models
estimate_parasitics -placement

# Clock buffers are LVT, so SLVT stays barred until timing repair.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# ----------------------------------------------------------------------------
# Electrical repair before the tree
# ----------------------------------------------------------------------------

# Gives the scan enable its buffer tree where an earlier placement held it by
# case analysis, and leaves a repaired netlist unchanged.
repair_design
source flow/scan_enable.tcl

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from their registers. Their clock pins are taken off before the
# tree and hung on the register tree of their own clock afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Dummy loads are left out, because the cell that the tree builder picks for
# them has no physical view on this platform (CTS-0118).
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list [list $clock_buffer] \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_reach \
    -apply_ndr none \
    -dont_use_dummy_load

proc clocks_flops {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} continue
        if {[string match "*DFF*" [[[$iterm getInst] getMaster] getName]] ||
            [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc tree_nets {root_name} {
    set block [ord::get_db_block]
    set found {}
    set pending [list [$block findNet $root_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match "BUF*" [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}


# ----------------------------------------------------------------------------
# clk root buffer
# ----------------------------------------------------------------------------

# The tree builder puts its root buffer in the middle of the die, so the
# port's driving cell drove 123 um of wire (157 ps of slew at the root buffer
# on run 013's tree). A buffer at the port takes that wire instead, which
# moved the mean register arrival 9.5 ps and the latest sink 13.2 ps earlier
# at SS. It goes in ahead of the balancing steps, so that the repeaters on
# its wire are balanced with the rest. In run 016 the repeater step put two
# there after the leaf step, one of them in front of every sink.
set core_root [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_buffer -buffer_cell $clock_buffer -net [$core_root getName] \
    -location [list [expr {[$port_box xMin] / 1000.0}] [expr {[$port_box yMax] / 1000.0 + 1.5}]] \
    -buffer_name clk_root_buffer -net_name clk_root_net

# ----------------------------------------------------------------------------
# Unit clock gates
# ----------------------------------------------------------------------------

read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# The SRAMs are joined only once the leaves are balanced. Joined before, they
# kept the tree builder's early arrivals while their registers were delayed
# to the target, and setup into the macros fell to -142.9 ps (run 015).
# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# the net above the nearest leaf buffer that clocks flip-flops. The SRAM then
# sees about the latency of the registers beside it, and its pin a short wire
# (a shared leaf net gave up to 286 ps of slew at the pin).
set sram_report [open $out/sram_clocks.txt w]
set sram_index 0
foreach entry $sram_clocks {
    lassign $entry inst root_name
    set clock_pin [$inst findITerm clk]
    lassign [[$clock_pin getBBox] ll] pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach net [tree_nets $root_name] {
        if {![clocks_flops $net]} continue
        set leaf_driver [driver $net]
        if {$leaf_driver eq ""} continue
        lassign [[$leaf_driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no clock net found for [$inst getName] below $root_name"
    }
    set leaf_inst [[driver $best] getInst]
    set feed $best
    if {[string match "BUF*" [[$leaf_inst getMaster] getName]]} {
        set feed [[$leaf_inst findITerm A] getNet]
    }
    $clock_pin connect $feed
    set name sram_clock_buffer_$sram_index
    insert_buffer -buffer_cell $clock_buffer -net [$feed getName] \
        -load_pins [list "[$inst getName]/clk"] \
        -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
        -buffer_name $name -net_name ${name}_net
    puts $sram_report [format "%-48s %-28s %-28s %8.1f um" [$inst getName] [$best getName] [$feed getName] [expr {$best_distance / 1000.0}]]
    incr sram_index
}
close $sram_report

repair_clock_nets

# The SRAM buffers and late leaves moved to another net can leave long clock
# wires behind the leaf step. The leaves are balanced again to the same
# target once the repeaters are in.
repeat_long_clock_nets final
balance_clock_leaves final 2
repair_clock_nets

# ----------------------------------------------------------------------------
# hclk delay line
# ----------------------------------------------------------------------------

# In shift both clocks come from the tester in phase, so hclk registers that
# clocked hundreds of picoseconds before their clk neighbours failed hold on
# the paths between the domains. Buffers at the root of the small hclk tree
# bring its mean arrival at SS up to that of clk.
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk slow]
set fabric_root [[$block findBTerm hclk] getNet]
set delay_buffers 0
while {[mean_clock_arrival hclk slow] < $core_arrival - $hclk_delay_step / 2.0} {
    set name hclk_delay_$delay_buffers
    insert_buffer -buffer_cell $clock_buffer -net [$fabric_root getName] \
        -buffer_name $name -net_name ${name}_net
    incr delay_buffers
    if {$delay_buffers > $hclk_delay_limit} {
        error "cts: hclk still clocks early after $hclk_delay_limit delay buffers"
    }
}
puts [format "cts: %d hclk delay buffers, mean arrival %.1f against clk %.1f ps" \
    $delay_buffers [mean_clock_arrival hclk slow] $core_arrival]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Port delays count from the register nearest the mean clk arrival, so a
# register on a port path that clocks early loses the difference on its
# input paths, and sign-off's clock check allows it 5% of the period. The
# leaf step balances leaves to a quantile of the leaf means, not to the
# register mean, so port registers are checked against the mean here. Each
# clock net's early port registers get a delay buffer of their own, in
# front of their clock pins only, one more each round while they stay early
# by over half a buffer delay. On run 024's tree the 1,254 port registers
# lay from -10.7 to +14.7 ps of the mean (510.0 ps) and none was delayed.
set port_clock_rounds 6
set port_clock_step   $clock_leaf_step_ps
set port_patterns {bs_t* pt_t* px_t* m_axi_* scan_in* scan_out*}
set port_pins [get_ports $port_patterns]
set port_registers {}
foreach pin [concat [get_fanout -from $port_pins -flat -endpoints_only] \
                 [get_fanin -to $port_pins -flat -startpoints_only]] {
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "" || $inst eq "NULL"} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    dict set port_registers [$inst getName] 1
}
set port_report [open $out/port_registers.txt w]
set port_delay_index 0
for {set round 0} {$round <= $port_clock_rounds} {incr round} {
    estimate_parasitics -placement
    set latencies [clock_sink_latencies clk]
    set register_mean [mean [dict values $latencies]]
    set early {}
    set offsets {}
    dict for {name unused} $port_registers {
        if {![dict exists $latencies $name]} continue
        set offset [expr {[dict get $latencies $name] - $register_mean}]
        lappend offsets $offset
        if {$offset < -$port_clock_step / 2.0} {
            set pin [[$block findInst $name] findITerm CLK]
            dict lappend early [$pin getNet] [list $pin $offset]
        }
    }
    puts $port_report [format "round %d: register mean %.1f ps, %d port registers from %+.1f to %+.1f ps, %d clock nets with early ones" \
        $round $register_mean [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
        [tcl::mathfunc::max {*}$offsets] [dict size $early]]
    if {$round == $port_clock_rounds || ![dict size $early]} break
    dict for {net entries} $early {
        set names {}
        set xs {}
        set ys {}
        foreach entry $entries {
            set iterm [lindex $entry 0]
            lappend names "[[$iterm getInst] getName]/CLK"
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set name port_clock_delay_$port_delay_index
        incr port_delay_index
        insert_buffer -buffer_cell $clock_buffer -net [$net getName] -load_pins $names \
            -location [list [expr {[mean $xs] / 1000.0}] [expr {[mean $ys] / 1000.0}]] \
            -buffer_name $name -net_name ${name}_net
        puts $port_report [format "  %-40s %3d registers, mean %+6.1f ps, %s" [$net getName] \
            [llength $entries] [mean [lmap entry $entries { lindex $entry 1 }]] $name]
    }
}
close $port_report
puts "cts: $port_delay_index port register delay buffers"

detailed_placement
write_db $out/${design}_tree.odb

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays count from the register nearest the mean clock arrival, which
# the constraints pick when they are read. They are read once the whole tree
# is in and its wires are estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]

report_clock_skew -digits 1 > $out/skew_before_repair.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design
unset_dont_use $slvt_cells
repair_timing -setup -repair_tns $setup_repair_tns -max_passes $setup_repair_passes

# Hold repair must keep setup. Allowed to break it, the repair put four hold
# buffers (475 ps) on the table loader's state path in run 007.
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
repair_timing -hold
set_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/$design.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1 > $out/skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

set stage_loaded cts
source flow/summary.tcl
source flow/macro_hold.tcl
