.. ============================================================================
.. 014_frozen_route.rst
.. Routing and sign-off of the frozen RTL
.. ============================================================================

==============================================================================
Run 014: routing and sign-off of the frozen RTL
==============================================================================

Run 014 routes run 013's clock-tree database (RTL 1da7a63, flow scripts of
ec929c8) with the route stage of commit 313c68f, and streams it out. The
stages from synthesis to the clock tree are run 013's, whose keys the route
changes leave equal. Routing ran on 12 threads in build folder flow_013.

1  Route stage changes
==============================================================================

``scan_mode`` reaches the reset bypass of every unit's reset synchronizer
straight from its port, 35 loads across the die. ``buffer_ports`` skips an
input under case analysis, so the net had no buffer: run 013's clock stage
read 2.45 ns of transition on its loads and run 012's sign-off 711 slew pins
behind it. The route stage now puts a buffer at the port and runs
``repair_design`` with the case analysis lifted, on placement parasitics
before global routing. On run 013's tree database that left no miss on the
net (29 slew misses in all, 20 buffers in 8 nets).

Two first starts failed and are kept here for what they showed.

- Inside the incremental global route, ``insert_buffer`` stopped with a
  floating-point exception in the legalizer (``dpl::Opendp::pointOffMacro``),
  18 minutes into the stage. The buffer now goes in before global routing.
- Hold repair on global routes with a 20 ps margin found 10,696 endpoints
  short and had not ended its first pass after 45 minutes, so it was stopped.
  Without margin it took 797 endpoints, as in run 013 (628).

2  Global route
==============================================================================

The table below gives the global route and the repair on it.

===================================  ==================================
Figure                               Global route
===================================  ==================================
Overflow                             0 (9 extra iterations)
Usage                                25.8% (M2 46.1%, M3 45.0%, M7 1.2%)
Wire length                          2,151,532 um
Run time of the global route         685 s
Slack before repair (SS, FF)         setup -132.5 ps, hold -108.2 ps
Setup repair (10% of 661 endpoints)  323 cells resized, 10 buffers,
                                     14 removed
Hold repair                          797 endpoints, 11 buffers, -16.5 ps
                                     left (RSZ-0066)
Slack after repair                   setup -37.7 ps, hold -14.9 ps
===================================  ==================================

The worst setup path after repair runs from ``u_window.hold_split`` to residual
bank 3's macro pins. The hold misses left are scan inputs in lane 0's color
index and lane 2's predictor.

3  Detailed route and stream-out
==============================================================================

The router ended its fifth iteration with no violation, and the route stage
took 8,484 s in all. The final stage placed fill and streamed the GDS in
95 s.

===================================  ==================================
Figure                               Detailed route
===================================  ==================================
Violations by iteration              69,708, 9,586, 6,242, 125, 0
Run time, peak memory                4,590 s at 12 threads, 29.3 GB
Wire length, vias                    1,763,390 um, 2,530,069
Antenna violations                   0
Cells (taps and fill aside)          228,061, 665 SLVT
Slack on global routes at the end    setup -37.7 ps (65 endpoints,
                                     TNS -402.5 ps), hold -14.9 ps
===================================  ==================================

4  Sign-off
==============================================================================

The sign-off ran group by group on run 014's final database, each group with
its own output folder (so014_function, so014_logic, so014_layout,
so014_timing, so014_decks) and ``--record``, from commit 26fe0a4. The results
of the checks follow. A check whose only failed item was a pending row with
nothing left under it is counted as passed, and its row was removed.

===============  ========  ===================================================
Check            Result    Figures
===============  ========  ===================================================
lock, design     pass      \-
bench            pass      16 of 16 items, 44 s of runs beside the other groups
coverage         pass      3 of 3 items
mutants          pass      survivor 24, as before
gatesim          pass      24 items on the final netlist
goals            pass      3 of 3
size             open      178,780 cells with buffers and ties aside, against
                           150,000
equiv            pass      6 items, scan inputs held at 0
rtl              open      14 registers behind [[retimed]] undecided by the
                           proof and unchanged in the random cycles
structure        pass      10 listed constant outputs, 1 listed unread input
crossings        pass      11 items
placement        pass      \-
macros           pass      23 items
grid             pass      \-
antenna          pass      the kit has no antenna rules
power            pass      activity without cell delays
ir               open      VDD 15.071%, VSS 9.302% against 3%
lvs              pass      7 items
corners          pass      one set of RC rules for slow and fast
parasitics       pass      \-
slack            open      func setup -40.6 ps SS (25 endpoints), hold -9.7 ps
                           SS, -6.6 ps TT, -15.6 ps FF (195 endpoints), shift
                           setup -117.5 ps on ``scan_en`` (66 endpoints),
                           shift removal -5.0 ps FF
electrical       open      466 pins over 100 ps at SS, worst 275.7 ps at leaf
                           clock buffers of lane 0's gated tree
clocks           open      port-register skew 106.2 ps at SS (91 of 1,253
                           registers over 46.85 ps), clock slew 84.5 ps at TT
                           on 34 pins against 60 ps
sdc              pass      10 exceptions, 161,882 timed endpoints
constrained      pass      \-
exceptions       pass      \-
drc              open      M6.W.2 156, V7.M7.EN.1 31, in 203 of 1,014 windows
===============  ========  ===================================================

The setup miss in ``func`` is the residual-bank write path from
``u_window.hold_split``, which read -37.7 ps on global routes as well. The
hold misses are scan inputs, as in run 012, but 4 at SS instead of
hundreds. In ``shift`` the scan enable's path to the lanes misses by
117.5 ps. The shift-mode setup pass of the clock stage (flow/hold_shift.tcl)
had left it at -0.9 ps on placement parasitics, and the cause of the loss
after routing has not been traced. Most slew misses
are data pins a little over the limit (about 166 ps at worst); the worst are
the leaf buffers of lane 0's gated tree, which the flow's clock tree has had
since run 013.

The DRC markers are those of run 012, on the grid that commit b177432 has
since changed (section 6). Both worst points of the static drop lie in or
beside the west M7 band (x 7.6 to 61.4 um), where the grid has no stacks
from M5 to M8. The drop was not traced further.

The project's layout check (scripts/check_layout.tcl) passes the SLVT share
(665 of 228,061 cells, 0.3%), the hold-buffer share (4,277 buffers, 1.37% of
cell area) and the M7 bands. The ``clk`` registers span 437.6 to 553.2 ps at
SS, 115.6 ps of skew against 47 ps, and the latest sink arrives at 588.5 ps
against 500 ps (FF: 78.5 ps of skew, 360.1 ps latest). Hand-off views (LEF,
netlist, SPEF, SDC and one Liberty view each at SS, TT and FF) were written
from the final database. The routed picture is runs/014_routed.png.

5  Closing ECO trial
==============================================================================

The closing stage (flow/close.tcl, ``make close``) was tried on run 012's
routed database while run 014 routed. It extracts the routed wires with
OpenRCX and the platform's rules, repairs setup at SS and hold at SS and FF
on them, legalizes only new and resized cells, and routes the changed nets
again. Its extraction read exactly what sign-off had read on run 012, as the
table below shows. The figures after repair are on the extracted parasitics,
with the new nets' own wires not yet known.

===================================  ==============  ==============
Figure (run 012's routed database)   Extracted       After repair
===================================  ==============  ==============
Setup WNS at SS                      -45.6 ps        +0.1 ps
Setup TNS, failing endpoints         -2,693.0 ps,    0.0 ps, 0
                                     163
Hold WNS at SS and FF                -25.0 ps        +5.0 ps
Hold failing endpoints               261             0
Cells added or changed               \-              706
Nets left to route                   \-              1,426
===================================  ==============  ==============

The first versions stopped in two ways, and the stage is written around them.

- Setup repair stopped on a tree that it could not build from the global
  routes (RSZ-0074, a route reaching 1 of a net's 2 or 5 pins) whenever its
  moves added or removed buffers, inside an incremental global route and
  after a full one, also with the parasitics source set to detailed routing.
  Setup repair now runs by Vt swap, sizing and pin swap only.
- Without any global route in the session, the first Vt swap stopped the
  session in the global router's database callback (SIGSEGV in
  ``grt::GlobalRouter::addDirtyNet``). The stage now routes globally once
  before the repair and wraps only the legalization in the incremental route.

Its detailed route was stopped in the first iteration, because it held 30 GB
at 4 threads beside run 014's detailed route. The stage has not produced a
routed database, so it is not yet a step of the final stage.

6  Power grid vias
==============================================================================

Run 012's DRC markers (M6.W.2 and V7.M7.EN.1) sit at the stacks from the M5
straps to the M8 mesh, which filled the whole 1.6 um crossing: 20 rows of V5
and V6 cuts and 21 of V7. The M6 pad was 1,536 nm long against a 640 nm
limit, and the extra V7 row left the outer V7 cuts flush with the ends of
their M7 pad. Run 014 still has that grid. Commit b177432 holds the stacks to
8 cut rows. The grid alone on run 013's floorplan (scripts/pdn_probe.tcl,
the kit's deck on M4 and above) gave the counts below. The deck finds the
V7 enclosure misses only when part of a via array is read, so the probe also
runs it in strips, as sign-off's windows do.

===================================  ==============  ==============
Markers, grid-only layout            20 or 21 rows   8 rows
===================================  ==============  ==============
M6.W.2, whole die                    495             0
V7.M7.EN.1, strips                   990             0
V7 cuts without M7 enclosure         990             0
===================================  ==============  ==============

No other rule gained a marker. A stack now has about 3.5 ohm against 1.4 ohm,
and the drop over the new grid has not been checked.
