Colborne-TRK specification
==========================

Colborne-TRK measures eye motion during an OCT scan and steers the scanner
back. It watches the A-line stream of the swept-source OCT engine, correlates
each tracking B-scan against a stored reference, finds the best lateral and
axial shift, and hands new x and y galvo offsets and a new reference-arm delay
to the scanner controller before the next B-scan starts. The full stream
passes through to the frame-buffer writer three cycles later, whatever the
tracker does.

The block is one flat level, ``trk``, in sky130hd with ten kit SRAMs. The
port and register behaviour that a testbench checks is in the interface
document; this document gives the function, the arithmetic, the
micro-architecture, the clocks and resets, and the physical plan.

Stream and sweep schedule
-------------------------

The A-line processor delivers 1,024 complex depth bins per sweep at 80,000
sweeps/s, one bin per ``pix_clk`` cycle with no gaps, so ``pix_clk`` runs at
80 kHz x 1,024 = 81.92 MHz (12.207 ns). Each bin is a signed 16-bit I and Q
sample. Four flags travel with it, ``{axis, trk, sob, sol}`` from bit 3 down.
``sol`` marks bin 0 of a sweep. The other flags are read only in the bin that
carries ``sol``:

- ``sob`` starts a B-scan,
- ``trk`` marks a tracking sweep (a tracking B-scan has ``trk`` set in all of
  its sweeps),
- ``axis`` gives the B-scan's axis (0 for x, 1 for y) and is taken at ``sob``.

The bin counter restarts at every ``sol`` and stops at 1,023. Sweeps of any
other length are outside this specification.

The window is bins ``s`` to ``s+95``, where ``s`` is the applied window start
(0 to 928). Relative to bin ``s`` of a tracked A-line:

======================  ==========================================================
cycles after bin ``s``  work
======================  ==========================================================
0 to 95                 ingest writes the 96 rounded bins into the live line
about 100 to 867        the correlator runs 8 passes of 96 cycles (768 cycles)
to about 900            the last pass's sums are written to the accumulation bank
to about 960            last A-line only: peak, phase, loop filter, hand-off load
======================  ==========================================================

Every job (the work of one tracked or capture A-line) ends within
J = 1,000 cycles of its bin ``s``. Because J is less than a sweep, a job never
overlaps the next window at the same ``s``.

Job register
~~~~~~~~~~~~

At bin ``s`` of a tracked or capture A-line the sequencer loads a job register
with the A-line number ``n``, the axis, the accumulation bank, the kind
(tracked or capture) and first and last flags (``n = 0`` and ``n = 31``). The
passes, the accumulator, the peak search, the loop filter and the gate enables
use only this register, because for ``s`` above about 160 the passes of an
A-line run past the next ``sol``, where the counters and flags move on.

Window changes
~~~~~~~~~~~~~~

A write of the window start is held pending and is applied at a ``sob``. It is
applied only if the job in flight will have ended before the new window opens,
so that no pass, accumulation or loop-filter step of the old window overlaps
the new one. With J = 1,000 this gives a simple rule. At a ``sob``, a pending
start ``s'`` is applied if the sweep that ends at this ``sob`` held no tracked
or capture A-line, or if ``s' >= s - 23``. Otherwise it stays pending until a
later ``sob`` that meets the rule. A later write replaces a pending value.
Values above 928 are written as 928.

When the applied start changes value, both reference-valid bits are cleared,
because a reference captured with the old window no longer lines up in depth
with the live line. An armed capture does not start while a window write is
pending. At a ``sob`` the window rule is applied first, then the capture and
tracking decisions below.

B-scans
-------

A tracking B-scan is 32 sweeps with ``trk`` set, the first also with ``sob``.
Its A-lines are numbered ``n = 0`` to 31. At its ``sob`` the sequencer makes
it one of three kinds:

- capture, if a capture of its axis is armed and no window write is pending,
- tracked, if its axis holds a valid reference and tracking is not paused,
- ignored, otherwise.

A capture runs whatever the pause state. A B-scan whose first sweep has
``trk`` clear is an imaging B-scan and is never tracked.

A B-scan is complete when its 32nd sweep starts. A ``sol`` with ``sob`` set or
``trk`` clear before that ends the B-scan early. An early end of a tracked or
capture B-scan abandons it and counts it in ``CNT_ABANDONED``. A tracked
B-scan abandoned early sends no correction, leaves the loop filter unchanged
and does not change the completed accumulation bank. A job that has already
been loaded still runs to its end. After a complete B-scan, further sweeps
with ``trk`` set and no ``sob`` are ignored until the next ``sob``, and the
first of them counts once in ``CNT_OVERRUN``. A sweep with ``trk`` clear ends
this, and later ``trk`` sweeps are ignored without a count. The complete B-scan's
correction or capture stands.

Reference capture
~~~~~~~~~~~~~~~~~

Writing a 1 to ``CMD.arm_x`` (``arm_y``) arms a capture of that axis and
clears the axis's reference-valid bit at once. The capture starts at the next
``sob`` of that axis with ``trk`` set, which clears the armed bit and clears
the reference-valid bit again, so that only a complete capture can set it.
Each A-line of the capture writes its 96 rounded bins into bank ``n mod 8``.
The reference-valid bit is set when the window of the 32nd A-line opens. Its
last words are written within about 100 cycles, long before the first pass
of a following tracked B-scan reads them, so a capture that ends near bin
1,023 still validates the reference for the very next ``sob``. An arm in those
cycles clears the bit like any other, and the capture's last writes do not
set it again. An arm up to and including the cycle in which the 32nd A-line's
job loads leaves the capture running, and it sets the bit when that window
opens.
An abandoned capture leaves the bit clear, and the host must arm again. If an
arm and the start of a capture of the same axis fall in one cycle, the capture
starts and the axis stays armed for its next ``sob``.

Pause
~~~~~

``CTRL.pause`` is a request. It is sampled at each ``sob``. From a ``sob`` at
which it is set, ``STATUS.paused`` is set and no B-scan is tracked. The
B-scan that ended at that ``sob`` completes its work, and its correction is
sent. From a ``sob`` at which ``CTRL.pause`` is clear, ``STATUS.paused`` is
clear and tracking resumes. The regional clock gates close only once the block
is paused and every job, correction and capture has ended, so no gated state
is ever stopped part-way through an operation.

Arithmetic
----------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity).

Ingest rounding
~~~~~~~~~~~~~~~

Each windowed I and Q sample ``v`` is rounded to 8 bits with the shift
``k = SHIFT`` (0 to 15), round half up and saturation::

    r = (v + (k > 0 ? 2**(k-1) : 0)) >>> k      computed in 17 bits
    r8 = min(max(r, -128), 127)

Live line and reference banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The live line holds the 96 rounded bins ``L[k] = (LI[k], LQ[k])`` of the
tracked A-line in flight. The reference of axis ``a`` holds 32 A-lines
``R[a][m][k]`` of 96 rounded bins, captured as above.

Reference A-line ``m`` lives in bank ``m mod 8``. A bank word holds two bins,
I then Q, the lower bin in the low half::

    word[7:0] = I of bin 2w      word[15:8]  = Q of bin 2w
    word[23:16] = I of bin 2w+1  word[31:24] = Q of bin 2w+1

at address ``{a, m[4:3], w[5:0]}`` for words ``w = 0`` to 47.

Hypotheses
~~~~~~~~~~

With ``Lanes`` lanes (6 to 12, planned 8) the correlator tests
``8 * Lanes`` hypotheses per A-line. Hypothesis ``h = p * Lanes + j`` has lane
``j`` (0 to Lanes-1) and pass ``p`` (0 to 7). Its lateral shift is
``l = j - floor(Lanes/2)`` and its axial shift is ``d = p - 4``. At 8 lanes
this gives 64 hypotheses with ``l`` and ``d`` from -4 to +3 each.

For live A-line ``n`` of a tracked B-scan of axis ``a``, the partial sum of
hypothesis ``h`` is the sum over the live bins of the live bin times the
conjugate of the shifted reference bin::

    C_n(h) = sum over k = 0..95 of L[k] * conj(R[a][n+l][k+d])

where a reference bin with ``k+d`` outside 0 to 95, or an A-line ``n+l``
outside 0 to 31, is zero. In components::

    re += LI[k]*RI + LQ[k]*RQ
    im += LQ[k]*RI - LI[k]*RQ

A partial sum fits 24 bits. The B-scan sum ``S(h)`` adds ``C_n(h)`` over its
32 A-lines in 32 bits and never overflows (at most 100,663,296 in magnitude).
A positive ``l`` means that live A-line ``n`` matches reference A-line
``n+l``, and a positive ``d`` that live bin ``k`` matches reference bin
``k+d``.

Peak
~~~~

Each B-scan sum is rounded to 16-bit I and Q, and its squared magnitude is
taken in 32 bits::

    I16 = (re + 2048) >>> 12      always fits 16 bits
    Q16 = (im + 2048) >>> 12
    mag = I16*I16 + Q16*Q16       unsigned

The best hypothesis has the largest ``mag``. Among equal magnitudes the one
nearest (0, 0) wins, by ``|l| + |d|``, and then the lower ``h``. The result
does not depend on the order in which hypotheses are compared.

If ``mag[31:16]`` of the best hypothesis is below ``THRESHOLD``, the B-scan
sends no correction, leaves the loop filter unchanged and counts in
``CNT_BELOW``. This covers a blank B-scan (a blink), whose sums are all zero,
with the default threshold of 1.

Phase and axial refinement
~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase of the best sum is found by a 12-step CORDIC in vectoring mode on
``x = I16``, ``y = Q16`` in 20-bit registers, with the angle ``z`` in 16 bits
(65,536 to a full turn, wrapping)::

    if x < 0:  x, y, z = -x, -y, 0x8000   else  z = 0
    for i = 0..11:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]

    A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5

where ``A[i]`` is ``atan(2**-i)`` in units of a 65,536th of a turn, rounded.
The phase code is the top byte of ``z`` rounded, as a signed 8-bit value
(a 256th of a turn)::

    phi = ((z + 128) mod 65536) >> 8, read as signed 8 bits

The phase of the correlation peak is linear in the fractional axial shift,
with half a turn at half a bin, so the refined axial error and the lateral
error are, in 256ths of a bin or an A-line::

    e_z = 256*d + phi
    e_l = 256*l

Loop filter
~~~~~~~~~~~

Three proportional-integral loops hold the x, y and z (reference-arm delay)
offsets. A correlated B-scan of axis x updates loop x with ``e_l`` and loop z
with ``e_z``; one of axis y updates loop y and loop z. Loops x and y use
``GAIN_LAT``, loop z uses ``GAIN_AX`` (an 8-bit ``kp`` and ``ki`` each), and
each has its own ``LIMIT`` (0 to 32,767). For a loop with integrator ``I`` and
output ``u``::

    term(e, g) = (e*g + 128) >>> 8
    I = clamp(I + term(e, ki), -LIMIT, LIMIT)
    u = clamp(I + term(e, kp), -LIMIT, LIMIT)

Clamping the integrator is the anti-windup. ``I`` and ``u`` are 16 bits and
reset to 0. A change of ``LIMIT`` or a gain takes effect at the next update,
because every gain and limit is registered in the cycle in which an update
starts.

Hand-off
~~~~~~~~

After each update the three outputs ``(u_x, u_y, u_z)`` are handed to the
scanner link and appear on ``servo_x``, ``servo_y`` and ``servo_z`` with a
``servo_req``. If the link is still busy with an earlier correction, the new
values wait, and only the newest waiting values are sent once the link is
idle.

The correction must reach the scanner port within 1,024 ``pix_clk`` cycles of
the last windowed bin of the B-scan, so the galvos move during flyback. This
holds whenever the scanner has acknowledged the previous correction.

Units and pipeline
------------------

================  ============  =====================================================================
unit              clock region  job
================  ============  =====================================================================
pass-through      ungated       three register stages on all 36 stream bits, at the south pins
trk_sequencer     ungated       bin, A-line and B-scan state, window rule, job register, gate enables
trk_ingest        ingest        window crop, rounding, live-line writes, capture word assembly
trk_ref_banks     banks         eight 512x32 banks, addresses, read registers, write pipeline
trk_correlator    correlator    live line, rotator, ``Lanes`` lanes, pass sequencing
trk_accumulator   correlator    read-modify-write of lane sums into two 256x32 banks
trk_peak          peak/loop     rounding, squared magnitude, running argmax, CORDIC, axial error
trk_loop_filter   peak/loop     three PI loops with limits
trk_registers     peak/loop     register file, status counters, sums window
trk_reg_bridge    reg_clk, pix  request/acknowledge bridge
trk_servo_link    servo, pix    hand-off of the three offsets
================  ============  =====================================================================

Ingest and sequencer read the stream from the second pass-through stage, so
the gate enables decoded from the first stage open the ingest clock in time
for bin 0.

A lane holds a reference word register, a complex multiply of the live bin
by the conjugate reference bin (four 8x8 signed products in its own pipeline
stage) and two 24-bit accumulators. The word register is loaded only in the
cycle when its bank serves that lane, and it keeps the bins that odd axial
shifts straddle. Each lane ends a pass with one complex sum, which moves into
a 48-bit hold register on the last accumulate. The hold registers form a
chain that the accumulator shifts out one word a cycle during the next pass,
so the sums of pass ``p`` never meet the products of pass ``p+1``.

A lane needs one reference word every two cycles. Lane ``j`` of A-line ``n``
reads A-line ``n + l``, so at 8 lanes or fewer every lane has its own bank,
and a rotator routes bank ``(n + l) mod 8`` to lane ``j``. Above 8 lanes two
lanes share a bank, and its read port alternates between them, with the
parity of the axial shift deciding which lane is served first. Each bank
port reads at most one word a cycle.

The accumulator writes the sums of A-line 0 without reading the bank, so
every B-scan starts from zero, and adds to the bank's word for the other
A-lines. The real part of hypothesis ``h`` is at word ``2h`` and the imaginary
part at ``2h+1``. The peak search compares each hypothesis as its final sum is
written during A-line 31, so only the last pass's ``Lanes`` hypotheses remain
when the passes end. The accumulator has one write port, so successive
hypotheses arrive at least two cycles apart, and the peak shares one squarer
between I and Q.

The passes run in the axial order +1, +2, +3, 0, -4, -3, -2, -1. Each lane is
served by its bank every second cycle, and in the natural order the seams
between passes -1 and 0 and between 0 and +1 would need two words in one
slot. The hypothesis numbering is unchanged. Lanes 8 to 11 (above 8 lanes)
take the other read slot of the bank they share with lanes 0 to 3, by running
the same controls and live bins one cycle later.

Accumulation banks are used by B-scan in turn. A tracked B-scan writes the
bank that does not hold the last completed B-scan, and the completed bank
changes only when a tracked B-scan completes its last write. The sums window
of the register port reads the completed bank.

Memories
--------

================  =====================================  ============================================
instance          macro                                  use
================  =====================================  ============================================
bank 0 to 7       ``sky130_sram_2kbyte_1rw1r_32x512_8``  reference A-lines ``n mod 8 = b``; port 1
                                                         reads for the lanes, port 0 writes captures
acc 0 and 1       ``sky130_sram_1kbyte_1rw1r_32x256_8``  B-scan sums; port 1 reads, port 0 writes
================  =====================================  ============================================

Every macro sits behind a wrapper. Port 0 of a bank writes only during capture
windows and port 1 reads only during passes. The SRAMs give read data after
the falling edge, so every read is registered within 100 um of its ``dout1``
pins before it goes anywhere.

Clocks, modes and resets
------------------------

=============  ====================  ===============  ===============================
clock          port                  period           source
=============  ====================  ===============  ===============================
``pix_clk``    ``pix_clk``           12.207 ns        SoC divider, synchronous with
                                                      both stream neighbours
``reg_clk``    ``reg_clk``           50 ns            host bridge, asynchronous
``servo_clk``  ``servo_clk``         20 ns            scanner controller, asynchronous
``scan_clk``   all three clock pins  40 ns            tester, shift mode only
=============  ====================  ===============  ===============================

Mode ``func`` has the first three clocks and ``scan_en`` at 0. Mode ``shift``
has ``scan_clk`` alone on all three clock ports and ``scan_en`` at 1. Scan
ports stand in the RTL with outputs tied low, and the flow stitches eight
chains: six in ``pix_clk``, one in ``reg_clk`` and one in ``servo_clk``. No
chain crosses a clock domain or ends on a synchronizer's first stage.

Each domain has its own reset port, asserted asynchronously and released
through a two-stage synchronizer of its own clock. In shift mode every reset
synchronizer output is held released.

============================  =========================================================================
reset alone                   effect
============================  =========================================================================
``pix_rst_n``                 every ``pix_clk`` register to its default (registers, sequencer,
                              reference-valid bits, loop filter, pass-through), and the handshake
                              state of both sides of the register bridge and of the scanner link
``reg_rst_n``                 both sides of the register bridge only
``servo_rst_n``               both sides of the scanner link only; the loop filter keeps its state,
                              and a correction waiting for the link is dropped
============================  =========================================================================

No port accepts a transfer while the logic behind it is in reset. Each link
(the register bridge and the scanner link) has a ``pix_clk`` side and an
outside side in ``reg_clk`` or ``servo_clk``.

- Either reset of a link clears the handshake of the outside side at once,
  asynchronously. ``reg_ack`` and ``servo_req`` therefore fall at once and stay
  low until both sides have been released and a new transfer is made.
- The ``pix_clk`` side is cleared asynchronously only by ``pix_rst_n``, which
  resets the logic that reads it as well. It takes ``reg_rst_n`` or
  ``servo_rst_n`` through a two-stage synchronizer of ``pix_clk`` and drops
  its request, acknowledge or waiting correction on a ``pix_clk`` edge, at
  most five cycles after the assertion at the pin. The register file and the
  sequencer therefore see a whole access or none, and no ``pix_clk`` register
  other than a synchronizer's first stage samples a flop that clears at an
  arbitrary instant.
- Held data (request address and data, read data, offsets) and the data
  outputs ``reg_rdata`` and ``servo_x/y/z`` are outside every asynchronous
  clear. The data outputs keep their value at the assertion, while their
  qualifier falls, and clear on a rising edge of their own clock. Their clear
  is decoded from the side's reset synchronizer output, which falls
  asynchronously, so an assertion inside the setup window of the first edge
  can leave a bit unknown for that one cycle. The qualifier is already low
  then, and every bit reads 0 from the second edge.

A transfer cut by a reset is abandoned on both sides and restarts from idle.
SRAM contents survive a reset, but the reference-valid bits and the
completed-bank state do not.

The minimum reset length is 200 ns (four ``reg_clk`` cycles) for every reset.
Assertion is asynchronous, so every register with a reset is cleared within
the pulse. After release each domain's synchronizer needs two cycles of its own
clock, and the longest of those, 100 ns of ``reg_clk``, is covered with
margin.

Clock gating
~~~~~~~~~~~~

Four regional gates (``u_cg_ingest``, ``u_cg_banks``, ``u_cg_corr`` and
``u_cg_peak``) are ``trk_clock_gate`` wrappers of
``sky130_fd_sc_hd__sdlclkp_4`` with the test enable on ``scan_en``. Each
enable is decoded one cycle ahead and registered in a flop on an ordinary
leaf of the ungated branch, placed beside its gate.

- The ingest, bank and correlator gates are open unless the block is quiet,
  that is, paused with no job, correction or capture in flight or armed.
- The correlator gate also opens for each read of the sums window, because
  the accumulation banks are clocked from it.
- The peak gate is open unless the block is quiet, and opens for each register
  access and for each status event that a counter must record.

The ungated branch holds the pass-through, sequencer, bridge, link handshakes,
synchronizers and enable flops. By unit count about 94% of the ``pix_clk``
flops sit behind the gates at 8 lanes (at least 85% is required).

Floorplan
---------

The outline is a 3:2 rectangle sized for 45% utilization, where utilization is
standard-cell area plus macro area over core area. The eight banks take
8 x 683.1 x 416.54 = 2.276 mm2 and the two accumulation banks
2 x 479.78 x 397.5 = 0.381 mm2, 2.658 mm2 together. A logic area ``A`` gives
a core of ``sqrt((2.658 + A) / 0.45 / 1.5)`` mm high and 1.5 times that
wide.

- Two rows of four reference banks face a central channel with their read
  ports. The south row is placed R0, so its port-1 pins on the top edge face
  north, and the north row MX. The correlator lies in the channel, so each
  32-bit read travels at most one bank height to its register.
- The north row's write ports face a 40 um channel along the north edge,
  which the write pipeline reaches through the central gap.
- A bank row is 4 x 683.1 + 2 x 50 + 130 + 2 x 90 = 3,142.4 um: 90 um from
  the west and east core edges, 50 um between banks and a 130 um central gap,
  which carries the clock trunk, the capture writes and the lane sums. The
  row fits the 3:2 core at 45% for any logic area of at least 0.30 mm2.
- The accumulation banks, peak and loop logic, registers and scanner link sit
  in the southern band below the south row. The east pins sit at the height
  of that band, so no bank lies between a pin and its logic.
- Ingest and the pass-through registers sit at the south pins.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 98d4c1e, and the outline with it. Its synthesis
gives 47,140 cells and 0.305 mm2 of logic, so at 45% the core is
3,142.72 x 2,094.40 um (1.5005:1, 45.01%) and the die, with 10 um margins
rounded to the site and row grid, 3,162.96 x 2,116.16 um (6.693 mm2). The
flow holds this core in ``frozen_core``. A later RTL change needs a failing
test, a report or a review finding behind it.

The planned size is therefore 47,140 synthesized cells at ``Lanes`` = 6, in
place of the first estimate of about 37,000. The specification's cell bound of
74,000 is a ceiling on the synthesized count, set at twice that first estimate
because synthesis settings alone move the count by about half.

Pins
~~~~

The south edge carries, from the west, ``a_in_i`` bits 0 to 15, ``a_in_q``,
``a_in_flags``, then ``pix_rst_n``, ``pix_clk``, then ``a_out_flags``,
``a_out_q`` and ``a_out_i``, each bus bit 0 first. This is the neighbours'
hardened order. The register port, scanner handshake, ``reg_clk`` and
``servo_clk`` are on the east edge, and the test ports on the west edge.
Signals route on met1 to met4, and met4 and met5 carry power.

Clock tree
----------

``pix_clk`` enters at the south centre, and its farthest sinks lie about
3.3 mm of Manhattan distance away: the bank registers at the ends of the bank
rows and the north row's write pipeline in the north channel. The tree carries
that distance to the clock gates on a trunk of large inverters, and each gate
then drives a small fanout over its own sub-region. The trunk is the part that
runs while tracking is paused, so it reaches as few gate cells as the latency
budget allows. Every cell below the trunk is sized to its load, and the early
branches are delayed by the kit's clock delay buffers.

Structure
~~~~~~~~~

- A leaf is at most 20 sinks within 300 um and 0.1 pF, and never crosses a
  bank row. Its buffer sits on the edge of the leaf's box nearest its group
  driver, so the fanout above it sees short wires and light pins.
- Each regional gate is realized as one clock-gate cell for each sub-region of
  up to 32 of its leaves within 800 um (half perimeter) and one band between
  the bank rows, at the sub-region's centroid clear of the macros. This gives
  35 gate cells: 2 for ingest, 18 for the banks (the bank registers sit at
  their banks' ends, in three bands), 13 for the correlator and 2 for the peak
  logic. The first group keeps the region's own cell (``u_cg_corr.u_cell``),
  and each further cell is a clone named ``u_cg_corr.u_cell_1`` and so on, on
  the same enable and test enable. In function each region stays one regional
  gate: the gated share, the paused-power ratio, the enable slack and the
  clock report count a region over all its cells, and equivalence compares the
  cells as enables.
- A gate cell drives one inverter beside it, because an sdlclkp_4 takes about
  1 ns and gives 0.9 ns of slew into 0.15 pF (tree trial r18a). That inverter
  drives a fanout of inverters to the sub-region's leaves, each node driving
  up to 12 parts within 0.35 pF. A leaf that would see the falling clock takes
  one more inverter on its edge.
- The ungated sinks and those of ``reg_clk`` and ``servo_clk`` take the same
  groups, with a clock buffer in the gate cell's place.
- An inverter at the pin drives a fanout tree of inverters that reaches the
  38 gate cells and ungated group buffers. The endpoints are split top-down as
  below a gate. A node sits four fifths of the way from its part's centroid to
  the point of the part's box nearest its parent, so that no path turns back on
  itself, and edges longer than 1,200 um get repeaters. A cell that falls on a
  macro or its halo moves to the nearest side clear of it. The tree stage stops
  if any sink or gate cell sees an inverted clock.
- ``reg_clk`` and ``servo_clk`` get the same construction from an inverter at
  their pins on the east edge.

Loads are estimated as a Steiner length of the larger of the half perimeter
and 0.77 sqrt(n A), at 0.2 fF/um, plus the pins.

Sizing
~~~~~~

Every tree cell is placed as a clkbuf_16 or clkinv_16 and then sized down,
once the tree has a global route, to the smallest of sizes 2, 4, 8 and 16
whose output slew at ss stays within the slew plan. The load is the net's wire
on the global route plus its loads' pins, taken from the sinks up so that each
cell sees its loads' final sizes. Placement parasitics cannot serve here: they
give the tree's nets no wire.

==========  ==============  ======================================================
class       slew at ss      largest load (pF) of sizes 2, 4, 8 and 16
==========  ==============  ======================================================
leaf        0.20 ns         clkbuf: 0.0245, 0.0440, 0.0808, 0.1374
node        0.25 ns         clkinv: 0.0373, 0.0730, 0.1349, 0.2352
==========  ==============  ======================================================

The loads come from ``scripts/clock_cells.py`` at ss with a 0.25 ns input
slew, on the mean of the rising and falling output slews. The rising edge is
slower, 0.22 to 0.23 ns at a leaf's limit at ss and up to 0.149 ns at tt, so
the leaves leave little room under the 150 ps clock-pin limit at tt (137.0 ps
at the worst pin in trial r18e). A node whose load
is over the largest size's stays a clkinv_16 and is counted in the stage
report (three in trial r18e, the channel node at 0.27 pF among them). Sign-off electrical bars slew at 1.0 ns, far above either figure.

Latency budget
~~~~~~~~~~~~~~

The budget follows the latest sink that no pad delays (a correlator lane
register, tree trial r18e), with the cell sizes that the sizing gave and the
delays of the global route at ss with the 5% late derate.

==========================================  =========  =====
stage                                       load (pF)  ns
==========================================  =========  =====
port driver (SDC, clkbuf_4) into the pin    0.045      0.18
root clkinv_16                              0.185      0.28
two trunk nodes up the centre gap           0.15-0.17  0.51
channel node                                0.27       0.32
node along the channel                      0.14       0.27
last trunk node clkinv_8                    0.084      0.22
gate cell sdlclkp_4                         0.044      0.49
gate's inverter clkinv_16                   0.14       0.25
group node clkinv_4                         0.055      0.23
leaf clkbuf_16                              0.085      0.36
wire to the pin                                        0.01
arrival at the pin (rows rounded)                      3.13
==========================================  =========  =====

The 3.13 ns lie within the 3.2 ns budget and leave 0.37 ns of the 3.5 ns limit
for extraction, the balancing pads' rounding and the ECO rounds. The skew
budget is 0.5 ns against the 0.6 ns limit. It holds the pads' rounding
(chains are built to nominal delays at ss) and the spread below a gate cell,
which the pads do not touch. Trial r18e's tree stage gave 0.33 ns in all. ``flow/trk/clock.tcl``
holds the 3.2 and 0.5 ns, and ``make check-clock`` reports against them.

Balancing pads
~~~~~~~~~~~~~~

Skew is taken out once, after sizing, on parasitics from a global route of the
whole design. Each branch whose latest sink arrives early of the latest
``pix_clk`` sink gets a chain of pads in front of the highest node, gate cell
or buffer whose sinks all allow it, so that the pads are shared (*Construction
of Latency-Bounded Clock Trees*, Ewetz, Tan and Koh, section "Root
Construction"). No pad goes above a gate cell: a gate's pads go on its output,
so that they stop with its sinks while tracking is paused.

A chain is built from the kit's clock delay buffers and a clkbuf_1, longest
first, each taken while its nominal delay fits what is left. Where the chain
drives more than 12 fF, its first pad is the smallest clock buffer for the
load. The cells cost a small fraction of the clkbuf_16 steps of release 1.2
(from ``scripts/clock_cells.py``, ss, 12.207 ns period, 0.15 ns input slew,
5 fF load).

==================  ========  ===============  ===========
pad                 ns        uW in the cell   uW per ns
==================  ========  ===============  ===========
clkdlybuf4s50_1     0.81      4.2              5.2
clkdlybuf4s25_1     0.52      3.6              6.8
clkdlybuf4s15_1     0.39      3.2              8.2
clkbuf_1            0.22      1.1              5.0
clkbuf_16           0.26      11.1             43
==================  ========  ===============  ===========

The delay buffers lose more of their delay at ff than the clock buffers do
(0.38 to 0.41 of their ss delay, against 0.44 to 0.46), so a padded branch
arrives a little earlier at ff than its neighbours. A chain of 1.5 ns at ss
is then about 0.08 ns early at ff. Such variation between corners is what the
safety margins of *A Useful Skew Tree Framework for Inserting Large Safety
Margins* (Ewetz and Koh, section "Safety Margins") provide for. Here the hold
repair at ff and the skew limit at ff take it.

The passes round down twice and then allow a chain 0.05 ns over the gap,
each on the arrivals routed again. The finest pad is 0.22 ns, so a branch can
stay up to about 0.17 ns early. Each of the two ECO rounds pads once more on its own extracted
wires, where a branch is early by about 0.2 ns or more. A third ECO round
pads nothing and runs no ``repair_design``: it sizes up or repeats nets that
break a limit on their own extracted wires, and buffers macro outputs over
their capacitance limit beside the pin. It follows the routed wire through
T-junctions and pin shapes, so it finds the halfway point of every routed
net.

Power budget
~~~~~~~~~~~~

The clock power is estimated by OpenSTA at the tree stage on the global route
at ss, with every clock at its full rate, once with the gates open (full load)
and once with them shut (paused). Each figure is a class's internal,
switching and leakage power together, and a cell's switching power is that of
the wire and pins that it drives. The release 1.2 figures are the same split
on sign-off's own workload activity on the routed block (run r17, paused
window of the ``paused`` run).

==========  =============================  ===========================  ===========================
class       cells, release 1.3 (r17)       full load (mW), plan / r17   paused (mW), plan / r17
==========  =============================  ===========================  ===========================
gate cells  35 sdlclkp_4 (126)             0.33 / 0.97                  0.07 / 0.23
pads        219 delay cells and buffers    0.66 / 7.29                  0.06 / 0.82
            (506 clkbuf_16)
leaves      386, mostly clkbuf_8           6.88 / 8.85                  0.52 / 0.62
            (386 clkbuf_16)
nodes       300 inverters and buffers      3.01 / 3.38                  1.19 / 3.38
            (161 clkinv_16 and clkbuf_16)
all                                        10.88 / 20.50                1.85 / 5.05
==========  =============================  ===========================  ===========================

The rest of the paused standard-cell power (1.78 mW in r17) is the ungated
flops and logic, which this tree does not change. Paused standard-cell power
is therefore planned at about 3.6 mW against the 4.5 mW target, and full-load
clock power at about 11 mW against 15.0 mW. The leaves' switching power
(4.6 mW at full load) is their 60 mm of wire and the 5,055 sink pins, about
13 a leaf, which no size changes. Their internal power falls from 4.6 to
2.2 mW with the smaller sizes.

As built
~~~~~~~~

In run r19 (release 1.3, routed and extracted, ss with the 5% late derate) the
sinks arrive from 3.016 to 3.302 ns: insertion 3.302 ns and skew 0.286 ns,
against the budget's 3.2 and 0.5 ns and the limits of 3.5 and 0.6 ns. At ff
they arrive from 1.137 to 1.266 ns. The latest sink came to 3.212 ns at
detailed route, and the two ECO rounds' pads (110 and 129) took it to
3.302 ns, because chains are built to nominal delays and routed pads run
slower. The clock takes 10.70 mW at full load and 1.78 mW in the paused
window, and paused standard-cell power is 3.557 mW. The clock-pin slew at tt
is 137.0 ps.

Routing layers
~~~~~~~~~~~~~~

The global router finds the clock nets through timing and gives met3 and met4
to those that drive no register clock pin (the node nets). It treats that
range as a preference: with the default cost it put 2.8 mm of node-net guides
on met1 and met2 where met3 had room. Every global route of the flow is
therefore resistance-aware, which left none there after the global-route stage
of trial r18e (26.8 mm on met3 and 19.6 mm on met4). Leaf nets get the signal
layers by design. ``scripts/clock_layers.tcl`` gives the length per layer of
both classes for a run's record.

Enable timing
~~~~~~~~~~~~~

A gate cell sits at the end of the trunk, so its clock arrives about 1.4 ns
before its sinks (1.78 against 3.13 ns on the budget's path). The enable flops are on ungated leaves, so the enable path
has 12.207 ns less that difference and the spread of the enable net to the gate
cells, 0.37 ns of uncertainty and 0.4 ns of gate setup.

``reg_clk`` and ``servo_clk`` are delayed to the same latency as ``pix_clk``.
In shift mode one clock drives all three trees, and their crossings and port
registers are then timed as one clock.

Power
-----

The grid has met1 rails, met4 vertical straps and met5 horizontal straps.
SRAM supply pins (``vccd1`` and ``vssd1`` on met4) join the met5 straps
through a macro grid. Power enters on met5 at the west and east edges, where
the SoC straps continue. The static drop limit is 3% per rail (48 mV at
1.60 V) with 5 mW for each active macro. Because the drops of a hierarchy add,
this block keeps its own estimate below 2%.

With tracking paused and no capture pending, only the ungated branch (the
pass-through included) and the trunk up to the gates toggle, and the peak gate
opens only for register accesses. Standard-cell power must then be at most
18% of full load.
Full load is the average over the whole ``workload`` run of the testbench. The
paused power is the average over its ``paused`` run from the first bin of the
40th sweep to the end, after the capture that opens the run.

Spare cells
-----------

From release 1.4 the block carries spare cells, so that a small registered
change after the masks are cut needs new metal only. The spares are placed as
groups, each group a small cluster with its own tie cell. A group can build a
registered bit with a few gates of next-state and read logic.

=================  ======  =======  =====================================================
cell               common  control  use
=================  ======  =======  =====================================================
``sdfrtp_1``       1       2        scan flop with asynchronous reset, the design's type
``sdfxtp_1``       1       1        scan flop, the design's most common type
``sdfstp_1``       0       1        scan flop with asynchronous set
``inv_2``          2       2
``nand2_2``        2       2
``nor2_2``         2       2
``a21oi_2``        1       1        AOI
``o21ai_2``        1       1        OAI
``mux2_2``         1       1
``xor2_2``         1       1
``buf_4``          1       1        a net that needs drive
``dlygate4sd3_1``  1       2        hold on a short path
``conb_1``         1       1        ties the group's inputs, and supplies a new constant
all                15      18
=================  ======  =======  =====================================================

Count and grid
~~~~~~~~~~~~~~

The groups sit on a grid over each region, and the control logic gets the
densest grid and the larger group. A region's box is found from the placed
flops of its units at the spare step, and each grid point then moves to the
nearest of those flops, so that no group is left in an empty corner of the
box. The lanes region takes only the
correlator flops south of the reference banks, because lanes 4 and 5 lie in
the read channel, which is a region of its own across the bank rows' width.

=========  =======================================================  ======  =======  ======  =====
region     box                                                      grid    kind     groups  cells
=========  =======================================================  ======  =======  ======  =====
control    flops of the register file, loop filter, peak, servo     4 x 4   control  16      288
           link, register bridge, sequencer and ingest
lanes      correlator flops south of the reference banks            4 x 2   common   8       120
channel    read channel between the bank rows                       6 x 2   common   12      180
all                                                                                  36      588
=========  =======================================================  ======  =======  ======  =====

Release 1.3 has 57,734 placed standard cells without fill and taps (run
r19), so the 588 spares are 1.0% of the cell count. By type this gives 52
``sdfrtp``, 36 ``sdfxtp``, 16 ``sdfstp``, 72 each of ``inv``, ``nand2`` and
``nor2``, 36 each of ``a21oi``, ``o21ai``, ``mux2``, ``xor2``, ``buf_4`` and
``conb_1``, and 52 delay cells.

The register file and the loop filter run on ``clk_peak``, behind
``u_cg_peak``. A bit added there must be clocked by a ``u_cg_peak`` leaf, since
a flop on an ungated leaf sees an edge that the gated flops do not while
paused, and one on another region's leaf misses edges that they see. The two
control groups nearest the centres of the register file's flops and of the
loop filter's flops are moved onto those centres. That puts at least two reset
flops and two delay cells within 50 um of a register file or loop filter flop
that a ``u_cg_peak`` leaf clocks.

Pins
~~~~

Every input of a spare is tied low by its group's ``conb_1``, through one
net a group, and every output is left open. A spare flop therefore has its
clock, data, scan input and scan enable low, and its reset or set held
asserted, so its output is a known constant and it never toggles. The logic
cells, the tie cell and the tie net are ``dont_touch``. The flops are not,
since the tree builder stops on a ``dont_touch`` flop (ODB-0370), and nothing
else edits an unclocked flop with an open output. A change takes a spare's
inputs off the tie net and joins its output to a net, and the spare keeps its
name.

Scan
~~~~

Spare flops are unclocked and outside the eight chains, and the project's scan
check counts them apart. A flop that a change uses is not joined to a chain.
Joining it in metal would cut an existing hop, lengthen that chain by one, and
change the shift length that the test patterns of every later flop of the
chain assume, and the new hop would need hold repair from a delay cell at ff.
One unscanned status bit costs little coverage: its input and output logic
stay observable through the register read path and the chains' other flops.

What a change needs
~~~~~~~~~~~~~~~~~~~

The first change made with the spares was the sticky status bit
``STATUS[10]`` ``limited`` of release 1.4.1. It needed one reset flop clocked
by a ``u_cg_peak`` leaf and reset like the register file, a few gates for its
next state (set by a clamp on a loop-filter update, held, cleared by a write
of 1 to ``CMD[2]``) and for its place in the read data, and delay cells if the
new paths missed hold at ff. The control groups placed on the register file's
and the loop filter's centres supplied all of it. Release 1.5 has the bit in
its RTL and is a new layout, so all of its spares are unused.

In the flow
~~~~~~~~~~~

The spares are made by ``flow/stages/spares.tcl`` in the placement stage, after
global placement, scan stitching and the tie-cell repair, and before timing
repair and legalization. Their settings are in the flow's setup file.

The placement stage stops on any problem that ``check_setup`` reports. The
spares add none to its unconstrained endpoints, but their 104 flops appear in
its list of unclocked register pins, by their clock pins. Those pins are
unclocked by design, so the stage takes exactly them out of the list, reports
their count (``unclocked_spare_flops``) and still fails on any other unclocked
pin. No constraint names a spare, because a spare that a change later uses must
be timed like any other cell. ``make check-spares`` counts the spares by type
and region on the routed database against the plan above, checks that each
unused spare is tied, open and in its region, and checks the reach of the
``u_cg_peak`` leaves.

Metal-only change of release 1.4.1
----------------------------------

Release 1.4.1 added ``STATUS[10]`` ``limited`` (see the interface document) to
release 1.4 in metal only. Release 1.5 carries the bit in its RTL, so this
section describes the patch and scripts in ``eco/`` and
``signoff/trk_eco.toml`` as they run at commit a229091 (tag ``v1.4.1``).
``make`` and CI no longer use them. The sticky bit is set when the loop filter's clamp
engages in an integrate or output step, so its next state is
``set | (limited & ~clear)``, where ``set`` is the clamp condition in those two
states and ``clear`` a register write of 1 to ``CMD[2]``. It is read through
``STATUS`` into ``acc_rdata[10]``.

Sources
~~~~~~~

Release 1.4's RTL, model, testbench and scripts stay as they are, so ``make``
rebuilds its database exactly. The change is a patch in ``eco/`` that ``make``
applies to a copy under ``build/eco/src``. The patch has its own design file,
``eco/design.json``, which names the patched copies and keeps the twelve bench
runs, with the new checks inside them. The rule that a set and a clear in one
cycle leave the bit set cannot be seen at the ports, so the patched RTL asserts
it. The patched RTL is synthesized by the project's own synthesis script, and
that netlist is the reference for equivalence.

Base
~~~~

``make`` rebuilds release 1.4 and compares a digest of its final database with
the one committed in release 1.4's run record. The digest covers every
instance's name, master, origin and orientation, fillers, taps and spares
included, the stage stamps and the thread count that each stage ran with. Any
difference stops the build before the change. The change's scripts are new
files under ``eco/`` that no stage of the base reads, so editing them cannot
rerun the base.

Patch
~~~~~

No tool computes a functional patch, so the plan is found by simulation. The
base's routed netlist and the patched synthesis are simulated on the same
random values of every register and input, and a net of the base whose value
matches a net of the new logic (or its complement) in every pattern is used as
it is. The rest of the new logic is mapped to the spare types and placed on the
nearest unused spares of the control groups beside the register file and the
loop filter. Tap length costs four times new wire, because a tap loads a base
net that may be critical, and a tap or a new net longer than 150 um goes
through a spare buffer beside its driver. The new register is a reset spare flop on the clock net of the
nearest register file flop under ``u_cg_peak``, with that flop's reset, and its
scan pins stay tied low. The plan is checked by simulating the patched base
against the patched synthesis before it is used.

The change starts from release 1.4's last database before fill (``10_eco``). It
moves spare and base pins to their new nets and routes only the changed nets,
on met1 to met3, with every other wire of the base held where it is. With no
met4 hop, each new net's driver is joined to its gates at every layer, and its
diffusion guards them against antenna charge (trial t26 on met1 to met4 left
one met3 ratio of 529 against 400 that jumpers did not mend).

- A net that only loses pins (a spare group's tie net) keeps its base wiring.
  The contacts on the pins that left it are cut, and then every wire or via
  that reaches nothing else, so the tracks over those pins are free for the
  new nets. Where the cut would leave the net in pieces (its base route went
  on through a pin that left) or a kept wire passes over a cut contact, the
  net is routed again instead.
- The other changed nets (new nets, base nets that gain a pin, the clock and
  reset nets of the new register) are routed in a scratch session read from
  the stage's DEF, in which every other net is special with its routed
  shapes as special wires, so the router can neither move nor rip it. Their
  new wiring is then written back into the stage's database with odb's wire
  encoder. An incremental route in the stage's own database, as in trial
  r21, moved neighbouring wires and their contacts.
- A held net that the scratch route leaves in a violation (a spare pin under
  base wires) is released and routed again in the next pass, at most three
  passes. The stage report names each released net.

Antennas left over are repaired with jumpers only, since a diode would be a
new cell. The stage checks that no cell was added, removed, moved, resized or turned,
and then the base's own final stage runs on the result, so the fillers come
out as before and only the metal fill is new. Hold at ff, and insertion delay
and skew over every sink, are measured again on the whole block.

li1 holds apart from the contacts (mcon) of the nets that the change routes:
a contact's via has its bottom pad on li1, so a new or moved contact counts
as a li1 change in sign-off's ``[frozen]`` comparison. Those nets are listed
under ``except``, each with its reason, and ``eco/flow/li1_xor.py`` compares the
li1 mask of the two final layouts to show what the contacts change in li1
itself. In run r22 it is not held: seven contact pads overhang their cell
pin's li1 by 5 to 60 nm (new contacts on spare pins, a contact of a base
net that was routed again, a cut tie contact), so the change needs a li1
mask as well as mcon and the metal masks. Holding li1 needs new contacts
only where the pad lies inside the pin's li1, base nets that gain a pin
extended from their wiring rather than routed again, and the li1 pad of a
cut contact kept; this was left open in release 1.4.1 (run record r22).

Sign-off
~~~~~~~~

The change has its own sign-off configuration, ``signoff/trk_eco.toml``, with
the same limits and settings as the base. Its ``[frozen]`` table starts from
release 1.4's final database and keeps the base layers, the pins, their order
and the outline, and ``li1`` through the ``layers`` key, because ``base_layers``
compares cells and places, not wiring. Its goals allow no cell added, removed,
moved or resized. ``equiv`` proves the final netlist equal to the patched
synthesis, and the bench, gate-level simulation and mutants run on the patched
copies. The project's checks and the hand-off views are made on the change's
build as well.

Timing budgets at ss, 1.60 V, 100 C
-----------------------------------

=====================  ==============================================================================
path                   budget
=====================  ==============================================================================
bank read              6.10 ns half period less 1.1 ns read access, 0.37 ns uncertainty, 0.42 ns
                       scan-flop setup, 0.3 ns skew, 0.2 ns of duty-cycle loss through the
                       inverting tree and 0.5 ns wire leaves about 3.2 ns. Sign-off
                       times the SRAM by its typical view plus 10% (0.58 ns), so the access is
                       budgeted by the cells' tt-to-ss ratio, and figures on that view are estimates.
read register to lane  rotator mux and up to 2.9 mm of wire, about 6.4 ns of 11.8 ns
lane multiply          one 8x8 signed tree product with a fast final adder, about 9.6 ns
gate enable            about 9.1 ns, from a balanced leaf
CORDIC step            20-bit add and shift, about 7 ns
=====================  ==============================================================================

Correction latency
------------------

======================================================  =================================
step                                                    cycles after the last windowed bin
======================================================  =================================
8 passes and lane pipeline                              about 776
last pass written to the accumulation bank              about 800
last ``Lanes`` hypotheses compared                      about 810
CORDIC and axial refinement                             about 834
loop filter, three axes                                 about 864
synchronizer and scanner output (3 ``servo_clk``)       about 871
======================================================  =================================

The bound is 1,024 cycles. The testbench measures this latency at the ports.
