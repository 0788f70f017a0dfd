Colborne-TRK interface
======================

This document gives what is seen at the ports and registers of ``trk``,
fully enough to verify the block from. The function and arithmetic behind it
are in the specification.

Ports
-----

===================  ====  =====  ===========  ==============================================
port                 dir   width  clock        meaning
===================  ====  =====  ===========  ==============================================
``pix_clk``          in    1                   pixel clock, 12.207 ns
``pix_rst_n``        in    1      async        ``pix_clk`` domain reset, active low
``a_in_i``           in    16     pix_clk      I sample of the incoming bin, signed
``a_in_q``           in    16     pix_clk      Q sample of the incoming bin, signed
``a_in_flags``       in    4      pix_clk      ``{axis, trk, sob, sol}``
``a_out_i``          out   16     pix_clk      ``a_in_i`` three cycles later
``a_out_q``          out   16     pix_clk      ``a_in_q`` three cycles later
``a_out_flags``      out   4      pix_clk      ``a_in_flags`` three cycles later
``reg_clk``          in    1                   register port clock, 50 ns
``reg_rst_n``        in    1      async        register bridge reset, active low
``reg_req``          in    1      reg_clk      access request
``reg_we``           in    1      reg_clk      1 for a write, held with ``reg_req``
``reg_addr``         in    8      reg_clk      register address, held with ``reg_req``
``reg_wdata``        in    16     reg_clk      write data, held with ``reg_req``
``reg_ack``          out   1      reg_clk      access done
``reg_rdata``        out   16     reg_clk      read data, valid while ``reg_ack`` is high
``servo_clk``        in    1                   scanner clock, 20 ns
``servo_rst_n``      in    1      async        scanner link reset, active low
``servo_req``        out   1      servo_clk    new offsets on ``servo_x/y/z``
``servo_ack``        in    1      servo_clk    offsets taken
``servo_x``          out   16     servo_clk    x galvo offset, signed
``servo_y``          out   16     servo_clk    y galvo offset, signed
``servo_z``          out   16     servo_clk    reference-arm delay offset, signed
``scan_en``          in    1                   scan shift enable, 0 in functional mode
``scan_in``          in    8      scan_clk     chain inputs
``scan_out``         out   8      scan_clk     chain outputs
===================  ====  =====  ===========  ==============================================

Input budgets are 5.5 ns for the A-line stream, 20 ns for the register port
and 11 ns for the scanner handshake, counted from the mean clock arrival at
the registers. Output budgets are the same.

A-line stream
~~~~~~~~~~~~~

``a_out_*`` repeats ``a_in_*`` exactly three ``pix_clk`` cycles later, in
every state of the tracker. While ``pix_rst_n`` is low, and for the first
five cycles after it is released (two for the reset synchronizer and three
for the pipeline), ``a_out_*`` reads 0.

The stream must deliver sweeps of exactly 1,024 bins, with ``sol`` in bin 0
only. ``sob``, ``trk`` and ``axis`` are read only in a bin with ``sol`` set.

Register port
~~~~~~~~~~~~~

Every access is a four-phase handshake of levels on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block performs the access in ``pix_clk`` and raises ``reg_ack``. For a
   read, ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again once it
   sees ``reg_ack`` low.

``reg_ack`` falls at once when ``reg_rst_n`` or ``pix_rst_n`` is asserted and
stays low until the bridge is released. ``reg_rdata`` does not change at the
assertion. It is not valid on the first rising edge of ``reg_clk`` after it,
and reads 0 from the second until the next read. A request that is high when the
bridge leaves reset is taken as a new request. An access cut by a reset is
abandoned; a write, or the ``SUM_INDEX`` step of a ``SUM_HI`` read, may or
may not have been performed, and the host repeats it. An access takes at most
eight ``reg_clk`` cycles from request to acknowledge. For writes
``reg_rdata`` is 0.

Scanner handshake
~~~~~~~~~~~~~~~~~

Each correction is one four-phase transfer on ``servo_clk``:

1. The block drives ``servo_x``, ``servo_y`` and ``servo_z`` and raises
   ``servo_req``. The offsets are stable while ``servo_req`` is high.
2. The scanner takes the offsets and raises ``servo_ack``.
3. The block lowers ``servo_req``.
4. The scanner lowers ``servo_ack``. The block raises ``servo_req`` again only
   after it has seen ``servo_ack`` low.

``servo_req`` falls at once when ``servo_rst_n`` or ``pix_rst_n`` is asserted
and stays low until the link is released. ``servo_x/y/z`` do not change at the
assertion. They are not valid on the first rising edge of ``servo_clk`` after
it, and read 0 from the second until the next transfer. A transfer cut by a
reset is abandoned and not repeated. The loop filter is cleared only by
``pix_rst_n``.

The correction latency is measured from the cycle in which the last windowed
bin of a correlated B-scan's 32nd A-line is on ``a_in_*`` to the rising edge
of ``servo_req``, in ``pix_clk`` cycles. It is at most 1,024 cycles whenever
the previous transfer has completed.

Scan
~~~~

In shift mode (``scan_en`` = 1) ``scan_clk`` drives ``pix_clk``, ``reg_clk``
and ``servo_clk``, and chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 5 are in ``pix_clk``, chain 6 in ``reg_clk`` and
chain 7 in ``servo_clk``. Resets must be released while shifting.

Resets
~~~~~~

Every reset must be held low for at least 200 ns. Resets may be asserted at
any time, alone or together.

Registers
---------

Addresses are 8 bits and data 16 bits. Unlisted addresses read 0 and ignore
writes. Read-only registers ignore writes. Bits not listed read 0.

=======  ==================  ======  =========  ==================================================
addr     name                access  reset      contents
=======  ==================  ======  =========  ==================================================
0x00     ``ID``              RO      0x5452     block identity
0x01     ``CTRL``            RW      0x0000     [0] pause request
0x02     ``CMD``             WO      0x0000     [0] arm x capture, [1] arm y capture,
                                                [2] clear ``limited`` from release 1.4.1
                                                (write 1); reads 0
0x03     ``STATUS``          RO      0x0000     see below
0x04     ``WINDOW``          RW      0x0000     [9:0] window start as last written (pending or
                                                applied); a field value above 928 is written
                                                as 928
0x05     ``WINDOW_NOW``      RO      0x0000     [9:0] applied window start
0x06     ``SHIFT``           RW      0x0008     [3:0] ingest rounding shift
0x07     ``THRESHOLD``       RW      0x0001     [15:0] peak threshold on ``mag[31:16]``
0x08     ``GAIN_LAT``        RW      0x2040     [7:0] kp, [15:8] ki of loops x and y
0x09     ``GAIN_AX``         RW      0x2040     [7:0] kp, [15:8] ki of loop z
0x0A     ``LIMIT_X``         RW      0x4000     [14:0] limit of loop x
0x0B     ``LIMIT_Y``         RW      0x4000     [14:0] limit of loop y
0x0C     ``LIMIT_Z``         RW      0x4000     [14:0] limit of loop z
0x10     ``OFFSET_X``        RO      0x0000     output ``u`` of loop x
0x11     ``OFFSET_Y``        RO      0x0000     output ``u`` of loop y
0x12     ``OFFSET_Z``        RO      0x0000     output ``u`` of loop z
0x13     ``INTEG_X``         RO      0x0000     integrator ``I`` of loop x
0x14     ``INTEG_Y``         RO      0x0000     integrator ``I`` of loop y
0x15     ``INTEG_Z``         RO      0x0000     integrator ``I`` of loop z
0x18     ``LAST_PEAK``       RO      0x0000     last completed tracked B-scan: [3:0] ``l``,
                                                [7:4] ``d``, both signed, [8] axis,
                                                [9] correction sent
0x19     ``LAST_MAG_HI``     RO      0x0000     its best ``mag[31:16]``
0x1A     ``LAST_MAG_LO``     RO      0x0000     its best ``mag[15:0]``
0x1B     ``LAST_PHASE``      RO      0x0000     its ``phi``, sign-extended (0 if not sent)
0x20     ``CNT_TRACKED``     RW      0x0000     tracked B-scans completed
0x21     ``CNT_SENT``        RW      0x0000     corrections made (loop filter updates)
0x22     ``CNT_BELOW``       RW      0x0000     tracked B-scans below the threshold
0x23     ``CNT_ABANDONED``   RW      0x0000     tracked or capture B-scans ended early
0x24     ``CNT_OVERRUN``     RW      0x0000     tracked or capture B-scans longer than 32 sweeps
0x28     ``LANES``           RO      Lanes      number of lanes
0x29     ``HYPOTHESES``      RO      0x0000     hypothesis sums written for the last tracked A-line
0x2A     ``ALINE_CYCLES``    RO      0x0000     correlator cycles of the last tracked A-line
0x30     ``SUM_INDEX``       RW      0x0000     [7:0] word of the sums window
0x31     ``SUM_LO``          RO      0x0000     reads word ``SUM_INDEX`` of the completed bank,
                                                returns bits [15:0] and holds [31:16]
0x32     ``SUM_HI``          RO      0x0000     returns the held bits [31:16], then
                                                ``SUM_INDEX`` increments (wrapping at 256)
=======  ==================  ======  =========  ==================================================

``STATUS`` bits:

===  ==================  ===========================================================
bit  name                set while
===  ==================  ===========================================================
0    ``paused``          tracking is paused (from the ``sob`` that took the request)
1    ``ref_valid_x``     the x reference is complete and valid
2    ``ref_valid_y``     the y reference is complete and valid
3    ``armed_x``         an x capture is armed and has not started
4    ``armed_y``         a y capture is armed and has not started
5    ``capturing``       a capture B-scan is in progress
6    ``window_pending``  a window write has not been applied
7    ``tracking``        a tracked B-scan is in progress
8    ``busy``            a job, or a correction not yet acknowledged, is in flight
9    ``sums_valid``      the completed bank holds a tracked B-scan's sums
10   ``limited``         a loop clamp has acted since the last clear (release 1.4.1)
===  ==================  ===========================================================

Each bit, ``WINDOW_NOW``, ``CNT_ABANDONED`` and ``CNT_OVERRUN`` follow their
condition within 16 ``pix_clk`` cycles. For a decision at a ``sob``, count
from the cycle in which its ``sol`` bin is on ``a_in_*``. For a job, count
from its bin ``s``. For a transfer, count from the rise of ``servo_ack``.

``limited`` is set by every loop-filter update in which a clamp acts, either
on the integrator in its integrate step or on the output in its output step.
A clamp acts when the unclamped sum lies outside plus or minus the loop's
``LIMIT``, so a sum exactly at ``LIMIT`` or ``-LIMIT`` leaves the bit as it
was. The bit then holds through later updates and through a pause until a
write of 1 to ``CMD[2]`` or ``pix_rst_n`` clears it. ``reg_rst_n`` and
``servo_rst_n`` leave it unchanged.

Note that ``limited`` and ``CMD[2]`` exist from release 1.4.1 on. In release
1.4 and earlier, ``STATUS[10]`` reads 0 and a write to ``CMD[2]`` has no
effect.

Counters are 16 bits and wrap. A write of any value clears a counter.

Sums window
~~~~~~~~~~~

Word ``2h`` of the completed bank holds the real part and word ``2h+1`` the
imaginary part of ``S(h)``, hypothesis ``h = p * Lanes + j`` of the last
completed tracked B-scan. Words at or above ``16 * Lanes`` are not
specified, nor is any word while ``sums_valid`` is clear. A host reads a word
as ``SUM_LO`` then ``SUM_HI``, and successive pairs read successive words.

Where requests meet
-------------------

=============================================  ================================================
case                                           outcome
=============================================  ================================================
a write to a counter and its event in one      the write wins, and the event is not counted
cycle
a clamp and a ``CMD[2]`` clear in one cycle    the clamp wins and ``limited`` stays set, the
                                               reverse of the counters' rule (release 1.4.1)
a ``CMD`` arm and the start of a capture of    the capture starts and the axis stays armed
that axis in one cycle                         for its next ``sob``
a ``CMD`` arm during a capture of that axis    up to and including the cycle in which the
                                               32nd A-line's job loads, the capture completes
                                               and sets the valid bit, and the axis stays
                                               armed; from the next cycle on, the bit clears
                                               and the running capture does not set it
an arm while a tracked B-scan of that axis     the valid bit clears at once; the tracked
runs                                           B-scan runs on, because the reference is
                                               unchanged until the capture starts
a capture and a window write                   the capture waits while the write is pending
a window write applied at a ``sob``            see the window rule in the specification; if
                                               the value changed, both valid bits clear
``CTRL.pause`` set during a pass, the          no effect until the next ``sob``; the B-scan in
CORDIC or a hand-off                           flight completes and its correction is sent
``CTRL.pause`` cleared mid-B-scan              tracking resumes at the next ``sob``
a capture while paused                         runs, with its gates open for its 32 sweeps
a new correction before the last is            the new offsets wait; only the newest waiting
acknowledged                                   ones are sent once ``servo_ack`` has fallen
a ``SUM_LO`` read as a B-scan completes        returns the word of either B-scan (order free)
``pix_rst_n`` during a register access or a    ``reg_ack`` and ``servo_req`` fall at once; the
hand-off                                       transfers are abandoned
``reg_rst_n`` during an access                 ``reg_ack`` falls; a write may or may not have
                                               been performed
``servo_rst_n`` during a hand-off              ``servo_req`` falls and ``servo_x/y/z`` clear;
                                               the correction is not repeated, and a
                                               correction waiting for the link is dropped
a ``SHIFT`` write during a tracked or          the bins ingested after it take the new shift
capture window
=============================================  ================================================
