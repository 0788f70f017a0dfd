r19: release 1.3
================

``make signoff THREADS=8`` from a fresh clone of commit 4c593c6 with an empty
build folder, then ``signoff run signoff/trk.toml --record`` (from a checkout
of commit 415d6d5) and ``--release`` (from commit 20619c3, which takes the
recorded figures) on its build, each with its own ``--out``. The release run
ends in SIGNOFF PASS with 30 checks passed, so release 1.3 is signed off and
carries the tag ``v1.3``. The layout is ``runs/r19_final.png``, the routed
clock report per regional gate with the three clocks' arrivals is
``runs/r19_clock_report.txt``, and the worst paths of each mode are
``runs/r19_worst_paths.txt`` (``make worst-paths``).

What changed from r17
---------------------

The ``pix_clk``, ``reg_clk`` and ``servo_clk`` trees, as the clocking section
of the specification plans them and run record r18 tried them: 35 gate cells
in sub-regions in place of 126 at the leaves, leaves and nodes sized to their
loads, and delay-buffer pads in place of clkbuf_16 steps, at the tree stage
and in the ECO rounds. The long-net repair of the ECO rounds now follows the
routed wire through T-junctions and pin shapes (its third round left no net).
Every stage from the tree on gave the same reports as trial r18e, which ran
the same commit from r17's placement; the stages before the tree gave r17's.

Verdict
-------

::

    make signoff (plain run)    SIGNOFF FAIL trk (not signed off): 29 passed; failed: record
                                (cell area and power below their r17 records);
                                7 passed, 0 failed (make check-all)
    --record (commit 415d6d5)   SIGNOFF PASS trk: 29 passed; record writes runs/signoff.csv
    --release (commit 20619c3)  SIGNOFF PASS trk: 30 passed; not applicable: frozen,
                                rebuilt, levels, faults

``make handoff`` in the same run printed 87 PASS lines and no FAIL. The plain
run's ``record`` failed because power (128.71 against 138.54 mW) and cell
area (407,946 against 427,325 um2) fell outside their recorded tolerance,
which the record run then wrote.

Wall time
---------

=====================  ==========
stage                  time (s)
=====================  ==========
placement              449
tree and shift hold    252
global route           209
detailed route         1,552
first ECO round        1,170
second ECO round       731
third ECO round        222
final                  42
whole make signoff     8,432
``--record`` run       about 2,300
``--release`` run      about 1,700
=====================  ==========

Trial r18e's stages and, later, CI (``make ci``, 4 threads) ran beside it.

Results
-------

=========================================  ===========================  ===========================
item                                       r17 (release 1.2)            r19 (release 1.3)
=========================================  ===========================  ===========================
clock power at full load (sign-off)        20.50 mW                     10.70 mW, target 15.0
paused standard-cell power                 6.824 mW (14.9%)             3.557 mW (9.9%), target 4.5
power (sign-off)                           138.5 mW                     128.7 mW
pix_clk insertion at ss / ff               3.204 / 1.291 ns             3.302 / 1.266 ns, limit 3.5
pix_clk skew at ss / ff                    0.249 / 0.151 ns             0.286 / 0.129 ns, limit 0.6
setup at ss, func (sign-off)               +0.534 ns                    +0.696 ns
hold at ff, func / shift (sign-off)        +0.054 / +0.059 ns           +0.063 / +0.063 ns
clock-pin slew at tt (sign-off)            119.2 ps                     137.0 ps, limit 150
port skew (sign-off ``clocks``)            0.132 ns                     0.082 ns, limit 0.5
worst slew at ss (sign-off)                0.814 ns                     0.792 ns (SRAM address)
worst SRAM output load                     13.07 fF                     17.23 fF at tt, limit 27.56
DRC, LVS, antennas, routing, placement     pass                         pass
static drop                                0.75%                        0.72%
cell area (sign-off)                       427,325 um2                  407,946 um2
gated share                                94.5%                        94.5%
=========================================  ===========================  ===========================

The total power fell by 9.83 mW and the clock power by 9.80 mW, so the total
falls by more than the clock saving less 0.5 mW.

Clock power by class at full load and in the paused window
(``make check-power-ratio``, mW; r17 from ``runs/r17_clock_power.txt`` with
the same split):

======  =====================  ===============  ================
class   r19 cells              full load        paused window
======  =====================  ===============  ================
gate    35                     0.293 (0.971)    0.062 (0.225)
pad     458                    1.112 (7.294)    0.093 (0.818)
leaf    386                    6.527 (8.851)    0.501 (0.621)
node    300                    2.765 (3.383)    1.123 (3.383)
all     1,179                  10.697 (20.499)  1.779 (5.047)
======  =====================  ===============  ================

The split with ``make check-power-ratio`` of this run's own build printed the
commit 4c593c6 classes (36 node inverters with antenna diodes counted as
leaves). The table gives trial r18e's split with the fixed classification,
whose build reports equal this run's.

Weaknesses and what was not checked
-----------------------------------

- The insertion delay, 3.302 ns, is over the plan's 3.2 ns budget by 0.10 ns
  (within the 3.5 ns limit). The ECO rounds' pads (110 and 129) raise the
  latest sink from 3.212 to 3.302 ns, since chains are built to nominal
  delays and the routed pads run slower. ``make check-clock`` prints "over
  budget".
- The clock-pin slew at tt is 13 ps inside its limit (review finding CP1).
- The node nets carry 7.25 mm of met1 and met2 after detailed routing and the
  ECO rounds (none at global route).
- Release 1.2 was not rebuilt from ``v1.2`` in this session.
