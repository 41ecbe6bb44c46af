.. ============================================================================
.. 008_registered_lane_ports.rst
.. Placement of the RTL with registered window lane ports
.. ============================================================================

==============================================================================
Run 008: placement with registered window lane ports
==============================================================================

Run 008 synthesizes and places the RTL of merge commit 3b63540, in which the
window's lane ports are registered at both ends and replay takes a row as free
from a register (b9e78c4), with the flow of commit 6d7468b on 4 threads, in
its own build folder, beside the routing of run 007. The AXI master's reset
fix (fefc089) is in it; the far-copy image tag (efa0f08) is not.

1  Synthesis and placement
==============================================================================

Synthesis gives 191,673 cells and 48,297 um2 with the macros, against 187,408
cells in run 006. Placement with the timing-driven rounds took 5,685 s.

===================================  ==============  ==============
Figure (SS, ideal clocks)            Run 006b        Run 008
===================================  ==============  ==============
Setup WNS                            -528.2 ps       -252.0 ps
Setup TNS                            -636.6 ns       -352.8 ns
Failing setup endpoints              4,687           4,300
Hold WNS                             +16.2 ps        +16.5 ps
Cells after placement                213,886         216,107
===================================  ==============  ==============

The worst slack halved and the window no longer appears among the failing
groups. The target of -47 ps is still missed by 205 ps.

===================================  ==========  ==========  ===========
Group                                Failing     Worst (ps)  Below -47
===================================  ==========  ==========  ===========
Pool bank 0 addresses (decode loop)  11          -252.0      11
Predictors (four lanes)              488         -226.2      18
Replay                               3,127       -186.2      2,472
AXI master                           293         -174.6      179
Side rows                            28          -153.9      7
Pool bank 1 addresses                11          -151.6      10
Color index (four lanes)             32          -146.2      17
Table loader                         297         -86.7       256
===================================  ==========  ==========  ===========

The worst paths run from pool bank 1's read data to pool bank 0's address,
the prefix decoder's loop of two cycles a symbol, which the unit met by only
+6.8 ps alone. Replay still holds most failing endpoints, but none below
-200 ps. The predictor's worst path is ``column`` to ``mode_1`` in lane 1.

2  What follows
==============================================================================

The decode loop needs a structural change that keeps one symbol every two
cycles (``symbol_cycles`` is exactly 2.00), replay's issue logic is about
+81 ps when timed alone, and the AXI master's paths are new in this run. The
picture of this placement is 008_placement.png.
