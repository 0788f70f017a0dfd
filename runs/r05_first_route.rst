r05: clock tree, routing and a first sign-off pass on the layout
================================================================

The r04 database went through the clock tree, global and detailed routing,
fill and a GDS stream (``flow/stages/cts.tcl``, ``route.tcl``,
``final.tcl``). Stage figures from ``build/trk/reports``:

==========================  ==========  ==========  ==========  ==========
stage                       setup ss    setup ff    hold ss     hold ff
==========================  ==========  ==========  ==========  ==========
tree, before repair         +1.274      +3.819      -0.305      -0.177
tree, after repair          +1.258      +3.822      +0.282      +0.046
global route                +0.156      +4.369      +0.178      -0.071
after antenna repair        -0.048      +4.309      +0.188      -0.050
final, one extraction       +3.414      +4.713      -0.667      -0.334
==========================  ==========  ==========  ==========  ==========

Global routing ended with no overflow once met2 was derated by 0.2 and met4
not at all (0.45, 0.35, 0.1, 0.1 left 11 overflows over the pin rows of
banks 5 and 6). Detailed routing converged from 24,247 violations to 0 in
five passes (922 s). Double width and spacing on the trunk overflowed, so the
trunk is on the default rule for now.

The tree misses its budget. The tool's own tree put the root buffer about
800 um north of the south pin, and its latency balancing overshot on the
ingest, peak and ungated branches. The stage trims those delay chains, which
took skew from 1.2 to 0.8 ns on the estimated wiring. The project's
``check-clock`` on the routed database reads::

    ss_100C_1v60 insertion 3.479 ns  skew 1.298 ns   FAIL (limit 0.6)
    ff_n40C_1v95 insertion 1.333 ns  skew 0.523 ns

The banks and correlator sinks arrive at about 2.2 to 2.6 ns, the ungated and
peak sinks at about 3.45 ns. The planned trunk up the central gap has not been
built; it is the fix for both figures.

We then ran ``signoff run --only`` for the layout and timing checks on this
database (``build/signoff/layout1``)::

    PASS placement, macros, grid, routing (0 violations, opens, shorts), corners, parasitics
    setup_slack_ns=0.36086 hold_slack_ns=-2.8067 wire_length_um=2.5451e+06
    fail hold/func/ff_n40C_1v95: -0.008868 ns ... 3 of 10581 endpoints miss
    fail hold/shift/ss_100C_1v60: -2.8067 ns, u_servo_link.ack_level_q to u_servo_link.u_ack_sync.stage1_q
    fail nets: 71 nets break an antenna rule
    fail slew/func/ss_100C_1v60: 2571 pins over; worst ANTENNA_4740/DIODE 2.547 ns

In shift mode ``scan_clk`` drives every clock port, so the crossing paths into
the synchronizers and the port registers are timed as one clock, and their
hold misses show there. They need hold buffering in the shift mode, which the
flow does not repair yet.

Not run on this database: gate-level simulation, equivalence, structure,
crossings, power, static drop with the workload, DRC and LVS of the GDS.

.. image:: r05_final.png

Correction
----------

The ``check-clock`` figures above are wrong. The script called
``extract_parasitics`` and timed at once, but the timer only sees extracted
wires once they are read back as SPEF, so it timed the tree without wire
load. Sign-off's timing of the same database puts the ungated reset
synchronizer's clock pin at 5.07 ns at ss, and the tree stage's own estimate
read 3.8 to 5.1 ns. The script now writes and reads the SPEF (run r06).
