r22: releases 1.4 and 1.4.1 from one clean run
==============================================

``make signoff THREADS=8`` from a fresh clone of commit cbdec56 with an empty
build folder (started 23:22 UTC). It rebuilt release 1.4, checked its digest,
made the change of release 1.4.1 on it in metal only, signed both off side by
side and ran the project's checks on both builds. The later commits up to the
one that carries this record add reports (``make eco-masks``, ``eco-paths``,
``eco-picture``), documents, the recorded figures and the pending list,
and change no flow input; the reports were
run on this build from those commits. Then ``signoff run --record`` and
``--release`` were run on the same build for each configuration, each with
its own ``--out``, from clones that point at the build. ``trk``'s ran from
commit e9965df. ``trk_eco``'s first ``--record`` ran from commit 0e63bf0 (its
checkout took commit 43b9ac8 during the run, which adds only the
``eco-paths`` target) and failed its record check alone, because the pending
row ``trk_eco:record`` still stood; it wrote the 18 figures. With the figures
committed (484990b) and the pending row of the li1 mask given the project's
own key (a229091), ``trk_eco``'s ``--record`` and ``--release`` ran again side
by side from a229091, which carries the tag ``v1.4.1``.

Verdicts
--------

::

    make signoff, trk        SIGNOFF PASS trk: 30 passed; not applicable: frozen,
                             rebuilt, levels, faults
    make signoff, trk_eco    SIGNOFF OPEN trk_eco: 30 passed; open: record (no row for
                             trk_eco in runs/signoff.csv before its first --record);
                             not applicable: rebuilt, levels, faults
    make check-all           gating, utilization, clock, clock report, power ratio,
                             four-state, scan and spares: PASS
    make eco-check-all       the same eight checks on release 1.4.1: PASS;
                             eco-li1: FAIL (7 li1 slivers, below)
    make signoff             exit 2 at 02:59 UTC, from eco-li1
    trk --record             SIGNOFF PASS trk: 29 passed; runs/signoff.csv unchanged
    trk --release            SIGNOFF PASS trk: 30 passed; not applicable: frozen,
                             rebuilt, levels, faults
    trk_eco --record (first) SIGNOFF FAIL trk_eco: 30 passed; failed: record (the pending
                             row trk_eco:record stood with nothing failing under it);
                             18 figures written
    trk_eco --record         SIGNOFF PASS trk_eco: 30 passed; runs/signoff.csv unchanged
    trk_eco --release        SIGNOFF PASS trk_eco: 31 passed; not applicable: rebuilt,
                             levels, faults

The rebuilt base equals release 1.4: ``check-base-digest`` passed (535,021
instances, 12 stage stamps, 8 threads, the outline) before the change
started, and ``--record`` of ``trk`` left ``runs/signoff.csv`` unchanged,
so every recorded figure of release 1.4 came out again to the digit.

The plan
--------

The patched synthesis (47,166 cells against 47,140) was simulated against the
base's routed netlist on 32,768 random patterns, and seven base nets were
found that already compute parts of the change:

=================  ===================================================  ==========================
net                function                                             taken by
=================  ===================================================  ==========================
``_05826_``        a term of read-data bit 10 (address, ``last_mag``)   ``14_inv_1`` (tap 23.5 um)
``_05705_``        a decode of ``acc_addr`` (the ``STATUS`` address)    ``15_a21oi_0`` (80.1 um)
``net11470``       loop filter state 3 decoded                          ``15_o21ai_0`` (108.7 um)
``_06470_``        loop filter state 4 decoded                          ``15_o21ai_0`` (61.4 um)
``_05128_``        ``acc_wdata[2]`` inverted                            ``11_o21ai_0`` (78.6 um)
``_07452_``        the clamp condition                                  ``16_buf_0`` (68.3 um)
``_16382_``        the ``CMD`` write strobe, inverted                   ``15_buf_0`` (127.9 um)
=================  ===================================================  ==========================

Ten spares of control groups 11, 14, 15 and 16 carry the rest: the reset flop
``spare_control_15_sdfrtp_0`` for ``u_registers.limited`` (clock
``u_cg_peak_tree_50_net``, reset ``net13360``), two ``o21ai_2`` and a
``nand2_2`` for its next state, an ``a21oi_2`` and an ``inv_2`` for the read
data, and four ``buf_4``: two beside the drivers of the clamp condition and
the write strobe, and two on new nets over 150 um. Bit 10 of the read data
enters the base at ``_23968_/B``, which leaves ``_05826_`` for the new net
``eco_limited_acc_rdata_10``. The longest new net is 354.9 um and the longest
tap 127.9 um. Each changed cone was proved equal to the patched synthesis by
a SAT miter (the read data's cone of 40 free variables, the register's of
124, its clear of 1), the pattern check passed 6,670 endpoints with none
differing, and sign-off's ``equiv`` passed on the plan's database before the
route (6 of 6 items).

Cost in spares: 10 of 588, all from the control region (1 of 52 reset flops,
4 of 36 ``buf_4``, 2 of 36 ``o21ai``, 1 each of 36 ``a21oi``, 72 ``nand2`` and
72 ``inv``). Groups 11, 14, 15 and 16 keep 62 unused spares, among them 7
reset flops and all their delay cells.

The change stage
----------------

From ``build/eco/trk/reports/10_eco.txt`` (the stage took 306 s)::

    pruned_net spare_control_11_low: 113 elements, 4 contacts cut, 11 more cut, 0 shortened, 98 kept
    pruned_net spare_control_14_low: 113 elements, 2 contacts cut, 3 more cut, 0 shortened, 108 kept
    pruned_net spare_control_15_low: not cut, routed again: a kept seg on met1 passes
                                     within 400 of the cut contact at 2174650 392870
    pruned_net spare_control_16_low: 122 elements, 1 contacts cut, 3 more cut, 0 shortened, 118 kept
    spares_used 10 changed_nets 23 pruned_nets 3 routed_nets 20 new_nets 10
    scratch_pass 1 violations 1 blocking 1
    scratch_pass 2 violations 0 blocking 0
    released_net _13507_
    drc_violations 0
    antenna_violations 0

``_13507_`` is a held net of the base over a spare pin that the change
takes; the first pass could not route round it, so it was released and routed
again with the change's nets in the second pass.

Routed length per layer of each net that the change routed or kept (um, from
the same report; a pruned tie net's figure is what is left of its wiring):

=============================  ======  ======  ======
net                            met1    met2    met3
=============================  ======  ======  ======
``_05128_``                    148.5   88.1    117.3
``_05705_``                    99.3    70.1
``_05826_``                    9.7     14.3
``_06470_``                    2.2     20.2    47.8
``_07452_``                    35.6    40.1
``_16382_``                    79.0    24.8    53.8
``eco_limited_acc_rdata_10``   83.7    36.7    219.4
``eco_limited_n1``             112.7   45.3    125.1
``eco_limited_n2``             23.3    4.1
``eco_limited_n3``             19.6    28.0    32.2
``eco_limited_n4``             263.0   101.4
``eco_limited_n5``             10.9    37.2    44.2
``eco_limited_n6``             2.8     6.1     14.3
``eco_limited_n7``             47.1    18.4    43.2
``eco_limited_next``           7.8     6.1     25.3
``eco_limited_q``              25.6    31.3    59.1
``net11470``                   55.6    34.7    57.0
``net13360``                   50.8    86.3    7.4
``spare_control_11_low``       55.9    18.4
``spare_control_14_low``       66.5    19.2
``spare_control_15_low``       51.7    24.8
``spare_control_16_low``       61.6    31.7
``u_cg_peak_tree_50_net``      116.4   54.5    29.0
=============================  ======  ======  ======

``make eco-handoff`` then ran the base's final stage (fill cells and metal
fill) and wrote the hand-off views, with every read-back passing.

Frozen against release 1.4
--------------------------

Sign-off's ``[frozen]`` check in the ``trk_eco`` run of ``make signoff``:

::

    PASS  frozen   6 of 6 items passed
          base_layers 0 changes, pins 0, pin_order 0, outline 0, layer/li1 0 changes,
          listed: 0 frozen.except names that match no change
          note: layer/li1: frozen.except allows 18 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
             nets_rerouted 25

A comparison of the two DEF files that the check wrote (routing statements by
net, a script run by hand and not committed) finds 24 nets with changed
wiring: the 23 of the table above and the released ``_13507_``. The check's
own count is 25; the net behind the difference was not found.

Masks
-----

``make eco-li1`` (part of ``make eco-check-all``) failed::

    li1 polygons (merged): base 1831166, changed 1831166
    li1 xor FAIL: 7 polygons differ, 0.0284 um2

``make eco-masks`` compares every GDS layer of the two final layouts. Only
mcon, met1, via, met2, via2 and met3 differ, and li1 in the same 7 slivers;
via3, met4, via4 and met5 (with their fill) and every layer below li1 are
equal, so the final stage laid the metal fill exactly as in the base::

    67/20 li1 differs 7 polygons 0.0284 um2
    67/44 mcon differs 40 polygons 1.1560 um2
    68/20 met1 differs 179 polygons 179.0958 um2
    68/44 via differs 220 polygons 4.9500 um2
    69/20 met2 differs 162 polygons 128.1490 um2
    69/44 via2 differs 79 polygons 3.1600 um2
    70/20 met3 differs 37 polygons 297.5211 um2
    mask xor: 57 layers, 8 differ, 1 of them base layers

Each li1 sliver is 0.17 um tall and 5 to 60 nm wide: a contact's li1 pad
(0.17 um square, the size of the mcon cut) that overhangs its cell pin's li1.
Matched with the contacts of the two DEF files that the ``[frozen]`` check
wrote:

- four new contacts on pins that the change connects (``net11470``,
  ``eco_limited_n1``, ``eco_limited_n5``, ``_07452_``);
- a contact of ``_06470_`` on a base cell's pin, moved by 0.34 um because the
  whole net was routed again when it gained a spare's pin (two slivers);
- a tie contact cut from a spare pin (``spare_control_11_low``), whose pad
  overhung the pin in the base.

Sign-off's ``[frozen]`` li1 item passes because these nets are excepted, but
the li1 mask of release 1.4.1 is not release 1.4's, so the change needs a li1
mask besides mcon and the metal masks. This stays open
(``project:eco-li1`` in ``signoff/pending``). The fix is in the change stage
only: reach a spare's pin at an access point whose pad lies inside the pin's
li1, extend a base net that gains a pin from its existing wiring instead of
routing it again, and keep the li1 pad of a cut tie contact.

Timing on the patched pins
--------------------------

``make eco-paths`` (worst slack at each of the 30 pins that the plan
connects, final database and final-stage parasitics)::

    eco_paths ss_100C_1v60 pins 30 worst_setup 0.972155 worst_hold 1.591545
    eco_paths ff_n40C_1v95 pins 30 worst_setup 8.47905 worst_hold 0.428513

The new register's D pin has +0.429 ns of hold at ff. The block's worst
paths are the base's.

Figures
-------

From the two sign-off runs of ``make signoff`` and the project's checks:

=================================  ==============  ==============
figure                             r22 1.4         r22 1.4.1
=================================  ==============  ==============
setup at ss                        +0.791 ns       +0.791 ns (0.790775)
hold at ff, func                   +0.087 ns       +0.087 ns
hold at ff, shift                  +0.092 ns       +0.092 ns
pix_clk insertion at ss, ff        3.304, 1.248    3.304, 1.248
pix_clk skew at ss, ff             0.269, 0.112    0.269, 0.112
clock-pin slew at tt               140.68 ps       140.68 ps
port skew (pix_clk, ss)            0.063 ns        0.064 ns
worst slew at ss                   0.789 ns        0.789 ns
clock power, full load (sign-off)  10.668 mW       10.672 mW
paused standard-cell power         3.546 mW        3.546 mW
sign-off power at ss               128.654 mW      128.661 mW
static drop (VGND)                 0.72%           0.72%
wire length                        2,750,287 um    2,752,230 um
registers                          5,035           5,036
DRC, LVS                           clean           clean
=================================  ==============  ==============

The r22 release-1.4 figures equal r20's. The latest sink stays 0.104 ns over
the plan's 3.2 ns budget (limit 3.5 ns), as in release 1.4.

Wall time
---------

``make signoff`` began at 23:22 UTC. The base's final database was written
at 00:56 and its hand-off and digest check ended at 01:09. The change took
from 01:09 (patched synthesis and plan) to 01:29 (hand-off), of which the
change stage 306 s. The two sign-off runs took 58 and 60 minutes side by
side, with a ``--record`` run of ``trk`` beside them, and the project's checks
on both builds another 21 minutes.

As a new user
-------------

A fresh clone of commit c79acf6 with an empty build folder and an empty
``HOME``, following the README: ``make help`` listed the targets, ``make
eco-test`` applied the patch and passed the twelve bench runs on the patched
RTL, ``make test`` passed them on release 1.4's RTL, and ``signoff validate
signoff/trk_eco.toml`` read the configuration. The flow itself was not run
again from that clone; run r22 is the clean build.

Trials of the route before this run
-----------------------------------

Trial r21 showed that an incremental route in the stage's own database moves
the contacts of neighbouring nets (li1 changes on ``_13383_`` and
``_13393_``). Four trials (t23 to t26) then routed the change of r21's plan
rules on a copy of r20's database with the base's other nets held, by the
method that the specification's "Metal-only change" section now describes.
Their builds were on a machine that has since been replaced; the figures
below were read from their stage reports and logs at the time, and none of
their files remains.

========  ===============================================  ==============================================
trial     what changed                                     result
========  ===============================================  ==============================================
t23, t24  held scratch route, met1 to met4, no pruning     3 router violations against held tie nets
          (two runs)                                       over the spare pins that the change takes
t25       another plan (other spares)                      8 router violations
t26       tie contacts on left pins cut (pruning), held    pass 1: 1 violation, net ``_13507_`` released;
          nets in a violation released and routed again,   pass 2: 0 violations; 0 DRC, 0 antenna;
          met1 to met3 only; commit 52f6b7b's code         the change stage took about 7 minutes
========  ===============================================  ==============================================

A trial with met4 allowed left one met3 side-area ratio of 529 against 400
that the jumper rounds did not mend; with met1 to met3 only, each new net's
driver is joined to its gates on every layer and its diffusion guards them.
On t26 the li1 contacts changed only on the change's own nets (27 new, 13
removed, read by a comparison of the two DEF files), which are the nets that
``signoff/trk_eco.toml`` excepts. The sign-off of t26 and its li1 mask
comparison were started and did not finish before the machine was replaced.
``eco/flow/li1_xor.py`` failed on trial r21's layout (3 sliver polygons of
0.0106 um2 in all), which is the bad input it has been seen to fail on.

