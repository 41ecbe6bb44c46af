.. ============================================================================
.. 022_readahead_layout.rst
.. Read-ahead mend and the layouts of its RTL
.. ============================================================================

==============================================================================
Runs 022 and 023: read-ahead mend and a seeded placement
==============================================================================

Replay read a copy's first source word ahead from distance 22 also when the
copy followed a skipped one-pixel literal or cache entry (DR40). The mend
changes the RTL, so run 020's layout of 178e16e is not taken further and
the RTL of e47e420 is laid out again. Its comment-only successor 7d78979
synthesizes to the same netlist byte for byte (a second synthesis in a
scratch folder), so the stage keys of run 022 were rewritten for it without
running the stages again.

==========  ========  ============================  ==========================
Run         RTL       Placement                     Folder
==========  ========  ============================  ==========================
022         e47e420   as run 020                    flow_022
023         e47e420   registers seeded from run 020 flow_023
==========  ========  ============================  ==========================

1  Read-ahead mend and bench
==============================================================================

The bound of ``ahead_of`` in ``wld_replay`` counted the two pixels left in
the head but not the skipped pixel. With both slots issuing, the read then
reached the bank 5 cycles after the issue of the source word's last pixel,
one cycle before the word's write, and returned the old word. The bound is
now 22 without and 23 with a skipped entry (specification section 3.4).
Every other window read of replay is a slot's read in the cycle of its
issue (``bank_read`` is the read-ahead or a slot read), so this is the only
read made ahead of its slot.

The new case ``copy_after_skip`` (``test=crafted``) holds four 64 x 12
images, two with a color cache: 22 copies at distance 22 from pixel 0 of a
word behind a one-pixel literal or cache entry in slot 0, and 22 copies on
the bound's edges (distance 23 behind such an entry, 22 behind a copy). On
the RTL of 14a5add the crafted run ends in ``BENCH FAIL`` with 174 wrong
beats, all in the first two images; on e47e420 it passes.

Sign-off groups on 3cec2ec (folder s15_front, 5 cores):

=====================  ===================================================
Group                  Result
=====================  ===================================================
lock, design           pass
bench                  16 of 16 items, 35.0 s of simulation
coverage               99.6% of lines, 99.0% of branches
mutants                96.7% of all, 100% of control mutants (survivor 24)
throughput             ``symbol_cycles`` 2.00, ``lane_pixel_cycles`` 2.00
                       (span 5,123 cycles), ``palette_pixel_cycles`` 0.87
=====================  ===================================================

Synthesis (run 022, 403 s): 221,649 cells and 52,382.3 um2 (run 020:
221,465 and 52,334.4 um2). Besides replay (+216 cells), ABC's result moved
in the side rows (+75) and lane 3 (-107). The size check passes (2.2152e+05,
folder s15_size).

2  Run 022
==============================================================================

The place stage of run 020's files (8 threads, 5,638 s) placed this
netlist far worse than run 020's:

=========================  ============  ============
Figure                     020           022
=========================  ============  ============
Setup WNS (SS)             -48.4 ps      -103.6 ps
Setup TNS                  -2,796.9 ps   -24,307.5 ps
Failing endpoints          188           1,004
Cells                      252,812       254,573
Global route overflow      0             0
Extra iterations           4             16
Wire                       2,379,568 um  2,526,246 um
Usage                      29.17%        31.16%
WNS on global routes       -122.7 ps     -350.2 ps
Failing endpoints there    714           2,410
=========================  ============  ============

The worst placed path runs from ``slot_pipe`` to ``spill_store_data`` in
replay, about 20 logic levels and a wire of five buffers (about 230 ps).
Register centroids of the two placements:

==============================  ================  ================
Registers                       Run 020 (x, y)    Run 022 (x, y)
==============================  ================  ================
``u_replay.slot_pipe``          154, 68           140, 62
``u_replay.spill_store_data``   126, 86           41, 214
``u_replay.spill_queue``        118, 219          30, 229
``u_axi_master.w_entry``        146, 253          122, 246
``u_replay.history``            141, 14           128, 30
==============================  ================  ================

In run 022 the spill store and queue went to the west edge, 100 um from
the master's write entries and 250 um of Manhattan distance from the slot
pipe. The two netlists differ in a few replay cells, so the difference
comes from the placer, not the design.

Run 022's clock stage (``make cts``, 3,687 s) read -211.5 ps on 2,066
endpoints before its repair and left -54.3 ps at SS on 448 endpoints (TNS
-10,177.6 ps; worst ``far_read`` to ``slot_pipe``), hold -6.4 ps in lane
0's subtract-green queue, macro input hold -0.6 ps with 62 buffers, 705
hold buffers in ``func`` and 103 in ``shift``, 262,111 cells.

3  Run 023: registers seeded from run 020
==============================================================================

The place stage now starts every register from its position in run 020's
placed database (flow/place_seed.txt, written by scripts/place_seed.tcl;
34,861 of 34,863 names found). With the registers held, gpl's initial
placement puts the other cells around them, and the timing-driven Nesterov
placement then spreads everything from there (``-skip_initial_place``). A
first try with ``-incremental`` did nothing (GPL-0156: every instance was
already placed), and its repair added 61,224 buffers to the unspread cells;
it was stopped.

The seeded start begins at an overflow of 0.47, below the first
timing-driven round's threshold, so that round ran at once. The place stage
took 5,431 s. The registers stay where run 020 had them (centroids within
15 um of run 020's, for example the spill store at 131, 103 and the spill
queue at 125, 230):

=========================  ============  ============  ============
Figure                     020           022           023
=========================  ============  ============  ============
HPWL after Nesterov        1,687,940 um  1,733,601 um  1,790,194 um
Setup WNS (SS)             -48.4 ps      -103.6 ps     -65.5 ps
Setup TNS                  -2,796.9 ps   -24,307.5 ps  -5,967.0 ps
Failing endpoints          188           1,004         309
Hold WNS                   +16.6 ps      +16.3 ps      +17.1 ps
Cells                      252,812       254,573       254,217
SLVT cells                 628           416           605
=========================  ============  ============  ============

The picture runs/023_registers.png shows the registers of runs 020, 022 and
023 from left to right (scripts/register_map.py on scripts/place_seed.tcl's
lists): replay's spill store and queue red, its slot pipe blue, its far
buffer and read registers orange, the rest of replay dark grey, the
master's registers green, the window's purple, all others light grey.

The worst placed path of run 023 runs from ``queue_head`` to ``far_read``
in replay (-65.5 ps), the head in the north-west middle (x 122, y 171) and
the far read registers beside the master's read port (x 303, y 25); a
wire of 32.5 fF into a MAJx2 costs 148 ps. The same pair was run 020's
worst after its clock stage.

A global route of each placed database (scripts/route_judge.tcl, the
``make judge-route`` script, run on 4 threads outside make):

=========================  ============  ============  ============
Figure                     020           022           023
=========================  ============  ============  ============
Overflow                   0             0             0
Extra iterations           4             16            7
Wire                       2,379,568 um  2,526,246 um  2,515,006 um
Usage                      29.17%        31.16%        31.10%
WNS on global routes       -122.7 ps     -350.2 ps     -129.7 ps
Failing endpoints there    714           2,410         995
=========================  ============  ============  ============

Run 023's worst global-route path is run 020's, ``far_read`` to
``slot_pipe`` (-129.7 ps), then the token builder's read pointer into
token bank 0 (-106.7 ps). Run 022's are replay's ``source_slot_held`` to
``source_base_last`` through two wires of 56 to 58 fF (350 and 259 ps).
The seed brings back run 020's slack but not its wire: run 023 routes
135,000 um more than run 020 and 11,000 um less than run 022.

4  Clock stage of run 023
==============================================================================

``make cts`` (8 threads, 3,997 s) on run 023's placement. Before its repair the tree
read -174.0 ps at SS (run 020: -148.1 ps, run 022: -211.5 ps); the repair
stopped at -69.6 ps (RSZ-0062) with 19 failing endpoints left:

==================================  ============  ============  ============
Figure                              020           022           023
==================================  ============  ============  ============
Setup WNS (SS, placement wires)     -19.5 ps      -54.3 ps      -69.6 ps
Setup TNS                           -822.5 ps     -10,177.6 ps  -1,107.6 ps
Failing endpoints                   132           448           19
Hold WNS (SS)                       -4.3 ps       -6.4 ps       -3.1 ps
Macro input hold                    -4.3 ps, 68   -0.6 ps, 62   0.0 ps, 25
                                    buffers       buffers       buffers
Hold buffers (func, shift)          4,470, 83     705, 103      3,337, 72
Cells (stage summary)               260,175       262,111       258,857
==================================  ============  ============  ============

All of run 023's worst endpoints are ``u_axi_master.w_select`` registers
behind ``m_axi_wready``. The port's input delay counts from the register at
the mean clock arrival (551.4 ps), and the ``w_select`` registers clock 78
ps earlier, so the path loses that much before its 214 ps of wire
(``m_axi_wready`` buffer and AND2x6 into a 135 ps wire, then two
rebuffers). The route and closing stages read the constraints again on
their own wires and repair against that reference.

5  Route stage of run 022
==============================================================================

Run 022's route stage (``make route``, 12 threads, started beside run
023's placement and clock stage) needed 18 of 30 congestion iterations in
its global route and read -475.7 ps on the global routes before repair. Its
setup repair (-233.4 ps on 2,224 endpoints before) ended at -510.3 ps on
672 endpoints: its moves, 209 buffers removed among them, made
``m_axi_wdata[112]`` the worst endpoint, the port buffer behind a 216 fF
net with a 205 ps slew (-518.4 ps on the repaired global routes), and no
electrical repair followed. The next worst were replay's ``look`` to
``source_base_last`` (-176.1 ps) and ``m_axi_wdata[50]`` (-129.4 ps). The
hold repair added 504 buffers. flow/route.tcl now repairs slew and
capacitance again after the setup repair (44e9eab). The detailed route
ended its first pass with 81,549 violations (run 016's: 69,725) and was
stopped in its second, at 34 GB of memory (run 016's route peaked at 25.7
GB), so a route stage must run with nothing large beside it. Run 022's
placement is not taken further.

6  Not done
==============================================================================

Run 023 is not routed: its route stage (about three hours on 12 threads),
the closing and final stages and the sign-off are left for the next
runs. No gate-level simulation, equivalence or layout check has judged the
RTL of e47e420. The register seed is a file written from run 020's
database, so a change of RTL that renames registers leaves them unseeded
(2 of 34,863 names were missing here) until the seed is written again.
