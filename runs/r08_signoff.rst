r08: two ECO rounds and a whole sign-off with the record
========================================================

The r07 route went through the two-round ECO stage (commit 72bc658 for the
second round, on a first round made before that commit), fill and the GDS
stream. The whole sign-off ran in both modes at the three corners with
``--record`` (``build/signoff/whole3``, rows in ``runs/signoff.csv``)::

    SIGNOFF FAIL trk (not signed off): 22 passed; failed: placement, routing, lvs,
      parasitics; open: slack, clocks, electrical
    figures: setup_slack_ns=0.717 hold_slack_ns=-0.061 port_skew_ns=0.233
      clock_slew_ps=296.7 ir_drop_pct=0.771 power_mw=137.0 drc_violations=0
      router_violations=0 cell_area_um2=422,161 utilisation_pct=47.7

======================  =====================  =====================
figure                  r07 (one ECO round)    r08 (two ECO rounds)
======================  =====================  =====================
setup at ss             +0.661 ns              +0.717 ns
hold at ff              +0.030 ns              -0.061 ns, 4 endpoints
slew misses at ss       85 pins                100 pins
port skew               0.440 ns               0.233 ns
clock-pin slew at tt    309.9 ps, 292 pins     296.7 ps, 292 pins
pix_clk skew at ss      1.423 ns               0.638 ns
pix_clk skew at ff      0.712 ns               0.313 ns
pix_clk insertion, ss   5.618 ns               5.931 ns
open nets               0                      22
DRC, antennas           clean                  clean
======================  =====================  =====================

The clock padding on extracted arrivals more than halved the routed skew.
``check-clock`` on the final database::

    FAIL check-clock: ss_100C_1v60 insertion 5.931 ns, limit 3.5
    FAIL check-clock: ss_100C_1v60 skew 0.638 ns, limit 0.6
    PASS check-clock: ff_n40C_1v95 insertion 2.376 ns
    PASS check-clock: ff_n40C_1v95 skew 0.313 ns

The 22 open nets are pad nets of the first ECO round, made before that round
started its incremental global route. The second round found them without
wires (``unrouted_nets_found 22``) and reconnected one pin of each to the
same net, which the incremental route does not see as a change, so they
stayed open::

    fail opens: 22 opens: clkpad_335_net is in 2 pieces, the smallest with
      u_cg_corr_tree_2/A (1530.88, 986.00) ...

The stage now moves such a net's pins to a new net instead, which this run
did not yet use. The other misses:

- Hold at ff, 4 endpoints, worst -0.061 ns from
  ``u_ref_banks.g_bank[4].bank_wr_n`` to a correlator lane's scan input. The
  launching bank clock arrives at 1.91 ns and the capturing correlator leaf
  at 2.22 ns, a spread that the padding, computed at ss, leaves at ff.
- Taps: five antenna diodes at y = 813.28 um, 17.02 um from a tap (limit
  15 um), in the row just below the south bank row.
- Slew at ss on 100 pins, worst ``place10495/A`` 1.984 ns, and capacitance on
  2, on long nets whose repeaters the repair sized on estimated wires.
- Clock-pin slew at tt on 292 of 5,035 pins, worst 296.7 ps against 150 ps,
  on leaves of the bank and correlator trees with up to 48 sinks over 400 um.

Worst setup path at ss (func), slack +0.717 ns::

    u_loop_filter.loop_q[0] (clock 5.662 ns through u_cg_peak)
      -> 26 stages -> integ_y[6]/D at 16.095 ns

Worst hold path at ff (func), slack -0.061 ns::

    u_ref_banks.g_bank[4].bank_wr_n/CLK 1.911 ns, Q 2.144 ns
      -> u_correlator.g_lane[4].g_lower.u_lane/acc_re[8]/SCD (clock 2.215 ns)

Passed: lock, design, size, structure, equivalence, bench (17 of 17),
coverage (99.8% lines and branches), crossings, gate-level simulation, RTL on
the netlist, power (137.0 mW), static drop (0.77%), grid, macros, antennas,
corners, constraints, exceptions, SDC, mutants, goals and DRC. The project's
checks: gating share 94.5%, utilization 47.0% placed and 1.495 aspect,
enable slack met at all four gates at ss and ff, paused power 8.6% on the
synthesized netlist, four-state simulation and the scan shift through all
eight chains pass; check-clock fails as above.

.. image:: r08_final.png
