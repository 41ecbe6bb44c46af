.. ============================================================================
.. 012_clock_tree_route.rst
.. Clock tree and routing of run 010's placement
.. ============================================================================

==============================================================================
Run 012: clock tree, routing and sign-off of run 010's placement
==============================================================================

Run 012 takes the placement of run 010 (RTL of commit ed4fdd6) through the
clock tree, routing, fill and stream-out, with the back-end scripts of branch
commit f04ac6e: those of main at bb90dbe (unit clock gates balanced after the
tree, setup repair on global routes), plus the clock pins moved to the middle
of the south edge inside the clock stage, since run 010 was placed with them
near the south-west corner. The clock stage ran on 8 threads, routing on 8
beside run 013's placement. The stages from synthesis to placement are those
of run 010, whose keys the branch leaves equal.

1  Clock tree
==============================================================================

With ``clk`` at 194.2 um and ``hclk`` at 189.2 um on the south edge, every
unit's gated tree came out early against the free registers, so the balancing
rounds moved no clock gate. The registers' mean arrival at SS follows.

===================================  ==========  ===========  =============
Tree (SS, placement parasitics)      Registers   Mean (ps)    Offset (ps)
===================================  ==========  ===========  =============
Free registers                       10,446      484.3        \-
Replay                               8,165       466.1        -18.2
Lanes 0 to 3                         2,226 each  448.8-478.8  -35.5 to -5.5
Table loader                         1,925       463.1        -21.2
AXI master                           942         473.5        -10.8
Pixel output                         905         470.9        -13.4
===================================  ==========  ===========  =============

In run 009 (pins at x = 87 um) the gated trees came 90.6 to 150.9 ps after the
free tree. ``hclk`` took 16 delay buffers, to a mean arrival of 463.8 ps
against 472.7 ps for ``clk``. The SRAM clock buffers stand 4.8 to 121.4 um
from the nearest leaf buffer. Before repair the tree gave -315.2 ps of setup
and -78.7 ps of hold (run 007: -498.9 and -188.7 ps).

Repair after the tree took 1,969 s for the whole stage (run 007: 6,654 s).

===================================  ==================================
Figure (SS, placement parasitics)    End of the clock stage
===================================  ==================================
Setup WNS, TNS                       -7.4 ps, -45.1 ps, 14 endpoints
Hold WNS (func, SS and FF)           -2.9 ps
Hold WNS (shift)                     -27.4 ps before, 0.0 ps after
Cells                                227,261, 1,163 SLVT (0.5%)
Setup repair                         1,197 cells resized (1,168 Vt
                                     swaps), 3 buffers, 8 removed
Hold buffers                         3,002 (0.99% of cell area)
===================================  ==================================

Most of run 010's -253.2 ps placed miss was closed by Vt swaps once SLVT was
free. Run 013's placement now repairs setup the same way (commit e6a88ae).

The layout check (scripts/check_layout.tcl, now over registers alone) read
the clock stage's database at SS: the ``clk`` registers span 435.8 to
530.4 ps (94.6 ps of skew against the 47 ps target), and the latest sink
arrives at 565.6 ps against 500 ps. SLVT share, hold-buffer share and the M7
bands pass.

In ``shift`` the setup of the scan enable failed by 76.7 ps, on a long chain of
buffers that repair_design grew from the port to the lanes. One
setup pass in ``shift`` met it (+20.8 ps) by taking out two buffers, and
leaves functional setup and hold as they were (-6.5 and -1.5 ps). That pass
is now in flow/hold_shift.tcl (commit ec929c8), and run 012 does not have it.

2  Global route
==============================================================================

===================================  ==================================
Figure                               Global route
===================================  ==================================
Overflow                             0 (7 extra iterations)
Usage                                26.3% (M2 45.8%, M3 44.5%, M7 0.7%)
Wire length                          2,186,000 um
Setup WNS (SS, global-route RC)      -71.0 ps
Hold WNS                             -46.0 ps
===================================  ==================================

Repair on the global routes fixed 276 slew violations (500 buffers, 54 cells
resized), repaired setup over 10% of 468 failing endpoints (571 cells resized,
543 of them Vt swaps) and added 159 hold buffers. After detailed placement and
the incremental route, the reports read -55.3 ps of setup (side rows'
``burst_wants`` and replay's ``queue_head``) and -17.5 ps of hold (replay's
window and far-copy registers).

3  Detailed route and stream-out
==============================================================================

The detailed router went from 6,201 violations after its first pass to 0
after its fifth. It took 2 h 2 min on 8 threads with a peak of 29.1 GB, and
the route stage 11,477 s. The M4 spacing fault of runs 005 and 007 between
token bank 1 and cache bank 2 is gone with the 4 um gap between the stacks.

===================================  ==================================
Figure                               Detailed route
===================================  ==================================
Router violations left               0
Wire length                          1,821,280 um (M2 432,882, M3
                                     697,945, M4 375,957, M5 187,555,
                                     M6 121,739, M7 5,200)
Vias                                 2,562,923
Antenna violations (check_antennas)  0 pins
Cells                                228,728, 1,752 of them SLVT
===================================  ==================================

The final stage placed the fill and wrote the GDS in 108 s.
