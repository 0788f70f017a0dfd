Colborne-TRK verification
=========================

The top-level testbench (``tb/trk_tb.sv``) drives the ports of ``trk`` only,
predicts every outcome with the untimed reference model
(``model/trk_model_pkg.sv``) and checks what it sees. Both were written from
the specification and the interface document, not from the RTL. The
testbench compares ``a_out`` with ``a_in`` in every cycle, every
``servo_req`` and its offsets with the model, and the registers at points
where their value is fixed. Each run asserts a correction latency of at most
1,024 cycles for every correction whose previous transfer had completed. At
every reset of a link, ``servo_x/y/z`` and ``reg_rdata`` must keep their value
from the assertion to the next rising edge of their own clock and read 0 from
the second edge while the reset is held.

The model applies a loop update with the gains and limits that hold when the
loop filter starts, 794 + 2 x Lanes cycles after the last windowed bin. That
figure was measured on the RTL at 6, 8 and 12 lanes, so a change of the
update pipeline by a few cycles would need it measured again.

The test data is speckle-like: pseudo-random complex bins with a few
full-scale values, so the rounding saturates. A live B-scan is the reference
shifted by a known (l, d), turned by a phase for a sub-bin axial shift, with
a little noise.

Runs
----

``make test`` builds the testbench with Verilator and runs each entry once.
The sign-off command runs the same list from ``design.json``.

==================  ====  ===========================================================================
run                 seed  what it checks
==================  ====  ===========================================================================
``workload``        1     captures of x and y, then eight tracked B-scans back to back with short
                          imaging B-scans between them; every correction, the loop registers,
                          counters and STATUS; clamps of the integrator and output; prints the
                          figures ``lanes``, ``hypotheses``, ``aline_cycles`` and
                          ``correction_latency``
``paused``          2     tracking paused with the stream running (the activity for the paused
                          power figure); no ``servo_req``, registers readable while paused
``reset_traffic``   3     each reset alone in mid-traffic (a tracked B-scan, an access, a hand-off),
                          then an access in the first cycle after each reset; ``pix_rst_n`` and
                          ``servo_rst_n`` with a negative correction on offer, and a waiting
                          correction that ``servo_rst_n`` drops
``reset_min``       4     resets of 200 ns alone and together from a random register state, the
                          reset table checked after each, then recovery
``reset_access``    5     a reset started in each ``reg_clk`` cycle of a write, for each reset
                          that reaches the bridge; an ID read cut by ``pix_rst_n`` and by
                          ``reg_rst_n`` while ``reg_ack`` is high
``reset_handoff``   6     ``servo_rst_n`` and ``pix_rst_n`` started in each ``servo_clk`` cycle
                          around a hand-off; no false ``servo_req``
``window``          7     window starts 0, 161 and 928; a start raised and lowered by more than
                          160 mid-B-scan; x directly followed by y with a lower start pending; the
                          limit of 23 bins exactly; a capture waiting on a pending start
``capture``         8     tracking before a capture and during one; an unreferenced axis; a
                          capture while paused, then tracking against it; a capture armed twice
                          with the second cut short; an arm 45 cycles after the 32nd window
                          opened (``STATUS`` 0x0108, the next x B-scan ignored)
``pause``           9     pause written in a pass, in the peak and loop phase and during a slow
                          hand-off; resume mid-B-scan
``limits``          10    blank and below-threshold B-scans; short and long tracked and capture
                          B-scans; a slow scanner with two corrections made while it is busy;
                          STATUS.busy while a correction waits; ``GAIN_LAT`` and ``LIMIT_Z``
                          written during a loop update, which must act from the next one
``sums``            11    register defaults, read and write, read-only and unlisted addresses;
                          every word of three B-scans in a row through the sums window, and of a
                          fourth read with the stream idle, so each accumulation bank is read
                          with no job behind it; sums read and a short capture while paused;
                          counters cleared by a write
``ties``            12    equal magnitudes at two hypotheses (the one nearer (0, 0) must win), a
                          phase near a rounding step of ``phi``, window start 128
==================  ====  ===========================================================================

``make test-lanes`` runs ``workload``, ``window``, ``sums`` and ``ties`` on
builds with 6 and 12 lanes. Verilator can only set a parameter of the top,
so these builds compile a copy of ``rtl/trk.sv`` with another default.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage and draws mutants
from the RTL. On release 1.5's RTL (``signoff run --only
lock,design,bench,coverage,mutants`` of commit 8aeeb6e) lines and branches are
99.8% covered and 30 of 30 mutants are caught, 18 of 20 in the control logic.
Two control mutants survive, and for each we found no behaviour that the
specification fixes at the ports:

- ``job_bank`` without reset. The accumulator, the peak search and the
  completed-bank update read it only while a job's sums are written, which
  starts only after a job load, and that load sets it. A ``pix_rst_n`` in
  mid-job also clears the correlator and accumulator pipelines, so no sum is
  written between the reset and the next load.
- The capture bank register loaded outside the capture write cycles instead
  of in them. It copies the job's A-line number, which is loaded before the
  window opens and holds until the job ends, so every write sees the same
  bank.

Not tested
----------

- A ``CMD`` arm in the same cycle as a capture start, a counter write in the
  same cycle as its event, and a ``SUM_LO`` read in the cycle a B-scan
  completes. The ports cannot place these on one cycle.
- A limit near 32,767 with the integrator at the edge of 16 bits.
- An arm between the ``sol`` of a capture's 32nd sweep and the opening of its
  window. The model sets the valid bit at that ``sol``, so it would predict
  such an arm wrongly.
- A ``SUM_HI`` read cut by a reset, whose ``SUM_INDEX`` step may or may not
  have been performed.
- ``servo_x/y/z`` and ``reg_rdata`` after a reset's release, before the next
  transfer or read.
- Scan mode, which has its own shift simulation on the stitched netlist.

Reset skew
----------

``make check-reset-skew`` (Icarus, ``tests/reset_skew_tb.sv``) cuts a
``THRESHOLD`` write and a ``SUM_LO`` read with ``reg_rst_n`` 0.3 ns before the
edge at which the register file decodes them, and asserts ``reg_rst_n`` and
``servo_rst_n`` alone six times each while their link is busy. A zero-delay
simulation clears every flop of a reset in one time step, so the check holds
``acc_req``, ``acc_we``, ``acc_addr[1]`` and ``acc_wdata[1:0]`` across the edge
wherever the reset cleared them at once, as unequal clear times would in
silicon. It then requires no arm, unchanged reference-valid bits, the old or
the new ``THRESHOLD``, a following access that completes, and no change of the
bridge's or the link's ``pix_clk`` side off a ``pix_clk`` edge. It fails on the
RTL before the reset repair (commit c6b42b6), with 9 failures, and
``make check-reset-skew-bad`` shows that. Metastability itself is not
simulated.

Known misses
------------

- ``capture`` with seed 110 fails its check "armed again in a capture" on the
  ``STATUS.busy`` bit (reads 0, expected 1), on the RTL before and after the
  repair. The probable cause is in the testbench, not confirmed: it expects
  ``busy`` from 8 to 540 cycles after any job's window opens, which holds for
  a tracked A-line's correlator pass but not for a capture A-line, whose
  writes end within about 100 cycles. The sign-off list runs seed 8.
