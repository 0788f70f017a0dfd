r18: clock tree trials for release 1.3
======================================

Release 1.2 (run r17) bought its 3.5 ns insertion bound with clock power.
Every tree cell was a clkbuf_16 or clkinv_16, 506 clkbuf_16 pads balanced the
branches, and the four regional gates were 126 gate cells at the leaves, so
the whole fanout above them ran while tracking was paused. Its clock took
20.5 mW at full load and 5.0 mW in the paused window
(``runs/r17_clock_power.txt``, from ``make check-power-ratio`` on its build).

The trials below change the tree only. Attempts a to d ran the tree stage
alone on run r17's placed database (the RTL and every stage before the tree
are unchanged, and the flow repeats exactly at 8 threads). Figures are read
in the stage's own reports, on global-route parasitics at ss with the 5% late
derate. Attempt e is commit 4c593c6, taken from the same placement through
detailed route, the three ECO rounds and the final stage, and then through
the sign-off checks that need no simulation and ``make check-power-ratio``
and ``make check-clock``.

Attempts
--------

=======  ==================================================  =========  ===============  ====  ===============
attempt  change                                              latest     after            pads  clock power
                                                             before     balancing (ns)         open / shut
                                                             balancing                         (mW, tree)
=======  ==================================================  =========  ===============  ====  ===============
r17      release 1.2 (measured on the routed block)          -          2.955 to 3.204   506   20.50 / 5.05
a        gate cell per sub-region of up to 32 leaves         3.681      5.94 to 7.82     97    11.34 / 1.67
         within 800 um (35 cells), driving its fanout;
         sizing on sta slews after each change
b        a, with one inverter beside each gate cell;         3.319      5.51 to 7.65     83    10.47 / 1.65
         sizing on placement parasitics
c        b, sizing on tables of load against slew, with      3.319      stopped          116   -
         the global route's wire per net
d        c, with the global route estimated again after      3.158      2.970 to 3.329   268   10.98 / 1.86
         sizing; last pass rounds within 0.1 ns
e        d, last pass within 0.05 ns                         3.158      2.936 to 3.267   219   10.88 / 1.85
=======  ==================================================  =========  ===============  ====  ===============

The "latest before balancing" of a to c is the tree before sizing, and d and
e give it after sizing.

Causes
------

- In attempt a, each gate cell drove the first level of its fanout within
  0.15 pF. An sdlclkp_4 there took 1.0 ns and gave 0.89 ns of slew
  (``u_cg_banks.u_cell_17``), so the bank sinks at the east end came last at
  3.681 ns. Attempt b gives each gate cell one inverter beside it, which took
  0.37 ns off the latest sink.
- Sizing by slew in a and b read nets without wire. After ``replace_cell``
  the resized nets lost their global-route parasitics, and placement
  parasitics give the tree's nets none (``report_net`` of
  ``pix_clk_root_1_net`` showed 0.0000 pF of wire for 700 um). So 361 and
  279 nodes became clkinv_2, the root among them, and the balanced tree read
  up to 7.8 ns. Attempt c sizes from the Liberty's load limits and each net's
  wire read once before any change, but the latency target (2.591 ns) was read
  on the same stale parasitics, and the trial was stopped. Attempt d estimates
  the global route again after sizing: the latest sink came to 3.158 ns, below
  the 3.319 ns of the tree before sizing, because the smaller pins lighten
  the trunk.
- In d the third pass added 111 pads and overshot the target by up to
  0.17 ns. A chain is built to nominal delays, and a clkbuf_1 driving 8 fF
  takes 0.27 ns against its nominal 0.22 ns. Attempt e allows 0.05 ns over the
  gap in the last pass, which gave 219 pads and a 0.33 ns spread.

Attempt e, routed
-----------------

=======================================  ========================  ========================
figure                                   r17 (release 1.2)         r18e
=======================================  ========================  ========================
clock power at full load, ss             20.499 mW                 10.697 mW, limit 15.0
paused standard-cell power, ss           6.824 mW (14.9%)          3.557 mW (9.9%), limit 4.5
power (sign-off)                         138.5 mW                  128.7 mW
pix_clk insertion at ss (check-clock)    3.204 ns                  3.302 ns, limit 3.5
pix_clk skew at ss                       0.249 ns                  0.286 ns, limit 0.6
pix_clk at ff                            1.140 to 1.291 ns         1.137 to 1.266 ns
clock-pin slew at tt (sign-off)          119.2 ps                  137.0 ps, limit 150
setup at ss / hold at ff (sign-off)      +0.534 / +0.054 ns        +0.696 / +0.063 ns
port skew (sign-off)                     0.132 ns                  0.082 ns
worst slew at ss (sign-off)              0.814 ns                  0.792 ns
static drop                              0.75%                     0.72%
cell area (sign-off)                     427,325 um2               407,946 um2
=======================================  ========================  ========================

The sign-off checks placement, antenna, grid, macros, parasitics, electrical,
slack, corners, exceptions, constrained, clocks, sdc, routing, power and ir
passed on attempt e (15 passed, ``--only``, so not signed off); DRC, LVS,
equivalence and the simulations were left to the release run.

Clock power by class at full load, on the workload's activity
(``make check-power-ratio`` of commit 4c593c6 with the class fix below):

======  ===========================  =========  =====================================
class   r17 cells                    r17 mW     r18e cells, mW
======  ===========================  =========  =====================================
gate    126 sdlclkp_4                0.971      35 sdlclkp_4, 0.293
pad     506 clkbuf_16                7.294      458 (410 clkbuf_1, 32 delay buffers,
                                                16 clkbuf_2 and clkbuf_4), 1.112
leaf    386 clkbuf_16                8.851      386, mostly clkbuf_8, 6.527
node    161 clkinv_16 and clkbuf_16  3.383      300 inverters of sizes 2 to 16, 2.765
all     1,179                        20.499     1,179, 10.697
======  ===========================  =========  =====================================

In the paused window the clock takes 1.779 mW (r17 5.047 mW): nodes 1.123
(r17 3.383), leaves 0.501 (0.621), pads 0.093 (0.818), gate cells 0.062
(0.225). The split of commit 4c593c6 counted node inverters whose nets carry
antenna diodes as leaves (36 in attempt e, 14 in r17), because it took the
diode pins for sinks. ``clock_cell_class`` now counts only register and SRAM
clock pins, which moves them back to the nodes and changes no total. Both
builds' splits above are from the fixed script.

The two ECO rounds added 110 and 129 pads (each round pads on its own
extracted wires, and the latest sink moved from 3.212 ns at detailed route to
3.274 ns before the second round). The third round sized 10 drivers and added
2 repeaters, and left no net, since the long-net repair now follows the
routed wire through T-junctions and pin shapes.

Clock wires after the final stage (``scripts/clock_layers.tcl``, mm):

=====  =====  =====  =====  =====  =====
class  nets   met1   met2   met3   met4
=====  =====  =====  =====  =====  =====
node   796    2.80   4.45   24.10  16.00
leaf   386    38.24  26.28  1.30   0.16
=====  =====  =====  =====  =====  =====

At global route the node nets had nothing below met3 (26.83 and 19.57 mm on
met3 and met4). After detailed routing and the ECO rounds every node net has
some met1 or met2, 7.25 mm in all, the longest 386 um
(``u_cg_corr_tree_47_net``).

What was not checked on attempt e: DRC, LVS, equivalence and the netlist
simulations (left to the release run, r19). The insertion delay of 3.302 ns is
over the plan's 3.2 ns budget by 0.10 ns, within the 3.5 ns limit. The ECO
pads move the latest sink up by 0.09 ns, since each chain is built to nominal
delays and the routed pads run slower. The clock-pin slew at tt rose from
119.2 to 137.0 ps with the smaller leaves, 13 ps inside its limit.
