r07: route, ECO rounds and the first whole sign-off
===================================================

The r06 tree went through global routing, detailed routing, the ECO stage,
fill and the GDS stream, all from ``make final``. The figures below are from
``build/trk/reports``, with slack at ss and ff on the flow's own estimates
and extraction.

==========================  ==========  ==========  ==========  ==========
stage                       setup ss    setup ff    hold ss     hold ff
==========================  ==========  ==========  ==========  ==========
tree, after repair          +1.201      +4.604      +0.301      +0.048
tree, shift mode            +14.083     +17.084     +0.329      +0.052
global route, repaired      +0.199      +4.418      +0.062      -0.033
after antenna diodes        +0.199      +3.932      +0.209      -0.109
ECO, extracted, before      +0.771      +3.875      -0.023      -0.254
final, extracted (1 round)  +0.757      +4.156      +0.253      +0.052
==========================  ==========  ==========  ==========  ==========

Global routing has no overflow. Detailed routing ends with 0 violations and
0 antenna violations after three rounds of diode repair (1,428 s).

Three tool problems were met on the way, each now handled in the flow:

- ``repair_design`` inside an incremental global route, or after
  ``repair_antennas``, stopped with ``[ERROR EST-0104] inconsistent parasitics
  state``. The repair now runs on global-route parasitics before the diodes,
  and only legalization runs inside the incremental route.
- ``extract_parasitics`` patches the wires in memory, and the ECO's router
  then stopped with ``[ERROR DRT-1010] Unsupported non-orthogonal wire``. The
  ECO now reads a SPEF written in a session of its own.
- The ECO's router stuck at 14 to 21 violations (li1 shorts, mcon and met1
  spacing) for 30 iterations. Cells resized by the repair had been locked in
  place and overlapped their neighbours. Locking only unchanged cells, and
  rerouting the nets of the cells beside every changed one, took it to 0.

First whole sign-off
--------------------

``signoff run signoff/trk.toml`` ran in both modes at the three corners on the
database with one ECO round (``build/signoff/whole1``). Every check passed
except these::

    OPEN  electrical   slew/func/ss_100C_1v60: 85 pins over; worst
                       u_accumulator.g_acc[0].u_acc.u_macro/addr0[2] 3.697 ns (at most 1),
                       wire14922/X 2.765 ns
    OPEN  clocks       slew/func/tt_025C_1v80: 309.9 ps (at most 150),
                       u_ref_banks.g_bank[4].bank_rd_addr[0]$_DFFE_PP_/CLK; 292 of 5035 pins over
    FAIL  slack, drc, lvs   only the pending rows, under which nothing failed
    FAIL  record       runs/signoff.csv had no row yet
    figures: setup_slack_ns=0.661 hold_slack_ns=0.030 power_mw=133.04 ir_drop_pct=0.749
             port_skew_ns=0.440 clock_slew_ps=309.9 drc_violations=0

DRC and LVS of the GDS pass, now that the fill layers are mapped to datatype
28 in the stream. Hold and removal are met in both modes (worst +0.030 ns at
ff), and port registers sit within 0.44 ns of the mean arrival.

The slew misses are mostly repeaters that the ECO's repair inserted with
placement-estimated wires, which the router then made longer. The clock-pin
slew misses sit on leaves of the bank and correlator trees.

The project's ``check-clock`` on the same database::

    FAIL check-clock: ss_100C_1v60 insertion 5.618 ns, limit 3.5
    FAIL check-clock: ss_100C_1v60 skew 1.423 ns, limit 0.6
    PASS check-clock: ff_n40C_1v95 insertion 2.352 ns
    FAIL check-clock: ff_n40C_1v95 skew 0.712 ns

======================  =========  =========  ========
region (ss)             min (ns)   max (ns)   skew
======================  =========  =========  ========
ungated                 4.195      4.568      0.372
u_cg_ingest             4.403      4.469      0.067
u_cg_banks              4.291      4.878      0.587
u_cg_corr               4.538      5.618      1.080
u_cg_peak               4.459      4.604      0.145
======================  =========  =========  ========

Routed, the tree is 0.8 ns slower and four times as skewed as the tree
stage's placement estimate said (4.40 to 4.77 ns). The latest correlator path
runs through three fanout-8 nodes whose nets read 0.6 to 1.2 ns each once
extracted. The padding was computed on the estimate, so the routed skew
stands uncorrected. The ECO stage therefore became two rounds, each of which
pads the clock branches again on extracted arrivals before it repairs slew,
capacitance and hold. Its results follow.

Two ECO rounds
--------------

The first run of the two-round stage took the routed skew at ss from
1.423 ns to 0.615 ns (``check-clock``, ff 0.285 ns), with 196 and 102 pads.
Its sign-off (``build/signoff/whole2``) then found 36 open nets::

    FAIL  routing   opens: 36 of 51850 signal nets open: clkpad_335_net (clkpad_335/X
                    on li1 at 1539.320 987.990 um does not reach u_cg_corr_tree_2/A) ...
    FAIL  parasitics  36 of 51849 loaded nets have no or partial parasitics

The pads were inserted before ``global_route -start_incremental``, and the
incremental global route takes only nets that change after it starts, so the
new pad nets got no guides and the detailed router left them open. The
stage now starts the incremental route before its first edit, and
reconnects any net that an earlier round left without wires. Run r08 is the
second round rerun that way on the first round's database.

.. image:: r07_final.png
