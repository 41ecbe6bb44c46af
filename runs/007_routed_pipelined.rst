.. ============================================================================
.. 007_routed_pipelined.rst
.. Clock tree and routing of the pipelined placement
.. ============================================================================

==============================================================================
Run 007: clock tree and routing of the pipelined RTL
==============================================================================

Run 007 takes the placement of run 006b (RTL of commit 553a7f4) through the
clock tree, hold repair in both modes, global and detailed routing, fill and
stream-out, with the scripts of commit efa36e1. The clock stage ran on 8
threads, routing on 12.

The placed stages of run 006b were adopted into the flow's build folder
rather than made again. Their stage keys were checked first: with the
settings file of commit 553a7f4 every key from the floorplan to the placement
came out equal to the one stored with run 006b. Commit efa36e1 then moved the
clock-tree, routing and stream-out settings into flow/settings_backend.tcl,
which left flow/settings.tcl equal to its first 116 lines at 553a7f4, so the
stored databases stand for the committed front settings, and the keys were
written again under the new inputs.

1  Clock tree
==============================================================================

Three changes to flow/cts.tcl came from run 005 and the tree on run 006b.

- Each SRAM now gets its own clock buffer beside its clock pin, driven from
  the net above the nearest leaf buffer that clocks flip-flops. Run 005 had
  hung the pins directly on shared leaf nets and left up to 285.9 ps of slew
  at the pins of residual banks 0 and 1.
- ``hclk`` is delayed at its root until its mean arrival at SS equals that of
  ``clk``. In ``shift`` both clocks come in phase from the tester, and run 005
  missed hold there by up to 402.9 ps between the domains.
- Hold is repaired a second time against ``shift.sdc`` (flow/hold_shift.tcl),
  after the functional repair.

A tree built with ``-balance_levels`` was compared on the same placement
against one without: the two were identical to the picosecond, so the option
was left out. The gated trees still sit below clock gates that hang high in
the register tree.

===================================  ==================================
Figure                               After the tree
===================================  ==================================
SRAM clock buffers                   14, 5.2 to 113.4 um from the nearest
                                     leaf buffer (pool banks farthest)
hclk delay buffers                   22, mean arrival 569.4 ps against
                                     577.0 ps for clk (SS)
Setup WNS before repair              -498.9 ps, 7,343 endpoints
Hold WNS before repair               -188.7 ps
Worst setup skew                     273.2 ps, replay's enable register
                                     (524.4 ps) against its clock gate
                                     (273.5 ps)
===================================  ==================================

Setup repair over 10% of the failing endpoints finished in about 75 minutes
this time. It took the worst slack from -498.9 to -164.8 ps and the failing
endpoints from 7,343 to 4,363, with 3,257 Vt swaps, 244 larger cells, 404
buffers added, 380 removed and 11 gates cloned. Hold repair then added 4,300
hold buffers (0.8% of the area) and ended at +23 ps. Hold in ``shift`` went
from -52.8 to -0.2 ps. The stage took 6,654 s.

===================================  ==================================
Figure                               End of the clock stage (SS)
===================================  ==================================
Setup WNS, TNS                       -442.3 ps, -424.3 ns
Failing setup endpoints              5,473
Hold WNS (func)                      -3.3 ps
Cells                                219,485, 3,234 of them SLVT (1.5%)
===================================  ==================================

Hold repair undid much of the setup repair, because it was allowed to break
setup. On the worst path after the stage, four hold buffers stand between the
table loader's state register and its error code, 475 ps in all:

.. code-block:: text

   u_table_loader.state[0]$_SDFFE_PP0P_/QN   64.0   595.1
   hold112113/Y (HB4xp67)                   108.3   703.4
   hold108479/Y (HB4xp67)                   124.8   828.2
   hold109281/Y (HB4xp67)                   111.0  1059.7
   hold109830/Y (HB4xp67)                   129.1  1308.1
   u_table_loader.pass1_error_code[0]/D            1838.1   slack -442.3

Before repair the worst hold miss was 188.7 ps, on a scan-in pin of the
prefix decoder, which fits the tree's spread (273.2 ps of setup skew at its
worst). The arrivals were not analysed branch by branch in this run. A tree
with balanced gated branches, and hold repair that keeps setup, are both
needed for the next run.

The bound on ``rst_n`` (937 ps, ``-ignore_clock_latency``) still counts the
input delay's reference latency of 614.9 ps, so the reset's wires into the
scan bypass muxes miss it by 11.2 ps. The constraint's intent is the port's
own delay, and its comment says so.

2  Global route
==============================================================================

===================================  ==================================
Figure                               Global route
===================================  ==================================
Overflow                             0 (after the extra iterations)
Usage                                25.8%
Wire length                          2,050,152 um
Setup WNS (SS, global-route RC)      -555.5 ps
Hold WNS before repair               -76.7 ps
===================================  ==================================

Repair on the global routes fixed 372 slew violations (646 buffers, 118 cells
resized) and added 510 hold buffers, ending at +13 ps by its own count. After
detailed placement and the incremental route of the changed nets, the reports
at SS on global-route parasitics read as follows.

===================================  ==================================
Figure                               After the repair on global routes
===================================  ==================================
Setup WNS                            -806.8 ps, the table loader's state
                                     register to ``pt_open``
Hold WNS                             -60.1 ps, window registers into the
                                     inputs of residual bank 0
``rst_n`` bound                      -65.7 ps
===================================  ==================================

The hold misses at the residual banks' inputs appeared after the incremental
route, so the repair did not see them. Each bank is now clocked through its
own buffer, which adds its delay and wire to the bank's latency; the bank
inputs' hold was not analysed further in this run.

3  Detailed route
==============================================================================

The detailed router started from 69,300 violations after its first pass and
reached 1 after its eighth, which it kept through the remaining iterations. It
took 88.6 minutes on 12 threads with a peak of 29.1 GB; the whole route stage
took 9,843 s.

===================================  ==================================
Figure                               Detailed route
===================================  ==================================
Router violations left               1 (M4 spacing, below)
Wire length                          1,714,245 um (M3 670,049, M2
                                     419,046, M4 328,350, M5 165,734,
                                     M6 122,665, M7 8,399)
Vias                                 2,441,613
Antenna violations (check_antennas)  0 nets, 0 pins
Cells                                221,650, 3,275 of them SLVT
===================================  ==================================

The violation left is the one of run 005, at the same place: a wire of the
color cache's bank 2 read data against a pin of token bank 1.

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_token_buffer.u_token_bank1.u_macro
             net:u_color_cache.u_cache_bank2.read_data\[0\]
       bbox = (79.1300, 44.1600) - (79.1870, 44.2080) on Layer M4

4  Fill, stream-out and the project's checks
==============================================================================

The final stage placed the fill and wrote the GDS with the platform's layer
map in 90 s; the picture (007_routed.png) shows M3 to M7 of that GDS. The
project's layout check (scripts/check_layout.tcl) read the final database at
both corners.

======================  ==========================  ==========================
Check                   SS                          FF
======================  ==========================  ==========================
SLVT share              1.5% (3,275 of 221,650)     same
Hold buffers            5,819, 1.97% of cell area   same
M7 bands, reservation   2 bands, 127.4 um; 0 nets   same
Clock skew (47 ps)      282.2 ps, fails             165.1 ps, fails
Insertion (500 ps)      736.4 ps, fails             441.5 ps, passes
======================  ==========================  ==========================

Against run 005 (382.2 ps and 832.4 ps at SS) the SRAM buffers and the hclk
delay line took about 100 ps off both, but the gated branches are still not
balanced.

5  Sign-off
==============================================================================

The whole sign-off was started on the final database and GDS from a copy of
the repository at commit efa36e1, whose RTL, constraints and flow are exactly
those of this run (its synthesis key equals the stored one), on 12 cores.
That copy stands outside the project's folder, so lock was not applicable
there; it passes in the project. The groups that had ended when this record
was written are listed below; the rest were still running.

============  ==============================================================
Check         Result on run 007
============  ==============================================================
design        14 of 14 items
bench         16 of 16 items
coverage      3 of 3 items
mutants       both bars met
size          cells over the ceiling (pending)
structure     the four ``px_tkeep`` entries of [[allow]] match no finding
              in this netlist, which keeps the constant outputs as
              listed under other names (10 constant outputs listed)
equiv         every item passed (scan_en and scan_mode at 0); fails only on
              its stale pending row
placement     every item passed; fails only on its stale pending row
gatesim       the final netlist passes its 12 runs from every start (48
              of 48); the synthesized netlist fails all 12 from two random
              starts with m_axi_wvalid and arvalid high in reset, the fault
              fixed in fefc089
power         every item passed; fails only on its stale pending row
crossings     every item passed; fails only on its stale pending row
grid          every item passed; fails only on its stale pending row
rtl           13 of 440 outputs, 6,258 of 26,370 registers and the chip
              enables of the four residual banks differ from the RTL or are
              not matched
============  ==============================================================

The rtl check matched no partner for 1,525 registers of the netlist and 1,761
of the RTL. The synthesized netlist already names these registers by number
(``_193537_`` and so on, clocked by a lane's gated clock), so synthesis loses
their names, and the check then counts everything in their cones as
different: 5,941 of the points are unmatched, 334 differ and 85 are
undecided. Of the points that differ, the first are replay's far-copy
address registers. Whether these are more than the lost names was not traced
in this run, so the rtl check stands as a miss of the flow's synthesis and is
listed.
