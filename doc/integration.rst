Colborne-TRK integration
========================

``trk`` is placed in the chip as one flat hard block in sky130hd. It contains
ten SRAM macros and a single supply, and it takes its signals on met2 and met3
pins at three edges and its supply on met5 at the west and east edges.
Figures marked r09 come from an earlier routed run. Release 1.3 is run r19
(commit 4c593c6), which the sign-off command signs off with the release bars;
releases 1.4, 1.4.1 and 1.5 are described at the end.
Its routed clock report is ``runs/r19_clock_report.txt``: ``pix_clk`` arrives
at its sinks from 3.016 to 3.302 ns at ss and from 1.137 to 1.266 ns at ff,
its port registers' mean at ss is 3.014 ns, the static drop is 0.72%, and
sign-off power 128.7 mW, of which the clock takes 10.7 mW. Release 1.2 (run
r17, commit 11256b5) presented 3.204 ns at ss and took 138.5 mW.

Outline and pins
----------------

The die is 3,162.96 x 2,116.16 um (6.693 mm2) and the core 3,142.72 x
2,094.40 um, from (10.12, 10.88) to (3,152.84, 2,105.28). The outline was
frozen with the RTL, so it does not change between runs.

========  ======  =====  ===========  ===============================
edge      layer   pins   pitch (um)   span of pin centres (um)
========  ======  =====  ===========  ===============================
south     met2    74     6.9          x from 1,329.63 to 1,833.33
east      met3    97     6.8          y from 87.38 to 740.18
west      met3    17     6.8          y from 359.38 to 468.18
north     none
========  ======  =====  ===========  ===============================

South pins are 0.14 x 1.0 um and east and west pins 1.0 x 0.3 um, each 1 um
deep from the die edge. The south pitch is 15 met2 tracks and the other edges
10 met3 tracks.

South edge
~~~~~~~~~~

The south row is centred on the core (x = 1,581.48 um), where the A-line
streams meet their neighbours. From the west it carries:

- ``a_in_i[0]`` to ``a_in_i[15]``, ``a_in_q[0]`` to ``a_in_q[15]`` and
  ``a_in_flags[0]`` to ``a_in_flags[3]``,
- ``pix_rst_n`` (x = 1,578.03 um) and ``pix_clk`` (x = 1,584.93 um),
- ``a_out_flags[0]`` to ``a_out_flags[3]``, ``a_out_q[0]`` to ``a_out_q[15]``
  and ``a_out_i[0]`` to ``a_out_i[15]``.

This is the neighbours' hardened order, with bit 0 first in each bus. It must
be checked against their pin files before the block is placed. The hand-off
pin file ``trk_pins.txt`` has a line for each pin shape with its use,
direction, edge, order along the edge (from the west on the south edge),
layer and box in block coordinates. This lists the south pins in order::

    awk '$4 == "south" {print $5, $1, $7}' trk_pins.txt | sort -n

The names must come out in the neighbours' order, and each x, offset by the
block's placement in the chip, must line up with the neighbour's pin of the
same signal. ``make handoff`` checks the south order against the flow's own
list and fails on a difference.

East and west edges
~~~~~~~~~~~~~~~~~~~

The east and west pins face the southern band of the core, where their logic
sits. From the south, the east edge carries ``reg_req``, ``reg_we``,
``reg_addr[0:7]``, ``reg_wdata[0:15]``, ``reg_ack``, ``reg_rdata[0:15]``,
``reg_clk``, ``reg_rst_n``, ``servo_req``, ``servo_ack``, ``servo_x[0:15]``,
``servo_y[0:15]``, ``servo_z[0:15]``, ``servo_clk`` and ``servo_rst_n``. The
west edge carries ``scan_en``, ``scan_in[0:7]`` and ``scan_out[0:7]``.

The abstract LEF obstructs every layer from li1 to met5 over the block, so
nothing of the chip is routed across it.

Clocks
------

Each clock has its own tree inside the block. ``pix_clk`` enters at the south
centre, where an inverter drives a tree of clkinv_16 nodes to the clock-gate
cells of the four regional gates and the ungated group buffers, 4,930 flops
and the 20 SRAM clock pins in all. ``reg_clk``
(47 flops) and ``servo_clk`` (58 flops) have small trees at the east edge,
delayed to about the latency of ``pix_clk``.

=============  ==========  ====================================  ==================  ==================
clock          period      source                                r19 at ss (ns)      r19 at ff (ns)
=============  ==========  ====================================  ==================  ==================
``pix_clk``    12.207 ns   SoC divider, synchronous with both    3.016 to 3.302,     1.137 to 1.266,
                           stream neighbours                     mean 3.014          mean 1.132
``reg_clk``    50 ns       host bridge, asynchronous             3.138 to 3.152,     1.168 to 1.174,
                                                                 mean 2.997          mean 1.116
``servo_clk``  20 ns       scanner controller, asynchronous      3.130 to 3.149,     1.170 to 1.180,
                                                                 mean 2.988          mean 1.119
``scan_clk``   40 ns       tester, on all three clock ports in   the three trees     the three trees
                           shift mode only
=============  ==========  ====================================  ==================  ==================

The ranges are the insertion delay from the clock pin, as the latest rising
arrival at each register and SRAM clock pin with the 5% late derate, on the
routed wires of run r19. ``make handoff`` writes them to
``trk_clock_arrivals.txt`` (``scripts/clock_table.tcl``), one table a
corner, from the SPEF that the clock check extracts. The mean is the arrival
that the port budgets count from (the SDC helper's ``mean_clock_arrival``).
It leaves out the SRAMs and the clock gates and takes each register midway
between its early and late arrival, so it can lie below the range.

The ``pix_clk`` insertion delay is 3.302 ns at ss against its 3.5 ns limit,
and its skew 0.286 ns at ss (0.129 ns at ff) against 0.6 ns. The block
therefore presents 3.302 ns at ss and 1.266 ns at ff as its latest
``pix_clk`` arrival. Each regional gate is realized as one clock-gate cell for
each group of leaves (``u_cg_corr.u_cell``, ``u_cg_corr.u_cell_1`` and so
on, 35 cells for the four gates), and the routed clock report
``trk_clock.txt`` counts each region over all its cells.

Port budgets
------------

The port delays in both SDC files are set through ``at_mean_arrival``. Before
the tree is built this gives the bare clock. Once the tree is built it adds a
reference pin, the clock pin of the register whose arrival stays nearest that
clock's mean over the corners of the session (sign-off times one corner a
session). A budget therefore counts from the edge as the block's registers see
it, not from the clock pin. For the budgets to hold,
the chip's tree must balance the neighbours' registers with that mean, so the
clock must reach the ``trk`` pin earlier than the neighbours' registers by the
block's mean insertion delay (for ``pix_clk`` 3.014 ns at ss and 1.132 ns at
ff in r19). The same holds for the host bridge on ``reg_clk`` and the scanner
controller on ``servo_clk``. In r19 the registers on port paths sit within
0.082 ns of their clock's mean at ss (sign-off ``clocks``).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay (ns)
     - outside
     - note
   * - ``a_in_i``, ``a_in_q``, ``a_in_flags``
     - pix_clk
     - input 5.5
     - buf_2 drives
     -
   * - ``a_out_i``, ``a_out_q``, ``a_out_flags``
     - pix_clk
     - output 5.5
     - 10 fF load
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - input 20.0
     - buf_2 drives
     -
   * - ``reg_ack``, ``reg_rdata``
     - reg_clk
     - output 20.0
     - 10 fF load
     -
   * - ``servo_ack``
     - servo_clk
     - input 11.0
     - buf_2 drives
     - scanner across the die
   * - ``servo_req``, ``servo_x``, ``servo_y``, ``servo_z``
     - servo_clk
     - output 11.0
     - 20 fF load
     - scanner across the die
   * - ``pix_clk``, ``reg_clk``, ``servo_clk``
     -
     -
     - clkbuf_4 drives
     -
   * - ``pix_rst_n``, ``reg_rst_n``, ``servo_rst_n``
     -
     - max 12.207
     - buf_2 drives
     - asynchronous
   * - ``scan_en``, ``scan_in``
     -
     -
     - buf_2 drives
     - 0 in functional mode
   * - ``scan_out``
     - its chain's clock
     - output 1.0
     - 10 fF load
     - no functional use

The input and output figures are maximum delays. The minimum delays are 0 ns,
so data from outside must not change before the mean edge, and the outside
must need no hold time after it. The uncertainty is 3% of the period for
setup (0.366, 1.5 and 0.6 ns for ``pix_clk``, ``reg_clk`` and ``servo_clk``)
and 50 ps for hold, with 5% early and late
derates on cells and nets.

The resets carry a 12.207 ns bound from the pin to their synchronizers,
independent of the clock, and no hold or removal check, since their release is
synchronized inside. The functional SDC holds ``scan_en`` and every
``scan_in`` bit at 0, and the chip must tie or drive them so. In shift mode
every port is given 20 ns in and out against ``scan_clk``.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer of its own clock. What each reset
clears is given in *Colborne-TRK specification*, section "Clocks, modes and
resets".

- Every reset must be held low for at least 200 ns (four ``reg_clk``
  cycles).
- No order is required. The resets may be asserted at any time, alone or
  together, and a link starts only once both of its resets are released.
- The clocks should run through the release, because each synchronizer
  needs two cycles of its own clock, 100 ns at the longest (``reg_clk``).
- ``pix_rst_n`` also clears the handshake state of the register bridge and
  the scanner link, so ``reg_ack`` and ``servo_req`` stay low until both
  resets of their link are released.
- ``a_out_*`` reads 0 while ``pix_rst_n`` is low and for five ``pix_clk``
  cycles after its release.
- The resets must be released while shifting in scan mode.

Register port and scanner handshake
-----------------------------------

Both are four-phase handshakes of levels, each synchronous to its own clock at
the pins, and the crossings into ``pix_clk`` are inside the block. The chip
therefore needs no synchronizer on either port. At a reset of the block or of
the link, ``reg_ack`` and ``servo_req`` fall asynchronously to their clocks,
and the partner must take that fall as asynchronous.

On the register port the host raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable and holds them until ``reg_ack`` rises.
``reg_rdata`` is valid while ``reg_ack`` is high. The access time is given in
*Colborne-TRK interface*, section "Register port". On the scanner side the block drives ``servo_x``,
``servo_y`` and ``servo_z``, raises ``servo_req`` and holds the offsets until
the scanner has raised ``servo_ack``.

The full protocol, the register map and the cases where requests meet are in
*Colborne-TRK interface*, sections "Register port", "Scanner handshake",
"Registers" and "Where requests meet".

Supply
------

The block has one supply pair, ``VPWR`` and ``VGND``. The SRAM supply pins
(``vccd1`` and ``vssd1``) are joined to them inside. The grid has met1 rails,
met4 straps of 1.6 um at a 55.2 um pitch and met5 straps of 4.0 um at a
102 um pitch that run the full width of the die.

The supply pins are the met5 strap ends, 4 um deep, at both the west and the
east die edge. There are 20 ``VPWR`` straps, centred at y = 112.88 um and
every 102 um up to 2,050.88 um, and 21 ``VGND`` straps, from y = 61.88 um to
2,101.88 um. The chip's met5 straps must continue them at the same heights
on both sides. The drop analysis feeds the grid only at these pins.

===============================  ===========================================
figure                           value
===============================  ===========================================
static drop limit                3% a rail (48 mV at 1.60 V)
static drop of the block, r19    0.72% (sign-off ``ir``, an estimate)
power assumed for the SRAMs      5 mW for each active macro, at ss_100C_1v60
block power, r19                 128.7 mW (sign-off), clock 10.7 mW
===============================  ===========================================

We keep the block's own drop below 2%, because the chip's drop adds to it.
The SRAMs are counted at this assumed figure, so the drop holds only while
each macro draws no more than 5 mW.

Scan
----

For shift mode the chip must set ``scan_en`` to 1 and drive one ``scan_clk``
(40 ns) into ``pix_clk``, ``reg_clk`` and ``servo_clk``, with the resets
released. ``scan_en`` opens the four regional clock gates and holds each reset
synchronizer's output released. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, and each chain holds rising-edge scan flops of one clock
domain only.

=====  ============  =====
chain  domain        flops
=====  ============  =====
0      pix_clk       822
1      pix_clk       822
2      pix_clk       822
3      pix_clk       822
4      pix_clk       822
5      pix_clk       820
6      reg_clk       47
7      servo_clk     58
=====  ============  =====

The lengths were traced in the r09 routed database, from each ``scan_in`` bit
through buffers and delay cells to the ``scan_out`` bit of the same index.
They agree with the counts that the stitching step reports at placement, and
with the scan report's 4,930, 47 and 58 flops in the three domains (5,035 in
all). A full load takes 822 shift cycles. ``make check-scan`` shifts through
all eight chains of r09.

SRAM views
----------

The SRAM Liberty is typical only. The flow renames a run-time copy for each
corner, so the ss and ff analyses time the SRAMs by their typical data, and
both SDC files give the SRAMs twice the cells' derate (0.90 early, 1.10 late).
The following figures rest on those views and are estimates:

- setup and hold on every path into or out of an SRAM (the bank reads, the
  capture writes and the accumulation read-modify-write), and with them the
  hand-off timing models,
- slew at the SRAM inputs (worst 0.792 ns at ss in r19), and
  at the SRAM address and mask inputs, held to 1.0 ns because their Liberty's
  0.04 ns limit is met by no cell,
- the SRAM clock-pin loads in the ``pix_clk`` figures,
- the block power and the static drop.

Hand-off views
--------------

``make handoff`` builds these in ``build/trk/handoff`` from the final
database, and reads each one back in the tool that consumes it (the abstract,
the pin file, the models and the SDC files in OpenROAD, the netlists in Yosys,
the GDS in KLayout). It fails on any error.

================================  =========================================================
file                              contents
================================  =========================================================
``trk.gds``                       the layout with fill, as signed off
``trk.lef``                       abstract with pins, supply pins and obstructions
``trk_ss_100C_1v60.lib``          functional timing model at ss, with the clock ports' insertion delays
``trk_tt_025C_1v80.lib``          functional timing model at tt
``trk_ff_n40C_1v95.lib``          functional timing model at ff
``trk_shift_ss_100C_1v60.lib``    shift-mode timing model at ss
``trk_shift_ff_n40C_1v95.lib``    shift-mode timing model at ff
``trk_<corner>.spef``             parasitics at each of the three corners
``trk.v``                         gate-level netlist with the scan chains
``trk.pg.v``                      the same with supply connections
``func_<corner>.sdc``             functional constraints at ss, tt and ff
``shift_<corner>.sdc``            shift-mode constraints at ss and ff
``trk_slack.txt``                 worst setup and hold slack of each SDC on the routed block
``trk_pins.txt``                  every pin shape with its edge, order, layer and box
``trk_clock.txt``                 insertion delay, skew and enable slack per regional gate
``trk_clock_arrivals.txt``        arrival range and port-budget mean of the three clocks
================================  =========================================================

Timing models
~~~~~~~~~~~~~

Each timing model is written in an OpenROAD session of its own mode and
corner, so the fast model carries the fast clock-to-output. It is written
without the driving cell on the clock ports, since the chip adds its own clock
driver, and the step checks that putting the cell back adds to every
clock-to-output arc the delay that it adds to the tree that launches it. The models carry
``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock port, which
the chip's tree must match. Each corner's SPEF is extracted with the kit's
rules for its RC corner (max at ss, nominal at tt, min at ff).

``VPWR`` and ``VGND`` are ``pg_pin`` groups (``primary_power`` and
``primary_ground``) with a ``voltage_map`` at the corner's nominal voltage, and
every signal pin names them as its related power and ground pins. The
read-back checks that the timer takes both as supply pins.

The shift models are timed with ``scan_clk`` on all three clock ports. The
timer gives each clock-to-output arc and both clock tree paths once for every
port of ``scan_clk``, with the same values, so an arc related to ``reg_clk``
may be launched by the ``pix_clk`` tree. The models hold only while one
``scan_clk`` drives the three ports, as the scan section requires. The tree
paths span all three trees.

Constraints
~~~~~~~~~~~

The hand-off SDC files need no sign-off helper. Each is the project's SDC of
its mode with the helper taken out, written from the routed database and that
corner's SPEF in a session of its own, as sign-off times it. The
``at_mean_arrival`` calls become a ``-reference_pin`` to the clock pin that the
helper chose at that corner. The pins are listed at the head of the port
budgets with their early and late rising arrival, and they can differ between
corners. The budgets (``-max`` and ``-min``) are those of the project's SDC.
The file sets the clocks propagated, since the reference pins hold only on
the routed tree.

The SDC of a corner is read with the netlist ``trk.v`` and that corner's
Liberty and SPEF (OpenROAD also needs the technology, cell and SRAM LEF before
the netlist)::

    read_liberty sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty <SRAM Liberty for the corner>
    read_verilog trk.v
    link_design trk
    read_spef trk_ss_100C_1v60.spef
    read_sdc func_ss_100C_1v60.sdc

The read-back does this for every SDC without the helper, fails on any
message while reading (such as a name that matches nothing), on an endpoint
left unconstrained and on a figure that differs from ``trk_slack.txt``. That
table holds the worst setup and hold slack overall, from the inputs and to the
outputs, as the project's SDC gives them on the same database. OpenSTA can't
replace or unset an input delay that has a reference pin, so a later
``set_input_delay`` on these ports must use ``-add_delay``.

Releases 1.4 and 1.4.1
----------------------

Release 1.4 (run r20, commit 6253c9d) is release 1.3 with 588 spare cells in
36 groups inside the block (specification, spare cells). Their inputs are
tied low and their outputs are open, so they only leak. The outline, the
pins and the abstract are release 1.3's.

Release 1.4.1 (run r22) adds one register bit, ``STATUS[10]`` ``limited``,
and its clear, a write of 1 to ``CMD[2]`` (interface document). Software that
neither reads the bit nor writes ``CMD[2]`` sees no difference. The bit is
made in metal only on release 1.4's base: no cell is added, removed, moved
or resized, and the change uses 10 of the spares. For the chip:

- The abstract ``trk.lef`` and the pin file ``trk_pins.txt`` of release
  1.4.1 are byte for byte those of release 1.4 in run r22, and sign-off's
  ``[frozen]`` check holds pins, pin order, outline and base layers.
- The change draws on met1 to met3 and their contacts (mcon) and vias, and
  the final stage lays the metal fill again. In run r22 the GDS layers that
  differ from release 1.4 are mcon, met1, via, met2, via2 and met3, and li1
  in 7 slivers of 0.0284 um2 in all, where contact pads overhang cell pins
  (``make eco-masks``); via3, met4, via4, met5 and every layer below li1 are
  equal. Until the li1 slivers are removed (``signoff/pending``), the change
  needs new li1, mcon, met1, via, met2, via2 and met3 masks.
- The hand-off views of release 1.4.1 are written by ``make eco-handoff``
  (or ``make signoff``) into ``build/eco/trk/handoff/`` with the same names
  and read-backs as release 1.4's. Its netlist ``trk.v`` is the one for the
  chip's own timing and equivalence; it has one more register.
- In run r22 the hand-off slack table moves by at most 2 ps (setup at ss
  +0.7908 ns against +0.7914 ns), ``pix_clk``'s latest sink stays at
  3.304 ns at ss and the port registers' mean moves from 3.013 to 3.014 ns.

Release 1.5
-----------

Release 1.5 (run r23) has release 1.4.1's function with ``STATUS[10]`` in the
RTL, and four RTL repairs (specification and interface). It is a new layout,
so the chip takes every hand-off view again: GDS, abstract, netlist, Liberty,
SPEF and SDC. The outline, the pins and the supply straps are placed by the
same scripts as in release 1.4, and the 588 spare cells are all unused. For
the chip:

- At a reset of a link, ``reg_ack`` and ``servo_req`` fall at once as before,
  but ``reg_rdata`` and ``servo_x/y/z`` no longer clear at the same instant.
  They keep their value at the assertion, are not valid on the first rising
  edge of their own clock after it, and read 0 from the second. A partner
  that samples data only while the qualifier is high sees no difference.
- In run r23 ``pix_clk`` arrives at its sinks from 3.084 to 3.346 ns at ss
  and from 1.130 to 1.264 ns at ff (``build/trk/handoff/trk_clock.txt``).
  The latest sink is 0.042 ns later than in release 1.4 and inside the
  3.5 ns limit. The hand-off slack table gives setup +0.615 ns at ss and hold
  +0.066 ns at ff.

Open items
----------

Nothing stands in ``signoff/pending`` for release 1.5. Release 1.4.1's li1
mask differs from release 1.4's (above), which release 1.5, a new layout, does
not inherit. The weaknesses that the run record lists (the insertion delay
over the plan's 3.2 ns budget, the clock-pin slew at tt close to its limit)
are not sign-off failures.
