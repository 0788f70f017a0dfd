r13: ECO trials on r12's routed database
========================================

The two ECO rounds and the final stage were run again on ``7_route.odb`` of
run r12 (commit ec288a4), with the ECO files of commit b81e15c, at 8
threads. Nothing above the ECO changed, so a clean ``make signoff`` of
b81e15c routes the same database as r12 and repeats these rounds. Each trial
was read with ``scripts/check_clock.tcl`` (extracted wires at ss and ff) and,
for slew, with ``signoff run --only electrical`` on its own ``--out``.

Causes found on r12
-------------------

Slew at ss (sign-off ``electrical``, 58 pins over 1.0 ns in r12) came from
four nets, read on r12's ``final.odb`` with its ss SPEF:

==================================  ============  ===========================================
net, worst pin                      slew at ss    wire
==================================  ============  ===========================================
``net13241``, acc bank 0            1.091 ns      buf_4 east of the bank to its west-edge pin:
``addr0[6]``                                      887 um routed (536 um met1, 344 um met2)
                                                  round the bank's south side, 526 um Steiner
``net12026``, ``place12025/A`` and  1.054 ns      buf_12 south of bank 2 to a buffer north of
54 antenna diodes                                 it: 1,647 um routed through the gap west of
                                                  bank 2, 730 um Steiner
acc bank 0 ``addr0[1]``, ``[4]``    1.013, 1.011  as ``net13241``
==================================  ============  ===========================================

``repair_design`` buffers on a Steiner tree, which runs straight over the
macro, so it saw the miss on the extracted wires and left it in both ECO
rounds. Sizing the drivers on the extracted wires gave: ``net13241`` 1.091
(buf_4), 0.816 (buf_6), 0.690 (buf_8), 0.515 ns (buf_16); ``net12026``
1.054 (buf_12), 1.003 ns (buf_16), so that net needs a repeater. The 54
diodes on ``net12026`` came from the five iterations of the global stage's
antenna repair, each of which added 9 to 11 diodes beside the sink.

The clock skew moved in the first ECO round. On r12's ``7_route.odb`` the
sinks spread from 3.246 to 4.079 ns at ss; after the round, from 3.611 to
4.263 ns. Two causes:

- A pad (clkbuf_16) in front of a tree node added 0.25 to 0.28 ns once
  routed and extracted, against the 0.215 ns step that the ECO counted, so
  a correlator path with three pads ended 0.14 ns late of its aim.
- The global route had put long tree nets on met1 where met3 was full. The
  net from ``u_cg_banks_tree_104`` to ``u_cg_banks_tree_105`` along the north
  edge had 1,035 um of met1 in its global-route guides and 964 um of met1
  when routed (0.655 ns from node to node). The ECO rerouted it, on met3, and
  it took 0.384 ns, so the bank sinks below it arrived 0.3 to 0.4 ns earlier
  than the round had balanced them for. In r12's ``7_global.odb`` the 370
  clock nets that drive other tree cells have 10.1 mm of met1 and 9.1 mm of
  met2 in their guides against 75.4 mm of met3 and met4, although the clock
  layers are set to met3 and met4. The 395 leaf nets have 125.9 mm on met1
  and met2 and 5.4 mm on met3 and met4.

Changes (commit b81e15c)
------------------------

- ``flow/lib/long_nets.tcl``: after ``repair_design`` in each ECO round, the
  driving buffer of each signal net whose worst input slew on the extracted
  wires is over 0.8 ns (the SDC's 1.0 ns less the ECO's 20% margin) climbs
  the buf or inv ladder to buf_16 until the net meets it. Where even buf_16
  misses, or the driver is not a buffer, the driver keeps its cell and a
  buf_12 repeater goes halfway along the routed wire to the farthest load.
- Pads in the ECO count 0.26 ns a step (``eco_pad_step``); the tree stage
  keeps 0.215 ns on global-route wires.
- Both ECO rounds balance the clock on their own extracted wires.
- The nets of cells beside a changed cell lose their wires so that the
  router has room, but clock nets now keep theirs.

Trials
------

=========================================  ===============  ===============  ===============
figure                                     r12              trial 1          trial 2
=========================================  ===============  ===============  ===============
ECO rounds that balance the clock          first            first            both
pads added (first, second round)           67, none         90, none         90, 56
long nets sized, repeaters (first round)   (none)           29, 9            29, 9
long nets sized, repeaters (second round)  (none)           5, 4             5, 4
sign-off ``electrical``, worst slew at ss  58 pins over     passes, 0.797    passes, 0.804
pix_clk sinks at ss (ns)                   3.613 to 4.262   3.475 to 3.945,  3.606 to 4.184
                                                            4.117 at most
pix_clk skew at ss / ff (ns)               0.649 / 0.250    0.643 / 0.245    0.578 / 0.226
pix_clk insertion at ss / ff (ns)          4.262 / 1.641    4.117 / 1.584    4.184 / 1.617
setup at ss, final stage (ns)              +0.773           +0.743           +0.694
hold at ff, final stage (ns)               +0.051           +0.052           +0.032
=========================================  ===============  ===============  ===============

Trial 1 is the changes without the second balancing round; its earliest
sinks were the bank 4 read registers below the rerouted north-edge net
(3.475 ns). Trial 2 adds the second round, which padded them and the
ungated and peak branches on the first round's extracted wires. The
regional table of trial 2 at ss (``check_clock.tcl``)::

    region        sinks    min_ns    max_ns   skew_ns   setup_ns    hold_ns
    ungated         273     3.932     4.141     0.209          -          -
    u_cg_ingest     119     3.933     4.144     0.211      8.777      2.116
    u_cg_banks      419     3.606     4.095     0.489      6.646      4.441
    u_cg_corr      3296     3.801     4.169     0.368      7.864      3.148
    u_cg_peak       843     3.927     4.184     0.257      7.921      3.143
    all            4950     3.606     4.184     0.578

The bank region still spans 0.489 ns: its earliest sinks sit under nodes
that also drive late ones, which a pad cannot separate. The skew of trial 2
clears the 0.6 ns limit by 22 ps only. Insertion stays over its 3.5 ns limit
in all three. The slew and clock figures of both trials are from these runs on
r12's database (``electrical`` was run with ``signoff/pending`` still
holding r12's slew row, which it then reported as matching nothing); the
release run of b81e15c is recorded separately.

Not done: the global route still puts part of the node nets on met1 and
met2. No command was found that holds a node net to met3 and met4. One
global-route trial on r12's ``6_cts.odb`` (the global stage's set-up, 3
threads) compared the router with and without ``-resistance_aware``:

===============================================  ==========  ===================
figure                                           as built    -resistance_aware
===============================================  ==========  ===================
node nets, met1 and met2 guides (mm)             19.5        15.6
node nets, met3 and met4 guides (mm)             78.8        79.0
leaf nets, met1 and met2 guides (mm)             125.2       125.0
``u_cg_banks_tree_104`` net, met1 guides (um)    1,035       21
setup WNS at ss on global-route parasitics (ns)  +0.218      +0.264
===============================================  ==========  ===================

It was not taken into the flow in this session: it changes the routed
database from the global stage on, and a whole run to judge it in detail did
not fit beside the release run.
