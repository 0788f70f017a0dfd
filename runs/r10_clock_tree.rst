r10: the pix_clk tree rebuilt to its latency bound
==================================================

The r09 tree missed the insertion limit by 2.6 ns. Its structure was the
cause, not its settings: fanout-8 nodes spread over hundreds of um (0.6 to
1.2 ns each once extracted), leaves of up to 48 sinks within 400 um whose
wires ran on met1 and met2, and padding repeated in every ECO round. We
replaced the structure and kept the floorplan, the gates and their enables
(design review CT1 to CT9). Every attempt starts from the same placed
database of the committed flow and is judged first at the tree stage, then
after a global route, and the routed ones after extraction.

Figures are late arrivals at ss_100C_1v60 with the 5% late derate over the
4,950 ``pix_clk`` flop and SRAM clock pins, the port's driving cell included.
"Tree" is before any padding, "balanced" after it.

Attempts
--------

- **A, inverter tree.** Sinks bisected into leaves (20 sinks, 150 um, 0.1 pF)
  and groups (6 leaves, 0.2 pF), the groups joined by a binary tree of
  clkinv_16, each leaf a clkinv_16 or a clkbuf_16 as the polarity requires.
  A trunk of two clkinv_16 to the bank gate; every other gate on a branch
  buffer at the pin. The first build clocked 4,460 sinks on the falling edge,
  because a swapped master kept its old pin names; the polarity check caught
  it, and node types are now chosen before the cell is made.
- **B, band-pure parts and a shared trunk.** No leaf or group crosses a bank
  row, a part that spans rows is split at the row first, the correlator gate
  takes the trunk's first inverter, and a node drives up to six parts within
  0.4 pF. Balanced once on global-route parasitics, then routed in detail
  (``build/exp-r1``).
- **C, two inverters at each gate.** The gate drives two clkinv_16 beside
  it. One takes the part nearest the gate and splits it at once, so the bank
  channel no longer pays a node 80 um from the gate (0.46 ns). Balanced in
  four passes (``build/exp-B4``), which is the committed tree.

=========  =============================  ===================  =====================  ==========================
attempt    tree (ns)                      global route (ns)    balanced (ns)          extracted after routing
=========  =============================  ===================  =====================  ==========================
r09        4.6 on placement estimates                          4.40 to 4.77           5.293 to 6.112, skew 0.818
A          3.945 on placement estimates
B          3.722 on placement estimates   3.885                one pass: 3.25 to      3.251 to 4.153, skew 0.902
                                                               3.94 on placement      (ff 1.367 to 1.732)
C          3.716                          3.716                two passes: 3.315 to   3.098 to 3.905, skew 0.806;
                                                               3.860                  after the first ECO round
                                                                                      3.393 to 4.057, skew 0.664
                                                                                      (ff 1.314 to 1.562)
C, flow    3.716                          3.716                four passes: 3.354     release record
                                                               to 3.797
=========  =============================  ===================  =====================  ==========================

Variants that did not help, at the tree stage on global-route parasitics
unless noted: larger groups and leaves (3.758 and 3.780 ns against 3.722 on
placement estimates), repeaters every 1,100 um (3.758), a top split by
geometry instead of by bank row (banks 3.870 ns, correlator 3.596 against
3.885 and 3.438), and a balance that chases the latest sink after each pass
(3.375 to 3.861).

What limits it
--------------

The bank gate's sinks lie in three bands across the whole die, 419 sinks in
77 band-pure leaves, and the correlator's 3,296 sinks need 206 leaves. With
each clkinv_16 driving 0.3 to 0.4 pF, four node levels below the gate are
the fewest that reach them, at 0.3 to 0.35 ns each at ss. Ahead of the gate
the pin, the trunk and the gate itself take 1.5 ns. The latest sinks then
arrive at about 3.7 ns before padding, over the 3.5 ns limit by about
0.2 ns on global-route parasitics.

Balancing is the other half. A clkbuf_16 pad costs 0.215 ns in a chain but
up to 0.45 ns in front of a node at the end of a long edge, where it takes the
edge's slow slew, and it lightens the parent's load, so the node's siblings
arrive earlier. One pass at 0.215 ns (attempt B) overshot by 0.27 ns and left
leaves 0.6 ns early. The four passes bring the spread to 0.44 ns on
global-route parasitics.

Global route against extraction
-------------------------------

In attempt B the latest sink read 3.885 ns on global-route parasitics before
padding, and the routed, extracted tree 4.153 ns after it. From attempt C on,
the flow extracts each corner with the kit's rules for its RC corner, as
sign-off does. The latest sink then read 3.860 ns on global-route parasitics
and 3.905 ns extracted after detailed routing (``build/exp-r2``), within the
0.1 ns that the review asked for. The earliest sinks moved more, 3.315 to
3.098 ns, in the bank tree, whose band nodes end long edges.

The first ECO round pads the early branches once on the extracted wires. In
attempt C it took the skew from 0.806 to 0.664 ns and, with the same slow-slew
pads, the latest sink from 3.905 to 4.057 ns.
