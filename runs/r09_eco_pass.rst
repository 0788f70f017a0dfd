r09: a third ECO pass that routes the open nets
===============================================

The stage's fix for the 22 open nets of run r08 (a net left without wires
moves to a new net after the incremental route starts) ran as one more pass
of ``flow/stages/eco.tcl`` on r08's second-round database
(``ECO_FROM=9_eco ECO_TO=9_eco``, commit 0918f7d), then fill and the GDS. It
found the 22 nets, routed them with 103 more clock pads and 1,875 rerouted
nets, and ended with 0 router and 0 antenna violations. A clean build runs
only the two rounds, both with the fix, so its database will differ.

The whole sign-off ran again in both modes at the three corners with
``--record`` (``build/signoff/whole4``)::

    SIGNOFF FAIL trk (not signed off): 22 passed; failed: routing, lvs, parasitics;
      open: placement, slack, clocks, electrical
    (routing, lvs and parasitics failed only on the r08 pending rows, under
     which nothing failed any more)
    figures: setup_slack_ns=0.679 hold_slack_ns=-0.014 port_skew_ns=0.156
      clock_slew_ps=272.5 ir_drop_pct=0.779 power_mw=138.4 drc_violations=0

======================  =====================  =====================
figure                  r08                    r09
======================  =====================  =====================
open nets, LVS          22, fails              0, clean
setup at ss             +0.717 ns              +0.679 ns
hold at ff, func        -0.061 ns              +0.014 ns
hold at ff, shift       -0.061 ns              -0.014 ns, 4 endpoints
slew misses             100 at ss, 2 at tt     46 at ss
capacitance misses      2                      0
clock-pin slew at tt    296.7 ps               272.5 ps, 292 pins
pix_clk skew, ss / ff   0.638 / 0.313 ns       0.818 / 0.368 ns
pix_clk insertion, ss   5.931 ns               6.112 ns
======================  =====================  =====================

The third round of padding made the skew worse at ss: the ungated branch now
spreads from 5.293 to 5.974 ns, while the gated regions sit within 0.42 ns of
each other (``check-clock-report``)::

    region        sinks    min_ns    max_ns   skew_ns
    ungated         273     5.293     5.974     0.681
    u_cg_ingest     119     5.771     5.989     0.218
    u_cg_banks      419     5.689     6.112     0.423
    u_cg_corr      3296     5.708     6.063     0.354
    u_cg_peak       843     5.800     6.004     0.204

The shift-mode hold miss is the scanner link's request level into its
synchronizer, ``u_servo_link.req_level_q`` to ``u_req_sync.stage1_q``,
-0.014 ns at ff. The taps miss of r08 (five diodes 17.02 um from a tap)
stands.

DRC passes. The pending rows now list only what this run misses.

.. image:: r09_final.png
