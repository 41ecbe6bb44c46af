# ============================================================================
# settings.tcl
# Flow settings of buddleia_wld, by stage
# ============================================================================

set design      buddleia_wld
set platform    $::env(FLOW_HOME)/platforms/asap7
set build       [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads     8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Liberty is read from run-time copies that the Makefile unpacks, because ABC
# cannot read the compressed files of the platform.
set lib_dir     [expr {[info exists ::env(FLOW_LIB)] ? $::env(FLOW_LIB) : "build/flow/lib"}]
set lib_groups  {AO INVBUF OA SIMPLE SEQ}

proc corner_libs {vt corner} {
    global lib_dir lib_groups
    set files {}
    foreach group $lib_groups {
        lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib]
    }
    return $files
}

set macro_masters {fakeram7_2048x39 fakeram7_256x34 fakeram7_256x256 fakeram7_256x32 fakeram_256x128}
set macro_libs    [lmap master $macro_masters { string cat $platform/lib/NLDM/$master.lib }]
set macro_lefs    [lmap master $macro_masters { string cat $platform/lef/$master.lef }]

set tech_lef      $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# ----------------------------------------------------------------------------
# Vt plan
# ----------------------------------------------------------------------------

# Flip-flops, clock gates and clock buffers are LVT. Logic maps to LVT and
# RVT. SLVT is kept out of synthesis and global placement and is left to the
# setup repairs after placement and after the clock tree. Its share of cells
# is counted on the final layout.
set synth_vts     {L R}
set flop_vt       L
set barred_vts    {SL}

# Cells kept out of every stage: the platform's narrow drives, the flop with
# no scan twin, and scan flops and clock gates that only the flow places.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps   937
set abc_driver        BUFx2_ASAP7_75t_L
set abc_load_ff       3.898
set tie_high          {TIEHIx1_ASAP7_75t_L H}
set tie_low           {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze, 1.5:1 at 53% utilization then, and
# the top places the block by it, so a larger netlist only fills it more.
set die_width         388.800
set die_height        259.200
set core_margin       2.16
set site              asap7sc7p5t
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25
set macro_halo        2.0
set decoder_channel   24.0
set port_channel      25.0
set m7_share          0.3333

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_sides {
    bs_*      west   M6
    pt_*      west   M6
    px_*      east   M6
    m_axi_*   north  M5
    ahb_*     south  M5
    irq       south  M5
    clk       south  M5
    hclk      south  M5
    rst_n     south  M5
    scan_*    south  M5
}
set clock_pins      {clk hclk}
set clock_pin_span  20.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers     {M1 M7}
set placement_layers  {M2 M7}
set clock_layers      {M4 M7}
set clock_wire_layer  M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set clk_chains        16
set hclk_chains       1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.60
set place_seed        flow/place_seed.txt
set presize_margin_ps 200
set presize_passes    5

# Setup repair after legalization covers a tenth of the failing endpoints in
# at most ten passes, like the one after the clock tree.
set place_repair_tns    10
set place_repair_passes 10
