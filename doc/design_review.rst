Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
A second review later worked seven more cases, a third reviewed the
lower outline before it was laid out in full, a fourth the shorter
clock tree of release 1.1, a fifth the spare cells and the metal-only
change of release 1.2, and a sixth the speed grade of release 2.0. Each row
gives the failing case,
its severity, the fix or the reason for none, and the test or run that covers
it. Bench runs are named as in ``designs/abe_engine.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A row-statistics read for every beat, with reads before ``rs_``
       writes, ran 64-key rows at five cycles for four beats (6,400 against
       8,000) and let the input buffer and latency grow.
     - serious
     - L and D are read once for each row, on its first beat, and held in
       the broadcast stage, which leaves three of four cycles for writes.
     - bench run ``workload``: ``ds_per_kcycle_over_lanes`` with the next
       block's statistics loading during the stream.
   * - R2
     - A read launched in the cycle the stall was raised was lost when the
       broadcast register held, with the pointer already past it; its release
       freed an entry early and its sink trigger could count twice.
     - serious
     - A read is issued only when the broadcast register is sure to take
       its data: a throttle register stops reads four beats before the stall
       threshold. Every read then counts, and none is issued again.
     - bench run ``credit``: stalls that begin on a row's first beat, its
       last beat and a release beat.
   * - R3
     - Counting only the collection register, the stall request came at
       three free entries and four beats still arrived.
     - serious
     - The in-flight term counts every valid beat in the tile output
       registers and the collection register.
     - bench run ``fill``: the staging filled exactly, no overflow, every
       beat written once.
   * - R4
     - Credits lost during the reset release, the counter apart from the
       matrix core's view after a reset in mid-traffic, and ready and valid
       high for an edge after the reset.
     - serious
     - ``core_ready`` gates every ready and valid; credits start at zero and
       are granted after ``core_ready`` rises; neighbours restart at a row
       boundary. The second review changed the moment ``core_ready`` falls
       (case S5).
     - bench run ``resets``: each reset alone in mid-traffic, credit pulses
       in the first cycle after ``core_ready`` rises, and the assertion that
       no transfer completes while its domain is in reset.
   * - R5
     - A same-cycle path from ``rs_tag`` to ``rs_ready`` has 1,111 - 555 -
       555 - 33 = -32 ps before any logic; APB has the same arithmetic.
     - serious
     - A two-entry holding buffer drives ``rs_ready`` from its own free
       count, and the APB outputs come from registers.
     - bench run ``rs_block``; placed timing of the ``rs_`` and APB ports in
       func against the locked budgets.
   * - R6
     - With one lane, beats accepted every cycle but drained every other
       cycle pushed latency past 24 cycles.
     - serious
     - With ``LANES`` = 1, ``mc_in_ready`` is high at most every other
       cycle, and the lanes have at most 15 stages.
     - the latency assertion in every run. ``LANES`` = 2 was chosen, so no
       128-beat run at one lane is needed.
   * - R7
     - With write-wins conflicts in the input buffer, a one-cycle gap in
       ``mc_in`` became a conflict and the backlog never drained.
     - minor
     - Reads win in the input buffer and writes win in the staging. The
       bench then showed that this alone still locks (row V1).
     - bench run ``gaps``: single-cycle gaps after a stall.
   * - R8
     - A staging-write register in the east strip was not in the latency
       table.
     - minor
     - No such stage.
     - the latency assertion.
   * - R9
     - The kit's macro models OR new data into the old word or are empty.
     - minor
     - The project's own model of each macro, with a plain write and unknown
       data when idle.
     - every bench run, and the staging rewritten with new beats in
       ``workload``.
   * - R10
     - A tag and last bit for each of 512 staged beats cost 4,608 flops.
     - minor
     - ``mc_out`` carries no tag, since beats leave in arrival order, and
       the sideband is kept per row in the input buffer.
     - the cell count of the top at the first synthesis.
   * - R11
     - The top's cell budget left out hold buffers and bus repeaters.
     - minor
     - Pin channels are sized for hold buffers, and the count is recorded
       at placement.
     - placed cell count and hold slack at FF in the first full pass.
   * - R12
     - "Per lane" read as per each of 16 lanes gives 1,000, not 8,000.
     - minor
     - The figure is ``ds_per_kcycle_over_lanes``.
     - bench run ``workload``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The sink unit kept s while the head did not change, so an APB rewrite
       of s between two flagged rows of one head was ignored until another
       head came.
     - serious
     - The sink unit reads s for every flagged row and keeps none.
     - bench run ``sink``: s rewritten between two flagged rows of one head.
   * - S2
     - After a core reset, a beat of block 0 could find its tag valid with
       block 2's statistics, because the source had moved on.
     - serious
     - A port rule: after a core reset the source sends L and D again for
       every row still to be used, from the matrix core's restart row, in
       order of first use.
     - bench run ``resets``: the source resends from the restart row.
   * - S3
     - Replaying rows after a core reset added sink terms twice, or dropped
       them, and no port shows which were added.
     - serious
     - A rule for software: after a core reset it restores the partials of
       the interrupted flagged pass over APB, and the matrix core replays the
       pass from its first row.
     - bench run ``resets``: partials restored and the pass replayed.
   * - S4
     - An APB write to a head updated every four cycles found no free read
       and write pair, and could wait without limit.
     - serious
     - An APB write to a head that the sink unit is updating is merged into
       that update's write, and the wait is bounded.
     - bench run ``sink``: APB writes during updates of one head every four
       cycles, with the completion bound checked.
   * - S5
     - ``core_ready`` fell asynchronously inside the neighbours' setup
       window, and the raw synchronizer output cleared a macro's address
       flops while its write enable stayed set.
     - serious
     - Two plain flip-flops after each reset synchronizer drive the internal
       reset and ``core_ready``, so both reset edges are synchronous.
     - bench run ``resets``; timing of the reset paths as synchronous data.
   * - S6
     - The hold delay at the core-clock input ports was missing from the
       cell budget. The case took the inputs to change 0 ps after the clock
       at the ``clk`` port (about 200 ps an input), which is wrong, since
       the budgets count from the mean clock arrival. The cost is real all
       the same: the port paths share none of the tree with their
       registers, so OCV takes 5% of the mean arrival twice, 60 to 70 ps at
       SS. Hold repair added 8,768 buffers in run engine-signoff-3, eight or
       nine small RVT buffers on most of the 1,044 score inputs.
     - minor
     - Hold is repaired with the kit's delay cells alone, which halves the
       cells of the tree stage on the same placement (5,233 to 2,393). On
       the lower outline hold repair adds 6,200 cells, four to six an input,
       because the clock must enter at the west end and its mean arrival is
       about 780 ps on the routes.
     - runs record "Lower outline, scan outputs and hold repair"; hold at FF
       in the sign-off run of that layout.
   * - S7
     - The sink partial's read, FP32 add and write cannot turn in four
       cycles: the macro's 218 ps output delay and the adder's first stage
       do not fit one cycle, so the write lands five edges after the read,
       and a flagged row of the same head four cycles later would read the
       old partial.
     - serious
     - The read data is registered, and a row of the same head four cycles
       behind takes the word from the write register instead of the macro.
       Each update adds to the one before, so the unit still takes one
       flagged row every four cycles for any sequence of heads.
     - bench run ``sink``: flagged rows of one head every four cycles,
       partials checked against the model.

Lower outline
-------------

The change to a 6.0:1 outline (tile 33.7 x 79.9 um, engine 631.4 x 105.3 um,
the input buffer west of the staging, a 22 um spine, the scan chains through
the tiles first, hold repair with delay cells) was reviewed against the
specification and the change alone. The cases below are those that showed
a fault. Areas against their limits, the tracks at the spine's mouth and
over the input buffer (55 to 59%), the tile's pin spacing (3 to 4 M3
tracks), the tile's shorter internal wires, the wire to tile 7 (at most
410 um against the split's 430 um) and the trunk's equal branches held.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The core clock pin moved to the south edge below the east strip,
       where the specification puts every clock on the west end, and the
       floorplan check was changed to require it there.
     - serious
     - The pin is back on the west edge. The tiles' trunk keeps to the
       strip under the macros as far as the east strip, so that it no
       longer crosses the input buffer over the macros.
     - floorplan check (pin sides) on the placed and the routed engine.
   * - F2
     - The interface description still ran the core chains through the
       top's flip-flops first, so a test written from it expects the wrong
       bit order at ``scan_out``.
     - serious
     - The Scan section gives the new order, tiles 0 to 7 first.
     - scan shift run on the final netlists.
   * - F3
     - The integration notes put the credit link west of the score link,
       the old order.
     - serious
     - Corrected: the score link lies under the input buffer and the credit
       link east of it, under the staging.
     - the generated pin list in the integration notes.
   * - F4
     - The RTL change after the freeze (per-column bank select) and the new
       outline's runs had no record, and the README kept the old outline.
     - serious
     - Recorded in the runs record "Lower outline, scan outputs and hold
       repair" and the run table; README brought to the new layout.
     - the run table.
   * - F5
     - The Sizes table called the core height the tallest that fits 6:1 in
       66,900 um2, which would be 103.41 um, while the scripts set 103.14 um
       from a hand-set tile height and spine.
     - minor
     - The table now gives the tile, halo and spine, and the text says how
       they were set against the area.
     - none needed.
   * - F6
     - "Wires against tracks" and the score pin figures still described the
       old outline (165 um, 6.3 pins per um).
     - minor
     - Recomputed for 105.3 um: about 2,330 tracks at the spine's mouth, 59%
       used; 173 um of score pins at 6.0 per um, 7 to 9 tracks apart on a
       layer.
     - global routing of the routed layout (no overflow left).
   * - F7
     - The routes and ECO stages end with a setup pass after hold repair and
       repair hold no more, so hold could be given back unseen.
     - minor
     - No change to the stages. The setup repair keeps hold in its own
       passes, and final timing and sign-off time hold at SS and FF.
     - hold at FF in final timing and in sign-off.
   * - F8
     - The integration notes gave the tiles' M5 straps a 2.16 um pitch;
       the tile's straps stand 2.7 um apart.
     - minor
     - Corrected.
     - none needed.
   * - F9
     - The tile's M5 supply pins run 9 to 23 nm past its 79.92 um outline
       in its abstract.
     - minor
     - Left open. The engine's sign-off reads the layout flat and passes
       its rule and connection checks.
     - listed in the README's open items.

Shorter clock tree
------------------

The clock change of release 1.1 (the trunk's step, layers and rule, the
two-level branch, the top's tree of fast buffers in small clusters, the
tile's stronger gates) was reviewed against the specification and the
change alone, on the layout of trial 5 in the clock recovery record. These
held: the trunk's delay to the tile pins (308 to 317 ps at SS, 209 to 217
ps at FF), skew across the hierarchy (45.6, 38.0 and 41.2 ps at SS, TT and
FF), setup at every port (+81 ps worst at SS), the port registers within
47 ps of the mean against the 55.5 ps limit, the SRAMs' inputs (hold +38 ps
at FF, setup +152 ps at SS), the tile alone (setup +28.8 ps, hold +10.1 ps
at FF, clock pin slew 42 ps at SS), the clock slew at TT (at most 47.6 ps
against 60), flat timing to tile 7 (+159 ps at SS) and the layers. The rows
below are the faults it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The trunk's rule of double width and spacing was not built. The
       router wrote all 1,002 um of it at the least width (TAPER), without
       the rule's spacing, because M6 and M7 have no double width in their
       tables, and the extracted trunk read 13.4 ohm/um with 37 to 57% of
       its capacitance to neighbours.
     - medium
     - The rule keeps double spacing at the least width. The router then
       writes 23 um of pin stubs as taper.
     - clock-trial-7 and run release-2 (routed log, ``make clock-report``).
   * - K2
     - The 170 um step was justified for the wide wire. On the wire as
       built, the three stages took 65 to 73 ps at SS with 80 to 106 ps of
       slew at the next input, and the least delay per um lay near 100 um.
       Sign-off's parasitics also read them 8 to 22 ps slower at FF.
     - low
     - The trunk is repeated every 100 um, and the plan's budget uses the
       wire as built.
     - clock-trial-6, run release-2.
   * - K3
     - The figures quoted for the change came from a layout whose hold
       removal was not yet committed.
     - medium
     - Every figure of the release comes from run release-2, a clean
       checkout of one commit.
     - run release-2.
   * - K4
     - Timed as sign-off does, one corner a session, the worst score input
       kept +3.6 ps of hold at FF where the flow read +10.1 ps, because the
       flow picks one reference register for both corners and the port
       registers' clock stands 40 ps after the FF reference.
     - low
     - Release 1.2: the flow names the register nearest the fast corner's
       mean for the ports' hold budgets, as sign-off does with that corner
       alone. The flow and a one-corner session now agree on the same
       parasitics. The score inputs still read 3 to 6.5 ps better on the
       flow's extraction than on sign-off's, which is listed open.
     - run base-1 (APB inputs within 0.1 ps, score inputs within 6.5 ps).
   * - K5
     - The chain balances the top's mean against the tile pins' arrival
       plus the view's latest register, not its mean, so the tiles' flip-
       flops sit about 7 ps early at SS. Balanced at SS only, the tiles are
       19.7 ps late at FF, since the chain's cells scale by 0.55 from SS to
       FF and the wire-dominated trunk by 0.68.
     - low
     - Left as it is: skew stays within 46 ps at every corner. Listed in the
       README's open items.
     - ``make clock-skew`` in run release-2.
   * - K6
     - The plan still described the three-level branch and 190 ps inside
       the tile.
     - low
     - The plan's clocking section now describes the tree and derives its
       insertion budget.
     - none needed.

Spare cells and the metal-only change
-------------------------------------

The plan's section on spare cells and metal-only changes, and the flow that
inserts them, were reviewed before the base was laid out, against the
credit-overflow change of release 1.2. The reviewer mapped the change onto
the nearest spares of a trial base and routed it, and worked hold at FF on
the rewired paths, the tile's utilization, the crossing of the new bit and
scan shift with a spare flip-flop in use. These held: the change fits the
mix, hold on every rewired path keeps 40 ps or more at FF, the tile routed
at 64.4% within the floorplan check's 5 points, the synchronizer built from
the plain spare flip-flops passes the crossings check, and shift keeps its
chains. The rows below are the faults it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan did not say what the patched register is called. The spare
       keeps its instance name, so the crossing entry that names
       ``staging.credit_overflow`` matched nothing, and renaming the spare
       failed the ``[frozen]`` clock tree.
     - high
     - The net that a new register drives takes the register's name, or the
       name with ``_n`` where it carries the inverted value. The plan's
       round states the rule.
     - run release-3 (crossings and frozen at the change).
   * - E2
     - Half of the top's groups landed partly on SRAM macros, ten wholly,
       at the centroid of a square's logic. Legalization then spread
       groups over up to 38 um.
     - medium
     - A group moves to the nearest place clear of every macro by 2 um and
       is laid in two rows. Its cells then span 5.2 um at the median and
       14.1 um at most.
     - run base-1 (spares stage and final DEF).
   * - E3
     - The groups beside the staging were the centroids of halves of 341
       registers spread over the east strip, and the credit count stood
       34 um from them.
     - medium
     - Each likely change has its own narrow pattern and groups: the credit
       count, the rest of the staging's control, the input buffer's writes
       and reads. The spares stage reports each block's distance to its
       groups, and the plan tables it.
     - run base-1 (spares stage log).
   * - E4
     - The distance budget counted the spare's own drive only. A tap loads
       a base driver that a metal-only change cannot resize, and a
       connection of about 80 um from an x1 output passed the 320 ps slew
       limit. The plan's three-gate sum was also wrong.
     - medium
     - The plan budgets the tap's load and the slew, and the change stage
       puts spare buffers on every new connection longer than 60 um. The
       crossing's 290 um takes four.
     - run release-3 (change log, sign-off electrical).
   * - E5
     - The plan sized the spares on about ten gates for this change. Mapped,
       it took 17 gates, 6 repeaters and 3 flip-flops from 8 groups, and a
       group held one buffer.
     - low
     - Groups hold two buffers. The patch script weighs the types that a
       group holds once as dearer, and puts a cone's gates near the point
       its result feeds, so the change took 25 gates from six groups, four
       for the count and two at the APB slave, and four repeaters.
     - run release-3 (patch report).
   * - E6
     - The 50 um pitch did not divide the 103 um core, which left a 3 um
       strip of squares at the top edge with five groups.
     - low
     - The squares divide the core evenly near the pitch asked for.
     - run base-1.
   * - E7
     - Repair swapped the spare flip-flops to RVT and sized some up, while
       the plan said every spare is LVT x1.
     - low
     - The plan states it. The spare table lists the masters as built.
     - run base-1 (82 scan spares, 7 of them x2 to x4).
   * - E8
     - The plan gave the top's chain growth as the top's spares alone; the
       chains also pass through eight tiles whose chains grew by 2 each.
     - low
     - The plan gives both, and the integration notes list the chains of
       the base.
     - ``make scan-shift`` in run base-1.

Speed grade
-----------

The plan's change for 1.000 ns (the section Closing at 1.000 ns, with its
fixes, SLVT share, clock insertion and the wider tile) was reviewed before
the release run by working six cases through it: the tile's and the sink's
worst paths with the Vt choice, the sink turn with a row of the same head
four cycles behind and an APB write between, the stall freeze across the
row, the SLVT share and leakage, and the tile's area. The sink turn (A
reads g in cycle 9 and writes at edge 15, B reads g in cycle 13 and takes
it from A's write register, an APB write reads in cycle 11 and writes in
cycle 15 with A's word merged) and the stall's reserve (cycle counts, no
period) showed no fault, nor did the SLVT share (22% of the tile's cells in
the trial) or the outline's sums (tile 2,727.5 um2, tile row 304.398 um
ending inside the core, channels of 4.482 um).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The tile boundary split adds up to the whole period, so neither
       level keeps back the uncertainty, OCV and skew of the path between
       them. Release 1.2's worst flat path at 1.000 ns left the top 42.4 ps
       of its 700 and the tile 81.7 ps of its 300, and lost 66.7 ps to OCV
       and skew, for +24.5 ps. A tile meeting its own budget with less than
       57 ps to spare would fail flat timing. The insertion argument had
       used 65 ps of clock-to-output where the path has 138.4 ps.
     - high
     - No change to the split, whose budgets the tile's constraints and the
       chip's notes share with releases 1.0 to 1.2. The engine times these
       paths through the tile's timing view and flat timing times them
       exactly in ``make signoff``, and the plan now says so. The
       insertion budget is argued from the measured flat path instead.
     - flat timing and the engine's sign-off, run release-5.
   * - G2
     - The trial synthesis quoted as 31 ps short had SLVT flip-flops, which
       the plan bars; with LVT flip-flops the estimate was 42.5 ps short.
     - medium
     - The plan quotes 42.5 ps. Synthesis bars ``DFF*_SL``.
     - tile synthesis report, run release-5.
   * - G3
     - The engine's failing classes lose 59 to 66 ps to a launch clock later
       than the capture clock, and the only engine synthesis trial with SLVT
       offered came out worse (-95.5 against -76.5 ps).
     - medium
     - The engine's layouts at 1.000 ns were judged at global routing and
       on extracted wires instead of synthesis, and closed with repair
       rounds at both: the release's engine meets setup by 31.4 ps at SS
       at sign-off.
     - engine sign-off, run release-5.
   * - G4
     - The tile's hold repair could not use the kit's delay cells. The
       trial tile took 759 RVT buffers (62.8 um2, 2.3 points of
       utilization) with 0.1 point left under the bound.
     - medium
     - The tile repairs hold with HB1 to HB4 delay cells, as the engine
       does: 548 cells, 40.7 um2, 64.0% routed.
     - tile sign-off and floorplan check, run release-5.
   * - G5
     - The tile's width before rounding is 33.856 um. 7.7 um2 less area
       takes it back to 33.696 um (65.7% routed), and the next step is
       over the area limit.
     - medium
     - The plan states the margin. The floorplan check fails the placed
       tile in CI and the routed tile in ``make signoff``.
     - ``make tile-check`` in CI, the floorplan check in run release-5.
   * - G6
     - The plan's 850 ps of logic left out the launch-after-capture skew;
       the y adder's path has 824 ps, so it needs 80 ps, not about 54.
     - low
     - The plan gives the budget with its skew.
     - class table in the grade's run record.
   * - G7
     - SLVT leaks 6.1 times as much at SS as at TT, not about seven, and
       the added leakage is 0.16 mW at TT and about 0.9 mW at SS.
     - low
     - The plan gives these figures.
     - power report, run release-5.
   * - G8
     - No run record held the trials at 1.000 ns, and the RTL freeze table
       still gave the tile as 33.696 um wide.
     - low
     - The grade's record in ``runs/`` and the table are brought up to date.
     - ``runs/runs.rst``.

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With a backlog in the staging and single-cycle gaps on ``mc_in``,
       the input buffer's read of beat k met the write of beat k+2 after
       every idle cycle and ran at half rate, and the half-rate writes then
       met the staging's read of their own bank, so credits climbed while 218
       beats stayed (0.505 beats per cycle).
     - serious
     - In a cycle with no staging write the reader takes the next two beats,
       one from each bank, into a one-beat queue before the output
       register. An input-buffer read that meets a port write gives way for
       a cycle when the buffer is nearly empty and the staging has room.
     - bench run ``gaps``: 32 short backlogs drained under single-cycle
       gaps; the output rate over 3,200 random-gap drains was at least 0.96
       beats per cycle.
