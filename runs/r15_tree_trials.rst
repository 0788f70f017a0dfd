r15: clock tree trials for release 1.2
======================================

The tree of release 1.1 (run r14) missed the 3.5 ns insertion limit at
4.184 ns. Its gates sat high in the tree, each driving about 1.5 ns of
clkinv_16 node levels to its sinks. The trials below move the gates down to
the sinks, one gate cell for each group of leaves, and carry the distance
ahead of them. All trials ran the tree stage alone on one placed database of
this build (commit 058117f's placement), at 8 threads unless noted, and were
read in the stage's own reports on global-route parasitics at ss with the 5%
late derate. The last two rows also went through global route and detailed
route.

Attempts
--------

=======  ===================================================  ==========  ==========  ===============  =====
attempt  change                                               endpoints,  latest      after            pads
                                                              fanout      before      balancing (ns)
                                                              cells       balancing
=======  ===================================================  ==========  ==========  ===============  =====
r14      tree of release 1.1, same placement                  -           3.669       3.321 to 3.764   173
1        gate cell per group of up to 4 leaves (0.08 pF),     143, 160    3.625       3.399 to 3.711   299
         nodes at part centroids, repeaters every 800 um,
         up to 6 parts within 0.4 pF a node
2        up to 8 leaves (0.12 pF), nodes halfway to the       97, 52      3.309       3.131 to 3.384   281
         part's entry point, repeaters every 1,200 um,
         a buffer as last node where polarity needs it
3        up to 6 leaves (0.08 pF), node loads counted at      135, 67     3.100       2.928 to 3.184   237
         the placed node; reg_clk and servo_clk the same
4        nodes four fifths of the way to the entry point,     135, 145    3.074       2.880 to 3.164   278
         up to 12 parts within 0.35 pF, a polarity inverter
         in place of a buffer node
5        4, with a part whose node would sit within 150 um    135, 125    3.518       3.320 to 3.600   411
         of its parent split first
4 + RA   4, with resistance-aware global routes               135, 145    3.069       2.879 to 3.170   294
6        4 + RA, with the pads on gate outputs (4 threads)    135, 145    3.069       2.906 to 3.128   398
=======  ===================================================  ==========  ==========  ===============  =====

Causes read from the paths (``report_checks`` with ``full_clock_expanded``
on the tree-stage database, global-route parasitics):

- Attempt 1 took eight inverters from the pin to a correlator gate cell in
  the channel centre, 1.4 mm away. Nodes at part centroids turned the path
  back on itself (1,660 um, 2,205 um, 1,798 um, 1,633 um along the channel),
  and the 800 um repeater spacing added a stage on the trunk.
- Attempt 2 gave the gate cells 0.1 pF (0.60 to 0.71 ns through the gate),
  and the clkbuf_16 nodes that fixed polarity took up to 0.57 ns at 0.28 pF.
- Attempts 3 and 4 kept the gate cells at 0.03 to 0.06 pF (0.35 to 0.45 ns).
  The latest sink of attempt 4 is a read register at the east end of the
  north row, reached through a root, a trunk repeater and six nodes of 0.09
  to 0.28 pF, then the gate cell and its leaf.
- Attempt 5 made the nodes along the west channel heavier (0.34 pF) without
  taking a stage out, and was dropped.

Attempt 4 went on to global route in the main build, first with the
router's default, then resistance-aware (commit 278ce0e and the commit
after it). After timing repair at global route the latest sink read
3.334 ns with the default and 3.188 ns resistance-aware. Detailed routing
of the resistance-aware build, extracted by ``scripts/check_clock.tcl`` at
ss before any ECO round:

===========  =====  =====  ======  ======  ====
region       cells  sinks  min ns  max ns  skew
===========  =====  =====  ======  ======  ====
ungated      -      273    2.849   3.102   0.253
u_cg_ingest  4      119    2.819   3.013   0.194
u_cg_banks   46     419    2.744   3.100   0.356
u_cg_corr    60     3296   2.812   3.125   0.313
u_cg_peak    16     843    2.830   3.098   0.268
all          -      4950   2.744   3.125   0.381
===========  =====  =====  ======  ======  ====

The routed latest sink (3.125 ns) is within 0.05 ns of the tree stage's
3.170 ns, where r14's routed tree came out 0.3 ns late of its tree stage.

Paused power
------------

The testbench's ``workload`` and ``paused`` runs on the netlist of attempt
4 + RA (global-route parasitics, ``make check-power-ratio`` with its
database and SPEF named) gave a paused standard-cell power of 20.3% of full
load, over the 18% limit. In the paused window the clock took 6.98 mW of
8.76 mW. Split by cell name: 294 balancing pads 3.09 mW, 67 fanout nodes
2.09 mW, 78 repeaters and polarity inverters 0.68 mW, the ungated groups
0.69 mW, flops 1.26 mW. The pads sat above the gates, where the balance put
them as high as their sinks allowed, and kept toggling while paused.

Attempt 6 puts a gate's pads on its output. It takes 398 pads against 294,
and reads 15.5% (6.835 mW paused, 44.047 mW full load), with a smaller
spread after balancing (0.222 ns against 0.291 ns).

Not run
-------

Attempt 6 was not routed on its own; the release run (r16) routes it. The
power figures rest on global-route parasitics, not extraction.
