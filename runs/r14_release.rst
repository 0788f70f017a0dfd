r14: release 1.1 of trk
=======================

``make signoff THREADS=8`` from a fresh clone of commit b81e15c with an empty
build folder, then, on its build, ``signoff run signoff/trk.toml --record``
(which writes ``runs/signoff.csv``) and ``signoff run signoff/trk.toml
--release``, side by side, each with its own ``--out``. Between the build and
those two runs only documents and ``signoff/pending`` changed (commit
053045d); neither is an input of the build. The layout is
``runs/r14_final.png``, and the routed clock report per regional gate with
the three clocks' arrivals is ``runs/r14_clock_report.txt``. The flow
reproduced r12's database up to detailed routing (the stage reports of
placement and global route equal r12's but for their times), and its two ECO
rounds equal trial 2 of run r13.

Verdict
-------

``make signoff`` (exit 2, because ``check-clock`` fails on insertion)::

    SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    6 passed, 1 failed          (make check-all: check-clock)

The ``--record`` run (1,737 s) and the ``--release`` run (1,745 s)::

    --record:  SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt,
               levels, faults, record
    --release: SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt,
               levels, faults

The sign-off command signs ``trk`` off. One target of the specification is
still missed and is not among the sign-off checks: the ``pix_clk`` insertion
delay, 4.184 ns at ss against 3.5 ns (``make check-clock``, listed in
``signoff/pending``).

Wall time
---------

=====================  ==========
stage                  time (s)
=====================  ==========
placement              420
tree and shift hold    165
global route           129
detailed route         1,567
first ECO round        1,164
second ECO round       499
final                  45
whole make signoff     6,636
=====================  ==========

Sign-off's DRC took 1,509 s of the sign-off run. ``make signoff`` started at
15:13:49 and ended at 17:04:25 (UTC). Between about 15:15 and 15:30 a
sign-off slew run (4 cores) and two global-route trials (3 threads each) of
run r13 ran beside it.

Results
-------

=========================================  ===========================  ===========================
item                                       r12                          r14
=========================================  ===========================  ===========================
sign-off verdict, release bars             SIGNOFF FAIL (electrical)    SIGNOFF PASS, 30 passed
setup at ss (sign-off)                     +0.773 ns                    +0.694 ns
hold at ff, func / shift (sign-off)        +0.051 / +0.051 ns           +0.048 / +0.047 ns
clock-pin slew at tt (sign-off)            106.8 ps                     105.6 ps, limit 150
port skew (sign-off ``clocks``)            0.107 ns at ss               0.162 ns at ss (pix_clk), limit 0.5
slew at ss (sign-off ``electrical``)       58 pins over, worst 1.091    none over, worst 0.804 ns
DRC, LVS, antennas, routing, placement     pass                         pass
static drop                                0.74%                        0.74% (VGND), limit 3%
power (sign-off)                           135.4 mW                     136.6 mW
pix_clk insertion at ss / ff               4.262 / 1.641 ns             4.184 / 1.617 ns
pix_clk skew at ss / ff                    0.649 / 0.250 ns             0.578 / 0.226 ns
paused power ratio (routed, SPEF)          8.8%                         9.0%
=========================================  ===========================  ===========================

Worst path of each mode (sign-off timing reports)::

    func  setup ss  +0.694  u_loop_filter.loop_q[0]$_DFFE_PN0P_ -> integ_x[6]$_DFFE_PN0P_
    func  hold  ff  +0.048  a_in_i[8] -> u_passthrough.st1[8]$_DFF_PN0_
    shift setup ss  +14.264 servo_ack -> servo_z[0]$_DFFE_PN0P_ (scan_clk)
    shift hold  ff  +0.047  a_in_i[8] -> u_passthrough.st1[8]$_DFF_PN0_ (scan_clk)

Routed clock at ss (``check_clock.tcl`` in ``make handoff``)::

    region        sinks    min_ns    max_ns   skew_ns   setup_ns    hold_ns
    ungated         273     3.932     4.141     0.209          -          -
    u_cg_ingest     119     3.933     4.144     0.211      8.777      2.116
    u_cg_banks      419     3.606     4.095     0.489      6.646      4.441
    u_cg_corr      3296     3.801     4.169     0.368      7.864      3.148
    u_cg_peak       843     3.927     4.184     0.257      7.921      3.143
    all            4950     3.606     4.184     0.578

What changed, and why, is in run r13: ECO sizing and repeaters for nets
routed round a macro (first round: 29 drivers sized, 9 repeaters; second: 5
and 4), pads counted at their routed 0.26 ns, a second balancing round (90
and 56 pads), and clock nets of neighbouring cells kept. The skew meets its
limit by 22 ps only. The insertion delay is limited as run r10 records (four
node levels below the bank and correlator gates) and by the padding up to
the latest sink; part of the node nets still route on met1 and met2 (run
r13).

CI: ``make ci`` on a fresh clone of commit e201699 (the commit of this record,
whose flow and checks are those of b81e15c) passed with 5
passed and 0 failed in 846 s at 8 threads. Sign-off's ``clocks`` check reports its own
``clock_skew_ns`` of 0.550 ns; the 0.578 ns above is ``make check-clock``'s
spread of the late arrivals over all 4,950 sinks, which the specification's
limit is checked against.
