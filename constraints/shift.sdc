# ============================================================================
# shift.sdc
# Scan shift mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  5  [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_mode bypasses the reset synchronizers for the whole test. scan_en
# stays free, so that its paths into the scan and clock-gate enables are
# timed for the switch between shift and capture.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Every port but the clocks is timed in shift. The AHB-Lite ports, irq and
# the last chain belong to hclk, all others to clk.
proc ports_by_domain {ports domain} {
    set found {}
    foreach port $ports {
        set name [get_full_name $port]
        if {$name in {clk hclk}} continue
        set fabric [expr {[string match ahb_* $name] || $name in {irq scan_in[16] scan_out[16]}}]
        if {$fabric == ($domain eq "hclk")} {
            lappend found $port
        }
    }
    return $found
}

set core_in     [ports_by_domain [all_inputs] clk]
set core_out    [ports_by_domain [all_outputs] clk]
set fabric_in   [ports_by_domain [all_inputs] hclk]
set fabric_out  [ports_by_domain [all_outputs] hclk]
set scan_enable [get_ports scan_en]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 4000 $core_in
set_input_delay  {*}$core_clock -min 0    $core_in
set_output_delay {*}$core_clock -max 4000 $core_out
set_output_delay {*}$core_clock -min 0    $core_out

# ----------------------------------------------------------------------------
# hclk interfaces
# ----------------------------------------------------------------------------

set fabric_clock [at_mean_arrival hclk]

set_input_delay  {*}$fabric_clock -max 4000 $fabric_in
set_input_delay  {*}$fabric_clock -min 0    $fabric_in
set_output_delay {*}$fabric_clock -max 4000 $fabric_out
set_output_delay {*}$fabric_clock -min 0    $fabric_out

# scan_en also reaches the hclk chain and is timed against both clocks.
set_input_delay  {*}$fabric_clock -max 4000 -add_delay $scan_enable
set_input_delay  {*}$fabric_clock -min 0    -add_delay $scan_enable

# ----------------------------------------------------------------------------
# Clock relation
# ----------------------------------------------------------------------------

# In shift both clocks come from the tester at one period and phase, so paths
# between them are timed as synchronous and need no exception. rst_n reaches
# the registers through the synchronizer bypass and is timed as a plain input.

# ----------------------------------------------------------------------------
# Derates and limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% both ways and
# their setup and hold times grow by 10%.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x34 */fakeram7_256x256 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

set_max_transition 100 [current_design]
