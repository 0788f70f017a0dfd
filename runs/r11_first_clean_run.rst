r11: the first clean make signoff
=================================

``make signoff THREADS=8`` from a fresh clone with an empty build folder
(``/work/release``, build in a cache folder of its own). The run began at
commit 50f4454. Commit 13eece0 changed only ``flow/stages/eco.tcl`` (the
placement estimate under the SPEF stopped ``repair_design`` with EST-0104 in a
trial), and it was pulled into the clone during detailed routing, before the
ECO stage read the script, so every stage ran on the files of 13eece0. The
make target ended with exit 2 because ``check-clock`` fails.

Wall time
---------

=====================  ==========
stage                  time (s)
=====================  ==========
synthesis to scan      58
placement              436
tree and shift hold    171
global route           153
detailed route         1,302
first ECO round        766
second ECO round       414
final and GDS          93
hand-off views         261
sign-off run           1,354
project checks         about 1,000
whole make signoff     5,613
=====================  ==========

Detailed routing, with its three antenna rounds, is the longest stage; the
sign-off run's own time is mostly DRC (1,328 s).

Results
-------

Sign-off ended in SIGNOFF FAIL: 25 checks passed; placement, slack and
clocks failed only because their pending rows no longer had anything under
them; record failed because power (135.44 mW) is not within 2% of the r09
line in ``runs/signoff.csv``; electrical stayed open.

=========================================  ===========================  =========================
item                                       r09                          r11
=========================================  ===========================  =========================
antenna diodes from a tap                  five at 17.02 um             passes (taps FIRM)
clock-pin slew at tt (sign-off ``clocks``) 272.5 ps on 292 pins         passes
shift-mode hold at ff                      -0.014 ns on 4 endpoints     passes
setup at ss / hold at ff                   +0.679 / +0.014 ns           +0.745 / +0.056 ns
slew at ss (sign-off ``electrical``)       46 pins, worst 1.496 ns      15 pins, worst 2.747 ns
capacitance at ss                          none                         2 pins, worst 112.6 fF
pix_clk insertion at ss (check-clock)      6.112 ns                     4.251 ns
pix_clk skew at ss                         0.818 ns                     0.637 ns
pix_clk insertion and skew at ff           2.428 / 0.368 ns             1.636 / 0.245 ns
paused power ratio                         8.6% (synthesized netlist)   8.8% (routed, SPEF)
power (sign-off)                           138.4 mW                     135.4 mW
=========================================  ===========================  =========================

From ``make check-clock`` at ss::

    ungated         273     3.909     4.105     0.196
    u_cg_ingest     119     3.926     4.003     0.077
    u_cg_banks      419     3.614     4.073     0.459
    u_cg_corr      3296     3.737     4.251     0.514
    u_cg_peak       843     3.908     4.170     0.262
    all            4950     3.614     4.251     0.637

The slew misses have one cause. Eleven of the 15 pins sit on nets driven by
``wire*`` and ``load_slew*`` repeaters that the second ECO round inserted as
clkbuf_1. Their nets are new in that round, so they have no extracted wire,
and the repair sized them for the pins alone; ``load_slew14974`` drives 500 um
to bank 3's ``addr0[1]`` (2.747 ns). The ECO stage now keeps clkbuf_1,
clkbuf_2, buf_1 and buf_2 out of its repair (commit ec288a4), and run r12
repeats the clean build with it. The other four are accumulation bank 0's
``addr0`` pins at 1.02 to 1.09 ns, on a buf_4 net that runs round the macro.

The tree came out later than attempt C's trial (4.251 against 4.057 ns), with
the four-pass balance: the latest sink read 4.079 ns extracted after detailed
routing, against 3.797 ns on global-route parasitics.

Not checked in this run: CI (``make ci``) was not run on this commit, since
the machine's cores were taken by this run and the next.
