.. ============================================================================
.. 013_placement_repair.rst
.. Placement with setup repair, the freeze candidate
.. ============================================================================

==============================================================================
Run 013: placement of the freeze candidate with setup repair
==============================================================================

Run 013 synthesizes and places commit ec929c8 on 8 threads, beside run 012's
routing. Against run 010 its RTL registers the lanes' busy flags and the pixel
output's quiet flag and loads replay's image state a cycle after the start
decision (DR20), pushes the token builder's FIFO from a registered check with
a one-hot write slot, takes the side rows' issue off their address enables,
counts the cross-color entry index in a register, and keeps a beat offered
on ``px_`` through an abort (DR21). The flow repairs setup after legalization
with SLVT free (commit e6a88ae), and the scan pins are drawn below their
chains' ends.

1  Results
==============================================================================

Synthesis gives 195,654 cells and 49,281.8 um2 with the macros (24,298.0 um2
of them macros). The floorplan makes a die of 388.800 x 259.200 um and a core
of 384.480 x 254.880 um, at 52.98% utilization and an aspect of 1.5.
Placement took 6,279 s. Before the setup repair the legalized placement read
-182.6 ps with 129 failing endpoints (run 010: -253.2 ps and 977). The repair
resized 328 cells (313 of them Vt swaps), removed 14 buffers, added 3 and
cloned 1.

===================================  ==============  ==============
Figure (SS, ideal clocks)            Run 010         Run 013
===================================  ==============  ==============
Setup WNS                            -253.2 ps       -9.6 ps
Setup TNS                            -113.6 ns       -38.1 ps
Failing setup endpoints              977             7
Hold WNS                             +16.9 ps        +16.7 ps
Cells after placement                222,875         221,854
SLVT cells                           0               22
===================================  ==============  ==============

The target of the trial netlist, -47 ps, is met. The worst paths run from the
side rows' kind registers to ``burst_wants`` (-9.6 and -4.7 ps) and from
``u_side_rows.lanes_error`` to the core control's abort copies (-6.5 to
-5.0 ps).

2  Checks on this run
==============================================================================

=======================================  ====================================
Check                                    Result
=======================================  ====================================
Floorplan and scan check                 FLOORPLAN CHECK PASS
``signoff run --early`` on the placement lock, placement, exceptions,
                                         constrained and sdc pass (about 161,900
                                         timed endpoints, 10 exceptions)
Scan shift (``make scan-shift``)         SCAN SHIFT PASS, 17 chains
Gate-level bench on the synthesized      12 of 12 runs pass (the item for the
netlist (``--only gatesim``)             final database has no file yet)
=======================================  ====================================

The clock stage of this run was started after placement. The picture is
013_placement.png (cells in blue, macros in orange, M7 bands hatched).
