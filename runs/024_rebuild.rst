.. ============================================================================
.. 024_rebuild.rst
.. Run 023 rebuilt from synthesis, and the m_axi_wready path
.. ============================================================================

==============================================================================
Run 024: run 023 rebuilt, and the m_axi_wready path
==============================================================================

The build folder of run 023 did not survive a change of machine, so run 024
rebuilds it from the committed files (build folder flow_024, 8 threads):
synthesis 711 s, scan 347 s, placement 6,599 s (beside sign-off groups),
clock stage 4,131 s. Every figure equals run 023's: 221,649 cells and
52,382.3 um2 after synthesis; placed -65.5 ps at SS, TNS -5,967.0 ps, 309
endpoints, hold +17.1 ps, 254,217 cells, 605 SLVT; after the clock stage
-69.6 ps, TNS -1,107.6 ps, 19 endpoints, hold -3.1 ps, macro hold 0.0 ps
with 25 buffers, 258,857 cells. ``make check`` (17 of 17 chains) and
``make early`` (lock, placement, exceptions, constrained, sdc) pass on the
placement.

1  Netlist checks on the scan database
==============================================================================

Sign-off run with the scan stage's database standing in for the final one
(folders so_early_cross and so_early_net, outside the tree): structure 7 of
7, crossings 10 of 10 (the reset synchronizer entries of DR37 hold on a
netlist), equiv 6 of 6, gatesim 24 of 24 (1,232 s), rtl 7 of 7 (16 of
107,559 compare points rest on 20,000 random cycles). None of these has
run on a final netlist of this RTL.

2  The m_axi_wready path
==============================================================================

The clock stage's misses all run from ``m_axi_wready`` to the master's
``w_select`` registers. Read on the stage's database (placement
parasitics, SS): the path leaves the pin's buffer for the AND of w_pop
(``_269057_``), which stood at y = 87.5 um beside ``w_valid`` and
``w_full``, 173 um south of the pin, and returns north to the registers at
y = 248 to 256 um: 135 ps in the AND's wire and 79 ps in one rebuffer,
-78.7 ps. The ``w_select`` registers clock at 508.6 ps against a register
mean of 516.5 ps, 8 ps early; the rest of the loss against the reference
register (560.5 ps late against 473.3 ps early at the capture) is the 5%
derates on the two clock paths. The clock stage's new check of port
registers found all 1,254 within -10.7 to +14.7 ps of the mean.

The groute stage of ac4838a moves the first gate of each failing input-port
path beside its pin and removes the path's other buffers. On the clock
stage's database it moved the ANDs of ``m_axi_wready`` and
``m_axi_arready`` (11 buffers removed, 87 inserted by repair_design): the
worst path through ``m_axi_wready`` read +10.3 ps and the worst over the
design -39.0 ps, on placement parasitics before any setup repair.

3  Not done
==============================================================================

The groute stage was started at the end of the session and did not finish,
so run 024 has no global or detailed route. The closing and final stages,
the sign-off, the hand-off views and B0 are left.
