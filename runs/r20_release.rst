r20: release 1.4, the base with spare cells
===========================================

``make signoff THREADS=8`` from a fresh clone of commit f5592e5 with an empty
build folder, continued at commit 6253c9d, then ``signoff run
signoff/trk.toml --record`` and ``--release`` on its build, each with its own
``--out``, both from commit 6253c9d. The release run ends in SIGNOFF PASS, so
release 1.4 is signed off and carries the tag ``v1.4``. The layout with the spare groups marked is
``runs/r20_final.png``, and the digest of the base is ``runs/base_digest.txt``.

What changed from r19
---------------------

Only the spare cells: 36 groups of 588 cells, made in the placement stage
after global placement by ``flow/stages/spares.tcl`` (specification, spare
cells). RTL, model, testbench and constraints are release 1.3's.

Two faults of the first runs with spares were found and fixed on the way:

- The tree stage's sink report followed a spare flop's clock pin to its tie
  cell, which has no input, and stopped (``Empty command name``). A first clean
  run was stopped there and restarted from commit f5592e5, which skips spare
  cells in that report.
- The hand-off's SDC check runs ``check_setup`` on each hand-off SDC and
  failed on the 104 spare flop clock pins (``There are 104 unclocked
  register/latch pins``). Commit 6253c9d takes exactly those pins out, as the
  placement stage does. It changes no flow input: the stage stamps of every
  stage from synthesis to the final stage were equal before and after the
  continuation, and ``make final`` ran nothing. The run was continued from the
  hand-off with the rest of the ``make signoff`` recipe (``make final handoff``,
  ``make base-digest``, ``signoff run``, ``make check-all``). So this record is
  not one uninterrupted ``make signoff``. Tag ``v1.4`` is on 6253c9d, from which
  ``make signoff`` runs through.

Verdict
-------

::

    make signoff (plain run)    SIGNOFF PASS trk: 30 passed; not applicable: frozen,
                                rebuilt, levels, faults
    make check-all              gating, utilization, clock, clock report, four-state passed;
                                power ratio failed (979 spare outputs without wires);
                                stopped during the scan check by the end of the shell
    after the check's fix       check-power-ratio, check-scan, check-spares: PASS
    --record                    SIGNOFF PASS trk: 29 passed; record writes runs/signoff.csv
    --release                   SIGNOFF PASS trk: 30 passed; not applicable: frozen,
                                rebuilt, levels, faults

``make handoff`` printed 87 PASS lines and no FAIL. check-power-ratio counted
as unextracted the 979 spare outputs that drive no net, which have no wire to
extract; the check now counts outputs without a load apart and still fails on
any driver with a load and no parasitics.

Spares
------

``make check-spares`` on the routed database (the run's own ``check-all``):

=================  =======  =====  =======  =====
cell               control  lanes  channel  all
=================  =======  =====  =======  =====
``sdfrtp_1``       32       8      12       52
``sdfxtp_1``       16       8      12       36
``sdfstp_1``       16       0      0        16
``inv_2``          32       16     24       72
``nand2_2``        32       16     24       72
``nor2_2``         32       16     24       72
``a21oi_2``        16       8      12       36
``o21ai_2``        16       8      12       36
``mux2_2``         16       8      12       36
``xor2_2``         16       8      12       36
``buf_4``          16       8      12       36
``dlygate4sd3_1``  32       8      12       52
``conb_1``         16       8      12       36
all                288      120    180      588
=================  =======  =====  =======  =====

The check also finds 11 reset flops and 10 delay cells within 50 um of a register file or loop filter
flop that a ``u_cg_peak`` leaf clocks. ``make check-spares-bad`` fails on a
copy with one spare NAND2 removed and one spare flop clocked. The placement
stage reports ``unclocked_spare_flops 104``; the placement grew from 99,505 to
100,093 cells, and utilization from 0.4701 to 0.4711.

Figures
-------

=================================  ==============  ==============
figure                             r19 (1.3)       r20 (1.4)
=================================  ==============  ==============
setup at ss                        +0.696 ns       +0.791 ns
hold at ff, func and shift         +0.063, +0.063  +0.087, +0.092
pix_clk insertion at ss, ff        3.302, 1.266    3.304, 1.248
pix_clk skew at ss, ff             0.286, 0.129    0.269, 0.112
clock-pin slew at tt               137.0 ps        140.7 ps
port skew                          0.082 ns        0.063 ns
worst slew at ss                   0.792 ns        0.789 ns
clock power, full load             10.697 mW       10.668 mW
paused standard-cell power         3.557 mW        3.546 mW (9.9%)
total power at ss                  128.7 mW        128.65 mW
static drop                        0.72%           0.72%
cell area (sign-off)               407,946 um2     415,461 um2
DRC, LVS                           clean           clean
=================================  ==============  ==============

Sign-off's ``equiv`` passed with the 588 spares in the final netlist, and its
``structure`` check passed with no entry for them.

Base digest
-----------

``make base-digest`` in the run wrote the instance list (535,021 instances:
58,036 cells, 588 spares, 426,944 fillers, 49,443 taps, 10 macros), the stage
stamps and the stages' thread count (8). The committed ``runs/base_digest.txt``
was written from the same ``final.odb`` by the digest script of commit
fcb205f, which adds the hashes of the kit files that the flow reads and the
tools' versions; every other line equals the run's own digest.
``make check-base-digest`` passes against it on this build, and
``make check-base-digest-bad`` fails as it should on a copy with one tap moved
by one site.

Wall time
---------

=====================  ==========
stage                  time (s)
=====================  ==========
placement              603
tree and shift hold    269
global route           202
detailed route         1,596
first ECO round        1,442
second ECO round       760
third ECO round        692
final                  48
=====================  ==========

The ECO rounds took longer than in r19 (three antenna rounds in the first,
two in the third), while a trial of the metal-only change and other jobs ran
beside them.
