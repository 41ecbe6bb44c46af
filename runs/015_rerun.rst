.. ============================================================================
.. 015_rerun.rst
.. Rerun from synthesis after run 014's sign-off
.. ============================================================================

==============================================================================
Run 015: rerun from synthesis with the new grid and clock tree
==============================================================================

Run 015 takes every change that run 014's sign-off called for and that needs
a new floorplan into one run from synthesis. The RTL changes are the per-bank
copies of ``u_window.hold_split``, the removal of the equal and constant
registers that synthesis merged or folded, and the PALETTE count check of
section 5.2 (error 7). The flow changes are the grid and M7 bands of
"Run 015: power grid", the clock tree of "Run 015: clock-tree slew and skew
on run 013's placement" and the scan enable tree and shift removal margin of
"Run 015: scan enable tree and reset removal in shift". The stages from
synthesis to placement ran from the files of commit 21b6249 and the clock
and route stages from those of f17f8e1, whose placement inputs are equal.
Every stage ran on 8 threads in build folder flow_015, routing on 12.

1  Synthesis to placement
==============================================================================

The table below compares the stages with run 013, which placed the frozen
RTL with the old grid.

===============================  ======================  ======================
Figure                           Run 013                 Run 015
===============================  ======================  ======================
Cells after synthesis            195,654                 196,222
Cell area with macros            49,281.8 um2            49,334.9 um2
Flip-flops                       31,489                  31,492
Die                              388.8 x 259.2 um        388.8 x 259.2 um
Core                             384.48 x 254.88 um      384.48 x 254.88 um
Utilization at the floorplan     0.5298                  0.5304
M7 bands                         2, over channels        5, over macro bodies
Placement time (8 threads)       6,280 s                 6,373 s
Setup WNS (SS)                   -9.6 ps                 -27.9 ps
Setup TNS, failing endpoints     -38.1 ps, 7             -52.6 ps, 10
Hold WNS                         +16.7 ps                +16.6 ps
Cells after placement            221,854                 222,454
SLVT cells                       22                      202
===============================  ======================  ======================

The worst placed path runs from the table loader's ``entropy_bits[2]`` to
address bit 10 of pool bank 0 (ideal clocks). Its last gate drives 20.9 fF of
wire to the macro pin at 138.8 ps of transition.

::

     1   20.9  138.8   82.5  873.4 ^ _262321_/Y (XOR2x2_ASAP7_75t_L)
               129.0   36.5  909.9 ^ u_prefix_decoder.u_pool_bank0.u_macro/addr_in[10] (fakeram7_2048x39)
                             -27.9   slack (VIOLATED)

The placed block is shown below (cells blue, macros orange, M7 bands
hatched).

.. image:: 015_placement.png

2  Clock tree
==============================================================================

The clock stage took 3,612 s. The scan enable tree replaced the 4,142
buffers that placement had strung on ``scan_en`` with 2,072 leaf, 693 region
and 45 repeater buffers under one trunk and a port buffer. The split step
found 129 clock nets over 40 ps at SS and left 65 after its rounds, and leaf
balancing left 4 of 1,139 leaf buffers more than 12.5 ps late. The shift pass
took hold from -18.2 ps to 0.0 ps.

The table below gives the clock-stage figures. Skew and insertion come from
scripts/check_layout.tcl on the clock-stage database (one corner a session,
placement parasitics). The port-register spread and the clock-pin slew come
from the clock-tree trials' measurement script over the 954 port registers
that run 014's sign-off tables name, not from sign-off.

==================================  ==================  ==================
Figure                              Run 013 (014)       Run 015
==================================  ==================  ==================
Setup WNS (SS)                      -3.6 ps             -3.7 ps
Setup TNS, failing endpoints        -18.2 ps, 11        -12.5 ps, 5
Hold WNS after repair               -4.7 ps             -1.4 ps
SRAM-input hold, hold buffers       not measured        -0.9 ps, 71
Register skew SS / FF               115.6 / 78.5 ps     59.6 / 49.9 ps
Latest sink SS / FF                 588.5 / 360.1 ps    534.1 / 345.7 ps
Worst port register from mean, SS   not measured        23.1 ps
Worst clock-pin slew SS / TT        not measured        53.9 / 49.8 ps
Cells, SLVT cells                   not recorded        226,419, 573
==================================  ==================  ==================

The run 013 column gives run 014's final layout for skew and insertion,
which kept run 013's tree. The worst setup path after the tree is a port
path, ``m_axi_wready`` to ``u_axi_master.w_select[12]`` (-3.7 ps).

Skew improved by half but still misses 47 ps at both corners, and the
latest sink misses 500 ps at SS by 34.1 ps. On run 013's placement the same
tree read 44.7 ps of skew, so the new placement spreads the registers more.
The clock trials found no way to make the tree shallower than about twelve
buffer stages.

3  Routing
==============================================================================

The route stage started on the clock-stage database. Its global route ended
with no overflow after 13 extra iterations, at 26.32% usage and 2,162,675 um
(run 014: 9 iterations, 25.8%, 2,151,532 um). The new grid takes more of M6,
but the router's M6 demand stays at 11.1% of its resource.

==========  ==========  ==========
Layer       Run 014     Run 015
==========  ==========  ==========
M2          46.1%       44.5%
M3          45.0%       44.7%
M7          1.2%        3.5%
==========  ==========  ==========

On the global routes the stage read -105.9 ps of setup and -24.6 ps of hold
before repair (run 014: -132.5 and -108.2 ps). Setup repair took 10% of 496
endpoints and resized 382 cells (375 of them Vt swaps), and hold repair
found 270 endpoints. Its reports after repair read -5.2 ps of setup and -1.5
ps of hold (run 014: -37.7 and -14.9 ps).

The first detailed route of the stage was stopped by the end of a working
session at 10% of its first pass. The route was resumed from the stage's
saved database after repair, whose global-route guides it carries, in a
session that ran the stage's detailed-routing commands unchanged on 12
threads, and the stage's key was then written for the route stage's files.
That session estimated no parasitics, so its summary lines read no wires
and are not used here. The router took 79 minutes (25.6 GB at its peak).

=========  ==========  ==============  ============
Iteration  Violations  Wire length     Vias
=========  ==========  ==============  ============
0          68,638      1,767,018 um    2,549,403
1          9,115       1,760,470 um    2,508,492
2          5,550       1,759,909 um    2,509,107
3          131         1,760,030 um    2,509,596
4          6           1,760,033 um    2,509,572
last       0           1,760,034 um    2,509,576
=========  ==========  ==============  ============

check_antennas found no violation.

4  Closing stage
==============================================================================

``make close`` took 4,126 s. The table below gives its figures line by line
(flow constraints, both corners from the session's own extraction, slews at
SS).

==================  ========  ========  ========  ===========  ==========  ==========
Moment              Setup     Failing   Hold SS   Hold FF      Data pins   Clock pins
                                                               over 100    over 100
==================  ========  ========  ========  ===========  ==========  ==========
shift, extracted    (shift)   0         -14.6     -10.6 (156)  319         6
shift, repaired     (shift)   0         +7.9      +5.0         319         6
func, extracted     -58.6     28        +7.7      -2.3 (4)     319         6
func, repaired      +0.1      0         +7.7      +5.0         64          6
routed              -14.6     21        +7.9      +1.8         72          6
==================  ========  ========  ========  ===========  ==========  ==========

The shift session added 666 hold buffers. The func session sized 106 drivers
for transition, changed 84 cells and swapped the Vt of 103. The route of the
changed nets took 27 minutes on 12 threads and ended with no violation. The
routed database holds 227,893 cells, 981 of them SLVT, and 3,893 hold
buffers (1.23% of the cell area). Macro-input hold reads +1.8 ps with 71
buffers.

Three misses remain after the stage. Setup fell by 14.7 ps from the
repaired to the routed database, on ordinary paths such as the side rows'
``burst_length`` and lane 1's predictor (-14.6 and -10.2 ps), because the
nets that the repair touched were timed on placement estimates. Of the 78
pins over 100 ps, 72 are on data nets that a flip-flop or a port drives,
which the stage may neither size nor buffer. The other 6 are clock pins,
worst 135.4 ps at ``clkbuf_leaf_263_clk_regs/A``. The closing stage keeps
the tree as built, and the tree's causes are in section 5.

5  Clock pins after routing
==============================================================================

The 6 clock pins over 100 ps (26 over 75 ps and 52 over 60 ps) lie on
nets that the split step and the leaf step made. A split copy is placed
beside its driver and a net with one load is never split, so a far load
still sees the whole wire: ``clock_split_249`` drives one leaf buffer 107 um
away, ``clock_split_131`` one 167 um away and the root net runs 130 um from
the port buffer to the tree's root. The placement estimate was not the
cause. Over the 33,923 clock pins, extraction read within 6% of the estimate
in the median (at most 1.6 times it below 60 ps), and the 62 pins estimated
over 60 ps were already there after the clock stage. The stage's own slew
figure counted register clock pins only, which read at most 53.9 ps.

The fix is a repeater step (``flow/clock_balance.tcl``), run after the split
step and again after the SRAM buffers. A clock net with a pin over 45 ps
gets a repeater half way to its loads beyond 30 um, one for each side on
which they lie. On run 015's clock-stage database it took the worst clock
pin from 128.7 to 47.6 ps with 77 repeaters. The closing stage gains a
buffer for the far loads of flip-flop and port nets, and a setup margin of
10 ps. Both changes are judged in run 016.

6  Project checks
==============================================================================

The scan shift simulation passes all 17 chains (16 ``clk`` chains of 1,953
or 1,954 flip-flops, one ``hclk`` chain of 183) on the scan database and on
the clock-stage database, and the four-state reset check passes on the RTL
of the run. The floorplan and scan check (``make check``) passes on the
placed database, 78 items.

7  Sign-off
==============================================================================

The sign-off ran at 8484e9d on run 015's final layout (``-D
flow=build/flow_015``). Lock, size, design, structure, bench, coverage,
equivalence, crossings, gate-level simulation (24 of 24 runs on the
synthesized and the final netlist), mutants, DRC, the rtl match, LVS,
parasitics, corners, grid, placement and power passed. DRC passed on 203 of
the die's 1,014 windows, with 96,878 markers in 17 rules that stock blocks
break too, so the 8-row stacks cleared run 014's M6.W.2 and V7.M7.EN.1.
Slack was open with the two misses below, and hold passed at every corner
in both modes (worst +0.5 ps at FF in ``func``).

::

    fail setup/func/SS: -0.014618 ns, u_side_rows.cfg_transform_types[7] to
         u_side_rows.burst_length[0][1]; 23 of 64752 endpoints miss
    fail output_setup/func/SS: -0.008998 ns, u_axi_master.ar_select[2] to
         m_axi_araddr[21]; 5 of 447 endpoints miss

Electrical was open with 78 pins over 100 ps at SS (5 at TT, 4 at FF),
worst ``clkbuf_leaf_263_clk_regs/A`` at 135.4 ps. The ir, clocks, routing,
macros and constraint checks had not finished when the run was stopped at
the end of the working session.

They were run again at de15c8a with ``--only
ir,clocks,routing,macros,sdc,constrained,exceptions`` (output folder
s9_so015_rest, 3 cores, beside run 016's detailed route). Macros, sdc,
constrained and exceptions pass. The ir check reads 2.02% on VDD and 2.24%
on VSS ("Run 015: power grid", section 6), and the clocks check passes in
both modes at every corner, so both pending rows are removed.

::

    port_skew/func/SS/clk: 0.034854 ns (at most 0.04685),
        u_window.replay_word[948]$_DFFE_PP_/CLK at 0.4884, mean 0.4535;
        0 of 1253 port registers over
    slew/func/TT: 57.017 ps (at most 60),
        u_replay.window_write_address[11]$_DFF_P_/CLK; 0 of 31492 pins over

The routing check stopped with an error, because the kernel's out-of-memory
handler ended one of its tile sessions (``openroad exited with -9``) while
the detailed route beside it held 25 GB. It is not judged on run 015.

8  B0 trial repair
==============================================================================

The B0 repair sessions of f0c29c4 ran on run 015's final layout outside
make (build folder s8_b0trial). The shift session added 6 hold buffers. The
func session found 1,969 nets over 75 ps, added 2,882 buffers in 1,968 of
them and resized 279 cells, then added 24 hold buffers, about 1.4% of the
A0 instances. It left 46 data pins over 75 ps and no hold miss at SS or FF,
and setup read -29.0 ps on 34 endpoints (A0: -14.6 ps) on placement
estimates for the changed nets. The trial was not routed, and the record
and setup sessions did not run.

9  Not run or open
==============================================================================

- A first attempt at the floorplan check on the placed database ran make with
  another thread count, whose stage keys differ, and so started the
  floorplan and grid stages again in the run's folder. It was stopped. The
  grid stage, run again on 8 threads in a separate folder, wrote a database
  byte-identical to the run's, and the run's keys were restored from it.
- The floorplan stage's log in the run's folder was overwritten by a
  stopped start of another build folder that shared its files. The stage's
  outputs were not touched (their dates and the key are the run's).
