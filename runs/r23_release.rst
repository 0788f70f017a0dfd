r23: release 1.5, the repaired RTL from a clean build
=====================================================

Release 1.5 is release 1.4.1's function with ``STATUS[10]`` in the RTL and
four RTL repairs (an arm cancelling a pending capture completion, loop
settings taken when an update starts, link resets reaching the ``pix_clk``
side through a synchronizer, data outputs held at a reset's assertion). It is
a new layout, built from RTL by release 1.4's flow with the same floorplan,
pins and spare cells.

How it was run
--------------

The flow ran in a fresh clone with an empty build folder, at 8 threads, as
``make final handoff`` followed by ``make base-digest``. It was started three
times in that build, and each restart ran again only from the stage whose
inputs had changed (the stage stamps hold the inputs' content):

=========  ===========================  ==================================================
commit     stages run                   why it stopped
=========  ===========================  ==================================================
0e2aedd    synthesis to placement       placement's ``check_setup``: 2 unconstrained
                                        endpoints, the D pins of the new reset
                                        synchronizers' first stages
c69e3dd    synthesis to the first ECO   the first ECO round's route stopped on DRT-1231
           round (a fresh clone)        (below)
565baad,   first ECO round              a retry of the route in the same process, first
159842d                                 with an unsubstituted report path, then with
                                        7,208 violations held flat over 64 iterations;
                                        the flow was stopped in the second round
ec490f9    first ECO round to the       ran through; every round needed one retry
                                        (below)
           hand-off
=========  ===========================  ==================================================

Sign-off then ran from a separate clone of the commit named in each row of
the verdicts, pointing at the same build, so that the lock is compared.

Placement's unconstrained endpoints
-----------------------------------

The new synchronizers take ``reg_rst_n`` and ``servo_rst_n`` into a D pin.
The reset ports had a ``set_max_delay`` but no input delay, so OpenSTA timed
the path (slack 11.25 ns) but ``check_setup`` listed both D pins as
unconstrained. ``func.sdc`` now gives the reset ports an input delay of 0
against ``pix_clk``; the bound of 12.207 ns replaces the clock's check. On the
placed database both versions report the same slacks on every reset path,
and ``check_setup`` is clean (only the 104 spare clock pins, which the stage
takes out). The early sign-off on the placed database (``--early``) passed
constrained, exceptions, sdc and placement.

The first ECO round's route
---------------------------

The first ECO round changed 415 cells and removed the wires of 5,902 nets
(the changed cells' nets and their neighbours'). Its detailed route stopped
at 60 to 70% of the first iteration::

    [ERROR DRT-1231] Pin u_correlator.lead\[5\]$_DFFE_PN0P_/RESET_B does not have access point

The flop had not moved and its reset net (``net13598``, 24 pins) had kept its
wires. Pin access gave the pin the same three access points in the routed
database and in the round's database, and the failure repeated exactly from
the saved pre-route database. The same route with ``net13598``'s wires
removed first went past that point and ended with 0 violations. A retry in
the same process did not work: after the stop, the second route held the
7,208 violations at which the first had been cut off. The round now lists
the net of each pin that DRT-1231 names and fails, and make runs the round
again in a new process with the listed nets rerouted whole
(``flow/lib/eco_route.tcl``, ``flow/finish.mk``). In r23 the first round
needed one such retry (``reroute_listed_net net13598``), and then routed to 0
DRC and 0 antenna violations.

The same net, ``net13598``, was listed by all three rounds: each round's
first attempt stopped on the same pin and its second routed to 0 DRC and 0
antenna violations. A stopped attempt costs its round about six minutes. Why
the router loses that pin's access points when the net keeps its wires is
not known; pin access itself gives the pin three points in every database.

=========  ============  ============  ====================  ===============
round      cells edited  nets routed   latency target, pads  second attempt
=========  ============  ============  ====================  ===============
first      415           5,903         3.249 ns, 168         1,143 s
second     153           2,303         3.323 ns, 111         1,061 s
third      9             171           (no pads)             523 s
=========  ============  ============  ====================  ===============

Verdicts
--------

::

    make handoff              87 PASS, 0 FAIL
    make base-digest          535,402 instances (59,095 cells, 588 spares, 426,266
                              fillers, 49,443 taps, 10 macros), 8 threads
    --record (ec490f9)        SIGNOFF PASS trk: 29 passed; not applicable: frozen,
                              rebuilt, levels, faults, record; 18 figures written
                              to runs/signoff.csv (2,303 s)
    make check-all            gating, utilization, clock, clock report, power ratio,
                              four-state, scan, spares, reset skew: 9 passed, 0 failed
    --release (4b03580)       SIGNOFF PASS trk: 30 passed; not applicable: frozen,
                              rebuilt, levels, faults; record 20 of 20 against
                              the committed figures (2,930 s)

The early sign-off on the placed database of c69e3dd passed constrained,
exceptions, sdc and placement, and the function checks of 8aeeb6e (``--only
lock,design,bench,coverage,mutants``) passed before the layout was done.
Sign-off's ``crossings`` check passed with the new synchronizers under the
reset entry.

Figures
-------

=================================  ==============  ==============
figure                             r20 (1.4)       r23 (1.5)
=================================  ==============  ==============
setup at ss                        +0.791 ns       +0.615 ns
hold at ff, func and shift         +0.087, +0.092  +0.066, +0.066
pix_clk insertion at ss, ff        3.304, 1.248    3.346, 1.264
pix_clk skew at ss, ff             0.269, 0.112    0.262, 0.135
clock-pin slew at tt               140.7 ps        144.0 ps
port skew at ss (func)             0.063 ns        0.078 ns
worst slew at ss                   0.789 ns        0.799 ns
clock power, full load             10.668 mW       10.954 mW
paused standard-cell power         3.546 mW (9.9%) 3.546 mW (9.7%)
total power at ss                  128.65 mW       129.39 mW
static drop                        0.72%           0.72%
synthesized cells                  47,140          47,553
cell area (sign-off)               415,461 um2     420,717 um2
DRC, LVS                           clean           clean
=================================  ==============  ==============

The synthesis grew by 413 cells against release 1.4: the 54 flops that hold
the loop filter's settings, four synchronizer flops, the ``limited`` bit and
their logic. The worst setup path is in the
correlator (``u_correlator.acc_first`` to a lane's ``hold_im``), the worst hold
path the ``a_in_flags[3]`` input to ``u_sequencer.axis``. Shift mode now
counts the new synchronizers' first stages among its port registers, since
their D comes from a reset port; the port skew there is 0.102 ns (bar 1.2 ns).

Block power at ss is 9.15 mW below release 1.2's 138.54 mW, against a clock
saving of 9.55 mW, so the target (a fall of at least the saving less 0.5 mW)
holds by 0.11 mW.

Weaknesses and what was not checked
-----------------------------------

- The latest ``pix_clk`` sink is at 3.346 ns at ss, 0.146 ns over the plan's
  3.2 ns budget and 0.154 ns inside the limit. The second ECO round's pads
  balance to the latest sink, which the first round's repairs had moved
  later.
- Clock-pin slew at tt is 144.0 ps, 6 ps inside its limit.
- Hold at ff is +0.066 ns, at an input port (``a_in_flags[3]``).
- The ECO rounds' retry covers DRT-1231 only; the cause inside the router was
  not found. Each round's route log (``reports/*_eco_detailed_route.log``) is
  overwritten by the antenna round's route, so the first route's iterations
  are not kept.
- The flow was not one uninterrupted ``make signoff``: it stopped twice on
  flow faults and once was stopped by hand (above), and the sign-off and
  check-all steps of the recipe were run by hand on its build, the record and
  release runs from a clone that compares the lock.
- The reset repair's metastability is not simulated. ``make
  check-reset-skew`` stands in for unequal clear times by forcing flops, and
  the bench checks the data outputs in a zero-delay simulation.

CI
--

``.ci/run`` in a fresh clone of commit 3cfe6e6 with an empty ``HOME``: 6
passed, 0 failed (function, reset skew, placement, floorplan check and its
failure on a damaged copy, early sign-off). The clone has no lock to compare,
so its function run reports the lock as not applicable.
