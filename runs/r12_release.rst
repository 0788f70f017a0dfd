r12: release 1.0 of trk
=======================

``make signoff THREADS=8`` from a fresh clone of commit ec288a4 with an empty
build folder, then, on its build, ``signoff run signoff/trk.toml --record``
(which writes ``runs/signoff.csv``) and ``signoff run signoff/trk.toml
--release`` in runs of their own. Only ``signoff/pending`` changed between
the build and the last two runs (commit 1c77e04); it is no input of the build.
The layout is ``runs/r12_final.png``, and the routed clock report per regional
gate is ``runs/r12_clock_report.txt``.

Verdict
-------

``make signoff`` (exit 2, because ``check-clock`` fails)::

    SIGNOFF FAIL trk (not signed off): 28 passed; failed: record; open: electrical;
      not applicable: frozen, rebuilt, levels, faults
    6 passed, 1 failed          (make check-all: check-clock)

``record`` failed there only because ``runs/signoff.csv`` still held r09's
power (138.43 mW against 135.43 mW); the ``--record`` run writes r12's line.
The ``--record`` run (1,484 s) and the ``--release`` run (1,470 s), side by
side on the same build::

    --record:  SIGNOFF OPEN trk (not signed off): 28 passed; open: electrical;
               not applicable: frozen, rebuilt, levels, faults, record
    --release: PASS  record       20 of 20 items passed
               FAIL  electrical   17 of 19 items passed
                 fail slew/func/ss_100C_1v60: 58 pins over; worst
                 u_accumulator.g_acc[0].u_acc.u_macro/addr0[6] 1.091 ns (at most 1)
               SIGNOFF FAIL trk (not signed off): 29 passed; failed: electrical;
                 not applicable: frozen, rebuilt, levels, faults

Under the release bars the open slew item fails, so release 1.0 is not
signed off.

Wall time
---------

=====================  ==========
stage                  time (s)
=====================  ==========
synthesis to scan      53
placement              412
tree and shift hold    171
global route           161
detailed route         1,660
first ECO round        875
second ECO round       286
final and GDS          about 100
hand-off views         274
sign-off run           1,382
project checks         about 1,000
whole make signoff     5,942
=====================  ==========

Another run took cores beside this one until 09:40, so detailed routing took
six minutes longer than in r11.

Results
-------

=========================================  ===========================  ===========================
item                                       r11                          r12
=========================================  ===========================  ===========================
setup at ss (sign-off)                     +0.745 ns                    +0.773 ns
hold at ff, both modes (sign-off)          +0.056 ns                    +0.051 ns
clock-pin slew at tt (sign-off)            passes                       106.8 ps, limit 150
port skew (sign-off ``clocks``)            passes                       0.107 ns at ss, limit 0.5
slew at ss (sign-off ``electrical``)       15 pins, worst 2.747 ns      58 pins, worst 1.091 ns
capacitance                                2 pins over                  none
DRC, LVS, antennas, routing, placement     pass                         pass
static drop                                                             0.74% (VGND), limit 3%
power (sign-off)                           135.4 mW                     135.4 mW
pix_clk insertion at ss / ff               4.251 / 1.636 ns             4.262 / 1.641 ns
pix_clk skew at ss / ff                    0.637 / 0.245 ns             0.649 / 0.250 ns
paused power ratio (routed, SPEF)          8.8%                         8.8% (3.782 of 42.743 mW)
=========================================  ===========================  ===========================

Keeping clkbuf_1 and clkbuf_2 out of the ECO repair removed the 2.7 ns
misses. The 58 pins left lie between 1.0 and 1.091 ns at ss only, on nets
whose routes run round a macro (the worst is accumulation bank 0's
``addr0[6]``, driven by a buf_4 from the macro's east side to a pin on its
west edge). Their repair sees a Steiner estimate through the macro until the
first ECO round, and the ECO rounds hold them to 1.0 ns less 20% on extracted
wires but with only the buffers that the repair then inserts. This is open.

The tree is the committed attempt C of run r10. Its latest sink is the
correlator's at 4.262 ns at ss, and the bank tree's earliest sink gives the
skew. Both are open (``signoff/pending``).

Not run: CI on this commit. ``make ci`` passed locally on commit 5f0ea2f, whose
flow and checks are those of ec288a4, with 5 passed and 0 failed in 889 s at
four threads, beside this run.
