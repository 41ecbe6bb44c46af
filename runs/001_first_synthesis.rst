.. ============================================================================
.. 001_first_synthesis.rst
.. Cell count of the first full synthesis
.. ============================================================================

==============================================================================
Run 001: first full synthesis
==============================================================================

The first synthesis of the whole engine was made on the RTL of commit 4219eda
with ``make synth`` (flow/synth.tcl: Yosys with ABC at the SS corner and a
delay target of 937 ps, ``LANES`` = 4). Flip-flops are LVT ``DFFHQNx1``, logic
is LVT and RVT, and no SLVT cell is used. The unit boundaries are kept through
mapping so that the cells can be counted per unit. The run took 908 s on 2
threads.

1  Result
==============================================================================

The count per unit, against the plan's estimate, is given below (macros
excluded, flip-flops included).

=====================================  =========  ===========  ============
Unit                                   Cells      Flip-flops   Plan (cells)
=====================================  =========  ===========  ============
Stream inputs and table loader         3,573      658          2,500
Prefix decoder and token builder       12,422     1,556        8,000
Replay and token buffer                50,158     6,829        9,500
Color cache                            17,331     1,694        4,000
Window ports                           21,459     3,656        5,000
Lanes (four)                           68,528     9,235        14,000
Side rows, previous row, pixel output  30,096     4,735        4,000
Shared-buffer master                   3,942      831          4,000
Register file, crossings, resets       1,834      388          2,000
Total                                  209,343    29,580       53,000
=====================================  =========  ===========  ============

Yosys reports 49,586 um2 for the module, macros included (24,298 um2 of
them), so the standard cells take about 25,300 um2 against the plan's 7,000.

2  Diagnosis
==============================================================================

Pass 2 and the lanes hold four fifths of the excess. Their flip-flops show why:
replay carries wide payloads through six stages for each of its two pixel
slots and keeps a 32-pixel history, a 32-pixel far-copy buffer and an 8-beat
spill queue in registers; the window holds two 256-bit registers at every bank
and a 256-bit word register for every lane; each lane keeps about 1,100
predictor data flip-flops and a queue per transform; the side rows fetch the
predictor and cross-color entries into eight 4-beat register queues instead of
the ring in the side-row macro. About a quarter of all cells are the enable
multiplexers of these registers (23,639 AO21 cells).

3  Decision
==============================================================================

``LANES`` stays at 4. The window and replay RTL map row r to bank and lane
r mod 4, so two lanes were not synthesized, and with two lanes the count would
still be about 175,000, well off 50,000. Replay, the window, the color cache,
the lanes and the side rows are reworked for area with their function and
rates kept, and the size estimate of the specification is corrected from the
next synthesis.
