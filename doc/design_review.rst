..
   ---------------------------------------------------------------------------
   design_review.rst : review findings on the plan and their cover
   ---------------------------------------------------------------------------

=======================
Design review findings
=======================

The plan was reviewed against the statement of work before design work began,
by reviewers who had no part in it and who worked concrete cases through it.
A second round worked six further cases through the plan. Each finding below
gives the failing case, its severity, the fix now in the specification, and
the bench run (``+test=NAME`` in tb/brx_tb.sv) or project script that covers
it. A run named here is listed with its result in runs/.

1. First round
==============

The following table lists the first round's findings.

.. list-table:: First-round findings
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A lane reset clears the lane's Gray write pointer asynchronously, so
       the core can see a pointer that was never written and read stale
       entries. A 20 ns core reset ends before the lane side samples it.
     - blocker
     - Both sides' pointer logic is reset by either reset, through a reset
       synchronizer in each clock. Each side keeps its port closed until it
       sees the other side out of reset (spec 3.1).
     - ``lane_reset``, ``core_reset`` (with a pulse shorter than a lane
       period)
   * - R2
     - After a core reset the power sum subtracts samples written before the
       reset and never recovers, flooding or starving detection.
     - blocker
     - Per-channel fill count. P subtracts only after 64 samples since the
       restart, and nothing is declared before the history is full (spec
       3.5).
     - ``core_reset``, four-state reset run
   * - R3
     - Eight bursts of 256 symbols at four cycles took 8,192 of the 8,200
       cycles, and the eighth burst's first samples were overwritten.
     - major
     - Only the symbols after the sync are demodulated, 6,400 cycles for
       eight V/D bursts. A V/D burst spans 864 of 1,024 samples (spec 3.6).
     - ``workload`` (``FIGURE clear_cycles``, eighth payload checked bit for
       bit)
   * - R4
     - A burst whose last sample was the first of a ring word waited one
       sample period for its partner.
     - major
     - Each sample is written to its half of the word at once with the bit
       mask (spec 3.3).
     - ``workload`` (bursts ending on an even index)
   * - R5
     - A poll response (S2*) was taken as a V/D burst.
     - major
     - The signs of both correlations separate the four classes (spec 3.5).
     - ``classes_errors``
   * - R6
     - A marker after the window closed held its lane for a slot, so its
       buffer overflowed and its channels ran a slot behind.
     - major
     - A window closes at release or after 50 us. A late marker passes
       without holding. A full buffer drops words and the lane realigns at
       its next marker (spec 3.2).
     - ``markers`` (40 us skew, 60 us late, 55 us early, missing), 
       ``overflow``
   * - R7
     - A marker on a clock without valid was lost or delayed by up to
       5.9 us.
     - major
     - An entry is written for valid or marker (spec 3.1).
     - Lane latency script, ``markers``
   * - R8
     - A control reset cleared the detection gain at a time unrelated to the
       core clock, and a core reset could upset ``ctrl_irq``.
     - major
     - The core keeps a working copy loaded by ``COMMIT``. Boundary
       registers assert and release reset on their own clock (spec 3.10).
     - ``ctrl_reset``, ``core_reset``
   * - R9
     - The planned outline could not be 53% utilized.
     - major
     - The core is sized from the macros and the measured cells (section
       7).
     - Floorplan rule check on the placed layout
   * - R10
     - The queue macro rotated by R90 faced the die edge and turned its
       supply pins parallel to the Metal5 straps.
     - major
     - The queue lies flat (MX) in the south-east corner, pins north.
     - Floorplan rule check, signoff ``macros`` and ``grid``
   * - R11
     - A bench compressed 16 times overflowed the buffers at a legal 40 us
       skew.
     - major
     - Skew, late, missing and overflow cases run at the air rate. The
       highest sustained rate is stated (spec 1.1).
     - ``markers``, ``overflow``
   * - R12
     - Rounded budgets fell below the limits (11.3 for 11.3035 ns).
     - minor
     - The SDC computes every budget from the period.
     - ``signoff run --early`` in CI

2. Second round
===============

The following table lists the second round's findings. Each held for the plan
as it stood, and each fix is now in the specification.

.. list-table:: Second-round findings
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R13
     - A lane stops or is held in reset while its channel's V/D burst waits
       for its last sample. The burst stays at the head of a queue served in
       order, complete bursts of other lanes wait behind it, and their rings
       wrap.
     - blocker
     - A burst is queued only once its last sample is in the ring. A lane
       reset, disable or overflow cancels its channels' pending bursts (spec
       3.6).
     - ``lane_reset`` (lane held in reset across a burst)
   * - R14
     - A lane reset clears core-side pointer logic asynchronously while the
       aligner and writer sample it.
     - major
     - The lane reset reaches the core side through a synchronizer and acts
       as a synchronous clear that closes the read port (spec 3.1).
     - ``lane_reset``, signoff ``crossings``
   * - R15
     - With no I/Q flag on the port, a reset released between I and Q pairs
       every later sample wrongly, and the channel goes deaf without a flag.
     - major
     - The first word of a channel at or after a marker is I. After any
       break the lane and the writer discard words up to the next marker
       (spec 3.1, 3.3).
     - ``iq_pairing``
   * - R16
     - The aligner could not tell a late marker from the first marker of a
       new slot, so a lost marker could leave a lane out of every later
       window.
     - major
     - A marker is late only within 2 ms of the last window's opening. Any
       other marker opens a window. A timed-out window emits the aligned
       marker (spec 3.2).
     - ``markers``
   * - R17
     - A management burst from another aircraft at a different offset gave
       the V/D burst a start estimate 24 degrees off, so most decisions were
       wrong.
     - major
     - The V/D burst starts from its own S2 phase, and the M estimate is
       combined only within the ``AFC_CFG`` limit (spec 3.6).
     - ``weak_afc`` (0 Hz M burst, 700 Hz V/D burst)
   * - R18
     - Four-bit differential samples rounded a burst 12 dB weaker than the
       last one to zero, so it could not be detected.
     - major
     - Each quantized d(n) carries a 3-bit exponent, applied when the taps
       are summed (spec 3.5). The history grows from 4,096 to 5,632 bits.
     - ``weak_afc`` (amplitude 250 after 1,000)

3. Clock structure round
========================

The clock gating, gate cloning and clock tree plan of spec sections 4.1, 4.2
and 7 was reviewed against the statement of work by a reviewer who had no
part in it and who received only the requirements and those sections. The
reviewer recomputed the budgets from the kit's Liberty. The following table
lists the findings.

.. list-table:: Clock structure findings
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - A gate driving eight registers directly sees about 24 fF of clock
       pins and 17 to 23 fF of wire in a 2x4 cluster, 41 to 47 fF in all,
       and its output slew at the typical corner is 172 to 196 ps against
       the limit of 150 ps.
     - major
     - Each gate clone is cut by load as well as by count: at most eight
       registers and 30 fF of pins and wire, about 132 ps at the typical
       corner (spec 4.1). R6's routed leaf nets exceeded the estimate (40
       pins up to 163 ps), and the load was cut to 25 fF from R7 on.
     - ``gates`` and ``cts`` stage reports (``cts_clock_slew.txt``);
       signoff ``clocks`` (slew at the typical corner)
   * - C2
     - A gate and a leaf buffer driving the same load differ by up to
       0.22 ns, and ``core_clk`` and ``ctrl_clk`` share no part of their
       trees, so with 5% OCV the pair skew reaches 0.66 ns at the slow
       corner.
     - major
     - Ungated registers hang on ``sg13g2_buf_1`` leaf drivers, whose
       output stage is the gate's, so a gated and an ungated register differ
       by about 40 ps. The budget carries OCV on the unshared control tree
       (spec 4.2).
     - clock report (``make clock-report``); signoff ``slack`` on the
       control crossing paths
   * - C3
     - Core registers span about 2,175 x 1,380 um, so the farthest leaf is
       1,780 um from the trunk's end, not 1,400 um, and the upper tree takes
       about 1.14 ns. With a detour around the macro columns the insertion
       reaches 2.7 ns.
     - major
     - The upper tree is budgeted at 1,800 um with a detour allowance, and
       the trunk ends at the centre of the core registers' spread (spec
       4.2).
     - ``cts`` stage report; clock report on the routed layout
   * - C4
     - The queue lying flat is at least 310 um wide and does not fit in a
       250 um east band beside ring 7.
     - blocker
     - The specification described the queue's place wrongly. It lies in
       the south band below ring 7's column, pins facing north, as the
       floorplan script places it (spec 7).
     - ``make check-floorplan``; signoff ``macros``
   * - C5
     - With 1,700 leaf drivers at a fanout of eight, the lowest tree level
       has four spare inputs, so the nine SRAM clock pins overload some
       buffers beyond the kit's fanout limit of eight.
     - minor
     - The SRAM clock pins hang on upper-tree nets within the fanout limit,
       and the write path's setup is judged with the SRAM clock early.
     - signoff ``electrical`` (fanout) and ``slack``
   * - C6
     - The table of gated groups was a placeholder, so the leaf driver and
       clone counts could not be checked.
     - minor
     - Every gated group is listed with its enable and flops (spec 4.1),
       and the run record gives the clone count.
     - run record of the gated layout
   * - C7
     - The block took the whole 3% static drop, so any drop of the SoC's
       grid lands on top of it.
     - minor
     - The block's measured drop is stated as its share, with the rest left
       to the SoC (spec 7, integration notes).
     - signoff ``ir``

4. Release 1.1 clock round
==========================

The leaf structure and the sized tree of release 1.1 (spec 4.1 and 4.2)
were read against the statement of work by a reviewer who had no part in
them and who received only the requirements and those two sections. The
reviewer checked the arithmetic against the quoted Liberty figures. The
following table lists the findings, what changed and the run that covers
each.

.. list-table:: Release 1.1 clock findings
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - The budget's upper limits add to 2.59 ns, over the planned 2.50 ns,
       and leave out the sink-cluster level; the upper-tree range does not
       follow from the level table.
     - fault
     - The budget counts the sink cluster in the upper tree, plans at most
       2.60 ns and gives R12's measured parts beside the plan (spec 4.2).
     - ``cts_budget_final.txt`` in R12 and the release run; own
       ``clock-report`` (insertion at most 2.7 ns)
   * - L2
     - The skew budget leaves out on-chip variation and gives placement
       0.40 ns where the balance window allows 0.45 ns.
     - fault
     - The skew row takes the 0.45 ns window; the text says that sign-off's
       5% derates apply on top of the arrivals in every check (spec 4.2).
     - signoff ``slack`` (setup and hold with derates, both corners); own
       ``clock-report`` (skew at most 0.6 ns)
   * - L3
     - At eight registers a leaf and eight leaves a gate, about 400 sinks
       would follow, not 1,100.
     - fault
     - The text gives the measured cluster sizes (4.6 registers a leaf,
       2.6 leaves a gate, limited by the loads of interleaved banks) and
       R12's count (spec 4.2).
     - ``gates.txt`` in R12 and the release run
   * - L4
     - The leaf's slew was read at 0.1 ns input slew, where the gate gives
       it 0.30 ns, and routed leaf nets ran above their estimates in R6.
     - risk
     - The level table reads the leaf at 0.30 ns input slew: 0.15 ns slow,
       0.10 ns typical at 40 fF (spec 4.2).
     - signoff ``clocks`` (clock-pin slew at most 150 ps, typical corner,
       routed)
   * - L5
     - SRAM clock pins on upper-tree nets arrive well before their
       neighbouring registers, which the section did not state.
     - fault
     - The early SRAM clock is stated as intended, with the ring read's
       1.2 ns of margin (spec 4.2), as in release 1.0.
     - signoff ``slack`` at the SRAM pins, both corners
   * - L6
     - The control tree is not built like the core tree, its balance is
       made at the slow corner, and its shift-mode source is not stated.
     - risk
     - Unchanged from release 1.0; the mux select is ``test_mode``, and
       the control mux's test input is given its functional input's
       arrival (flow notes 9.4).
     - signoff ``slack`` in both modes at both corners
   * - L7
     - A lane's shift-mode target may be earlier than any core tree net,
       and trunk-buffer chains only add delay.
     - risk
     - The chain from the nearest trunk buffer brought every lane input
       within 0.17 ns of its target in R12, where the tree nets in reach
       arrived about 1.0 ns late (flow notes 9.4).
     - ``cts`` log of the release run; signoff ``slack`` and ``clocks`` in
       shift mode; own ``scan-shift``
   * - L8
     - The lane trees have no level table, and "16 entry registers" is
       unclear.
     - minor
     - The text says that each lane has one gate for each of its 16
       entries, each with a short tree from the tree builder, unchanged
       from release 1.0 (spec 4.1).
     - own ``clock-report`` (lane insertion at most 3.5 ns, skew at most
       0.5 ns)
   * - L9
     - A gate and a branch buffer share only the output stage, so their
       delays differ and scale apart between corners.
     - risk
     - Not changed; the balance is made at the slow corner, and hold is
       repaired at the fast corner on the routed layout.
     - signoff ``slack`` (hold, fast corner)
   * - L10
     - Each clone clocks its enable check a gate and a leaf ahead of its
       registers, and the enable fans out to every clone.
     - risk
     - The enable nets are buffered to the fanout limit in the ``gates``
       stage; gate enable setup is reported at the clock tree stage.
     - ``cts_gate_enables.txt``; signoff ``slack`` and ``electrical``;
       own ``reset-xcheck``

5. Release 1.1 second clock round
=================================

Sections 4.1 and 4.2 were revised for the gate load of 20 fF (runs R15 and
R16) and read again against the statement of work by a reviewer who had no
part in them and who received only the requirements and those two
sections, and who recomputed the figures that they quote. The following
table lists the findings, what changed and the run or check that covers
each.

.. list-table:: Release 1.1 second clock findings
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L11
     - The planned insertion of at most 2.60 ns is 2.73 ns with the 5%
       late derate, over the 2.7 ns limit; R14 reached 2.745 ns routed.
     - fault
     - The budget plans at most 2.47 ns (2.59 ns with the derate) and
       says that the limit is read with the derate (spec 4.2).
     - own ``clock-report`` (insertion with the late derate)
   * - L12
     - The skew has no stated basis: the plan leaves the derates out, the
       measured figures include the late one.
     - fault
     - The basis is stated: the spread of the late arrivals with the 5%
       late derate, as in release 1.0; the early derate enters every hold
       check (spec 4.2).
     - own ``clock-report``; signoff ``slack`` (hold, both corners)
   * - L13
     - The budget's gate row still gave 0.20 to 0.34 ns at 45 fF and the
       leaf row 0.30 ns, against 0.24 and 0.28 ns in the level table.
     - fault
     - Rows redone for 20 fF; the text gives the 0.11 ns left for routed
       growth (spec 4.2).
     - ``cts_budget_final.txt`` of the release run
   * - L14
     - Branches of four and five upper-tree levels differ by one buffer
       delay, which scales apart from the rest at the fast corner.
     - risk
     - Not changed: the tree builder chooses the levels, and hold is
       repaired at the fast corner on the routed layout. R15 showed the
       tree's spread at the sink clusters as the next cause of skew
       (runs/r15_gate_load_trial.rst).
     - signoff ``slack`` (hold, fast corner); own ``clock-report``
   * - L15
     - In shift mode the control registers would arrive early by the delay
       cells in front of the control mux's functional input.
     - risk
     - Already covered: the control mux's test input is given the
       arrival of its functional input (flow notes 9.4), so the control
       registers keep their offset to the core in both modes.
     - signoff ``slack`` in shift mode, both corners
   * - L16
     - The leaf's slew is checked at the typical corner, and routed loads
       grow; at the slow corner the leaf gives 0.15 ns at its estimate.
     - risk
     - Not changed: sign-off holds register clock pins to 150 ps at the
       typical corner, and the leaf's 40 fF leaves 0.092 ns there.
     - signoff ``clocks`` (clock-pin slew, typical corner, routed)
   * - L17
     - The 0.45 ns balance window leaves 0.15 ns of the skew limit, and
       R14's routed stages differed by up to 0.2 ns from the global-route
       estimate.
     - risk
     - The gate load of 20 fF narrows the gate and leaf stages (R15: at
       most 0.29 ns each, against 0.50 and 0.37 ns in R14); the control
       registers join the second balance (spec 4.2).
     - own ``clock-report`` on R16
   * - L18
     - A gate's clock arrives up to 1.1 ns before the registers that
       launch its enable, which costs the enable paths that much of the
       period.
     - risk
     - Covered as before (L10): enable setup is reported at the clock
       tree stage and timed by sign-off.
     - ``cts_gate_enables.txt``; signoff ``slack``
   * - L19
     - The sink count of 1,742 gates and clones includes the lane gates.
     - minor
     - The count gives 64 of them on the lane clocks and about 1,950 core
       and control sinks (spec 4.2).
     - ``gates.txt`` of the release run
   * - L20
     - The R14 range of 1.99 to 2.74 ns was called the core registers',
       but its earliest register is a control register.
     - minor
     - The text gives the core and control range and the core's alone
       (spec 4.1).
     - runs/r15_gate_load_trial.rst
   * - L21
     - Eight leaf buffers take 19.6 fF, so the gate's fanout limit of
       eight cannot be reached within 20 fF.
     - minor
     - The text says that a gate drives two or three leaf buffers in
       practice and that the fanout limit no longer binds (spec 4.1).
     - ``gates.txt`` of the release run

6. Release 1.1 area round
=========================

The paragraphs that release 1.1's area recovery changed, the test
paragraph of section 4 (chains ordered by clock leaf, trees for the scan
enable and the core reset) and section 4.2 (late sink clusters hung again
before the second balance), were read with the rest of section 4's
introduction and section 4.2 against the statement of work by a reviewer
who had no part in them and who received only the requirements and those
sections. The following table lists the findings, what changed and the run
or check that covers each. Findings on text that the area recovery did not
change are listed with the check that already covers them.

.. list-table:: Release 1.1 area findings
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L22
     - Routed skew and insertion rest on a balance at global routing, with
       up to about 0.2 ns of error per leaf left to routing; R14 exceeded
       both limits routed.
     - risk
     - None in the text; the routed figures are measured on every full
       run, and R14's misses are recorded.
     - own ``clock-report`` on the final layout of the release run
   * - L23
     - A moved cluster is accepted after routing, after the balance has
       placed cells for it; the new parent may exceed the fanout limit or
       carry an SRAM clock pin; siblings of both parents change.
     - fault (text)
     - The text says that the move is judged on global-route parasitics
       before the balance, which then reads every arrival afresh, and that
       only nets with fewer than eight cluster buffers and no other load
       are taken (spec 4.2).
     - ``groute_balance.txt`` of the release run; sign-off electrical
       (fanout) and the clock report
   * - L24
     - Chains ordered after the tree may come to end on a synchronizer's
       first stage; the place of the step in the flow and the direction of
       a leaf change are not given.
     - fault (text)
     - The text says that each chain keeps both its ends, that the step
       runs at the tree stage before the repair, and that the direction is
       not chosen by arrival and is left to the shift-mode hold repair
       (spec 4).
     - own ``scan-shift`` on the final netlist; sign-off crossings;
       ``cts_chain_order.txt``
   * - L25
     - Nets of 9 to 512 loads get no tree by location, and a group's centre
       may fall on a macro; gate clones add scan-enable loads after the
       trees are built.
     - risk
     - None: the electrical repair with the fanout limit of eight serves
       those nets and splits leaf nets that the clones take over eight, and
       legalization moves cells off macros.
     - sign-off electrical (fanout, slew, capacitance) of the release run
   * - L26
     - Reset recovery and removal are not discussed for the reset tree.
     - risk
     - None in the text.
     - sign-off slack of every mode and corner; whether its reports
       list recovery and removal checks apart was not read
   * - L27
     - Equal stages for every register against a tree of four to five
       levels.
     - fault (text)
     - The text says that every register sees a gate or branch buffer and
       a leaf buffer below the tree builder's five or six levels (spec 4.2).
     - R17's tree stage log
   * - L28
     - A one-sided reset of an elastic buffer and the Gray pointers' jump
       to zero.
     - risk (unchanged text)
     - None.
     - the bench's reset cases, own Gray report, sign-off crossings
   * - L29
     - Shift-mode hold has no figure and the test-input taps are loosely
       defined.
     - risk (unchanged text)
     - None.
     - sign-off slack in the shift mode at every corner
   * - L30
     - The Gray report's start and end points and the shift-mode exceptions
       are not stated in the section.
     - minor (unchanged text)
     - None; doc/signoff_scripts.rst describes the report.
     - own Gray report at both corners
   * - L31
     - Control and core are matched at the slow corner only; the SRAM clock
       pins might count in the skew.
     - risk (unchanged text)
     - None; the clock report gives the SRAM pins apart from the registers.
     - sign-off hold at the fast corner; own ``clock-report``
