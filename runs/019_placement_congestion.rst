.. ============================================================================
.. 019_placement_congestion.rst
.. Replay register stage and the congestion of the new netlist
.. ============================================================================

==============================================================================
Run 019: replay register stage and congestion
==============================================================================

Run 018's placement of the mended RTL missed setup by 69.5 ps on 555
endpoints, 395 of them in replay. Run 019 lays out the RTL of 0a82416, in
which replay's read-ahead choice starts from registers, and run 018 was
taken on through its clock tree and global route to see what the later
stages make of the larger netlist. Both runs used 8 threads in build
folders of their own (flow_018, flow_019).

1  Replay register stage
==============================================================================

The read-ahead of specification section 3.4 chose the next copy's source
word from the entry behind the head of the decoded-token queue, through a
16-entry select on the read pointer, in the same cycle as the bank reads.
That entry is now a register of its own (``queue_after``), loaded from the
queue's next state, and the read-ahead candidate (skip, distance test, bank
and word) is a register loaded from the next head and the entry behind it.
The two further read ports of the queue have index registers of their own,
and the candidate word is compared with every bank's word and spare word
before the bank is selected. Replay is cycle for cycle the same: the twelve
bench runs print the same lines as before, the lane span of ``wl_lanes`` is
still 5,123 cycles, and three assertions compare each new register with the
value it replaces whenever that value is used (each was seen to fail the
bench on a broken copy of the unit).

The unit alone (``scripts/unit_timing.sh wld_replay``, SS) reads as listed
below.

======================================  ==============  ==============
Figure                                  b248ab6         0a82416
======================================  ==============  ==============
Worst slack                             +104.0 ps       +161.1 ps
Read-ahead path to the read address     +104.0 ps       +261.2 ps
Cells                                   60,563          62,148
======================================  ==============  ==============

A further round on the issue loop (next head chosen from registered
candidates, slot flags in registers, the issue signal built four times)
read +166.9 ps, within the 20 to 40 ps that the mapping of this unit moves
with small changes, and was not taken. The sign-off bench passes 16 of 16
items on 0a82416, with coverage, mutants and the four-state check.

2  Run 018 after placement
==============================================================================

The clock stage of run 018 (``make cts``, 4,972 s) repaired the setup
misses after the tree from -129.6 ps on 2,011 endpoints to the figures
below. The route stage ran outside ``make`` on 6 threads from that
database (flow/route.tcl of 0a82416), and was stopped in its repair on
global routes.

=====================================  =================  =================
Figure                                 Run 016            Run 018
=====================================  =================  =================
Cells after the tree                   226,583            262,042
Setup after the tree (SS)              -8.9 ps, 14        -39.5 ps, 138
                                       endpoints          endpoints
Hold after the tree                    -1.7 ps            -1.6 ps
Global route congestion iterations     \-                 30 of 30
Global route overflow                  0                  31
Global route usage                     26.20%             33.36%
Global route wire length               2,154,166 um       2,691,230 um
Setup on global routes (SS), before   -118.8 ps          -543.4 ps, TNS
repair                                                    -300.6 ns
Hold on global routes, before repair   -15.5 ps           -229.6 ps
=====================================  =================  =================

With 16% more cells than run 016 in the same die, the global router needed
every one of its 30 congestion iterations and left 31 overflows, all over
and beside the narrow token-buffer macro at the top left (x 66 to 77 um,
y 214 to 254 um). To clear the rest it detoured wires across the block:
wire length rose 25%, against 16% more cells, and M2 and M3 carry 52% of
their derated tracks. The worst path, in lane 0's predictor, spends 287 ps
on one net of 46.8 fF between cells 41 um apart, and the failing endpoints
lie in every unit near replay (replay's token queue, lanes 0 and 1, the
window and the token builder). Run 016's -118.8 ps on global routes lay on port paths, through
the reference register of DR27, mended since. Run 018 loses on global routes
the setup that the tree and its repair had won, so the cause lies in the
placement, not in timing repair.

3  Run 019 placement
==============================================================================

Run 019 ran through ``make place`` on 0a82416. Synthesis took 880 s and
gave 221,130 cells (52,321.2 um2 with the macros). Its placement figures are
listed below beside run 018's.

===================================  ==================  ==================
Figure                               Run 018             Run 019
===================================  ==================  ==================
Placement time (8 threads)           7,760 s             9,077 s
Setup WNS (SS)                       -69.5 ps            -77.5 ps
Setup TNS, failing endpoints         -11,681.8 ps, 555   -22,232.0 ps, 861
Hold WNS                             +16.1 ps            +16.7 ps
Cells after placement                252,659             255,095
SLVT cells                           843                 486
===================================  ==================  ==================

The registers gained in the unit did not reach the placed netlist. Replay
to replay holds 679 of the failing endpoints (worst -70.5 ps), and its
worst paths are wire: from ``far_info_read`` to ``far_store_pixel`` seven
buffers in a row carry about 300 ps. Lane 0 has 50 (-59.9 ps), core control
to replay 29, the prefix decoder's pool bank path 8 (-77.5 ps), and the
rest are shared-buffer port paths, whose budgets follow the tree. A global
route of run 019's placed database (a judging script outside the tree)
again needed the congestion iterations.

4  Routability
==============================================================================

The global router was run on run 019's placed database by a judging script
outside the tree (ideal clocks, the route stage's layer adjustments of 0.25,
30 congestion iterations, 4 threads), as a reference for changes to the
placement and to the global route. Its figures are listed below.

=====================================  ===================
Figure                                 Run 019, placed
=====================================  ===================
Congestion iterations                  30 of 30
Overflow left                          51 (45 places)
Usage, M2 and M3                       32.79%, 53.0% and 53.0%
Wire length                            2,651,068 um
Router time                            58 min 43 s
Setup on global routes (SS)            -532.2 ps, TNS -737.5 ns,
                                       5,853 endpoints
=====================================  ===================

The overflows now lie at the upper mouth of the channel between the two
lower window banks (x 200 to 240 um, y 80 to 100 um), on the vertical layers
M3, M5 and M7, where run 018's lay beside the token-buffer macro. The two
banks are mirrored so that both face the 25 um channel with their pin
edges (about 520 pins each), and the nets of both banks leave the
channel through that mouth or over the banks. The cells in the channel are not the cause:
they fill 38% of its area, against 52% in the logic beside it (replay's
area and the band between the window banks). The worst path runs from the shared
buffer's tag registers through a BUFx3 that drives 57.1 fF with 434.6 ps of
wire delay, and a second BUFx3 drives 64.4 fF for 391.8 ps: nets that
placement buffered for its own estimate come out several times longer on
the global routes. M2 and M3 carry over half their derated tracks while M5
to M7 carry 6 to 19%.

The placement was run again with the placer's routability rounds beside
the timing-driven ones (run 019r: ``-routability_driven`` added to the
timing-driven global placement in a trial copy of flow/place.tcl; the file
on main is unchanged).
The rounds read a weighted congestion of 1.12 and then 1.11, under the
placer's target of 1.25, and inflated 30.7 and 15.0 um2 of cells (0.07%
and 0.03%), because the timing-driven rounds had raised the target density
to 0.6645, the utilization itself, which leaves 82.5 um2 of filler to trade
for inflation. The rounds therefore changed little: the placement took
9,047 s and read the same -77.5 ps, with TNS -15,712.5 ps on 704 endpoints
(run 019: -22,232.0 ps on 861), hold +16.5 ps and 254,635 cells. Its global
route (judging script, 40 min) left 60 overflows at 32.28% usage and
2,612,949 um, and read -806.1 ps, TNS -344.2 ns on 3,099 endpoints: fewer
failing endpoints, a worse worst path, and the congestion unchanged.

Giving the 10% most critical nets priority in the global router
(``-critical_nets_percentage 10``) changed nothing on run 019's placement:
the same 51 overflows, 2,651,068 um and -532.2 ps. Layer assignment by
resistance (``-resistance_aware``, alone and with the critical nets) moved
some wire up (M7 from 5.9% to 8.0% of its tracks) but left the same 51
overflows and 2,651,176 um, and read -528.9 ps, TNS -743.3 ns on 5,846
endpoints. No global-route setting tried here removes the detours, so the
cause is the demand at the channel, not the router's choices.

The placement is drawn below (``make image`` with the judging route's
congestion report): macros in orange, standard-cell rows in blue, the M7
bands hatched, the global-route overflows as black squares.

.. image:: 019_placement.png

5  Open
==============================================================================

Neither run 018 nor run 019 is routed, so the mended RTL has no routed
layout. The congestion is the first thing to clear: the next placement or
floorplan must bring the global route to no overflow without detours before
setup can be judged on it. The port channel between the residual banks,
whose pin edges face each other, is the first place to look at. On run
019's placement all 1,024 of the window's capture registers
(``replay_word``) and all 1,024 of DR38's spare-word registers
(``replay_spare``) lie in the band between the north and south banks, none
in the channels at the pins, so the full 256-bit read words of both south
banks, with their write words and addresses, about 1,050 nets, cross the
channel's 25 um mouth. Section 11 of the specification puts that port logic
at the pins, so that only the selected pixels leave the channel. On the
placed database 1,303 nets join a pin in the south channel (the two banks'
pins included) to one north of the banks (a count outside the tree), against
about 1,200 vertical tracks that M3, M5 and M7 give across the 25 um mouth
after the adjustment of 0.25. The committed judging script (``make judge-route``,
scripts/route_judge.tcl) repeats the steps of the script used above: on
run 019's placement it gave the same 51 overflows, 2,651,068 um, -532.2 ps
and 5,853 failing endpoints (router time 49 min 13 s).
