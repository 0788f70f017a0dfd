r06: the pix_clk tree
=====================

The tool's tree of run r05 had three faults, read from its clock paths on
the 5_place database with placement parasitics (``build/cts-dev``):

- The root buffer sat 800 um north of the pin, so the port's own driver
  carried 160 to 190 fF and took 0.53 to 0.67 ns before the first buffer.
- Its latency balancing strung up to 11 clkbuf_16 delay buffers (0.22 ns
  each) on the ungated, ingest and peak branches, and overshot.
- Inside the bank and correlator trees the H-tree tips drove 12 to 21 leaf
  buffers over several hundred um (460 fF, 0.7 ns slew), so sinks under one
  gate spread over 0.55 to 0.7 ns.

Its options did not help: smaller clusters, buffer distances of 100 to
200 um and level balancing all made the tree slower (variants B to G below).

We replaced it with a tree of our own (``flow/lib/clock.tcl``): a trunk of
clkbuf_16 north from the pin, each gate moved to the centroid of its sinks
and fed by its own branch buffer, and below each gate a tree of recursive
bisections of the sinks (method of means and medians). After the trees are
built, every branch is delayed in whole clkbuf_16 steps to the latest sink,
as high in the tree as its sinks allow, following the root construction of
*Construction of Latency-Bounded Clock Trees* (Ewetz, Tan and Koh), section
"Root Construction". The first own trees, with a buffer at every second cut
and repeaters every 400 um, were slower than the tool's (O1, O2, P1, P2).
Every clkbuf_16 stage costs about 0.21 ns at ss before any load, and the
met3 and met4 wire itself adds little (0.157 ohm/um), so fewer and longer
stages won: a buffer every third cut, leaves of up to 48 sinks within
400 um, and repeaters only beyond 2 mm.

Figures are late arrivals at ss with 5% derate over every pix_clk flop and
SRAM clock pin, on placement parasitics, before and after the padding:

=========  ====================================================  ==============  ==============
variant    tree                                                  before (ns)     after (ns)
=========  ====================================================  ==============  ==============
A          tool, clustering on (r05 without the trim)            4.20 - 5.50
B          tool, clusters of 10 within 60 um, balanced levels    4.13 - 5.55
D          tool, clusters of 12, buffers every 200 um            5.20 - 6.67
F          tool, clusters of 30 within 150 um                    4.37 - 5.44
S1         tool, chains cut, pin buffer, padding                 2.59 - 4.76     3.99 - 4.83
P4         own, buffer every 2nd cut, leaves 32, repeaters 700   2.13 - 4.96     4.56 - 5.05
P7         own, every 3rd cut, leaves 32, repeaters 1000         2.04 - 4.61     4.30 - 4.72
P10        own, every 3rd cut, leaves 48, repeaters 2000         2.21 - 4.69     4.55 - 4.81
Q1         P10 with a buffer of its own for each branch          1.72 - 4.61     4.50 - 4.77
Q2         Q1 with a buffer at every cut wider than 800 um       latest 5.22
=========  ====================================================  ==============  ==============

Q1 is the flow's tree (``flow/trk/clock.tcl``). In the flow, which also
moves each gate's enable register beside its gate, the tree stage reads
4.40 to 4.77 ns (skew 0.38 ns, budget 0.4 ns) with 287 padding
buffers. It misses the insertion limit by about 1.3 ns. The latest
sinks are bank read registers at the far corners of the north row: 1.1 ns
of trunk to the bank gate, 0.35 ns through the gate, and 3.5 ns of bank tree
to sinks up to 1.7 mm from the gate. More buffering of the wide upper levels
made it slower (Q2 and its variants at 400 and 1,200 um: 5.41 and 4.72 ns).
The routed figures are in run r07.

The register and scanner trees are padded to the same latency. In shift mode
one clock drives all three trees, and with them balanced the shift-mode hold
misses at the tree stage fell from -2.81 ns (run r05, sign-off) to -0.56 ns,
which the shift-mode hold repair then closed (+0.33 ns at ss, +0.05 ns at ff,
``6_cts_shift.txt``).

Not tried: double-width wires on the upper levels (they overflowed global
routing in run r05), and a split of the bank registers over more than one
gate, which the four-gate structure rules out.
