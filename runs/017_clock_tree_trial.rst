.. ============================================================================
.. 017_clock_tree_trial.rst
.. Clock tree balanced after its repeaters
.. ============================================================================

==============================================================================
Run 017: clock tree balanced after its repeaters
==============================================================================

Run 017 rebuilds the ``clk`` tree on run 016's placement, copied into build
folder s9_tree, to bring down the register skew and the insertion delay that
the repeater step of run 016 raised. The tree builder ran once, and its
database (before the gate, split, repeater and leaf steps) was saved, so that
trials of those steps ran from it on one thread each (folders
s9_tree/trial/v1 and v2). The clock stage with timing repair then ran from
the same database on three threads (folder s9_tree/cts). Clock figures are
the project's own measurement at SS on placement parasitics, as in run 016.
No run was routed.

1  Causes
==============================================================================

Each register of run 016's tree database (flow_016/cts) was traced to the
port, with the arrival at every buffer on its way. All but 83 of the 31,295
registers arrive between 455.9 and 510 ps at SS. The 83 sit behind three leaf
buffers and arrive at 522.5 to 586.8 ps, which alone set the skew and the
latest sink.

==========================  =========  ============  =====  =================
Leaf buffer                 Registers  Arrival (ps)  Depth  Stages added
==========================  =========  ============  =====  =================
``clkbuf_leaf_191`` replay  23         586.3         17     4 repeaters
``clkbuf_leaf_190`` replay  30         536.0         15     2 repeaters
``clkbuf_leaf_263`` free    30         522.5         15     2 repeaters
==========================  =========  ============  =====  =================

The tree builder fills each lowest branch with up to 15 leaf buffers by
count, not by place. ``clkbuf_leaf_191`` (x 233 um, y 231 um) hangs on
``clkbuf_5_18_0`` of the replay tree at x 270 um, y 102 um, 167 um away, and
its path runs from the gate at the middle of the die down to y 88 um and back
up to the north edge. 109 of the 1,074 leaf buffers lie more than 60 um
from their branch, against 20 um at the median. The repeater step then puts
its repeaters on these wires, and the leaf step can neither take them out
nor find an on-time net within 60 um of such a leaf, because its neighbours
are late too.

Two smaller causes spread the bulk of the registers. The leaf step moved
eight late leaves into one net in the same round (``clock_delay_836``,
whose nine leaves then arrived 17 to 22 ps after the target of 476.7 ps).
And the steps after the leaf step added stages it never saw: the root buffer
at the port took two repeaters in series on its 128 um wire (one in front of
every sink), and eight more went onto leaf nets after the SRAM buffers.

2  Changes
==============================================================================

The clock stage (flow/cts.tcl, flow/clock_balance.tcl) was changed as
follows:

- Far leaf buffers. Right after the tree builder, a leaf buffer more than
  60 um from its driver is hung on the nearest branch net of its own domain
  that the clock reaches between 40 ps before and 10 ps after its old
  driver, when that net is at least 20 um nearer. 31 leaf buffers moved
  (``clkbuf_leaf_191`` from 167 to 84 um), and the other 78 had no such
  net.
- The root buffer at the port goes in before the balancing steps, so the
  split and repeater steps treat its wire with the rest.
- The leaf step became a procedure with a fixed target. It runs once after
  the repeater step as before, and again for two rounds after the SRAM
  buffers and the final repeater step. A net takes at most one late leaf a
  round, and a net whose leaves are early by up to a step can take one.
- The constraints are read on the finished tree after its wires are
  estimated (section 5).

A second trial (v2) also moved the unit gates after the split and repeater
steps. The gates then moved onto upper nets far from them, the final
repeater step put repeaters there, and 283 leaves came more than 12.5 ps late
after the SRAM buffers, which the leaf step cannot correct. That order was
dropped.

3  Results
==============================================================================

The table below compares run 016's clock stage with run 017's, on each
stage's final database. Run 017's stage time leaves out the tree builder and
the steps before it, which took 415 s on three threads.

=========================================  ================  ================
Figure                                     Run 016           Run 017
=========================================  ================  ================
Stage time                                 2,729 s           3,047 s
                                           (8 threads)       (3 threads)
Setup WNS, TNS (SS)                        -8.9, -54.9 ps    -9.2, -50.7 ps
Setup endpoints failing                    14                11
Hold WNS after repair                      -1.7 ps           -3.2 ps
SRAM-input hold, hold buffers              -0.9 ps, 90       -1.0 ps, 27
Shift pass, hold and setup after repair    0.0, +1067.1      0.0, +1066.7
                                           ps                ps
Worst clock pin, estimated (SS, FF)        49.5 ps           50.6 ps
Clock pins over 45 ps, over 50 ps          11, 0 of 34,055   17, 2 of 34,513
Register skew at SS                        128.3 ps          56.3 ps
Registers at SS, earliest to latest        454.1 to 582.4    453.0 to 509.3
                                           ps                ps
Mean register arrival at SS                483.7 ps          475.2 ps
Latest sink at SS                          620.6 ps          560.6 ps
                                           (register)        (SRAM pin)
Register skew at TT                        98.2 ps           44.0 ps
Worst register clock pin at TT             34.4 ps           33.9 ps
Worst port register from the mean, SS      28.8 ps           18.4 ps
Cells, SLVT cells                          226,583, 556      227,307, 552
=========================================  ================  ================

On the tree database before timing repair, the register skew was 52.8 ps at
SS (457.0 to 509.8 ps) and 42.0 ps at TT, and the leaf step closed at 454.8
to 490.5 ps against its target of 470.9 ps. Between the last leaf round and
the saved tree database (hclk delay buffers, detailed placement) the latest
register moved from 490.5 to 509.8 ps, which the leaf step does not see.
Which of the two moved it was not traced. The registers' paths hold 12 to 15
buffers (run 016: 13 to 17), with 48 repeaters (run 016: 72) and 1,377
delay buffers (run 016: 864) on them. After repair the register skew reads
44.0 ps at TT. Every register clock pin stays under 60 ps at TT, and no port
register is more than 46.85 ps from the mean. The measurements are kept in
s9_tree/measure (cts016, cts017 and tree017).

The latest sink is now the clock pin of ``u_color_cache.u_cache_bank1``.
Three SRAMs take their clock from the net below the two delay buffers of
``clkbuf_leaf_94`` (the latest leaf, 509 ps), and two of them stand 48 and
68 um from it, so their buffers' wires make them the latest sinks (553 to
562 ps). Fewer SRAM inputs needed hold buffers (27 against 90), which fits
SRAMs clocked later against their registers. The SRAM arrivals of run 016
were not measured.

4  Open
==============================================================================

- Register skew (56.3 ps) and insertion delay (560.6 ps at the latest sink,
  509.3 ps at the latest register on the midway arrival) still miss the
  specification's 47 ps and 500 ps at SS. The leaf target is the arrival
  that 95% of the leaves reach, and only fewer stages on the latest paths
  can bring it down.
- The SRAMs are the latest sinks. A trial (s9_tree/trial/v3) fed their
  buffers from above the leaf's delay buffers: the latest sink fell from
  562.2 to 553.6 ps on the tree database, but the register skew rose from
  52.8 to 62.9 ps, as the SRAM buffers then load the nets above late leaves.
  It was not kept.
- Three clock pins read over 50 ps estimated at SS (worst 51.5 ps at
  ``clock_delay_1125/A`` on the tree database, 50.6 ps after repair), where
  run 016 had none. A delay buffer stacked on its leaf is moved by the
  legalizer, and its input wire grows.
- Hold after repair is -3.2 ps against run 016's -1.7 ps. Setup is about
  the same.
- The tree is not routed. Whether the spread holds on routed wires is not
  known.
- Run 017's stage ran from the saved tree-builder database, not through
  make, on a machine shared with a detailed route.

5  Port reference after the tree
==============================================================================

The port delays count from the register that the constraints find nearest
the mean clock arrival when they are read. The clock stage now reads them
after the finished tree is estimated, and the route stage reads them again
after ``estimate_parasitics -global_routing``, before its repair, with
propagated clocks and case analysis as before. The table below gives the
reference and the worst port paths on run 016's global-route database
(flow_016/route), read as the route stage did and then read again. Arrivals
are the midway arrivals at SS by which the constraints rank the registers.

=========================================  ==================  ==================
Figure                                     Read before wires   Read again
=========================================  ==================  ==================
Reference register (clk)                   u_replay.           gen_lane[3].
                                           product_high[10]    u_cross_color.
                                                               pixel_b[22]
Reference arrival, mean arrival (SS)       527.1, 502.5 ps     502.4, 502.5 ps
Worst setup from an input port             -35.3 ps            -9.2 ps
Worst setup to an output port              +17.1 ps            -9.0 ps
Worst hold from an input port              +10.2 ps            +5.9 ps
Worst setup over all paths                 -118.8 ps           -118.8 ps
=========================================  ==================  ==================

Both worst input paths run from ``m_axi_wready`` to
``u_axi_master.w_select[2]``, and both worst output paths end at
``m_axi_araddr[22]``. The hclk reference stayed at
``u_ahb_regs.ahb_hrdata[0]``, 0.1 ps after its mean. Run 016's record gives
96 ps between its reference and the mean, which was not reproduced here:
on the midway arrival the offset reads 24.6 ps. The route stage was not run
with the change.

6  Clock stage through make
==============================================================================

The clock stage of 13b1dc2 was then run through ``make cts`` on 8 threads,
in build folder flow_017 (run 016's placement, keyed there for the same
files). It took 4,764 s beside other runs. Its stage figures read setup
+0.4 ps with no failing endpoint, hold -2.5 ps and SRAM-input hold -1.0 ps
with 48 buffers, but ``scripts/check_layout.tcl`` on its database reads:

::

    FAIL  clock_skew       clk registers at SS: 116.1 ps between 453.1 and 569.2 ps over 31295 registers, target at most 47.0
    FAIL  insertion_delay  clk sinks at SS: 608.1 ps latest, 421.9 earliest, target at most 500.0

The trial's figures above are therefore not reproduced. The unit gate
step is the same in both, and so is the first leaf round (registers 381.9
to 499.9 ps). The split step differs (125 nets over 40 ps, among them lane
1's gated clock net, split with its one load), and the tree has 1,139
leaves against the trial's 1,133. The second leaf round then left 86
leaves late by over 12.5 ps where the trial left one. The 301 latest
registers (515 to 569 ps) all hang on leaves of lane 1's and replay's gated
trees (for example ``clkbuf_leaf_62_gen_lane[1].u_lane.gated_clock``). Why
the two stages differ has not been traced. The trial ran from a tree-builder
database saved before the final commit of the scripts, on 3 threads, and
either may account for it.
