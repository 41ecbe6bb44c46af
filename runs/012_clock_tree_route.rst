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

4  Sign-off
==============================================================================

The sign-off command judged the final database in six runs side by side, one
for each group (function, logic, timing, layout, decks, project), from the
branch with ``-D flow`` naming the run's build folder. The written netlist
read the net behind ``px_tkeep[8]``'s port buffer as the port itself, which
gave a loop and two drivers there (structure, equiv). The final stage now
renames such nets (commit 63e4622, branch b2160ce), the stage was run again,
and structure and equiv were run on the new database. The other groups read
the first database, which differs from it in that one net name. The figures
below are at the end of those runs.

=============  ===============================================================
Check          Result on run 012
=============  ===============================================================
bench          16 of 16 (RTL of ed4fdd6)
gatesim        every run passes on the final netlist
coverage       pass
mutants        pass; survivors 24 (lane-3 reset synchronizer) and 33
               (replay's far_idle)
size           about 179,000 cells without buffers and ties, against 150,000
structure      7 of 7 after the rename
equiv          6 of 6 after the rename
crossings      11 of 11
rtl            14 of 31,986 registers differ, all fed by registers that
               synthesis merged or folded, now under ``[[retimed]]``; the
               run with the rename had not ended at this record
slack          setup func SS -45.6 ps (184 endpoints, -2.895 ns in all),
               from ``u_window.fifo_read`` to ``u_window.lane_rows``; hold
               -24.7 ps (SS), -25.2 ps (TT), -25.0 ps (FF) on
               ``u_replay.far_store_pixel``'s scan input; setup shift
               -151.4 ps on the scan enable (repaired by commit ec929c8,
               after this run)
electrical     711 pins over 100 ps at SS, worst 1.259 ns at ``_323813_/B``;
               the ``scan_mode`` port net has no buffer, because
               buffer_ports skips inputs under case analysis, and is the
               likely source (not yet traced)
corners,       pass
parasitics
lvs            every item passes (metal and vias traced to the cells' pins;
               the kit has no device deck)
drc            M6.W.2 (141) and V7.M7.EN.1 (15) in 203 of 1,014 windows,
               at the stacked vias from the M5 straps to the M8 mesh
layout         not ended at this record
lock           pass
=============  ===============================================================

The hand-off views (``make handoff``: LEF, netlist, SPEF, SDC and one
Liberty view a corner, each corner in a session of its own) were written
from the first final database.
