.. ============================================================================
.. 003_floorplan_check.rst
.. Floorplan and scan check against bad inputs
.. ============================================================================

Floorplan and scan check
========================

1. Check
--------

``make check`` runs scripts/check_floorplan.tcl on the placed database and the
scan database. It holds them to the targets below, which the script states
itself, and prints ``FLOORPLAN CHECK PASS`` or ``FLOORPLAN CHECK FAIL``.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Utilization at the floorplan (scan netlist, taps aside)
     - 0.53 +- 0.01
   * - Die aspect
     - 1.5 +- 0.005
   * - Macro keep-out
     - no row within 2 um of a macro
   * - Macro to core edge
     - flush (under one row) or at least 14 um
   * - Macro pins
     - facing the side listed for each instance
   * - Pin edge and layer
     - by prefix, M6 west and east, M5 north and south
   * - M7 bands
     - one third of the die width +- 0.01, full height, over pool or residual macros
   * - Supply vias on M7
     - none inside the bands
   * - Signal layers
     - none above M7, supply pins on M9 only
   * - Chains
     - 16 on clk and 1 on hclk, traced from scan_in to scan_out through buffers, no synchronizer flop, every other flop chained

2. Bad inputs
-------------

Two bad inputs were seen to fail. Both were built from a throw-away netlist
with the 14 macros, outside the repository.

The first database came from an early macros.tcl that let place_macro round
five north-edge macros 0.036 um past the core. The check failed with
``FAIL edge_gap u_window.u_residual_bank0: north -0.036`` and four more such
lines. macros.tcl now rounds y down before place_macro and stops on any macro
that crosses the core edge.

The second was the placed database with ``bs_tdata[0]`` moved to the east edge
by ``place_pin`` (``CHECK_ODB`` names the copy). The check failed with one line:

.. code-block:: text

   FAIL  pin_sides              805 pin shapes, 1 misplaced {bs_tdata[0] on east M6, target west M6}
   FLOORPLAN CHECK FAIL (1)

The chain trace first failed on every chain of a placed database, because
``buffer_ports`` and ``repair_design`` put buffers on the chain nets. It now
follows buffers. On the scan database of the first full synthesis every item
passed (17 chains, 29,561 scan flops, 11 synchronizer flops left out).

3. Not checked
--------------

The check does not simulate the chains. Shift through every chain is left to
the scan shift simulation, which was not written in this run.
