.. ============================================================================
.. 002_trial_placement.rst
.. Floorplan, grid, scan and placement of the first netlist
.. ============================================================================

Trial floorplan and placement
=============================

1. Runs
-------

The flow ran as ``make place`` on the netlist of the first full synthesis
(run 001). The stage times below are those of that run, on 8
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (s)
   * - synth
     - 209,343 cells, 25,288 um2 of standard cells
     - 818
   * - floorplan
     - die 389.232 x 259.470 um, core 384.912 x 255.150 um, utilization 0.5304
     - 19
   * - pdn
     - VDD and VSS connected (PSM-0040), 994 supply vias on M7, none in the bands
     - 322
   * - scan
     - 29,371 clk flops in 16 chains of 1,835 or 1,836, 190 hclk flops in one chain, 11 synchronizer flops left out
     - 516
   * - place
     - not finished when this record was written
     -

The M7 bands lie at x 7.616 to 61.376 um (pool) and 189.504 to 265.536 um
(residual), 129.8 um in all, which is 0.3335 of the die width.

2. Early sign-off
-----------------

``signoff run signoff/buddleia_wld.toml --early build/flow/scan/buddleia_wld.odb``
gave lock, placement (taps), exceptions and constrained a pass, and failed sdc
on the scan ports in func only:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 13 more: no [[timing.port]] gives input_ns
   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 13 more: no [[timing.port]] gives output_ns

Without delays on those ports, an earlier run on the throw-away netlist failed
constrained instead (``17 inputs have no set_input_delay``). The scan ports
keep their delays in func.sdc, and the sign-off configuration needs a port
budget for them. The same earlier run also found that a 0.90 early check derate
on the SRAMs helps hold, so both SRAM check derates are now 1.10.

3. Not finished
---------------

Placement of this netlist, its timing report and its picture were not
finished: the place stage was stopped in its second timing-driven iteration
after 35 minutes. On the throw-away netlist with the 14 macros (41,000 cells)
the place stage took 443 s and ended legal, with ``FLOORPLAN CHECK PASS``.
