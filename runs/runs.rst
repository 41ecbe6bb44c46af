.. ============================================================================
.. runs.rst
.. Table of flow runs
.. ============================================================================

==============================================================================
Flow runs
==============================================================================

Every run of the flow that decided something is listed below, with the commit
of its RTL and scripts. Slack is at SS in ``func`` with scan flip-flops, clock
gates, 5% derates (10% on the macros) and uncertainty in, on ideal clocks and
placement parasitics. A dash means the stage was not reached.

====  =======  ==============  ==========  ========  =========  ========  ==========  =====  ==============  ===========
Run   Commit   Stage reached   Cells       WNS (ns)  TNS (ns)   Hold (ns) Overflow    DRC    Cell area um2   Record
====  =======  ==============  ==========  ========  =========  ========  ==========  =====  ==============  ===========
001   4219eda  synthesis       209,343     \-        \-         \-        \-          \-     25,288          001
002   4219eda* scan, place     209,343     \-        \-         \-        \-          \-     25,288          002
003   76bce22  synthesis       183,493     \-        \-         \-        \-          \-     22,007          003
004   76bce22  place           215,873     -0.787    -3,758.5   +0.022    \-          \-     27,948          004
====  =======  ==============  ==========  ========  =========  ========  ==========  =====  ==============  ===========

Run 002 was made on the uncommitted RTL from which commit 4219eda was taken,
and its synthesis gives exactly the cell count of run 001. Its placement was
stopped after 35 minutes in the second timing-driven pass, so it has no slack.
