.. ============================================================================
.. 016_clock_repeaters.rst
.. Clock tree with repeaters on long clock wires
.. ============================================================================

==============================================================================
Run 016: clock tree with repeaters on long clock wires
==============================================================================

Run 016 starts from run 015's placement and rebuilds the clock tree with the
repeater step of "Run 015: rerun from synthesis", section 5. The stages from
synthesis to placement are run 015's, copied into build folder flow_016 and
keyed there for the same files. The clock stage ran the files of commit
e499778 on 8 threads, and the route stage those of a03c24e on 12.

1  Clock tree
==============================================================================

The repeater step after the split step found 66 clock nets over 45 ps and
added 70 repeaters in three rounds. Four nets stayed over the limit with
their loads inside the 30 um reach, among them the ``clk`` port net, whose
buffer at the port is placed later in the stage. The step after the SRAM
buffers found 7 nets over the limit, among them the root net from the port
buffer, and added 10 repeaters.

The table below compares the clock stages. Slack is the stage's own, and
the clock figures come from the clock-tree trials' measurement script and
scripts/check_layout.tcl at SS on placement parasitics.

===================================  ==================  ==================
Figure                               Run 015             Run 016
===================================  ==================  ==================
Stage time (8 threads)               3,612 s             2,729 s
Setup WNS (SS)                       -3.7 ps             -8.9 ps
Setup TNS, failing endpoints         -12.5 ps, 5         -54.9 ps, 14
Hold WNS after repair                -1.4 ps             -1.7 ps
SRAM-input hold, hold buffers        -0.9 ps, 71         -0.9 ps, 90
Worst clock pin, estimated           128.7 ps            49.5 ps
Clock pins over 45 ps, estimated     not measured        11 of 34,055
Register skew SS                     59.6 ps             128.3 ps
Latest sink SS                       534.1 ps            620.6 ps
Worst port register from mean, SS    23.1 ps             28.8 ps
Cells, SLVT cells                    226,419, 573        226,583, 556
===================================  ==================  ==================

The repeaters took the worst clock pin under 50 ps, and the port registers
stay within 28.8 ps of the mean against the 46.85 ps that sign-off allows.
The register skew grew from 59.6 to 128.3 ps. A repeater adds a stage in
front of the far leaves, and the leaf step can only delay early leaves or
move a late one to a nearby net: after it the registers spread from 461.2
to 551.5 ps (run 015: 455.4 to 508.4 ps), with 20 leaves late by more than
12.5 ps. The two repeaters on the root net add two stages to every sink,
which moves the latest sink out to 620.6 ps.

2  Routing
==============================================================================

The global route ended with no overflow at 26.20% usage and 2,154,166 um. It
read -118.8 ps of setup and -15.5 ps of hold before repair.
On the global routes the repair left -111.6 ps on port paths such as
``m_axi_wready`` to ``u_axi_master.w_select[2]``, where run 015 read -5.2
ps. The port delays of ``constraints/flow.sdc`` count from the register
nearest the mean clock arrival, which the constraints pick when they are
read. The stage reads them before any wire is estimated, and on run 016's
tree the register so chosen (``u_replay.product_high[10]``, 562.8 ps) clocks
96 ps after the mean on global routes, so every port path lost about that
much. Sign-off picks the register on extracted wires. The closing stage and
the B0 scripts now read the SPEF ahead of the constraints, so that they
repair against sign-off's reference. The clock and route stages still read
the constraints first; changing them would start run 016 again from the
clock tree, and they are left for the next run. Their repairs over-size
some port paths, which costs area and leakage but no function.

The detailed route of the stage was killed by the kernel's out-of-memory
handler at 40% of its first pass, when a sign-off run of run 015 beside it
took 15 GB. It was resumed from the stage's database after repair, with the
stage's own detailed routing and antenna commands on 12 threads, and the
route stage's key was written for the files of a03c24e, as for run 015
("Run 015: rerun from synthesis", section 3). The router shared the machine
with other runs and took 2 h 17 min, peaking at 25.7 GB.

====================  ===========================================
Iteration             Violations
====================  ===========================================
0                     69,725
1                     8,957
2                     5,686
3                     125
4                     1
5                     0
====================  ===========================================

The routed database has 1,754,842 um of wire and 2,509,103 vias, and
check_antennas reports no violation. The stage summary of the resumed
session was written before any parasitics were estimated, so its slack is
not a routed figure and is not quoted.

3  Closing stage
==============================================================================

``make close`` ran on the files of a6bb490 with 8 threads for the repair
sessions and 12 for the route. The figures below are the sessions' own, on
their own extraction at SS and FF with the flow constraints.

==================  ========  ========  ========  ===========  ==========  ==========
Moment              Setup     Failing   Hold SS   Hold FF      Data pins   Clock pins
                                                               over 100    over 100
==================  ========  ========  ========  ===========  ==========  ==========
shift, extracted    (shift)   0         +0.3      -6.6 (132)   372         0
shift, repaired     (shift)   0         +6.0      +5.0         372         0
func, extracted     -109.0    46        +6.0      -0.4 (1)     372         0
func, repaired      +10.0     0         +6.0      +5.0         27          0
==================  ========  ========  ========  ===========  ==========  ==========

No clock pin reads over 100 ps on the routed tree, where run 015 had 6.
The shift session added 758 cells, nearly all hold buffers on scan paths.
The func session sized 104 drivers for transition, gave 18 flip-flop and
port nets a buffer for their far loads, changed 130 cells and swapped the
Vt of 183. Setup on the routed database read -109.0 ps on 46 endpoints,
mostly port paths that the route stage had repaired against a reference
register picked without wires (DR27), and the session met the 10 ps margin.

The route of the changed nets then stopped three times with DRT-1231, each
time on a pin of a scan net that the repair had not touched:

::

    [ERROR DRT-1231] Pin u_replay.queue_data\[38\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_replay.queue_data\[620\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_side_rows.beat_data\[50\]$_DFF_P_/SI does not have access point

Pin access itself found an access point for every pin
(``#stdCellPinNoAp = 0``). The stops came in the router's later passes, 6
to 40 minutes into an attempt, after the first pass had left 2,527 to 2,574
violations. Taking the named net's wires off and starting again found the
next pin, and the stage gave up after its third attempt. The route session
now takes every signal net's wires off after the first such stop and
routes the block from the guides that match them, as the route stage does.
Run 016's route session was run again that way from the func session's
database (``CLOSE_FROM_GUIDES=1``, 12 threads), with the files of 6648e70.
The repair sessions were not run again, since that commit changes only
the route session.

That route took 88 minutes and ended with no violation after five passes
(69,603 violations at 10% of the first), 1,755,543 um and 2,513,958 vias,
peaking at 24.2 GB, and check_antennas found nothing. The stage key was
then written for the files of 6648e70. Rerouting every net cost setup:

==================  ========  ========  ========  ===========  ==========  ==========
Moment              Setup     Failing   Hold SS   Hold FF      Data pins   Clock pins
                                                               over 100    over 100
==================  ========  ========  ========  ===========  ==========  ==========
func, repaired      +10.0     0         +6.0      +5.0         27          0
routed              -29.2     18        +5.9      +1.9         97          0
==================  ========  ========  ========  ===========  ==========  ==========

The routed database holds 228,106 cells, 991 of them SLVT, and 4,062 hold
buffers (1.28% of the cell area). Macro-input hold reads +2.2 ps with 92
buffers. Setup fell 39.2 ps from the repaired to the routed database, where
run 015, which rerouted only the changed nets, lost 14.7 ps, so the 10 ps
margin does not cover a full reroute. The paths were not yet read.

3a  Vt swaps in the final stage
==============================================================================

A cell of another Vt has the footprint and pins of its twin in this
library, so a Vt swap on a routed database changes no wire. The final stage
now starts with a session of its own (``flow/swap.tcl``, procedures in
``flow/vt_swap.tcl``, files of 562c989 on main and fdcc0fd on run 016's
branch) that reads the close stage's database and its extraction, and then:

1. gives every cell that drives a pin of the worst path to each endpoint
   under 10 ps of setup slack at SS one Vt faster (R to L, L to SL), in
   passes until no endpoint is under the margin;
2. gives the driver of each data pin over 95 ps one Vt faster, in up to two
   rounds.

Flip-flops, clock gates, clock cells and hold buffers keep their masters.
The session reads the SPEF again before its last figures, stops if hold
fails or if any net has lost its wires, and writes the swaps to
``final/swaps.txt``. It ran in ``make final`` on run 016 with 8 threads;
the whole stage took 874 s.

==================  ========  ========  ========  ===========  ==========  ============
Moment              Setup     Failing   Hold SS   Hold FF      Data pins   Data pins
                                                               over 100    over 75
==================  ========  ========  ========  ===========  ==========  ============
routed (close)      -29.2     18        +5.9      +1.9         97          7,710
setup swaps         +10.1     0         +5.9      +1.9         97          7,697
transition swaps    +10.1     0         +5.9      +1.9         36          7,516
SPEF read again     +10.1     0         +5.9      +1.9         36          7,516
==================  ========  ========  ========  ===========  ==========  ============

One setup pass swapped 382 cells on the paths of 60 endpoints, and the
transition rounds 158 drivers: 499 instances in all (308 R to L, 41 R to
SL, 150 L to SL). Of the 229 data pins still over 95 ps, 91 are driven by
flip-flops (LVT, which keep their masters) and 137 by cells already SLVT,
so the 36 pins over 100 ps need sizing or a buffer, and with it a route.

Two ways with ``repair_timing -sequence vt_swap`` were tried first and
dropped. On the routed database without a global route, its first swap
stopped with a segmentation fault in the global router's callback
(``grt::GRouteDbCbk::instItermsDirty``); inside ``global_route
-start_incremental`` it met +10.1 ps with 26 swaps, but 69 nets of the
swapped cells lost their wires (334 once the incremental route was
ended). The session therefore swaps with OpenSTA's ``replace_cell``, which
keeps the wires.

3b  SRAM setup uncertainty and the second final stage
==============================================================================

Read in the flow's own timing (final database of fdcc0fd, the close
stage's SPEF, flow.sdc), the path that failed sign-off (section 4) met by
19.9 ps: its capture side had no clock uncertainty. flow.sdc sets a 10 ps
hold uncertainty on the SRAM clock pins as a pin setting, and that replaces
the clock's 28 ps of setup uncertainty on those pins (DR31). flow.sdc now
sets the setup uncertainty there too (for runs from the next placement
on), and the swap session sets it as well, so that run 016's final stage
could run again without its earlier stages (files of 6ffdd73 on main,
108b46d and its successor on run 016's branch). The session now also puts a
swapped cell back when a path through it fails hold at FF.

====================  ========  ========  ========  ===========  ==========  ============
Moment                Setup     Failing   Hold SS   Hold FF      Data pins   Data pins
                                                                 over 100    over 75
====================  ========  ========  ========  ===========  ==========  ============
routed (close)        -29.2     24        +5.9      +1.9         97          7,710
setup swaps           +10.1     0         +5.9      -5.2 (1)     97          7,697
3 cells put back      +10.1     0         +5.9      +1.9         97          7,697
transition swaps      +10.1     0         +5.9      +1.9         36          7,516
SPEF read again       +10.1     0         +5.9      +1.9         36          7,516
====================  ========  ========  ========  ===========  ==========  ============

With the SRAM paths timed in full, 24 endpoints failed before the swaps
(TNS -273.2 ps, against 18 and -166.2 ps without). Seven setup passes
swapped 442 cells, and three were put back for the one FF hold miss; with
the 158 transition swaps, 556 instances changed Vt. The stage took 997 s.
Its sign-off of slack and electrical (``signoff run ... --only
slack,electrical``, main at 01499a0, 6 cores, 4,139 s, folder s10_so016c)
reads:

::

    FAIL  slack        45 of 46 items passed, 4139 s
            fail pending/*: nothing fails under the pending row buddleia_wld:slack: remove the row
    figures: period_ns=0.937 setup_slack_ns=0.010221 hold_slack_ns=0.001882
    OPEN  electrical   7 of 13 items passed, 4133 s
            fail slew/func/SS: 36 pins over; worst _245151_/A2 0.1513 ns (at most 0.1)

Setup passes at every corner in both modes (+10.2 ps at SS, +87.4 ps at
TT), hold at every corner (+1.9 ps at FF), and the pending row of slack was
removed. The transition pins are those of section 4. Only these two checks
were run on this database. The picture runs/016_routed.png shows M3 to M7 of
this stage's GDS (``flow/routed_image.py``).

3c  Transition repair and the third final stage
==============================================================================

Of the 36 data pins over 100 ps that sign-off read on the second final
stage (section 4), 30 lay on the nets of six LVT scan flip-flops (their QN
pins and the scan and logic inputs that they drive, up to 109.4 ps), which
the swap session leaves on their Vt (DR33). The other six were the two
loads of a 155 um net of a ``BUFx12f`` (151 ps), three 67 to 74 um nets of
SLVT drivers, and the buffer behind input ``m_axi_rdata[60]``. The final
stage now runs a session between the swaps and fill (``flow/slew.tcl``):
each flip-flop that drives a data pin over 95 ps goes one Vt faster (same
footprint and pins), and each net still over 97 ps gets a
``BUFx6f_ASAP7_75t_SL`` half way to its loads beyond 15 um of the driver
(beside the port for an input). Only the new cells are legalized, inside
an incremental global route opened after the swaps (DR32), with a site of
padding each side, and only the changed nets are routed again. A second
session routes them, extracts the routed database and reads its figures.
The stage ran the files of 91d1699 (run 016's branch; a752adb on main),
swaps included, in 4,626 s:

====================  ========  ========  ========  ===========  ==========  ==========
Moment                Setup     Failing   Hold SS   Hold FF      Data pins   Data pins
                                                                 over 100    over 95
====================  ========  ========  ========  ===========  ==========  ==========
after the swaps       +10.1     0         +5.9      +1.9         36          123
flip-flop swaps       +10.1     0         +5.9      +0.6         6           32
buffers (estimated)   +10.1     0         +5.9      +0.6         0           4
routed, extracted     +10.1     0         +5.9      +0.6         0           4
====================  ========  ========  ========  ===========  ==========  ==========

Twenty-two flip-flops went from LVT to SLVT, none was put back for hold,
and 10 buffers went in (``final/slew_changes.txt`` lists each). The
incremental global route took no wire off any other net: 20 nets were
routed, by four passes of the detailed router on 12 threads (31 minutes,
223 violations after the first pass, 4 after the third, 0 after the
fourth), with no antenna; 1,755,439 um of wire and 2,514,049 vias. The
flip-flop swaps cost 1.3 ps of FF hold; +0.6 ps is the margin left.

4  Sign-off of run 016
==============================================================================

``signoff run signoff/buddleia_wld.toml -D flow=build/flow_016 --record``
(signoff 1.6d, 7 cores) ran from main at 562c989 on the final stage of
fdcc0fd, beside the B0 stages of the same run. Results as they came:

============  ========  ==================================================
Check         Result    Figures
============  ========  ==================================================
size          pass
design        pass      14 of 14
structure     pass
bench         pass      16 of 16
coverage      pass
equiv         pass      final netlist equal to the synthesized one
crossings     pass      11 of 11
placement     pass
gatesim       pass      24 of 24 (synthesized and final netlists)
mutants       pass
rtl           pass      7 of 7
drc           pass
grid          pass
lvs           pass
power         pass
electrical    open      36 pins over 100 ps at SS in each mode, 3 at TT
                        and FF; worst 151.3 ps at ``_245151_/A2``
slack         open      44 of 45 items: func setup at SS -8.1 ps on 2 of
                        64,752 endpoints, SRAM to SRAM; hold, recovery
                        and removal pass in both modes at every corner
parasitics    pass
corners       pass
exceptions    pass
constrained   pass
clocks        pass
sdc           pass
ir            pass
macros        pass      23 of 23
routing       pass      6 of 6, after 14,902 s
goals         pass      7 of 7
verdict       open      SIGNOFF OPEN: slack and electrical open; 17
                        figures written to runs/signoff.csv
============  ========  ==================================================

The failing setup path runs from ``u_prefix_decoder.u_pool_bank1.u_macro``
(``rd_out[20]``, clocked at 518.7 ps through the table loader's clock
gate) through 18 cells, eight of them already SLVT, to ``addr_in[10]`` of
bank 0 (required 1,344.0 ps, arrival 1,352.0 ps):

::

    u_prefix_decoder.u_pool_bank1.u_macro/rd_out[20] (fakeram7_2048x39)   0.2398  0.7585
    _261403_/Y (AND2x4_ASAP7_75t_L)                                        0.0429  0.8014
    ...
    wire106979/Y (BUFx4f_ASAP7_75t_SL)                                     0.0282  1.3484
    u_prefix_decoder.u_pool_bank0.u_macro/addr_in[10] (fakeram7_2048x39)   0.0036  1.3520
    slack (VIOLATED)                                                              -0.0081

The swap session read +10.1 ps as the worst setup slack on the close
stage's extraction, so it did not see this path under its 10 ps margin;
where the 18 ps between the two come from has not been traced. Of the 36
pins over 100 ps, 33 lie between 100.0 and 109.4 ps, on nets driven by
LVT flip-flops (QN) or by SLVT cells; ``_245151_/A2`` and ``_244994_/A``
read 151 ps and ``place92713/A`` 130 ps at every corner, which points to
long wires rather than weak drivers. Each needs a larger driver or a
buffer, and so a route.

4b  Sign-off of the third final stage
==============================================================================

``signoff run signoff/buddleia_wld.toml -D flow=build/flow_016 --record``
(signoff 1.6d, 14 cores, folder s11_so016) ran from main at 3b27a38, which
removed the pending row of electrical, on the final stage of 91d1699.
Results as they came:

============  ========  ==================================================
Check         Result    Figures
============  ========  ==================================================
size          pass      179,353 of 380,000 cells
bench         pass      16 of 16
structure     pass
design        pass      14 of 14
coverage      pass
equiv         pass      final netlist equal to the synthesized one
placement     pass
mutants       pass      survivor 24, as before
gatesim       pass      24 of 24
lvs           pass
drc           pass      96,850 markers in 17 rules that stock blocks break
grid          pass
rtl           pass      7 of 7
power         pass
crossings     pass      11 of 11
ir            pass
electrical    pass      13 of 13; worst data pin 96.4 ps at SS
                        (``place89124/A``), 90.1 ps at TT, 91.6 ps at FF
parasitics    pass
slack         pass      45 of 45; ``func`` setup +10.2 ps SS, +107.2 TT,
                        +149.1 FF; hold +5.9 SS, +6.5 TT, +0.6 FF; the
                        same hold in ``shift``, setup +1,089.0 ps at SS
corners       pass
macros        pass      23 of 23
exceptions    pass
constrained   pass      19 of 19
clocks        pass      16 of 16
sdc           pass      23 of 23
routing       pass      6 of 6, after 13,451 s
goals         pass      7 of 7
verdict       pass      SIGNOFF PASS; 17 figures written to
                        runs/signoff.csv
============  ========  ==================================================

::

    PASS  routing      6 of 6 items passed, 13451 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS buddleia_wld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of record: setup +0.010221 ns, hold +0.000646 ns, 141.574 mW
(69.3 mW of it the macros' stated power), 1,755,440 um of wire, 32,083.2
um2 of cells. The B0 route was started beside this run at an
out-of-memory score of 1000, so that the handler would end it first, and
was ended at 30% of its first pass when the routing check's tile sessions
began (section 4a).

4a  B0 on run 016
==============================================================================

``make eco-repair`` on the final stage of fdcc0fd (8 threads, 2,057 s,
beside the sign-off) added 64 hold buffers in shift and 19 in func, 2,851
transition buffers on 1,989 nets, and resized 260 cells: 3,194 cells, 1.4%
of A0's 228,106. Its own figures on the B0 constraints:

::

    b0_repair: func   extracted   hold_slow    0.0 ps     0  hold_fast   -4.2 ps     1  setup_slow    0.0 ps     0  transition_pins   7515
    b0_repair: func   transition  hold_slow  -13.3 ps     2  hold_fast  -19.9 ps    18  setup_slow  -40.1 ps    15  transition_pins     26
    b0_repair: func   legalized   hold_slow    0.0 ps     0  hold_fast    0.0 ps     0  setup_slow  -40.1 ps    15  transition_pins     26

``make eco`` did not complete. Its first route attempt was ended by the
out-of-memory handler 60 minutes in, beside the sign-off's routing check
(tile sessions of up to 11.5 GB, with the sign-off's own process at 15 GB
and the router at 21 GB on a 47 GB machine). The second stopped with
DRT-1231 at ``u_color_cache.pending_value\[450\]$_DFFE_PP_/SE`` in its third
pass, took every signal wire off as the script now does, and was ended by
the handler again during pin access of the route from guides. The detailed
router and sign-off's routing check cannot share this machine.

On the third final stage (91d1699), ``make eco-repair`` (1,691 s, beside
A0's sign-off) padded each new or resized cell by a site each side and
added 64 hold buffers in shift, 2,822 transition buffers on 1,977 nets and
19 hold buffers in func, and resized 259 cells (3,164 cells, 1.4% of
228,116):

::

    b0_repair: shift  extracted   hold_slow    0.0 ps     0  hold_fast   -4.4 ps    65  setup_slow    0.0 ps     0  transition_pins   7441
    b0_repair: func   transition  hold_slow  -13.3 ps     2  hold_fast  -19.9 ps    19  setup_slow  -40.1 ps    11  transition_pins     22
    b0_repair: func   legalized   hold_slow    0.0 ps     0  hold_fast    0.0 ps     1  setup_slow  -40.1 ps    11  transition_pins     22

Its route (``make eco``, from the incremental route this time) was at 30%
of the router's first pass with 6,407 violations when the out-of-memory
handler ended it, as the routing check's tile sessions started beside it.
Started again alone once the sign-off had ended (8 threads), the router
read 18,070 violations after its first pass and 1,371 after its second,
and stopped in its third with DRT-1231 at
``u_color_cache.pending_value\[450\]$_DFFE_PP_/SE``, the pin of the
earlier stop on the database of 6ffdd73. No new or resized cell lies within 3
um of that flip-flop, and its nets kept their wires, so the padding of the
new cells does not reach this cause (DR34). The script then took every
signal wire off and began the route from guides, which was stopped
before it finished.

5  Not run or open
==============================================================================

- ``make check-layout`` on the final layout (files of fdcc0fd): SLVT 0.5%
  (1,182 of 228,106 cells), hold buffers 1.28%, M7 bands pass; register
  skew 131.1 ps at SS and 82.5 ps at FF against 47 ps, latest sink 625.4
  ps at SS against 500 ps (382.4 ps at FF passes). On the third final
  stage (91d1699): SLVT 0.5% (1,239 of 228,116), hold buffers 1.28%, M7
  bands pass, and the same clock figures; scan shift passes through all 17
  chains.
- B0 is not routed, signed off or written out as views.
- The register skew of run 016's tree and its latest sink, as above.
