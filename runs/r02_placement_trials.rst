r02: placement trials at 8 lanes
================================

Global placement of the 8-lane netlist, without timing, ended far from the
clock::

    GPL_WNS -33.68623164648633 TNS -27243.67081753162

The worst paths were not logic. The job register fields and the pass
controls fan out to several hundred loads each across the read channel (the
A-line number alone drives 517 pins), and without buffering the placer saw
their full wire load. We buffered high-fanout nets before placement
(``repair_design -pre_placement``), placed with timing, and repaired design
rules after placement::

    GPL_WNS after repair 0.851578387465404 TNS 0.0

The placement stage of the flow has done this since. The trials used the
netlist of commit ec73d5e and were not kept as databases.
