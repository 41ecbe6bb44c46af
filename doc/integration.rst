.. ============================================================================
.. integration.rst
.. Notes for the top-level integrator
.. ============================================================================

==============================================================================
Buddleia-WLD integration notes
==============================================================================

Buddleia-WLD is a hard block that the accelerator places 16 times. Each copy
holds its own 14 SRAM macros and needs no memory, clock generator or reset
logic of the top beyond the clocks and resets below. These notes give what the
top-level owner must provide and what the block delivers. Ports, registers and
their rules are in the Buddleia-WLD interface specification, and the design and
its budgets in the Buddleia-WLD specification.


1  Outline and pins
==============================================================================

The block is a 1.5:1 rectangle, wider east to west, sized for 53% utilization.
The plan estimated about 300 x 200 um, and the trial floorplan of the first
full synthesis came out larger (specification, section 11). Pass 2 and the
lanes have since been reworked for area, so the outline is set again from the
next synthesis, and the figure at RTL freeze is final.

The pins of each edge are listed below. North and south pins are on M5, east
and west pins on M6.

=======  =====  =====  ================================================================
Edge     Pins   Layer  Groups
=======  =====  =====  ================================================================
West     142    M6     ``bs_`` (75), ``pt_`` (67)
East     164    M6     ``px_``
North    378    M5     ``m_axi_``
South    121    M5     ``ahb_`` (81), ``irq``, ``clk``, ``hclk``, ``rst_n``, ``scan_en``,
                       ``scan_mode``, ``scan_in`` (17), ``scan_out`` (17)
=======  =====  =====  ================================================================

Every signal port is registered inside the block, and no path runs through it
combinationally. The budgets below assume a ``BUFx4_ASAP7_75t_R`` driving each
input and a 5 fF load on each output, with delays counted from the mean clock
arrival at the block's registers.

=====================  ======  ================  =================================
Ports                  Clock   External delay    Left inside the block
=====================  ======  ================  =================================
``bs_``, ``pt_``       clk     375 ps            562 ps
``px_``                clk     375 ps            562 ps
``m_axi_``             clk     515 ps            422 ps
``ahb_``, ``irq``      hclk    1.25 ns           1.25 ns
Every port, shift      both    4.0 ns            6.0 ns
=====================  ======  ================  =================================

The AXI4 budget is larger on the outside because the shared buffer sits across
the die.


2  Clocks and resets
==============================================================================

The top provides the clocks and resets below.

=================  ====================================================================
Port               Requirement
=================  ====================================================================
``clk``            1.067 GHz (0.937 ns) in the functional mode, 100 MHz in scan shift.
                   It enters at the south edge.
``hclk``           400 MHz (2.5 ns), asynchronous to ``clk``, 100 MHz in scan shift
``rst_n``          Active low, asserted asynchronously, at least its minimum length.
                   The same signal must reset every link partner: the two stream
                   sources, the pixel writer and the shared buffer's port.
``ahb_hresetn``    The AHB-Lite HRESETn, synchronous to ``hclk``, at least its minimum
                   length
``scan_en``        0 in the functional mode, 1 in shift
``scan_mode``      0 in the functional mode, 1 in shift
=================  ====================================================================

The minimum reset lengths are derived in the specification (section 7.3). The
testbench's ``resets`` and ``reset_sweep`` runs apply them and pass. Shorter
resets were not run at the top level.
In scan shift the reset synchronizers are bypassed, and the 17 chains (16 on
``clk``, one on ``hclk``) run at 100 MHz. Their lengths are known after scan
insertion.


3  What the top supplies at the ports
==============================================================================

The AXI4 master has a single ID and no ID, cache, protection, QoS, region,
lock or user ports. The top ties those signals of its fabric to constants for
ordinary data accesses. The burst lengths and the number of bursts
outstanding are given in the interface specification, section 4.
``m_axi_rready`` and ``m_axi_bready`` stay high outside reset, so read data and
responses are never held back by the engine.

Each engine needs its own spill region, set in ``SPILL_BASE`` and
``SPILL_PITCH``, clear of the side images and of every other engine's region.
The region spans ``SPILL_PITCH`` times the image height, with the pitch of the
interface specification, section 4. Only an image taller than the window
spills (specification, section 6, rule 2). The pixel writer
places beats by row (``px_tuser``), because the four lanes send rows
interleaved.


4  Routing over the block
==============================================================================

The block routes signals on M1 to M7 and keeps one third of its width of M7
tracks free for the accelerator's HBM buses. The free tracks lie in bands over
the table-pool column and the residual-bank column, where the block needs M7
least, and run the full height of the block. The floorplan script sets the
band edges from the outline (their trial positions are in the specification,
section 11), and the LEF abstract will show them as the only M7 areas without
obstruction. M8 and M9 carry the block's power mesh,
and the top routes no signal over the block on them. The block drops no via from
M8 inside the bands.


5  Power
==============================================================================

The block's supply pins are its M9 straps, for VDD and VSS. Sign-off feeds the
grid at points 40 um apart along each M9 strap, standing for the accelerator's
taps, so the top must tap every strap at least that often. The block's share of
the static IR drop is 3% of the supply per rail (21 mV at the typical corner's
0.7 V), measured from those taps. The drop in the top's grid up to the taps
adds to it and belongs to the top's share.

Macro power is taken as 3 mW for each 256x256 or 2048x39 macro and 1 mW for each
smaller one, 28 mW per block. The power of the logic comes from the sign-off
power check with the activity of the sustained workload. No result of that
check is recorded here, so no figure is given.


6  Clock tree and macro timing
==============================================================================

``clk`` drives one balanced tree inside the block, with clock gates at the unit
level, and ``hclk`` has its own small tree in the south. The SRAM clock pins are
clocked slightly ahead of the registers beside them, which gives read data more
time. The top needs to do nothing for this, because the lead is set inside the
block. The macros' input hold of 50 ps (55 ps with the derate) is met inside the
block with the B0 hold uncertainty of 10 ps already in A0. The SRAM Liberty is
typical only, so the block's timing carries a 10% derate on the macros, and every
figure at a macro path is an estimate.

Registers on port paths are held within 5% of the period of the mean clock
arrival, so the top can time the block's ports against one insertion delay per
clock. That delay is known after clock tree synthesis and appears in the
block's Liberty.


7  Revisions A0 and B0
==============================================================================

Both revisions are delivered. A0 is signed off at a hold uncertainty of 5 ps and
a transition limit of 100 ps on data nets. B0 is made from the routed A0 database
by a scripted ECO and is signed off at 10 ps and 75 ps. The ECO adds, resizes or
moves at most 4% of the instances and leaves the SRAMs, the clock tree, the
flip-flops and the pins as they are. B0 therefore has the same outline, pins,
LEF abstract and port budgets as A0, and its netlist, parasitics, timing views
and GDS differ. B0 comes with a record of every instance that the ECO touched
and with its proof of equivalence to the frozen RTL.


8  Hand-off views
==============================================================================

The Makefile builds the hand-off views of each revision from its routed
database. They are listed below.

===========  ==============================================================  ==================
View         Contents                                                        Status
===========  ==============================================================  ==================
GDS          Layout of the block, streamed with the platform's layer map     Not yet built
LEF          Abstract with pins, obstructions and the M7 bands               Not yet built
Liberty      Timing model of the block, one for each sign-off corner (SS     Not yet built
             at 0.63 V and 100 C, and FF)
Netlist      Verilog netlist with scan                                       Not yet built
SPEF         Extracted parasitics of the routed block                        Not yet built
SDC          Constraints of the ``func`` and ``shift`` modes                 Not yet built
===========  ==============================================================  ==================

No routed database is recorded at this version, so none of the views, neither
revision and no sign-off result is delivered yet. The measured cell count, area,
outline, slack, power and IR drop replace the plan's estimates at RTL freeze and
after the first full sign-off run.
