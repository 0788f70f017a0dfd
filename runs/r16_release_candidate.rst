r16: release 1.2 candidate
==========================

``make signoff THREADS=8`` from a fresh clone of commit 9971749 with an empty
build folder. It ran 7,234 s and ended with exit 2: the sign-off run fails
two checks, and ``make check-all`` passes 7 of 7. The ``--record`` and
``--release`` runs were not made, so release 1.2 is not signed off and no
tag was set. The layout is ``runs/r16_final.png``, and the routed clock
report per regional gate with the three clocks' arrivals is
``runs/r16_clock_report.txt``.

Verdict
-------

::

    SIGNOFF FAIL trk (not signed off): 28 passed; failed: electrical, record;
    not applicable: frozen, rebuilt, levels, faults
    7 passed, 0 failed          (make check-all)

- ``electrical``: 22 pins over the 1.0 ns slew bar at ss in both modes,
  worst ``u_cg_corr.u_cell_44/GATE`` at 1.194 ns. Seventeen lie on one
  enable net of the correlator gate (eight gate cells and nine antenna
  diodes): a buf_6 that global-route repair put
  south of bank 1 drives eight gate cells in the channel over 0.33 pF of
  wire, round the bank. One is the output of a buffer on the same path
  (1.082 ns), and four a test-enable net of two bank gate cells (1.03 ns). One SRAM output, ``dout1[21]`` of accumulation bank
  1, carries 138.7 fF against its 27.56 fF limit at every corner: its load, a
  nand2 20 um away, is reached over 0.136 pF of wire. The ECO rounds' repair did
  not list either; whether the second round's rerouting made them was not
  established.
- ``record``: ``excepted_endpoints`` 216 against the 206 recorded from run
  r14. The endpoints that were added are not identified.

A third ECO round that repairs on extracted wires and pads nothing was
tried on a copy of this build (commit fe73fa9, 557 s). Its repair buffered
the enable net again on its Steiner estimate, and the router took the new
net round the bank as before: the worst slew read 1.171 ns and the SRAM
output 138.7 fF in the flow's own extraction. The round was taken out again
(commit e763ab1).

Wall time
---------

=====================  ==========
stage                  time (s)
=====================  ==========
placement              485
tree and shift hold    211
global route           208
detailed route         1,779
first ECO round        1,091
second ECO round       748
final                  40
whole make signoff     7,234
=====================  ==========

A hand-off trial, CI and the ECO trial above ran beside it at 4 to 8 threads.

Results
-------

=========================================  ===========================  ===========================
item                                       r14                          r16
=========================================  ===========================  ===========================
sign-off verdict                           SIGNOFF PASS, 30 passed      SIGNOFF FAIL (electrical, record)
setup at ss, func (sign-off)               +0.694 ns                    +0.534 ns
hold at ff, func / shift (sign-off)        +0.048 / +0.047 ns           +0.054 / +0.060 ns
clock-pin slew at tt (sign-off)            105.6 ps                     119.2 ps, limit 150
port skew (sign-off ``clocks``)            0.162 ns                     0.133 ns, limit 0.5
sign-off ``clock_skew_ns``                 0.550 ns                     0.236 ns
DRC, LVS, antennas, routing, placement     pass                         pass
static drop                                0.74%                        0.75%
power (sign-off)                           136.6 mW                     138.5 mW (clock 20.5 mW)
pix_clk insertion at ss / ff               4.184 / 1.617 ns             3.205 / 1.291 ns, limit 3.5
pix_clk skew at ss / ff                    0.578 / 0.226 ns             0.248 / 0.151 ns, limit 0.6
paused power ratio (routed, SPEF)          9.0%                         14.9%, limit 18%
equivalence with 126 gate cells            -                            pass
=========================================  ===========================  ===========================

Routed clock at ss (``check_clock.tcl`` in ``make handoff``)::

    region       cells  sinks    min_ns    max_ns   skew_ns   setup_ns    hold_ns
    ungated          -    273     2.961     3.202     0.241          -          -
    u_cg_ingest      4    119     2.964     3.114     0.150      7.222      3.137
    u_cg_banks      46    419     2.960     3.174     0.214      3.718      2.867
    u_cg_corr       60   3296     2.958     3.205     0.248      6.587      2.407
    u_cg_peak       16    843     2.958     3.181     0.223      7.809      2.635
    all              -   4950     2.958     3.205     0.248

The tree stage gave 2.906 to 3.128 ns after balancing, global route (after
its repair) 3.188 ns, and detailed routing 2.732 to 3.121 ns before the ECO
rounds (``check_clock.tcl`` on ``7_route.odb``). The two ECO rounds padded
59 and 49 branches. The worst setup and hold paths of each mode are in the
sign-off timing reports of this build and were not copied here; only their
slacks above were read.

Not run
-------

The ``--record`` and ``--release`` runs.

The hand-off views of the later hand-off commits (shift-mode models, an SDC
for each mode and corner without the sign-off helper, supply pins as
``pg_pin``) were written afterwards by ``make handoff`` at commit 2490c88 on
this build, which rebuilt only the GDS stream and the views. Its read-back
printed 89 PASS lines and no FAIL, among them the shift models at ss and ff
and the hand-off SDC at ss (setup +0.5342 ns, hold +0.0939 ns, equal to the
project SDC's). The shift-model check's failure on a bad input was not
shown again after commit 2490c88 changed it to a range.
