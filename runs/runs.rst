.. ============================================================================
.. runs.rst
.. Table of flow runs
.. ============================================================================

==============================================================================
Flow runs
==============================================================================

Every run of the flow that decided something is listed below, with the commit
of its RTL and scripts. Slack is at SS in ``func`` with scan flip-flops, clock
gates, 5% derates (10% on the macros) and uncertainty in, on ideal clocks and
placement parasitics. A dash means the stage was not reached.

====  ========  =============  =======  ========  ========  =========  ========  ===  =============  ======
Run   Commit    Stage reached  Cells    WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cell area um2  Record
====  ========  =============  =======  ========  ========  =========  ========  ===  =============  ======
001   4219eda   synthesis      209,343  \-        \-        \-         \-        \-   25,288         001
002   4219eda*  scan, place    209,343  \-        \-        \-         \-        \-   25,288         002
003   76bce22   synthesis      183,493  \-        \-        \-         \-        \-   22,007         003
004   76bce22   place          215,873  -0.787    -3,758.5  +0.022     \-        \-   27,948         004
005   76bce22   route          225,396  -0.957    -5,225.6  -0.004     0         \-   28,857         005
006a  553a7f4   place          \-       -0.878    -2,471.3  \-         \-        \-   \-             006
006b  553a7f4   place          213,886  -0.528    -636.6    +0.016     \-        \-   \-             006
007   553a7f4   route          221,650  -0.442    -424.3    -0.003     0         1    \-             007
008   3b63540   place          216,107  -0.252    -352.8    +0.017     \-        \-   \-             008
009   df8e4b0   place, tree    216,425  -0.308    -386.7    +0.016     \-        \-   \-             009
010   ed4fdd6   place          222,875  -0.253    -113.6    +0.017     \-        \-   \-             010
011   f3f78e4   scan           \-       \-        \-        \-         \-        \-   \-             010
012   f04ac6e   route, GDS     228,728  -0.046    -2.895    -0.025     0         0    \-             012
013   ec929c8   place, tree    221,854  -0.010    -0.038    +0.017     \-        \-   \-             013
014   313c68f   route, GDS     228,061  -0.041    -0.242    -0.016     0         187  31,568         014
014b  b12a14b   B0 repair      232,086  -0.081    \-        +0.000     \-        \-   31,945         014b
014c  d6eb213   close, repair  \-       +0.000    0.000     +0.005     \-        \-   \-             014c
015   0b333b1   close, GDS     227,893  -0.015    -0.097    +0.000     0         0    \-             015
016   a03c24e   tree, GR       226,583  -0.009    -0.055    -0.002     0         \-   \-             016
016c  6648e70   close          228,106  -0.029    -0.166    +0.002     0         0    \-             016
016f  fdcc0fd   final, GDS     228,106  -0.008    -0.013    +0.002     0         0    32,082         016
016s  91d1699   final, GDS     228,116  +0.010    0.000     +0.001     0         0    32,083         016
017   731bbbf   tree           227,307  -0.009    -0.051    -0.003     \-        \-   \-             017
017m  13b1dc2   tree           227,670  +0.000    0.000     -0.003     \-        \-   \-             017
018   b248ab6   place          252,659  -0.070    -11.682   +0.016     \-        \-   \-             018
018c  b248ab6   tree, GR       262,042  -0.040    -1.450    -0.002     31        \-   \-             019
019   0a82416   place          255,095  -0.078    -22.232   +0.017     51        \-   \-             019
020   178e16e   place          252,812  -0.048    -2.797    +0.017     0         \-   \-             021
020c  0a82416*  place          254,511  -0.089    -6.349    +0.017     0         \-   \-             021
021   dda748f   place          253,539  -0.070    -3.001    +0.017     0         \-   \-             021
020t  178e16e   tree           260,175  -0.020    -0.823    -0.004     \-        \-   \-             021
021c  dda748f   tree           260,865  +0.001    0.000     -0.007     \-        \-   \-             021
022   e47e420   place          254,573  -0.104    -24.308   +0.016     0         \-   \-             022
022t  e47e420   tree           262,111  -0.054    -10.178   -0.006     \-        \-   \-             022
023   7165b2e   place          254,217  -0.066    -5.967    +0.017     0         \-   \-             022
023t  7165b2e   tree           258,857  -0.070    -1.108    -0.003     \-        \-   \-             022
024   7165b2e   place, tree    258,857  -0.070    -1.108    -0.003     \-        \-   \-             024
====  ========  =============  =======  ========  ========  =========  ========  ===  =============  ======

Run 002 was made on the uncommitted RTL from which commit 4219eda was taken,
and its synthesis gives exactly the cell count of run 001. Its placement was
stopped after 35 minutes in the second timing-driven pass, so it has no slack.

Run 005 starts from the run 004 placement with the scripts of commits 3e8f1b3
and cd8ef5f. Its slack is after the clock tree and hold repair, with propagated
clocks at SS and FF and placement parasitics, and its overflow is that of the
global route. Run 006a is the placement of the pipelined RTL without
timing-driven rounds, judged on its legalized database, and run 006b the same
netlist with them. Run 007 starts from the run 006b placement. Its slack is
that of the clock stage (SS, placement parasitics, propagated clocks), and it
read -0.556 ns at global route.

Run 009 also built the clock trees alone on its placement (no repair), and
run 009p the same with only the clock pins moved to the middle of the south
edge. Run 011 was stopped in placement (runs/010, section 3).

Run 012 takes run 010's placement (RTL of ed4fdd6) through the clock tree,
routing and stream-out with the back-end scripts of branch commit f04ac6e,
and its slack is the sign-off's on the extracted layout (setup at SS, hold
the worst corner).
Run 013's slack is that of its placement after setup repair. Its clock stage
read -3.6 ps of setup and -4.7 ps of hold (runs/013).
Run 014 routes run 013's clock-tree database with the route stage of
313c68f. Its slack is the sign-off's on the extracted layout (setup at SS,
hold the worst corner), and its DRC count is the markers in sign-off's
203 windows.
Run 014b is a trial of the B0 ECO on run 014's final database. Its slack is
the func repair session's at the B0 margins (``eco/b0_flow.sdc``, SS and FF,
extracted wires and placement estimates for the changed nets), and it has no
routed database.
Run 015 is a rerun from synthesis with the post-freeze RTL changes, the new
grid and M7 bands, the balanced clock tree and the scan enable tree, routed,
closed and signed off. Its slack is the sign-off's on the extracted layout
(setup at SS, hold the worst corner, every item of hold passing), and its
DRC count is the markers beyond a stock block's in sign-off's 203 windows.
Run 016 rebuilds run 015's clock tree with repeaters on long clock wires.
Its slack is that of the clock stage (SS, placement parasitics), and its
overflow that of the global route. Its detailed route was stopped for
memory and resumed from the stage's saved database, to 0 violations
(runs/016).
Row 016c is its closing stage, routed from guides, with the stage's own
figures on its extraction (hold at FF).
Row 016f is its final stage with the Vt swaps, as signed off at 562c989
(setup at SS, hold the worst corner, DRC beyond a stock block's).
Row 016s is its third final stage, with the transition repair of
flow/slew.tcl, as read by the sign-off of 3b27a38 (setup at SS, hold the
worst corner, DRC beyond a stock block's; runs/016, section 4b).
Run 017 rebuilds run 016's clock tree on its placement with far leaf
buffers moved and the leaves balanced after the repeaters. Its slack is that
of the clock stage trial outside make, and it was not routed (runs/017).
Its clock stage through make (row 017m) read +0.4 ps, but 116.1 ps of
register skew against the trial's 56.3 ps.
Run 018 lays out the RTL of b248ab6, which mends DR35 to DR38, from
synthesis, on the outline of RTL freeze (runs/018). Row 018c is its clock
stage (slack of the stage, SS, placement parasitics), with the overflow of
a global route of its tree database by the route stage of 0a82416 run
outside make, which read -543.4 ps on the global routes and was stopped in
its repair (runs/019, section 2).
Run 019 lays out the RTL of 0a82416, with replay's read-ahead choice in
registers. Its overflow is that of a global route of its placed database by
a judging script (runs/019, section 4).
Run 020c places the RTL of 0a82416 with the port channel widened to 35 um
(the settings of dda748f on that RTL), and run 021 the RTL of 178e16e,
whose residual banks select their pixels at the bank, with the same
channel. Their overflow is that of ``make judge-route`` on the placed
database (runs/021, section 4). Run 020 places the RTL of 178e16e with the
25 um channel, judged the same way, and is the one taken on. Row 021c is
run 021's clock stage and row 020t run 020's (slack of the stage, SS,
placement parasitics).
Runs 022 and 023 lay out the RTL of e47e420, which mends DR40 (its comment
successor 7d78979 gives the same netlist). Run 022 uses run 020's files;
run 023 starts every register from its place in run 020's placement. Their
overflow is that of the judging route on the placed database, and rows
022t and 023t are their clock stages (runs/022).
Run 014c repairs run 014's routed database in the closing stage. Its slack is
that of the func session after repair, on extracted parasitics, with the
changed nets estimated from placement (setup +0.2 ps, hold +5.0 ps at FF),
and the changed nets were not yet routed again.
