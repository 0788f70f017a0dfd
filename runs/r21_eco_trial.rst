r21: trial of release 1.4.1 on release 1.4's base
=================================================

The change of ``STATUS[10]`` ``limited`` (commit fcb205f with the plan rules
of later commits) was made on a copy of run r20's build folder, not from a
clean checkout, so this is a trial and not release 1.4.1. It ran
``make eco-handoff THREADS=8`` (digest check, patched synthesis, plan, plan
database, equivalence of the plan, the change, the final stage, hand-off
views), then ``signoff run signoff/trk_eco.toml`` and ``make eco-check-all``
beside each other.

Plan
----

The plan searches the base for nets that already compute parts of the
change, by random simulation of the routed netlist against the patched
synthesis, and proves each changed cone with a SAT miter in Yosys. It found
the loop filter's integrate and output states (``net11470``, ``_06470_``),
the clamp condition (``_07452_``), the inverted ``CMD`` write strobe
(``_16382_``), ``acc_wdata[2]`` inverted, the ``STATUS`` address decode, and
a term of the bit-10 read logic. The change takes eight spares of control
groups 11, 14, 15 and 16: the reset flop ``spare_control_15_sdfrtp_0``
(clock ``u_cg_peak_tree_50_net``, the leaf of register file flop
``window_written[5]`` under ``u_cg_peak.u_cell_1``, and that flop's reset),
two ``o21ai``, a ``nand2``, an ``a21oi``, an inverter and two ``buf_4``.
The plan passed 6,670 endpoints on 32,768 patterns, and the three changed
cones were proved equal; the same check failed on a plan with two inputs of
the ``a21oi`` swapped (327 patterns differ, proof fails).

What the first attempt showed
-----------------------------

With taps costed like new wire, the ``o21ai`` took the clamp condition
287 um from its ``nand2_1`` driver. At ss that driver then took 0.99 ns,
and the integrator's own path (``loop_q[0]`` to ``integ_z[0]``) missed setup
by 2 ps in the final stage's report. The plan now costs tap length four
times new wire and takes any tap over 150 um through a spare buffer beside
the base net's driver. The second attempt, recorded below, gave setup
+0.790 ns at ss (base +0.791) and hold +0.087 ns at ff, unchanged from the
base. A ``check_antennas`` miss on ``_16382_`` (met3 side-area ratio 558
against 400 at the ``o21ai`` input) stayed through three jumper rounds in
the first attempt and was gone in the second, whose tap of that net is
buffered.

Change stage
------------

::

    spares_used 8 changed_nets 21 new_nets 8
    drc_violations 0
    antenna_violations 0

The equivalence of the plan's database, before routing, passed
(``signoff run signoff/trk_eco.toml --only equiv -D stage=10_eco_plan``,
6 of 6 items). The routed length per layer of each changed net is in
``build/eco/trk/reports/10_eco.txt``; the longest new nets are
``eco_limited_n4`` (358 um, the buffered clamp condition) and
``eco_limited_acc_rdata_10`` (322 um). The leaf ``u_cg_peak_tree_50_net`` was
routed again (102 um met1, 67 um met2, 33 um met3). ``make eco-handoff``
printed 91 PASS lines and no FAIL.

Sign-off and checks
-------------------

The sign-off run was stopped by the end of the session's shell after 22
checks. It had passed lock, design, size, structure, bench, crossings,
antenna, grid, placement, coverage, parasitics, corners, slack, macros,
exceptions, clocks, constrained, sdc, power and equiv, and failed two:

::

    FAIL  electrical   17 of 19 items passed
          slew/func/ss_100C_1v60: 2 pins over; worst _23968_/B 1.331 ns (at most 1),
          spare_control_15_a21oi_0/Y 1.33 ns (at most 1)
    FAIL  frozen       4 of 5 items passed
          layer/li1: 22 changes: _05705_ (L1M1_PR_MR new at 2171.89 393.21),
          _05826_ (L1M1_PR_MR new at 1964.43 405.79), _06470_ (...), _13383_ (...),
          _13393_ (...) and 17 more

Not run to the end: routing, ir, lvs, drc, gatesim, rtl, mutants, goals and
record. The frozen figures (cells added, removed, moved, resized) were not
written, for the same reason.

- Slew: the ``a21oi_2`` drove 224 um of new read-data net. The plan now takes
  every new net over 150 um through a spare buffer beside its driver (10
  spares in all). A third attempt of the change was stopped with the shell
  before its route ended, so this fix is not yet shown on a routed block.
- ``li1``: every new connection to a cell pin lands on an ``L1M1_PR_MR`` via,
  whose bottom layer is li1, and the router placed them at other access
  points than the tie net's vias on the same pins. It also moved vias of
  neighbouring nets (``_13383_``, ``_13393_``). Holding li1 needs the spare
  pins reached at the vias that the base already has (inputs) or brought up
  to met1 in the base (outputs, which have none), and the other nets held
  while the changed ones route. Neither is done; this stays open.

``make eco-check-all`` on the trial build passed check-gating, check-utilization,
check-clock (insertion 3.304 ns and skew 0.269 ns at ss, as the base),
check-clock-report, check-scan and check-spares (8 spares in use, the other
580 tied and unclocked). check-power-ratio failed because the SPEF has no
wires for 971 spare outputs that drive nothing (fixed in the check since,
which now counts such outputs apart). check-xprop stopped without a verdict:
Icarus cannot parse the patched RTL's concurrent assertion, which is now
left out under Icarus.
