.. ============================================================================
.. 015_power_grid.rst
.. Power grid rebuilt for the static drop
.. ============================================================================

==============================================================================
Run 015: power grid
==============================================================================

Run 014's sign-off read a static drop of 15.071% on VDD and 9.302% on VSS
against 3%. Run 015 traces that drop by layer, rebuilds the grid and the M7
bands, and judges the new grid over run 013's placement before any stage is
rerun. The drop by layer comes from scripts/ir_layers.tcl, a PDNSim run of the
project's own with sign-off's power table (run 014, 134 mW with the macros'
added 28 mW), the kit's resistances and the ``[power]`` sources. It reads the
drop of every grid node from the IR heat map in 2 um bins. The commands were
as below, each for VDD and VSS.

.. code-block:: text

   IR_DB=build/so014_layout/layout/final.odb IR_POWER=build/so014_layout/power/instances.tsv \
       IR_NET=VDD QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/ir_layers.tcl
   REGRID_ODB=build/flow_013/place/buddleia_wld.odb FLOW_BUILD=build/s7_grid_place2 \
       openroad -exit scripts/pdn_regrid.tcl
   FLOW_BUILD=build/s7_grid_place2 openroad -exit flow/pdn.tcl
   IR_FILL=1 IR_DB=build/s7_grid_place2/pdn/buddleia_wld.odb ... scripts/ir_layers.tcl
   FLOW_BUILD=build/s7_grid_fp2 openroad -exit scripts/pdn_probe.tcl

1  Drop of run 014
==============================================================================

Sign-off reported the lines below (build folder so014_layout).

.. code-block:: text

   drop/VDD  15.071 % (at most 3), 105 mV at clkbuf_leaf_65_u_replay.u_clock_gate.gated_clock (65.016, 242.73)
   drop/VSS  9.302 % (at most 3), 65.1 mV at u_prefix_decoder.u_pool_bank0.u_macro (12.325, 129.264)
   static, with ideal supplies: VDD at the 63 points of power.sources; VSS at the 70 points of power.sources

On run 014's routed database the same analysis gives 105.5 mV on VDD at
x 65, y 243 um and 65.1 mV on VSS at pool bank 0's pins, as sign-off did,
while the worst M9 node reads 18.4 and 25.6 mV. On run 013's placement with
run 013's grid, which run 014 kept, it gives 101.5 and 63.2 mV, so the
placement stands in for the routed layout below. The table splits the worst
M1 drop of each rail along its feed, counted from the M8 node of the nearest
stack.

=================================  ================  ================
Part of the worst M1 drop          VDD (mV)          VSS (mV)
=================================  ================  ================
M9 and M8 mesh, tap to the stack   14.3              17.9
Stack, M8 to M7 node               1.4               0.8
V5, V6, M5 and M6 straps           85.8              40.6
M2 to M5 vias, M1 and M2 rails     0.4 or less       0.4 or less
Worst M1 node                      101.5 (65, 249)   59.3 (25, 129)
Worst on M9 and M8 anywhere        17.7 and 22.2     25.2 and 30.5
=================================  ================  ================

The nearest stack to the VDD worst point stands 42 um away at x 83, y 211 um
(37 um on the routed layout), and the nearest to the VSS worst point 51 um
away. The worst VSS node of all is pool bank 0's pins at 63.2 mV. Nearly all
of the drop lies in the M5 and M6 straps, for three reasons.

- pdngen placed the stacks from M5 to M8 only on M8 straps with no M6 strap
  inside them or within about 0.4 um of their edges, as read from where the
  stacks stand. With M8 at a 20 um pitch and M6 at 5.4 um, only 6 of the 13 M8
  straps of each net had stacks (at y 10, 70, 130, 150, 190 and 210 um), 225
  stacks for VDD in all, so the M5 straps were fed every 60 um in places and
  not at all above y 211 um. pdngen gave no warning.
- The M7 bands covered the decoder channel (x 7.680 to 61.312 um) and the port
  channel (x 189.376 to 265.280 um), where no stack may stand, so those rows
  and the pool banks were fed sideways through M6 across up to 27 um.
- The M9 straps started 10 um from the west core edge and VDD stopped at
  x 335.36 um, 51 um from the east edge, while VSS reached 372.16 um. The M8
  straps end at the outer M9 straps, so the west and east edges had no mesh.

2  Grid changes
==============================================================================

- M8 straps at 10.8 um pitch, twice the M6 pitch, each midway between two M6
  pairs, so every crossing of an M5 and an M8 strap outside the bands gets a
  stack (970 VDD stacks on run 013's floorplan).
- M6 straps 0.576 um wide, within the 640 nm width limit, because macro
  current leaves each macro sideways through them.
- M9 straps at 37.6 um pitch from 2 um inside the west core edge, so the
  outer straps of both rails stand within 5 um of the west and east edges
  (11 straps and 77 taps for each rail). ``power.sources`` was written again
  by scripts/power_sources.tcl.
- The M7 bands lie over the bodies of the two pool banks, the two
  residual-bank columns and the previous-row memory, each centred on its
  macro at 0.923 of its width (flow/bands.tcl), 0.3332 of the die width in
  all. scripts/check_floorplan.tcl now requires each band to lie within one
  such macro. It fails on run 013's two bands and passes on the new five.
  scripts/check_layout.tcl and scripts/m7_wires.py read the bands from the
  database and needed no change.

The stacks keep 8 cut rows (commit b177432). The budget behind the sizes is
in the specification, section 12.

3  Result on run 013's placement
==============================================================================

scripts/pdn_regrid.tcl strips the grid and bands from run 013's placed
database and flow/pdn.tcl builds the new grid over it. Both nets pass the
grid check. The table below compares the worst drop on each layer.

=========  ==============  ==============  ==============  ==============
Layer      VDD before      VDD after       VSS before      VSS after
=========  ==============  ==============  ==============  ==============
M1         101.5           12.2            59.3            12.1
M4         102.0           13.5            63.2            14.4
M5         101.7           13.5            63.1            14.4
M6         101.3           13.3            63.1            14.2
M7         22.7            8.0             30.8            8.5
M8         22.2            7.8             30.5            8.0
M9         17.7            7.4             25.2            7.7
Worst      102.0 (14.57%)  13.5 (1.93%)    63.2 (9.03%)    14.4 (2.06%)
=========  ==============  ==============  ==============  ==============

Figures are in mV with percentages of 0.7 V. The worst VDD node is now at
cache bank 3's pins on the south edge (x 95, y 3 um), where the current of
token bank 1 and cache bank 3 joins that of the rows between them. The worst
VSS node is at the previous-row memory's pins, whose current crosses 16 um of
M6 to the stacks west of it, because no stack stands over a macro and the
core edge lies east of it. With M6 at 0.288 um the same grid read 18.7 mV on
VDD and 18.5 mV on VSS.

4  Grid DRC
==============================================================================

scripts/pdn_probe.tcl built the new grid alone on run 013's floorplan with the
new bands and ran the kit's deck on M4 and above, on the whole die and in 48
strips. The deck's markers are listed below. The AUX rules mark each cut of
their layer, as on the grid of b177432.

=======================  ==============  ==============
Markers, grid-only       Whole die       Strips
=======================  ==============  ==============
M6.W.2                   0               0
V7.M7.EN.1               0               0
V4.M5.AUX.2              121,002         121,120
V5.M6.AUX.2              122,230         122,234
V7.M8.AUX.2              15,872          15,876
=======================  ==============  ==============

None of the 122,230 V5, 15,872 V6 and 15,872 V7 cuts lacks its enclosure.
The grid with 0.288 um M6 straps was clean of both rules as well.

5  Not checked
==============================================================================

- Sign-off's ir check cannot judge a database before routing. Run on run
  013's placement with the new grid, it stopped after 885 s with the line
  below, because the power that it feeds comes from parasitics extracted
  from routed wires. The figures above are the project's own analysis, which
  gives sign-off's run 014 figures on the routed layout and comes within 4%
  of them on the placement.

  .. code-block:: text

     signoff run signoff/buddleia_wld.toml --only ir -D flow=build/s7_grid_so --out build/s7_grid_ir
     run  extraction found no routed net; see .../s7_grid_ir/parasitics/SS.log
- The placement lacks the clock tree, so the power of the clock buffers and
  other instances that it lacks (21.2 mW) is spread over the cells by area.
  Clock buffers gather current more than that, so the routed layout may read
  more than these figures.
- The die follows the synthesized area. If the next synthesis changes the
  outline, the M9 straps move and ``power.sources`` must be written again.

6  Sign-off on the routed layout
==============================================================================

Sign-off's ir check judged the grid on run 015's routed and closed layout
(signoff 1.6d at de15c8a, ``--only ir,clocks,routing,macros,sdc,constrained,exceptions``,
output folder s9_so015_rest). It passes, and the pending row for the drop is
removed.

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 1.41e-02 V
   Percentage drop  : 2.02 %
   Net              : VSS
   Worstcase IR drop: 1.57e-02 V
   Percentage drop  : 2.24 %
   FAIL  ir  2 of 3 items passed, 12721 s
           fail pending/*: nothing fails under the pending row buddleia_wld:ir: remove the row

The routed layout reads 0.09 and 0.18 points more than the project's own
analysis over run 013's placement (1.93% and 2.06%), which spread the clock
buffers' power over the cells by area.

==========  ==============  ==============  ==============
Rail        Run 014         Run 013 (own)   Run 015
==========  ==============  ==============  ==============
VDD         15.071%         1.93%           2.02%
VSS         9.302%          2.06%           2.24%
==========  ==============  ==============  ==============
