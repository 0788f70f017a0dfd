r01: first synthesis and the lane count
=======================================

The first synthesis of the whole RTL at 8 lanes, with the flow's settings
(Booth multipliers, Kogge-Stone adders, the delay-driven ABC script at the
12.207 ns period, lanes kept as their own modules), gave 58,282 cells and
3,028,539 um2 with the ten macros. The hierarchy report reads::

    58282 3.03E+06 trk
     4094 2.35E+04 trk_lane$trk.u_correlator.g_lane[0].g_lower.u_lane

A lane maps to 4,094 cells, against the plan's estimate of about 2,250,
because the multipliers and accumulators are mapped for delay. Each lane
removed saves about 4,100 cells, and repair and the clock tree add 10 to 15%
after synthesis.

=====  ====================  ==========================
Lanes  synthesized cells     placed cells (estimate)
=====  ====================  ==========================
8      58,282 (run r01)      about 65,000
6      47,140 (run r03)      about 52,000
=====  ====================  ==========================

Six lanes come nearest the planned 37,000 placed cells, so ``Lanes`` is 6
from commit 98d4c1e. That tests 48 hypotheses an A-line (lateral -3 to +2,
axial -4 to +3), 8 a lane, in the same 768 cycles. The testbench still runs
at 6 and 12 lanes (``make test-lanes``), and the specification's arithmetic
is unchanged. The logic area at 6 lanes is 0.305 mm2 (295,486 um2 without
buffers and ties), just above the 0.30 mm2 at which the bank row fits the
3:2 core at 45%.
