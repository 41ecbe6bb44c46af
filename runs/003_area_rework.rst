.. ============================================================================
.. 003_area_rework.rst
.. Synthesis after the area rework of pass 2 and lanes
.. ============================================================================

==============================================================================
Run 003: synthesis after the area rework
==============================================================================

Run 001 counted 209,343 cells against the plan's 53,000, most of them in the
buffers of replay, the window, the color cache, the lanes and the side rows,
all held in flip-flops. These units were reworked without loss of function or
rate (commit 76bce22) and synthesized again with ``make synth`` (Yosys with ABC
at SS, 937 ps target, ``LANES`` = 4, 8 threads, 637 s).

1  Changes
==============================================================================

- Replay keeps 18 pixels of history instead of 32. 18 is the shortest distance
  whose window word is written before a read of it can reach the pins, and
  unit runs at 17 and 16 failed.
- The window's lane register holds half a word, and the separate write-hold
  register is gone.
- The cache hash keeps only the product bits that reach the index, as a
  shift-and-add over the set bits of 0x1e35a7bd.
- Each lane's predictor works from two alternating 8-pixel word buffers.
- The side rows keep predictor and cross-color entries in a ring inside the
  side-row macro, with 2-beat register queues for palette images only.
- The previous-row read register and one beat register per lane in the pixel
  output are gone.

2  Result
==============================================================================

The counts by unit before and after are given below (macros excluded).

=====================================  ==========  ==========  ==========  ==========
Unit                                   Cells 001   Cells 003   Flops 001   Flops 003
=====================================  ==========  ==========  ==========  ==========
Replay                                 49,099      39,554      6,648       6,164
Window ports                           21,459      18,978      3,656       2,921
Color cache                            17,331      14,882      1,694       1,622
Lanes (four)                           68,528      63,424      9,235       6,931
Side rows                              18,859      15,639      2,740       2,060
Previous row                           4,756       2,964       618         358
Pixel output                           6,481       5,116       1,377       785
Other units                            22,830      22,936      3,612       3,667
Total                                  209,343     183,493     29,580      24,508
=====================================  ==========  ==========  ==========  ==========

The standard cells take 22,007 um2 (46,305 um2 with the macros). The outline
that the flow derives from this is 375.840 x 250.560 um, with a core of
371.520 x 246.240 um at 52.95% utilization.

3  What is still open
==============================================================================

The design remains at 3.5 times the plan and over the specification's ceiling
of 100,000 cells. What is left is mostly combinational logic inside each lane
(transform-chain multiplexers, predictor forms, cross-color multipliers) and
the buffers whose sizes set replay's rate: the 32-pixel far buffer, the 8-beat
spill queue and the cache's pending inserts. Trial syntheses of single units
showed savings of 4,000 to 6,000 cells for each of the last three, each at a
measured cost in rate, so they were kept. Spill beats read back from the
window banks, shared replay word registers and a cheaper pending-insert
structure were not tried.
