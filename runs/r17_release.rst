r17: release 1.2
================

``make signoff THREADS=8`` from a fresh clone of commit 11256b5 with an empty
build folder, then ``signoff run signoff/trk.toml --record`` and
``--release`` on its build, each with its own ``--out``. The release run ends in SIGNOFF PASS with 30
checks passed, so release 1.2 is signed off and carries the tag ``v1.2``. The
layout is ``runs/r17_final.png``, the routed clock report per regional gate
with the three clocks' arrivals is ``runs/r17_clock_report.txt``, and the
worst slack of each mode, corner and check with the worst setup and hold path
of each mode is ``runs/r17_worst_paths.txt`` (``make worst-paths`` on this
run's sign-off reports).

What changed from r16
---------------------

One stage: a third ECO round (``10_eco``, ``flow/stages/eco_wires.tcl``)
after the two rounds of r16. It pads nothing and runs no ``repair_design``;
it edits only nets that break a limit on their own extracted wires. The two
rounds before it buffer on Steiner estimates, so the nets that the second
round made were never checked on a routed wire. In r16 one of them failed
sign-off ``electrical``: a buf_6 repeater that the second round put south of
reference bank 1 drove a correlator gate enable to eight gate cells north of
the bank, over 0.33 pF of wire routed round it (1.194 ns at ss against the
1.0 ns bar). An SRAM output that detailed routing had taken 680 um round a
loop for a 20 um connection carried 139 fF against 27.56 fF; no round's
repair buffers a macro output. Every stage up to ``9_eco`` gave the same
reports as r16 (placement, tree, global and detailed route, both ECO rounds:
the flow is deterministic at a fixed thread count).

The round in this run (``build/trk/reports/10_eco.txt``), equal line for line
to the trial below:

- 11 drivers sized up on their extracted wires (the enable net's buf_6 to a
  buf_12, slew 1.194 to 0.795 ns; the bank test-enable net's buf_6 to a
  buf_12, 1.031 to 0.691 ns), 3 repeaters halfway along a routed wire, and
  one net left (below).
- 1 buffer (buf_4) beside acc bank 1's ``dout1[21]``.
- 15 cells changed, 251 nets rerouted, 0 router violations, 0 antenna
  violations after two antenna rounds; 899 s.

The round was first tried on a copy of r16's ``9_eco`` database: on its
final database, ``signoff run --only electrical,timing,routing,antenna,parasitics``
passed all 10 checks it ran (electrical 19 of 19; worst slew at ss
0.814 ns on an SRAM address pin, worst SRAM output 13.07 fF).

Verdict
-------

::

    make signoff (plain run)   SIGNOFF OPEN trk (not signed off): 29 passed; open: record;
                               not applicable: frozen, rebuilt, levels, faults
                               7 passed, 0 failed (make check-all), exit 0
    --record (commit 26c9a95)  SIGNOFF FAIL trk (not signed off): 29 passed; failed: record
    --release (commit 5641e65) SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt,
                               levels, faults

- The plain run's only open item is ``record``: 216 excepted endpoints
  against the 206 of r14, as ``signoff/pending`` listed it (section below).
- The ``--record`` run wrote r17's 18 figures to ``runs/signoff.csv`` and
  failed only ``record``, on the pending row, which nothing failed under any
  more ("remove the row"). Commit 5641e65 takes the figures and empties
  ``signoff/pending``.
- The ``--release`` run, on the same build from a checkout of commit 5641e65
  (which changes no input of the flow), passes every check with the release
  bars, ``record`` 20 of 20 and ``electrical`` 19 of 19.
- ``make handoff`` in the same run printed 87 PASS lines and no FAIL: the
  functional models at ss, tt and ff, the shift models at ss and ff, the SDC
  of each mode and corner read back with the netlist and SPEF, the netlists
  and the GDS.

The ``--record`` and ``--release`` runs ran from a second checkout whose
``build`` links to this run's build folder, each with its own ``--out``; the
record run ran beside the plain run's sign-off.

Wall time
---------

=====================  ==========
stage                  time (s)
=====================  ==========
placement              550
tree and shift hold    258
global route           253
detailed route         2,056
first ECO round        1,469
second ECO round       1,000
third ECO round        899
final                  48
whole make signoff     11,334
``--record`` run       2,881
``--release`` run      2,071
=====================  ==========

CI (``make ci`` on commit 11256b5 in a clean clone, 4 threads) and the
``--record`` run ran beside it, so the routing stages took longer than in
r16 (detailed route 1,779 s, first ECO round 1,091 s there).

Results
-------

=========================================  ===========================  ===========================
item                                       r16                          r17
=========================================  ===========================  ===========================
sign-off verdict (plain run)               SIGNOFF FAIL (electrical,    SIGNOFF OPEN, 29 passed
                                           record)                      (record open, as pending)
electrical: worst slew at ss               1.194 ns, 22 pins over 1.0   0.814 ns (SRAM address pin)
electrical: worst capacitance ratio        138.7 fF on 27.56 fF         13.07 fF on 27.56 fF
setup at ss, func (sign-off)               +0.534 ns                    +0.534 ns
hold at ff, func / shift (sign-off)        +0.054 / +0.060 ns           +0.054 / +0.059 ns
clock-pin slew at tt (sign-off)            119.2 ps                     119.2 ps, limit 150
port skew (sign-off ``clocks``)            0.133 ns                     0.132 ns, limit 0.5
sign-off ``clock_skew_ns``                 0.236 ns                     0.237 ns
DRC, LVS, antennas, routing, placement     pass                         pass
static drop                                0.75%                        0.75%
power (sign-off)                           138.5 mW (clock 20.5 mW)     138.5 mW (clock 20.5 mW)
cell area (sign-off)                       427,180 um2                  427,325 um2
pix_clk insertion at ss / ff               3.205 / 1.291 ns             3.204 / 1.291 ns, limit 3.5
pix_clk skew at ss / ff                    0.248 / 0.151 ns             0.249 / 0.151 ns, limit 0.6
paused power ratio (routed, SPEF)          14.9%                        14.9%, limit 18%
excepted endpoints                         216                          216 (recorded)
=========================================  ===========================  ===========================

Routed clock at ss (``check_clock.tcl`` in ``make handoff``)::

    region       cells  sinks    min_ns    max_ns   skew_ns   setup_ns    hold_ns
    ungated          -    273     2.961     3.202     0.241          -          -
    u_cg_ingest      4    119     2.964     3.114     0.150      7.222      3.140
    u_cg_banks      46    419     2.960     3.174     0.214      3.821      2.873
    u_cg_corr       60   3296     2.955     3.204     0.249      6.588      2.410
    u_cg_peak       16    843     2.958     3.181     0.223      7.809      2.635
    all              -   4950     2.955     3.204     0.249

Excepted endpoints
------------------

Sign-off counts 216 excepted endpoints, against the 206 recorded from r14.
An OpenSTA session on r16's final database with the functional SDC, listing
the endpoints that each exception reaches, gave 15 for the reset ports, 25,
16 and 48 for the three groups of held registers and 4 for the synchronizers:
108, each under a maximum-delay and a hold exception, 216. Five of the 15
reset endpoints are antenna diodes (``ANTENNA_2723`` to ``ANTENNA_2726`` and
``ANTENNA_5827``) that the routing stages put on reset nets; their pins end
paths. That is the ten. CI's early sign-off on the placed database, before
any diode, counts 206. The figure follows the antenna repair, not the
constraints; this run records 216.

Weaknesses seen and left
------------------------

- The long-net repair leaves net ``_11170_`` (a reference-bank read strobe,
  0.898 ns at ss on the flow's extraction, under the 1.0 ns bar) as "no
  routed wire" although it is routed: the routine that finds the halfway
  point along a routed wire did not reach its loads on this net's wire
  graph. The cause was not established.
- The check in the hand-off stage that the shift model's clock-driver gain
  lies within the functional trees' gains (changed to a range in commit
  2490c88) was seen to fail on a bad input: on a copy of r16's build with the
  functional gains file replaced by 0.5, 0.6 and 0.7 ns, the shift session at
  ss stopped with "111 of these lie outside the 0.5, 0.6, 0.7 ns of the
  clock trees".
