.. ============================================================================
.. 021_port_channel.rst
.. Window port logic at the banks and a wider port channel
.. ============================================================================

==============================================================================
Runs 020 and 021: window port logic and the port channel
==============================================================================

Run 019's placement did not route in the fixed die: its global route left 51
overflows at the mouth of the port channel between the south residual banks,
where 1,303 nets crossed about 1,205 derated vertical tracks (runs/019,
section 5; DR39). Two changes were made and judged separately and together,
each by a full placement (``make place``, 8 threads, a build folder of its
own) and a global route of the placed database (``make judge-route``).

==========  ========  ========  ============================================
Run         RTL       Channel   Folder
==========  ========  ========  ============================================
019         0a82416   25 um     flow_019 (runs/019)
020c        0a82416   35 um     flow_020c
020         178e16e   25 um     flow_020
021         178e16e   35 um     flow_021
==========  ========  ========  ============================================

1  Port logic at each bank
==============================================================================

In the RTL of 0a82416 the capture, spare and carry registers of the four
residual banks and the lanes' half-word registers were arrays indexed by
bank, and the pixel select of each replay slot was one AND-OR over all four
banks' 17 words. Synthesis and placement were free to treat the 2,048 word
registers as one cloud, and run 019 placed all of them in the band between
the north and south banks, none in the channels, so that each south bank's
full 256-bit read word crossed the channel's mouth.

In 178e16e each bank's port logic is a block of its own (``gen_port`` in
``wld_window``): the capture, spare and carry registers, the capture choice
between the bank and the deferred word, the lane's half-word register, each
slot's select over the bank's own words and the lane's pixel select. The
three selected pixels of a bank (two slots and its lane, ``port_selected``
and ``port_lane_pixel``) are kept through synthesis, so the select across
banks is an OR of four 64-bit buses and a bank sends 96 bits into the
middle of the die instead of its word (specification section 11). The
twelve logs of the sign-off bench are the same line for line as on 0a82416
apart from wall time, and ``lane_pixel_cycles`` still reads 2.00. Synthesis
(run 020): 221,465 cells and 52,334.4 um2 (0a82416: 221,241 and 52,321.2),
the window 28,432 cells (28,563). Sign-off on dda748f (folder s14_front):
lock, design, bench 16 of 16 (50.7 s of simulation), coverage 99.6% of
lines and 99.0% of branches, mutants 96.7% and 100% of control mutants
(survivor 24, as before).

2  Where the placer puts the port logic
==============================================================================

Keeping the selects apart does not by itself bring the registers to the
pins. The registers were located on the databases (instance locations,
means over each bank's registers; the channel is the strip between the
two columns beside the macros, the middle band lies between the north and
south banks).

==========================  ===============  ===============  ===============
Bank port registers         Run 019          Run 021 global   Run 021
(672 a bank in 178e16e)     placement        only (35 um)     placement
==========================  ===============  ===============  ===============
Bank 0 (north, pins east)   middle band      channel          channel and west
                                                              of the macro
Bank 1 (north, pins west)   middle band      below the mouth  below the mouth
Bank 2 (south, pins east)   middle band      west of the      west of the
                                             macro (x 161)    macro (x 165)
Bank 3 (south, pins west)   middle band      channel          channel
==========================  ===============  ===============  ===============

In run 021's placement the south channel holds bank 3's 672 port registers
and bank 2's lane register, and bank 2's capture, spare and carry registers
lie west of bank 2, so their read word runs over the macro on M5 and M6 and
not through the channel's mouth. The channel's cell density is 0.43 (south)
and 0.44 (north) against 0.52 in the middle band and 0.46 west of bank 2, so
the registers were not pushed out by density. Their other ends lie west:
``read_pixel``, which takes the four banks' selects, stands at x 154, y 63,
west of bank 2 and toward replay, and the pick registers at x 207, y 114;
what holds bank 2's registers there was not traced further.
Section 11's sentence holds for banks 0 and 3 and only partly for banks 1
and 2. In run 020's placement (25 um channel) the port registers of banks 0
and 2 lie west of their macros (x 165 and 161), bank 1's below the north
mouth and bank 3's in the channel; only bank 1's read word crosses a mouth.

A placement group was tried to hold each channel's port logic at its pins
(odb region and group, the two banks' gen_port registers, the logic in front
of and behind them up to registers, and the drivers of the banks' inputs:
9,089 cells and 1,268 um2 in the north, 9,095 and 1,269 um2 in the south),
with global placement alone and legalization, outside the flow:

- 25 um channel: the strip beside the macros (21.0 x 84.0 um) would be 99%
  full with the placement padding, global placement raised its target
  density to 1.0 and legalization failed (DPL-0036).
- 35 um channel (31.0 x 84.0 um, 67% full): legalization failed on 240
  cells outside the groups, window control registers among them, that the
  top-level placement had put inside the strips and that could not leave
  them within the legalizer's reach. An exclusive region gave the same 240.
  With a reach of 120 um legalization ran but moved cells far (HPWL +13%);
  its global route was not finished in this session.

The group is not in the flow.

3  Quick judging of placements
==============================================================================

A global placement without the timing-driven rounds (``make global-place``,
about 8 minutes), then the place stage's port buffering, electrical repair
and legalization and the judging global route, took about an hour against
three for a placement and its judge. It was run outside the flow as a
first look, and read:

==========  ==============  ===========  ==============  ==================
Run         Overflow        Iterations   Wire (um)       Buffers of repair
==========  ==============  ===========  ==============  ==================
019         1,060           30 of 30     3,164,115       \-
020         0               9            2,742,780       41,113
021         0               26           2,902,333       42,686
==========  ==============  ===========  ==============  ==================

It tells the failing case from the others, but its wire lengths and slack
are far from a timing-driven placement's (repair added about 42,000
buffers, against 40,000 in the place stage, on a placement that ignores
timing), so it only screens ideas; the full placement and judge decide.

4  Full placements and their global routes
==============================================================================

=========================  ============  ============  ============  ============
Figure                     019           020c          021           020
=========================  ============  ============  ============  ============
Place stage                9,077 s       7,845 s       7,697 s       7,141 s
Setup WNS (SS)             -77.5 ps      -88.5 ps      -69.7 ps      -48.4 ps
Setup TNS                  -22,232.0 ps  -6,349.4 ps   -3,001.2 ps   -2,796.9 ps
Failing endpoints          861           393           200           188
Hold WNS                   +16.7 ps      +16.6 ps      +16.5 ps      +16.6 ps
Cells                      255,095       254,511       253,539       252,812
SLVT cells                 486           86            717           628
Global route overflow      51            0             0             0
Extra iterations           30 of 30      10            13            4
Wire                       2,651,068 um  2,493,570 um  2,468,345 um  2,379,568 um
Usage                      32.79%        30.76%        30.38%        29.17%
WNS on global routes       -532.2 ps     -162.5 ps     -187.9 ps     -122.7 ps
Failing endpoints there    5,853         947           728           714
=========================  ============  ============  ============  ============

The wider channel alone removes the overflows and takes 157,000 um of
detours off the wire (run 020c); with the port logic at the banks as well,
the wire is 25,000 um shorter again and 219 fewer endpoints fail on the
global routes (run 021). Run 016 (RTL of 9fce622, 16% fewer cells) routed
2,154,166 um.

Run 021 was judged first and taken on through its clock stage (section 5).
Run 020's judge, which ended later, is better on every figure: 4 extra
iterations against 13, 88,777 um less wire and -122.7 ps against -187.9 ps
on the global routes. Once only the selected pixels leave the banks, the
wider channel adds nothing to routability and takes 10 um from the lanes,
so the channel stays at the specification's 25 um and run 020 is taken on.
Run 021's route stage was stopped a few minutes after its start. The worst
path on run 020's global routes lies inside replay, from ``far_read`` to
``slot_pipe`` (-122.7 ps). Run 020's placement picture is runs/020_placement.png, run
021's runs/021_placement.png.

The worst path on run 021's global routes (-187.9 ps) runs from the side-row
unit's reset synchronizer through two long wires of four and six BUFx6f to
``u_table_loader.palette_index``, about 370 ps of buffers and wire. The side
rows' ``palette_ready`` (their reset and queue-full flops, x 246, y 85)
enters the table loader's palette logic, which lies at the west edge with
the rest of the unit (mean x 56), and its result returns east to the
``palette_index`` registers, which the placer put beside the side rows (x
287, y 55) because their outputs feed the side rows' palette queue. The
path crosses the die twice. No remedy was tried.

5  Clock stage of run 021
==============================================================================

``make cts`` (8 threads, 3,522 s) on run 021's placement. The tree's first
timing read -140.3 ps of setup at SS on 1,062 endpoints (the shared-buffer
port paths and replay among them); the stage's repair met setup.

======================================  ====================================
Figure                                  Run 021 clock stage
======================================  ====================================
Setup WNS, TNS (SS, placement wires)    +1.1 ps, 0.0 ps, no failing endpoint
Hold WNS (SS)                           -6.5 ps, a scan path from
                                        ``gen_port[3].replay_word`` to
                                        ``replay_spare`` in bank 3's port
Macro input hold                        -0.8 ps with 71 buffers
Hold buffers                            319 (func), 72 (shift)
Cells                                   260,865 (1,654 SLVT)
======================================  ====================================

Run 018's clock stage had read -39.5 ps on 138 endpoints. Its route stage was
stopped at its start once run 020 was chosen (section 4).

6  Clock stage of run 020
==============================================================================

``make cts`` (8 threads, 3,390 s) on run 020's placement. The tree's first
timing read -148.1 ps on 1,069 endpoints; the setup repair stopped at
-22.9 ps on 162 (RSZ-0062), and the hold repair then inserted 4,470
buffers (run 021's stage: 319).

======================================  ==============================  ======================
Figure                                  Run 020                         Run 021
======================================  ==============================  ======================
Setup WNS (SS, placement wires)         -19.5 ps                        +1.1 ps
Setup TNS, failing endpoints            -822.5 ps, 132                  0.0 ps, 0
Worst setup paths                       replay, ``head_next_source``    \-
                                        to ``far_read``; the master's
                                        port paths (-18.6 ps)
Hold WNS (SS)                           -4.3 ps, at bank 2's            -6.5 ps, a scan path
                                        write-data pins
Macro input hold, buffers               -4.3 ps, 68                     -0.8 ps, 71
Shift-mode hold buffers                 83                              72
Cells (SLVT)                            260,175 (3,365)                 260,865 (1,654)
======================================  ==============================  ======================

Run 020 leaves 20.6 ps more setup to the route stage than run 021, against
65.2 ps less on the placement's global routes. To see which the route stage
should take, both clock-stage databases were routed globally by the judging
script (``scripts/route_judge.tcl``, run by hand on the ``cts`` databases,
7 threads each; clocks ideal, so the slack leaves out the tree's skew):

======================================  ========================  ========================
Figure                                  Run 020                   Run 021
======================================  ========================  ========================
Overflow, extra iterations              0, 6                      0, 11
Wire, usage                             2,415,046 um, 29.58%      2,480,826 um, 30.49%
WNS, TNS on the global routes           -80.5 ps, -3,823.6 ps     -101.0 ps, -11,310.1 ps
Failing endpoints                       156                       613
======================================  ========================  ========================

Run 020 stays the better on global routes after its tree. Its worst path
there runs from the window's ``deferred_forward[2]`` to the capture
registers of bank 2's port block, which lies west of its macro (section 2).
Its route stage has not run.
