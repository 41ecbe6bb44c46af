.. ============================================================================
.. 004_first_placement.rst
.. First finished placement, on the reworked netlist
.. ============================================================================

==============================================================================
Run 004: first finished placement
==============================================================================

``make place`` took the netlist of run 003 (commit 76bce22, 183,493 cells)
through floorplan, grid, scan and timing-driven placement on 8 threads. It
finished in 6,328 s: synthesis 637 s, floorplan 15 s, grid 227 s, scan 290 s,
placement 5,179 s. The summary was written afterwards by flow/summary.tcl on
the saved database, because the placement script then printed slack in
seconds with one decimal, which reads as zero.

1  Result
==============================================================================

The figures are at SS in ``func``, with ideal clocks, placement parasitics,
scan flip-flops, clock gates, 5% derates (10% on the macros) and uncertainty.

===================================  ==============
Figure                               Run 004
===================================  ==============
Setup WNS                            -786.7 ps
Setup TNS                            -3,758.5 ns
Failing setup endpoints              13,334
Hold WNS (ideal clocks)              +21.7 ps
Cells after placement                215,873
Area with macros                     52,246 um2
Utilization after repair             57%
SLVT cells                           0
===================================  ==============

The picture (004_placement.png) shows the macros in the planned columns and
the two M7 bands hatched over the pool and the residual banks.

2  Diagnosis
==============================================================================

The tool's own lines show where the time went. Each timing-driven round of
global placement ran repair_design over the whole netlist:

.. code-block:: text

   [INFO RSZ-0038] Inserted 17076 buffers in 6205 nets.
   [INFO GPL-0106] Timing-driven: worst slack -1.25e-09
   [INFO GPL-0107] Timing-driven: repair_design delta area: 3856.421 um^2 (+11.80%)
   [INFO RSZ-0038] Inserted 7626 buffers in 3903 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 2289.046 um^2 (+6.57%)

The worst paths are logic depth in the RTL, not placement:

- ``u_token_builder.y`` to the address pins of pool bank 0: 38 cells and
  1,641 ps against 854 ps, the next group's directory address formed in the
  same cycle as the position compare (-786.7 ps).
- ``u_side_rows.use_ring`` to ``u_side_rows.fetch_beat``: -776.5 ps, the ring or
  queue choice feeding every beat register of every fetcher.
- ``ahb_hresetn`` to the first stage of its synchronizer in ``clk``: -362.1 ps,
  because the 937 ps bound on the crossing is counted after the port's input
  delay of 1,250 ps. The bound is a constraint fault to correct.

The electrical report lists 24,516 slew violations, all but a handful on the
SE pins of the scan flip-flops: ``scan_en`` is held at 0 by case analysis in
``func``, so repair_design leaves its net unbuffered. The scan stage must
build a buffer tree for it.

3  What follows
==============================================================================

The target of -47 ps is missed by 740 ps, so the next work is in the RTL:
register the directory address of the token builder a cycle ahead (the group
of the next block is already prefetched), split the side rows' ring choice from
the fetch path, and look at the next paths once these are gone. The
``scan_en`` tree belongs in the scan stage. The ``ahb_hresetn`` bound now
counts the port's external delay too: on this database its path then meets
the bound with 887.9 ps to spare, and ``signoff run --early`` on the scan
database still passes lock, placement, exceptions, constrained and sdc. Placement must also get faster: two timing-driven rounds
with full repair took 86 minutes at this size.
