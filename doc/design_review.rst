Colborne-TRK design review
==========================

The plan was reviewed against the requirements by reading alone, before any
design work, for three kinds of failure: ordinary operation, limits and mode
changes, and budgets. A second reading later worked six more cases through
the plan. Each finding below gives the failing case, its severity, the fix
that is now in the specification, and the testbench run or flow run that
covers it. Run names are those of the top-level testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A lane keeps only its accumulators, so pass 0's sums are overwritten
       by pass 1's products while the accumulator takes the words one a
       cycle. Every word but the first is wrong.
     - serious
     - Each lane moves its sum into a 48-bit hold register on the last
       accumulate, and the hold registers are shifted out as a chain during
       the next pass.
     - ``sums``: every hypothesis sum of two B-scans read through the sums
       window and compared with the model
   * - DR2
     - An accumulation bank is never cleared, so each B-scan adds to the
       previous totals, the old peak wins, and the words overflow after
       about 21 B-scans.
     - serious
     - A-line 0 of a B-scan writes its sums without reading the bank.
     - ``sums``: two B-scans of one axis in a row with different shifts
   * - DR3
     - Tracking runs during a capture and before any capture, against a
       half-written or unwritten reference, and sends a correction.
     - serious
     - A reference-valid bit per axis, cleared when a capture is armed and
       when it starts, set by its 32nd A-line. A capture B-scan is not
       tracked, and a B-scan is tracked only if its axis is valid at ``sob``.
     - ``capture``: tracking before any capture and during a capture gives
       no ``servo_req``
   * - DR4
     - The passes of an A-line run past the next ``sol`` for ``s`` above
       160, where the counters move on, and a lower ``s`` lets ingest
       overwrite the live line under running passes.
     - serious
     - A job register carries the A-line's fields through its work, and a
       window write is applied at a ``sob`` only when the job in flight ends
       before the new window opens.
     - ``window``: ``s`` of 0, 161 and 928, and ``s`` written mid-B-scan up
       and down by more than 160
   * - DR5
     - Above 8 lanes two lanes share a bank. With one read register a bank,
       each lane sees its word for one cycle only and half the products are
       wrong.
     - serious
     - A reference word register in each lane, loaded when its bank serves
       that lane. The port alternates between the pair, and the parity of the
       axial shift picks the first.
     - ``make test-lanes``: the testbench at 6 and 12 lanes (6 is the built size)
   * - DR6
     - A pause written at any cycle closes the gates under a running pass,
       CORDIC step or hand-off, so the correction is late and stale.
     - serious
     - Pause is a request taken at the next ``sob``. The B-scan in flight
       completes, the gates close only when nothing is in flight, and resume
       takes effect at a ``sob``.
     - ``pause``: pause in a pass, in the CORDIC and in the hand-off, and
       resume mid-B-scan
   * - DR7
     - Pause closes the bank gate, so a capture while paused writes nothing
       and tracking resumes against the old reference.
     - serious
     - A capture runs whatever the pause state, with the gates open.
     - ``capture``: pause, capture, resume, then tracking against the new
       reference
   * - DR8
     - A blank B-scan gives all-zero sums. The running maximum keeps
       hypothesis (-4, -4), the phase of (0, 0) is arbitrary, and the loop
       steps by the full range on every blink.
     - serious
     - A threshold on the best squared magnitude, below which no correction
       is sent. Equal magnitudes go to the hypothesis nearest (0, 0).
     - ``limits``: an all-zero B-scan and one below threshold, and ``ties``: equal magnitudes go to the hypothesis nearer (0, 0)
   * - DR9
     - The gate-enable flops were clocked from the trunk node of their gate,
       about 2 ns early, which breaks the 0.6 ns skew limit by itself and
       causes hold misses on scan hops.
     - serious
     - Enable flops sit on balanced leaves of the ungated branch, beside
       their gate, with about 9.1 ns for the enable path.
     - the clock skew script over every ``pix_clk`` sink, and the routed
       clock report per gate
   * - DR10
     - A bank row of 3,222.4 um is wider than the 3:2 core at 45% for any
       logic area below 0.457 mm2, and the outline is frozen at RTL freeze.
     - serious
     - A row of 3,142.4 um, legal for any logic area of at least 0.30 mm2.
     - the floorplan check compares the core width with the row
   * - DR11
     - A recount of flops by unit left 83% behind the gates, below the 85%
       target.
     - serious
     - The register file is clocked through ``u_cg_peak``, which opens for
       each access, and the ingest gate is closed while paused unless a
       capture is pending.
     - the gating-share script at synthesis and placement, and the
       paused-to-full power script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR12
     - A ``pix_clk`` reset during a hand-off clears the offsets while the
       servo side, seeing the reset only through a synchronizer, still takes
       the request and raises ``servo_req`` with false offsets. A register
       read can likewise be acknowledged with cleared data.
     - serious
     - A reset of either side of a link clears the handshake state of both
       sides at once, and each side is released by its own synchronizer.
     - ``reset_handoff`` and ``reset_access``: a pix reset started in each cycle
       of a hand-off and of a register access
   * - DR13
     - An x B-scan with ``s`` = 300 is followed by a y B-scan, and a pending
       ``s`` = 140 is applied at the ``sob``. The job register changes to y
       while the last x pass is still written, compared and filtered.
     - serious
     - Every job ends within 1,000 cycles of its bin ``s``, and a pending
       start is applied only if the old job ends before the new window (at
       ``s' >= s - 23``, or after a sweep with no job).
     - ``window``: x then y with a pending lower start
   * - DR14
     - References stay valid after the window moves, so a still eye gives a
       peak three bins away. A capture started at a ``sob`` whose window
       write is deferred captures with the old window.
     - serious
     - Both valid bits clear when a changed start is applied, and no capture
       starts while a window write is pending.
     - ``window``: valid bits after a changed start
   * - DR15
     - A capture armed twice: the first completes and sets the valid bit,
       the second is abandoned after 20 A-lines, and the next B-scan
       correlates against a mixed reference.
     - serious
     - The valid bit also clears at the ``sob`` that starts a capture.
     - ``capture``: an abandoned second capture leaves the axis unreferenced
   * - DR16
     - While paused, a read of the sums window finds the accumulation banks
       unclocked, and an abandoned capture's counter has no clock.
     - moderate
     - The correlator gate opens for each sums-window read, and the peak gate
       for each counter event.
     - ``sums``: a sums read and a short capture while paused
   * - DR17
     - A long B-scan's correction has already been sent when its 33rd sweep
       shows the overrun for ``s`` below about 58, and not for larger ``s``.
     - moderate
     - A B-scan is complete when its 32nd sweep starts, and its correction
       or capture stands. Later sweeps are ignored until the next ``sob`` and
       counted once as an overrun.
     - ``limits``: long tracked and capture B-scans, and ``window``: long
       B-scans at ``s`` of 0, 161 and 928

Clock tree review
-----------------

The rebuilt ``pix_clk`` tree (clocking section of the specification) was
reviewed before it was built, by a reader who had only the requirements and
the tree plan. The reader walked the farthest paths through the ss, tt and ff
Liberty tables with the plan's wire loads.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CT1
     - The budget left out the bisection levels that the plan's own rules
       create. About 16 bank groups need four fanout-2 levels, not two, and
       the correlator's 3,296 sinks need five, so the correlator, at about
       3.35 ns with derate, is as late as the banks. The port's driving cell
       adds about 0.27 ns if the insertion counts it.
     - high
     - Tree nodes drive up to six parts within 0.4 pF, so dense regions take
       fewer levels. Each gate drives two inverters, one of which splits the
       part around the gate at once. The insertion is measured with the
       driving cell, the worse reading.
     - tree stage report ``6_cts_tree_clock_sinks``, ``make check-clock``
   * - CT2
     - Groups formed under a 0.2 pF bound before the parity is known become
       0.38 pF when parity makes their leaves inverters (six 38 fF inputs).
     - medium
     - Groups are formed with the inverter's input capacitance for every
       leaf, so a group of buffer leaves only comes out lighter.
     - tree stage: loads of the group nets
   * - CT3
     - Parity was checked at sinks only. An odd count of repeaters on the
       826 um ingest branch would clock the gate's latch on the wrong phase,
       which costs the enable half a period.
     - medium
     - Every gate edge takes an even count of inversions, and the polarity
       check covers the gates' clock pins too.
     - tree stage stops on an inverted clock pin
   * - CT4
     - Nodes placed at centroids land on macros (the correlator centroid
       lies in bank 2), and a part that spans a bank row is routed round it.
     - medium
     - Nodes and repeaters are moved clear of the macros and halos. No leaf
       or group crosses a bank row, and a part that spans rows is split at
       the row first.
     - tree stage
   * - CT5
     - Balancing once on global-route parasitics has no answer if the routed
       wires differ.
     - medium
     - Clock nets route on met3 and met4. The first ECO round pads once on
       the extracted wires; the second leaves the tree alone.
     - run records: tree stage, global route and extraction compared
   * - CT6
     - The bank read path, which captures half a period after the SRAM clock,
       was not budgeted against the tree's duty-cycle loss.
     - medium
     - The read path's budget is in the timing budgets table; sign-off times
       both edges through the inverting tree.
     - sign-off ``slack``
   * - CT7
     - Only the root was common to the correlator and the banks, so the
       non-common 2.8 ns costs about 0.28 ns of OCV in setup at ss.
     - low
     - The correlator gate takes its clock from the trunk's first inverter.
     - sign-off ``slack``
   * - CT8
     - Wire loads at 0.18 fF/um were below met3's 0.215 fF/um.
     - low
     - Loads are estimated at 0.2 fF/um, and the balance uses global-route
       parasitics.
     - tree stage
   * - CT9
     - The ungated region's box does not hold the enable flops beside the
       far gates, so its tree or the enables run about 1,000 um.
     - low
     - The enable flops stay beside their gates on ungated leaves of their
       own, reached by the ungated tree.
     - ``make check-clock-report`` enable slack

Tree redesign review
--------------------

The clock tree of release 1.2 was read against the requirements by a reviewer
who had only the requirements and the plan (the clock gating, floorplan and
clock tree sections of the specification). The reviewer checked the stage
delays of the budget against the ss Liberty in OpenSTA. Runs named r15 are
the tree-stage trials of that release.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CT10
     - Every sink is padded up to the latest, so the latest branch sets the
       insertion, and the stage limits allow branches far later than the
       budgeted one (a gate group at 0.08 pF and a leaf at 0.1 pF give about
       3.38 ns with derate; every node at 0.35 pF about 4.2 ns).
     - serious
     - The tree stage times every branch on global-route parasitics and
       reports the latest before balancing, which is what the budget is held
       to. The limits stay as they are.
     - tree stage report ``6_cts_tree_clock_sinks``; ``make check-clock`` on
       the routed block
   * - CT11
     - The skew budget leaves out the 5% derates, 0.255 ns between a sink
       near the pin and a row-end sink.
     - serious
     - Skew is the spread of late arrivals at ss, in which the derate scales
       both ends alike. The derates between pairs of sinks act on setup and
       hold, which sign-off times with them, and the bank read path keeps its
       0.3 ns skew allowance in the timing budgets.
     - sign-off ``slack`` and ``clocks``; ``make check-clock``
   * - CT12
     - A clkbuf_16 pad takes 0.3 to 0.65 ns at the slews and loads high in
       the tree, not 0.215 ns, so pads can overshoot the latest branch.
     - high
     - Each of the four balancing passes pads on freshly global-routed
       parasitics and rounds down, and the ECO rounds pad on extracted wires
       only where a branch is early by three quarters of a step.
     - tree stage: latest 3.074 ns before and 3.164 ns after balancing (r15)
   * - CT13
     - Cloned gate cells would fail equivalence with the synthesized netlist,
       which has one latch cell a region.
     - high
     - Sign-off's equivalence proves clock gates as enables and its structure
       check admits cloned gates, so the clones stay in the layout only.
     - ``signoff run --only equiv,structure`` on this build's global-route
       database: both pass, 6 of 6 items each
   * - CT14
     - One enable flop cannot drive tens of gate cells across the die within
       the fanout, capacitance and slew limits.
     - high
     - repair_design buffers each enable net after the tree is built (setup
       at ss -9.156 ns before repair, +1.186 ns after, at the tree stage). The
       enable flop stays where placement puts it.
     - sign-off ``electrical``; ``make check-clock-report`` enable slack
   * - CT15
     - With the gates at the bottom, the fanout tree, its pads and 135 gate
       clock pins keep toggling while paused, estimated at 13 to 18% of full
       load against the 18% limit.
     - high
     - The ratio is measured on the routed block with the testbench's
       activity. No budget was written ahead of it.
     - ``make check-power-ratio`` on the release build
   * - CT16
     - The budget follows a row-end read register, but the north channel's
       write pipeline is farther and reached only through the centre gap.
     - high
     - Both were timed at the tree stage. In r15 the latest sink is a row-end
       read register of the north row (3.074 ns), and the north channel's
       latest group arrives within 0.05 ns of it.
     - tree stage report ``6_cts_tree_clock_sinks``
   * - CT17
     - In shift mode the three trees share no clock path, and scan hops and
       crossings between them would fail hold.
     - high
     - No chain crosses a clock domain (six pix_clk chains, one each for
       reg_clk and servo_clk). The shift-mode tree stage repairs hold on the
       shift paths, and sign-off times shift mode at ff.
     - ``6_cts_shift`` report (hold +0.094 ns at ff after repair); sign-off
       ``slack``
   * - CT18
     - A node at 0.35 pF into a gate clock pin, or a gate cell at 0.08 pF,
       gives about 0.2 ns of slew at tt.
     - medium
     - The 150 ps limit holds at register and SRAM clock pins, which leaf
       buffers drive within 0.1 pF.
     - sign-off ``clocks`` at tt
   * - CT19
     - The plan leaves open which group keeps the region's cell, how clones
       are named, where a node on a macro goes, whether a leaf may mix
       regions, what a padded branch is and how the gated share is counted.
     - medium
     - The specification now states each rule.
     - ``make check-gating`` (94.5% of 4,930 pix_clk flops at Lanes 6)

Clock power review
------------------

The plan of release 1.3's tree (clocking section of the specification: gate
cells in sub-regions, cells sized to their loads, delay-buffer pads, and the
latency and power budgets) was read by one reviewer with only the
requirements and that plan. The reviewer recomputed the budgets from the
kit's Liberty at ss, tt and ff.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CP1
     - The sizing loads are set on the mean of rising and falling slew, so a
       leaf at its limit rises in 0.22 to 0.23 ns at ss, and a clkbuf_8 leaf
       at 0.0808 pF gives 0.149 ns at tt at its own output, about 0.150 ns at
       the far flop with the leaf wire.
     - serious
     - None to the table. Sign-off times clock-pin slew at tt on the
       extracted block, and the leaves stay within it. Sizing on the rising
       edge would move about a fifth of the leaves to clkbuf_16.
     - sign-off ``clocks``: 137.0 ps at tt in trial r18e (limit 150), 0 of
       5,035 pins over
   * - CP2
     - The power table's leaf figure equals 386 x 0.085 pF x CV²f, so it
       looks like switching power alone, and the planned leaf saving would
       vanish once internal power is added.
     - medium
     - The figures are OpenSTA's internal, switching and leakage power per
       class. The specification now says so, and gives the leaves' internal
       power (4.6 mW falling to 2.2 mW).
     - ``make check-power-ratio`` by class: leaves 7.08 mW at full load in
       r18e (r17 8.85 mW)
   * - CP3
     - 4.6 mW of leaf switching needs about 22 pF, which is more flop clock
       pins than 386 leaves of at most 20 sinks can hold.
     - medium
     - The 4.6 mW is the leaves' wire (about 60 mm) and 5,055 sink pins
       together; the specification now says so.
     - ``scripts/clock_layers.tcl``: 66 mm of leaf wire in r18e
   * - CP4
     - The finest pad is 0.22 ns, so the plan's "within 0.05 ns" cannot hold:
       a branch early by up to about 0.2 ns gets no pad, and the skew budget
       has no room for that and the spread below a gate.
     - medium
     - The specification now gives the residual (up to about 0.17 ns early).
       No finer pad was added.
     - ``make check-clock``: skew 0.286 ns at ss in r18e (aim 0.5, limit 0.6)
   * - CP5
     - The channel node drives 0.27 pF, over the clkinv_16 load of the
       sizing table, and the rule does not say what happens then.
     - low
     - Such a node stays a clkinv_16 and is counted in the stage report
       (three in r18e). Splitting it was not done.
     - tree stage report ``clock_sizing ... over_plan 3``

Spare cells and metal-only change review
----------------------------------------

The plan of releases 1.4 and 1.4.1 (specification sections on spare cells and
on the metal-only change, with the bit's definition from the interface
document) was read by one reviewer with only the requirements and that plan.
A first reading stopped after two findings, both of which the full reading
repeats (R2 and R5). The plan's own review gave E1 to E5 below, and the full
reading R1 to R10.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``[frozen]`` compares the change with the base that the same run
       rebuilds, so it passes even if the rebuild differs from release 1.4,
       and the base's stage stamps read shared flow files, so a change
       script that edits one reruns the base.
     - serious
     - Release 1.4's record commits a digest of its base (instance names,
       masters, origins and orientations, fillers, taps and spares, stage
       stamps, thread count). ``make`` recomputes it on the rebuilt base and
       stops on a difference. The change's scripts are new files under
       ``eco/``.
     - ``make check-base-digest-bad``: fails on a copy with one tap moved by
       one site
   * - E2
     - The change's sign-off would read ``design.json``, which names ``rtl/``
       and ``tb/``, so the bench and the RTL proof would run the released RTL;
       the twelve runs are the command's maximum.
     - serious
     - ``eco/design.json`` names the patched copies and keeps the twelve runs,
       with the new checks inside them; the same-cycle rule is an assertion
       in the patched RTL.
     - sign-off ``bench``, ``coverage`` and ``mutants`` of
       ``signoff/trk_eco.toml`` on the patched copies
   * - E3
     - Metal fill on met1 to met4 is in the way of new routes, and the
       stock ECO round moves fillers and cells.
     - serious
     - The change starts from the last database before fill, moves no cell,
       routes incrementally and runs the base's final stage.
     - the change stage's own check that no cell moved; sign-off ``frozen``
       in run r22 (0 cells added, removed, moved or resized)
   * - E4
     - A spare flop on an ungated leaf, or another region's leaf, sees other
       edges than the register file while paused; ``sdfxtp`` has no reset; a
       scan hop in metal has no hold cell.
     - serious
     - Reset flops and delay cells within 50 um of the register file's and
       loop filter's ``u_cg_peak`` sinks; the change's flop is a reset spare
       on such a leaf; it is not scanned (specification, spare cells).
     - ``make check-spares``; the patched bench's paused cases
   * - E5
     - With kp = 0 and a target beyond ``LIMIT_X`` the integrator clamps on
       every update while the output sits exactly at the limit.
     - serious
     - The bit is set when either clamp engages.
     - the patched bench's kp = 0 case
   * - R1
     - If the integrate or output state lasted more than one cycle, the clamp
       condition in that state would set the bit without an update, and a
       clear in those cycles would be lost.
     - serious
     - None needed: each of the two states lasts exactly one ``clk_peak``
       cycle and writes its register in it, so the set term is the write
       enable of the update. A paused gate stops both the loop filter and the
       bit.
     - the patched bench's clear while paused, and the assertion of the
       same-cycle rule
   * - R2
     - A base comparator may use ``>=`` where the bit needs ``>``; the two
       differ only with the sum exactly at the limit, which random patterns
       almost never hit, so a wrong net could be reused.
     - serious
     - The plan's database is proved equal to the patched synthesis by the
       sign-off ``equiv`` before the route, and the bench sets sums exactly
       at plus and minus the limit.
     - ``signoff run signoff/trk_eco.toml --only equiv -D stage=10_eco_plan``
       passed in trial r21 and in run r22, and the full ``equiv`` of the
       routed change in r22 (6 of 6 items)
   * - R3
     - The used spare keeps its name while the reference names the RTL
       register, and 103 unused spare flops match nothing.
     - serious
     - The equivalence check matches renamed registers; the unused spares
       drive nothing.
     - sign-off ``equiv`` passed for release 1.4 (r20, r22) and release
       1.4.1 (trial r21, run r22)
   * - R4
     - An undecided point fails ``equiv``.
     - serious
     - The patched RTL is synthesized by the same script and settings as
       the base.
     - sign-off ``equiv`` of release 1.4.1 in run r22: no undecided point
   * - R5
     - If the base has no net for the ``CMD`` write, the ``STATUS`` select or
       the clamp, the change needs up to about 29 cells against 20 logic
       spares in the two groups beside the register file and loop filter.
     - serious
     - The plan is searched on release 1.4's own database, and may take any
       unused spare of the control groups; it stops if spares run short.
     - trial r21: 8 spares of control groups 11, 14, 15 and 16 (10 with
       the long-net buffers), longest new net 358 um; run r22: 10 spares of
       the same groups, longest new net 354.9 um
   * - R6
     - The change reroutes the ``u_cg_peak`` leaf and the reset net that the
       new flop joins, and the router moves neighbours, which can shift clock
       arrivals and hold at ff.
     - serious
     - Both nets are leaves of at most 32 sinks. Insertion delay, skew, the
       per-gate clock report, and setup and hold in both modes at both
       corners are measured again on the changed block.
     - trial r21: insertion 3.304 ns and skew 0.269 ns at ss as in release
       1.4, sign-off ``slack`` and ``clocks`` passed; the first attempt missed
       setup by 2 ps through a long tap, fixed by buffered taps; run r22:
       insertion, skew and the clock report as in release 1.4, hold at ff
       at least +0.429 ns at every pin that the change connects
       (``make eco-paths``)
   * - R7
     - A kit cell changed under the same name passes a digest of names,
       masters and places.
     - serious
     - The digest also holds the kit files that the flow reads and the tools'
       versions.
     - ``make check-base-digest`` on r20's build
   * - R8
     - About 20 stuck-at faults in the new cells reach only the unscanned
       flop.
     - minor
     - Accepted: the new flop is listed as a functional flop outside the
       chains (specification, spare cells).
     - none
   * - R9
     - A set and a clear in one cycle can in principle be placed from the
       ports by timing a ``CMD`` write to a clamping update.
     - minor
     - The rule stays an assertion in the patched RTL, since the bridge's
       synchronizers make the write's cycle depend on the phase of two
       clocks.
     - the assertion in the patched bench
   * - R10
     - One tie cell ties up to 43 pins of a control group.
     - minor
     - None needed: sky130hd's Liberty and the SDC set no fanout limit, and
       ``conb_1`` drives up to 1.79 pF.
     - sign-off ``electrical`` of release 1.4 (r20) passed

Run r22 found a fault that neither reading named: sign-off's ``[frozen]`` li1
item compares contacts by net, and with the change's nets excepted it passes,
but seven contacts' li1 pads overhang their cell pin's li1, so the li1 mask
of release 1.4.1 differs from release 1.4's (7 slivers, 0.0284 um2 in all,
``make eco-li1``). The causes and the fix are in run record r22; the item
stays open in ``signoff/pending``.

Reset and update repair review
------------------------------

Four faults of release 1.4.1's RTL were found after its sign-off, F1 to F4
below. They are repaired in release 1.5. The repair (RTL, specification and
interface sections on capture, the loop filter and resets) was then read by
one reviewer with the requirements, those sections and the RTL change alone.
The reviewer worked the cases by hand and with scratch simulations of the
bridge (45 seeds of 40 reset events each) and the link (15 seeds of 60),
with random resets alone or together at random clock phases, and gave
findings RV1 to RV4. Gate-level and delay-annotated simulation were not part
of that reading.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - An x capture's 32nd window opens, and 45 ``pix_clk`` cycles later the
       host arms x again. The capture's pending completion sets the valid
       bit again at its end, so ``STATUS`` reads 0x010A and the next x B-scan
       is tracked against the old reference.
     - serious
     - An arm clears the axis's ``cap_wait_q`` and holds off the completion
       in its own cycle.
     - ``capture``: STATUS 0x0108 after the arm and no correction from the
       next x B-scan (fails on the unrepaired RTL)
   * - F2
     - ``GAIN_LAT`` written from 0x0102 to 0xF0FF while the loop filter runs
       gives ``servo_x`` = -1264 (integrate step with ki 1, output step with
       kp 255), where -1011 or -1503 is allowed. ``LIMIT_Z`` written during
       an update clamps the integrator with the old limit and the output
       with the new one.
     - serious
     - The lateral kp, ``GAIN_AX`` and the lateral and z limits are
       registered with the errors in the last idle cycle.
     - ``limits``: both writes during an update, checked against the old
       settings (fails on the unrepaired RTL)
   * - F3
     - ``reg_rst_n`` alone, a few hundred picoseconds before the edge at
       which the register file decodes a ``THRESHOLD`` write, clears the
       bridge's ``pix_clk`` flops asynchronously, each at its own time. The
       register file can decode ``CMD`` and arm both captures, and a cut
       ``SUM_LO`` read can hang the port. ``servo_rst_n`` alone clears the
       link's ``pending_q`` and ``req_level_q``, which reach ``STATUS.busy``
       and the gate-enable flops, at any instant.
     - serious
     - The ``pix_clk`` side of each link is cleared asynchronously only by
       ``pix_rst_n`` and takes the link's own reset through a two-flop
       synchronizer, dropping its request on a ``pix_clk`` edge.
     - ``make check-reset-skew``. A zero-delay simulation clears every flop
       in one time step, so the unequal clear times are stood in for by
       holding the flops that the reset cleared at once across the edge.
       On the unrepaired RTL the cut write arms both captures, the cut read
       hangs the port and the link's flops change 7 to 9 ns after a
       ``pix_clk`` edge. The metastability itself is left to the
       synchronizer design and to static timing.
   * - F4
     - ``pix_rst_n`` falls a few nanoseconds before a ``servo_clk`` edge while
       ``servo_req`` is high with ``servo_x`` = -5. ``servo_req_q`` and the
       48 offset flops clear at the same instant, each reaching the scanner
       on its own path, so the scanner can take ``servo_req`` = 1 with bit 15
       already clear (+32,763). ``reg_ack`` and ``reg_rdata`` likewise.
     - serious
     - The data registers leave every asynchronous clear. They keep their
       value at the assertion, while the qualifier falls, and clear on an
       edge of their own clock.
     - ``reset_traffic`` (a correction on offer at ``pix_rst_n`` and at
       ``servo_rst_n``) and ``reset_access`` (an ID read at ``pix_rst_n`` and
       at ``reg_rst_n``), with the data-hold check of every run: data
       unchanged up to the next edge and 0 from the second (fails on the
       unrepaired RTL)
   * - RV1
     - An arm in the very cycle in which the 32nd A-line's job loads leaves
       the valid bit set when the window opens, and one cycle later it
       clears it. The interface had no row for an arm during a capture.
     - minor
     - A row in "Where requests meet" and a sentence in the specification
       state both sides of that cycle.
     - the reviewer's simulation of the sequencer; ``capture`` keeps its
       check of an arm at A-line 12
   * - RV2
     - The specification said that no ``pix_clk`` register samples a flop
       that clears at an arbitrary instant, but the synchronizers' first
       stages do.
     - minor
     - The sentence excepts a synchronizer's first stage.
     - none needed
   * - RV3
     - ``reg_rdata_q`` and ``servo_offsets_q`` decode their clear from the
       side's reset synchronizer output, which falls asynchronously. An
       assertion inside the setup window of the first edge can leave bits
       unknown for that one cycle.
     - minor
     - Accepted: the qualifier is already low then, and every bit reads 0
       from the second edge. The interface says that the data are not valid
       on the first edge after the assertion.
     - the reviewer's bridge and link simulations (``reg_rdata`` and
       ``servo_x/y/z`` 0 by the second edge in every event)
   * - RV4
     - The specification said that the ``pix_clk`` side clears two or three
       cycles after the assertion, but the pin-to-synchronizer bound of
       12.207 ns allows up to five.
     - minor
     - The specification gives at most five cycles from the pin.
     - sign-off ``slack`` (the reset bound)
