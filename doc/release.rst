Pediment-ABE release 2.1
========================

Release 2.1 is release 2.0 with two output registers mended, laid out anew
on every layer with the same outline, pins, layers and limits. The credit
output register no longer shows an unsent beat for one cycle when a core
reset starts, and the tile's output registers hold at the edge at which
the tile's reset acts (``runs/output_reset.rst``). The specification and
the interface also say ten things that they had left unsaid or said wrongly
(commit 828fd68).

Sign-off
--------

Run release-8 took a clean checkout of commit 1b71dde with ``build/``
empty through ``make signoff`` in 42.2 minutes at the flow's fixed thread
counts on 15 cores. It gave SIGNOFF PASS at ``abe_tile`` and
``abe_engine`` under the locked 1.000 ns limits, recorded both
configurations' figures in ``runs/signoff.csv``, built and loaded the
hand-off views, found every pin where release 1.2 placed it, passed every
own check on the final layout, passed the new reset benches on the final
netlists, and showed the patch script patching its test change and refusing
its five bad inputs.

Commits
-------

- 40c9998: the credit output register takes an early reset, and the tile's
  output and first-column gates are closed in reset.
- 828fd68: the specification and interface corrections, and the output
  registers' reset behaviour.
- 1749b26: the engine and tile reset benches, in ``make ci`` on the RTL and
  in ``make signoff`` on the final netlists, with their bad inputs.
- 028dab0: up to 8 repair rounds on the engine's global routes.
- abb7a0f: release 1.2's credit-overflow change kept in
  ``eco/release-1.2``, outside the build.
- 1b71dde: the early reset comes from a copy of the synchronizer's first
  plain stage, placed by the output register.

Figures
-------

+----------------------------------------------+-----------------------------------+-----------------------------------+
| Figure                                       | Release 2.0 (release-5)           | Release 2.1 (release-8)           |
+==============================================+===================================+===================================+
| Sign-off                                     | SIGNOFF PASS, both levels         | SIGNOFF PASS, both levels         |
+----------------------------------------------+-----------------------------------+-----------------------------------+
| Setup at SS, tile / engine                   | +24.3 / +31.4 ps                  | +21.9 / +67.9 ps                  |
+----------------------------------------------+-----------------------------------+-----------------------------------+
| Hold at SS / TT / FF, tile                   | +36.4 / +21.9 / +13.3 ps          | +34.7 / +21.8 / +12.9 ps          |
+----------------------------------------------+-----------------------------------+-----------------------------------+
| Hold at SS / TT / FF, engine                 | +33.6 / +21.3 / +10.5 ps          | +30.6 / +19.6 / +10.8 ps          |
+----------------------------------------------+-----------------------------------+-----------------------------------+
| Flat timing, setup at SS; hold at SS / FF    | +131.0; +176.3 / +71.0 ps         | +151.6; +129.5 / +47.5 ps         |
+----------------------------------------------+-----------------------------------+-----------------------------------+
| Skew across the hierarchy, SS / TT / FF      | 37.1 / 34.1 / 32.6 ps             | 39.4 / 41.0 / 43.8 ps             |
+----------------------------------------------+-----------------------------------+-----------------------------------+
| Mean core-clock arrival at the top, SS       | 472.3 ps (budget 450, open)       | 463.5 ps (budget 450, open)       |
+----------------------------------------------+-----------------------------------+-----------------------------------+
| Hold cells at the top                        | 2,904 (at most 3,000)             | 2,853                             |
+----------------------------------------------+-----------------------------------+-----------------------------------+
| SLVT share, flat engine / top / tile         | 18.7% / 13.1% / 20.7%             | 22.6% / 12.9% / 26.2%             |
+----------------------------------------------+-----------------------------------+-----------------------------------+
| Tile utilization, routed                     | 64.0%                             | 63.6%                             |
+----------------------------------------------+-----------------------------------+-----------------------------------+
| Spare groups, top / each tile                | 41 (664 cells) / 8 (120)          | 40 (648 cells) / 8 (120)          |
+----------------------------------------------+-----------------------------------+-----------------------------------+
| Static IR drop, tile / engine                | 0.11% / 0.72% (estimate)          | 0.11% / 0.69% (estimate)          |
+----------------------------------------------+-----------------------------------+-----------------------------------+
| Engine power, workload (estimate)            | 183.4 mW, leakage 1.86 mW at TT   | 182.3 mW, leakage 1.85 mW at TT   |
+----------------------------------------------+-----------------------------------+-----------------------------------+
| Throughput, latency                          | 8000, 19 cycles                   | 8000, 19 cycles                   |
+----------------------------------------------+-----------------------------------+-----------------------------------+
| Credit run digests, seeds 2 and 3            | 97542116ff490ded,                 | unchanged, on the RTL and the     |
|                                              | 4ed381e4ad5011a5                  | final netlists                    |
+----------------------------------------------+-----------------------------------+-----------------------------------+

The tile's SLVT share rose from 20.7% to 26.2% with its new synthesis and
repair, within the 35% limit. Flat hold at FF fell to +47.5 ps from tile 0's
broadcast inputs, with every group met.

Open items
----------

- The mean core-clock arrival at the top is 463.5 ps at SS against the
  plan's 450 ps budget. It stays in ``signoff/pending``.
- Hold at FF in the engine is +10.8 ps, at the 10 ps margin. The top's
  2,853 hold cells leave 147 of the 3,000 allowed.
- The router leaves 3 spacing markers on VSS in M4 in the channel between
  tiles 3 and 4, which sign-off's checks pass.
- The patch script matches registers by instance name and so can't stack a
  second metal-only change on a first.
- The engine reset bench leaves APB idle, flags no row for the sink unit and
  resets only ``rst_n``. The one-lane tile runs on the RTL only.

Release 2.0 stays buildable from commit 3e0bf59 (run release-5).

Pediment-ABE release 2.0
========================

Release 2.0 is the 1.0 GHz speed grade of release 1.2: the same function,
ports, pin positions and order, outline and layers, laid out anew on every
layer and closed at 1.000 ns at SS, 0.63 V, 100 C with 5% OCV, where
releases 1.0 to 1.2 were closed at 1.111 ns. The chip takes it in place of
release 1.2 unchanged (integration notes, Replacing release 1.2).

Sign-off
--------

Run release-5 took a clean checkout of commit 3e0bf59 with ``build/`` empty
through ``make signoff`` in 34.6 minutes at the flow's fixed thread
counts on 15 cores. It gave SIGNOFF PASS at ``abe_tile`` and ``abe_engine``
under the locked limits of this commit (``clk`` at 1.000 ns), recorded both
configurations' figures in ``runs/signoff.csv``, built and loaded the
hand-off views, found every pin where release 1.2 placed it, passed every
own check on the final layout, and showed the patch script patching its
test change and refusing its five bad inputs. ``runs/speed_grade.rst``
follows the grade from the measurement of release 1.2 through the trials
to this run.

Commits
-------

- b9a8931: the credit-overflow change folded into ``rtl/`` and ``tb/`` (its
  patch applied as it stood), the 1.000 ns limits taken, the change's patch,
  sign-off configuration and design file retired.
- 6b6b04d, 0c2d7ed: the clock at 1.000 ns in the constraints and bench
  runs; SLVT offered for logic.
- 813b664: the tile's outline counts its spares (34.128 um), and its hold
  repair uses the kit's delay cells. 272d8fc took out the tile's root clock
  buffer and 2575ada put it back, for the hold cells it cost the top.
- 2310250: the patch script's test change and cases after the fold.
- 2aac582: ``make signoff`` compares the engine's pins with release 1.2's
  pin map.
- ad3ee5c: the specification's section Closing at 1.000 ns and the review's
  rows G1 to G8.
- 6f79c7e, c5b5a81, bc931c1, c8e9c4e, 3e0bf59: the engine's fixed outline, the
  ready register by its pins, LVT clock gates, repair rounds on the routes
  and on the extracted wires, the hold margins, and the LVT gate's
  simulation model.

What changed and why
--------------------

Timed at 1.000 ns, release 1.2's layouts missed by 79.7 ps in the tile and
63.0 ps in the engine, on deep logic in the lanes' adders, exp2 and
multiplier and the sink unit's adder, and on the matrix-core inputs into
the port registers' clock gates (specification, Closing at 1.000 ns).

- Logic may use SLVT cells, while flip-flops, clock gates, the clock tree
  and hold cells stay LVT. No stage was added, so the latency stays 19
  cycles and the sink turn, its bypass and the APB merge are unchanged.
  A third adder stage was weighed and left as the fallback, because the
  tile's utilization could not hold its registers.
- The engine keeps release 1.2's outline, and the tile, one placement step
  wider from counting its spare groups (34.128 x 79.92 um), leaves channels
  of 4.482 um.
- The link's ready register stays beside the ``mc_in_`` pins, and the top's
  clock gates are LVT.
- Global routing repairs in rounds, each routed again, and the ECO stage
  repairs setup, hold and slew on the extracted wires in rounds, routing
  again from scratch the nets that detoured.
- Hold margins: the tile's repair aims at 15 ps with delay cells; the
  engine's at 10 ps, 13 ps on the extracted wires, and 10 ps plus
  22 ps at the core-clock inputs, since sign-off reads the score
  inputs' hold up to 17 ps worse than the flow.
- ``make signoff`` compares every pin with release 1.2's pin map, and the
  patch script's cases run on a test change of the RTL.

The testbench
-------------

The testbench is release 1.2's, that is release 1.1's with the
credit-overflow patch applied, unchanged and locked. Its runs ``overflow``,
``overflow_beat`` and ``overflow_reset`` move into the engine's design file
as one entry. One file was added under ``tb/``,
``tb/cells/ICGx4_ASAP7_75t_L.v``, the simulation model of the
LVT clock gate that the layout swaps in, for the own netlist checks. No
unit bench case was added for the sink, because no stage of the sink unit
moved. The sign-off command's draw of 52 mutants lands none on the
credit-overflow logic, so ``make eco-mutants`` keeps its 24 written
mutants of it.

Figures
-------

+----------------------------------------------+-------------------------------+-----------------------------------+
| Figure                                       | Release 1.2 at 1.111 ns       | Release 2.0 at 1.000 ns           |
|                                              | (release-3)                   | (release-5)                       |
+==============================================+===============================+===================================+
| Sign-off                                     | SIGNOFF PASS                  | SIGNOFF PASS, both levels         |
+----------------------------------------------+-------------------------------+-----------------------------------+
| Setup at SS, tile / engine                   | +31.3 / +48.0 ps              | +24.3 / +31.4 ps                  |
+----------------------------------------------+-------------------------------+-----------------------------------+
| Hold at SS / TT / FF, tile                   | FF +9.8 ps                    | +36.4 / +21.9 / +13.3 ps          |
+----------------------------------------------+-------------------------------+-----------------------------------+
| Hold at SS / TT / FF, engine                 | FF +7.0 ps (change)           | +33.6 / +21.3 / +10.5 ps          |
+----------------------------------------------+-------------------------------+-----------------------------------+
| Flat timing, setup at SS; hold at SS / FF    | +135.5; +186.7 / +74.8 ps     | +131.0; +176.3 / +71.0 ps         |
+----------------------------------------------+-------------------------------+-----------------------------------+
| Skew across the hierarchy, SS / TT / FF      | 62.6 / 50.7 / 43.6 ps         | 37.1 / 34.1 / 32.6 ps             |
+----------------------------------------------+-------------------------------+-----------------------------------+
| Mean core-clock arrival at the top, SS       | 464.4 ps                      | 472.3 ps (budget 450, open)       |
+----------------------------------------------+-------------------------------+-----------------------------------+
| Hold cells at the top                        | 2,524                         | 2,904 (at most 3,000)             |
+----------------------------------------------+-------------------------------+-----------------------------------+
| SLVT share, flat engine / top / tile         | 0%                            | 18.7% / 13.1% / 20.7%             |
+----------------------------------------------+-------------------------------+-----------------------------------+
| Tile outline, utilization routed             | 33.696 x 79.92 um, 64.8%      | 34.128 x 79.92 um, 64.0%          |
+----------------------------------------------+-------------------------------+-----------------------------------+
| Channels between tiles                       | 5.0 um                        | 4.482 um                          |
+----------------------------------------------+-------------------------------+-----------------------------------+
| Top cells placed, cell area                  | 35,566, 4,971.2 um2           | 36,708, 4,986.3 um2               |
+----------------------------------------------+-------------------------------+-----------------------------------+
| Static IR drop, tile / engine                | 0.12% / 0.66%                 | 0.11% / 0.72% (estimate)          |
+----------------------------------------------+-------------------------------+-----------------------------------+
| Engine power, workload (estimate)            | 170.5 mW                      | 183.4 mW, leakage 1.86 mW at TT,  |
|                                              |                               | SLVT's 0.21 mW                    |
+----------------------------------------------+-------------------------------+-----------------------------------+
| Throughput, latency                          | 8000, 19 cycles               | 8000, 19 cycles                   |
+----------------------------------------------+-------------------------------+-----------------------------------+
| Credit run digests, seeds 2 and 3            | bba7e30415306c06,             | 97542116ff490ded,                 |
|                                              | 4ed381e4ad5011a5              | 4ed381e4ad5011a5                  |
+----------------------------------------------+-------------------------------+-----------------------------------+

Seed 2's digest changed with the period alone: at 1.000 ns the APB clock's
edges fall at other core cycles, the bench draws its withdrawals at other
points (389 against 388), and the RTL gives the same new digest as the
netlists.

Open items
----------

- The mean core-clock arrival at the top is 472.3 ps at SS against the
  plan's 450 ps budget. Two attempts failed (``runs/speed_grade.rst``), and
  the item stands in ``signoff/pending``.
- Hold at FF in the engine is +10.5 ps, at the 10 ps margin, and rests on
  22 ps of extra margin at the score inputs, which sign-off reads up to
  17 ps worse than the flow. The top's 2,904 hold cells leave 96 of the
  3,000 allowed.
- The tile routes at 64.0%, 1 point inside its bound, and its width is 7.7
  um2 of area from the step below.
- The router leaves 3 spacing markers on VSS in M4 in the channel between
  tiles 3 and 4, which sign-off's checks pass.
- The patch script matches registers by instance name and so can't stack a
  second metal-only change on a first.

Release 1.2 stays buildable from commit e2adf6e (run release-3), and a
checkout of that commit builds it as before. Its sign-off was against the
1.111 ns limits of that commit.


Pediment-ABE release 1.2
========================

Release 1.2 adds spare cells to the base of both levels and makes one
change of function in the top by rewiring them in metal: the credit count
now saturates at 1023, and a dropped credit pulse sets the sticky
``STATUS`` bit 1 (``CREDIT_OVERFLOW``). The outline, ports, pin positions
and clock structure are those of release 1.1, so the chip can take the new
views in place of 1.1's. The base is the RTL and testbench of release 1.1
(``rtl/`` and ``tb/``, unchanged), laid out by the flow of commit 54a4897.
The change is the patch in ``eco/``, made on that base by commit 43a7082.

Sign-off
--------

Run base-1 took a clean checkout of commit 54a4897 with ``build/`` empty
through ``make signoff`` in 23.4 minutes on 15 cores: SIGNOFF PASS at
``abe_tile`` and ``abe_engine`` (the base), and every own check passed.

Run release-3 took a clean checkout of commit 43a7082 with ``build/`` empty
through ``make signoff`` in 36 minutes at the flow's fixed thread counts on
15 cores. It built the base again, identical to base-1 figure for figure,
then the change, and gave SIGNOFF PASS at ``abe_tile``, at ``abe_engine``
(the base) and at ``abe_engine_eco`` (the change, with ``[frozen]``
passing). It recorded the three configurations' figures in
``runs/signoff.csv``, built and loaded the hand-off views from the change's
layout, passed every own check on that layout, and showed the patch script
refusing its five bad inputs. ``runs/eco_credit_overflow.rst`` follows the
change from the base through four trials to the release.

What changed and why
--------------------

A hard block whose base layers are fixed can only take a late change of
function in metal, and neither level had a spare cell.

- Spare cells (the plan's section on spare cells and metal-only changes):
  41 groups at the top (664 cells, 83.0 um2) and 8 in each tile (120 cells,
  12.8 um2) of a tie cell, thirteen gates and flip-flops, on a grid over the
  logic and beside the logic most likely to change. Gates and tie nets are
  do-not-touch, the flip-flops hang on their domain's clock tree and the
  scan ones are in the chains. The APB and sink groups also hold plain
  flip-flops for synchronizers.
- The flow now times the ports' hold against the register nearest the fast
  corner's mean (section 4 of the change request, design review row K4), a
  gate left on a port's net by setup repair gets a buffer, and the hold-cell
  removal leaves cells at ports alone.
- The change: ``scripts/eco_patch.py`` computes the patch from the changed
  RTL's netlist and maps it onto the base's spares, and ``make change`` has
  the router make it and route the touched nets. It uses 25 spare gates, 4
  spare buffers as repeaters and 3 spare flip-flops, and adds, removes,
  resizes or moves no cell.
- ``signoff/abe_engine.toml`` now judges the base, and
  ``signoff/abe_engine_eco.toml`` the change, with the same locked limits,
  a ``[frozen]`` section against the base (ports, base layers, clock tree,
  pins, pin order, outline) and goals of no changed cell.

Changes to the testbench
------------------------

``tb/`` is release 1.1's. The change's patch in ``eco/`` changes it, in the
copy that make builds under ``build/eco``, as follows:

- ``abe_engine_tb.sv``: the runs ``overflow`` (1023 credits and one more
  pulse, bit 1 read over APB within the synchronizer's latency, then exactly
  1023 beats sent and the rest bit-exact), ``overflow_beat`` (a pulse and a
  beat counted at the same edge at 1023, checked from the ports and the
  probe) and ``overflow_reset`` (bit 1 across APB resets and cleared by a
  core reset); a model of the count and bit 1; every ``STATUS`` read checks
  bits 31 to 2 at 0 and bit 1 against that model with the synchronizer's
  timing, so every existing run checks that bit 1 reads 0. The flush after a
  core reset now closes a row-statistics tag left open with no row to come,
  a fault of the bench that the chained run showed; the existing runs give
  the same dS digests.
- ``abe_staging_probe.sv`` and ``abe_tb_pkg.sv``: the probe counts pulses
  that reach a count of 1023 with and without a beat at that edge.
- ``designs/abe_engine_eco.json`` runs the three new runs as one entry
  (``+test=overflow,overflow_beat,overflow_reset +seed=12``), since the
  sign-off command takes at most 12 runs.

Each new run fails on release 1.1's RTL and passes on the change's, in both
simulators. ``make eco-mutants`` makes 24 mutants of the new logic, all
caught by that run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-2)
     - Release 1.2 base (base-1, release-3)
     - Release 1.2 change (release-3)
   * - Sign-off
     - SIGNOFF PASS, both levels
     - SIGNOFF PASS, both levels
     - SIGNOFF PASS, ``[frozen]`` passing
   * - Setup at SS, tile / engine
     - +36.4 / +56.3 ps
     - +31.3 / +48.0 ps
     - +31.3 / +48.0 ps
   * - Hold at FF, tile / engine
     - +9.8 / +6.6 ps
     - +9.8 / +9.3 ps
     - +9.8 / +7.0 ps
   * - Skew across the hierarchy, SS / TT / FF
     - 46.2 / 33.6 / 30.8 ps
     - 62.6 / 50.7 / 43.6 ps
     - 62.6 / 50.7 / 43.6 ps
   * - Flat timing, setup at SS; hold at SS / FF
     - +149.3; +168.5 / +55.7 ps
     - +135.5; +186.6 / +74.8 ps
     - +135.5; +186.7 / +74.8 ps
   * - Hold cells at the top
     - 1,973
     - 2,524
     - 2,524
   * - Cells added, removed, resized, moved by the change
     -
     -
     - 0, 0, 0, 0 (109 nets routed again)
   * - Top cells placed, cell area
     - 34,276, 4,764.4 um2
     - 35,566, 4,971.2 um2
     - 35,566, 4,971.2 um2
   * - Tile utilization, routed
     - 64.0%
     - 64.8%
     - 64.8%
   * - Throughput, latency
     - 8000, 19 cycles
     - 8000, 19 cycles
     - 8000, 19 cycles
   * - Engine power, estimate
     - 169.2 mW
     - 170.5 mW
     - 170.5 mW

The credit run passes on the change's final netlists with the dS digests of
release 1.1 (bba7e30415306c06 and 4ed381e4ad5011a5).

Views and layers
----------------

The chip takes the tile's views of run release-3, which equal those of
base-1, and the engine's views of release-3, written from the change's
layout. The engine's cells, fill and everything below M2 are the base's;
M2 to M7 and their vias are the change's. The pin map in
``doc/abe_engine_pins.rst`` is regenerated from release-3 and unchanged in
position. The chains' lengths changed with the spares (integration notes,
Scan and test modes).

Open items
----------

- The score inputs' hold at FF reads 3 to 6.5 ps better on the flow's
  extraction than on sign-off's (runs/eco_credit_overflow.rst). The
  reference register now matches, and the APB inputs agree within 0.1 ps.
- The change's worst hold at FF is +7.0 ps, on the spare synchronizer's
  hop, under the flow's 10 ps margin, and the chain still balances the
  tiles at SS only (row K5).
- The tile routes at 64.8%, 0.2 points inside the floorplan check's bound.
- The patch script judges by random simulation. The sign-off command's
  equivalence proof is what proves the change.
- Skew rose from 46 to 63 ps at SS with the spare flip-flops on the top's
  tree, within the 100 ps limit.
- At placement the flow's estimate of the broadcast paths into tiles 5 to 7
  reads -421 ps, which the clock stage's repair recovers; the routed flat
  timing is +135.5 ps.

Release 1.1 stays buildable from commit c912539 (run release-2), and
nothing here changes what a checkout of that commit builds.

Release 1.1
===========

Release 1.1 hands over the same engine and tile with a shorter clock tree.
It changes no function, port, pin position or outline, so the chip can take
its views in place of release 1.0's unchanged. The design is the RTL of
commit cfca897 (unchanged since release 1.0), laid out by the flow of
commit c912539.

Sign-off
--------

Run release-2 took a clean checkout of commit c912539 with ``build/``
empty through ``make signoff`` in 23 minutes at the flow's fixed
thread counts (8 threads for the tile's stages and the sign-off command's
own, 4 for each engine stage and own check) on a machine of 15 cores. It
gave SIGNOFF PASS at ``abe_tile`` and at ``abe_engine``, recorded their
figures in ``runs/signoff.csv``, built and loaded the hand-off views, and
passed every own check. Two whole runs came before it: release-2-attempt
at aadbec5 failed the engine's slew check by 12 ps, and release-2-trial at
b282757 passed, on a trunk rule that the router had not built (design
review row K1). The clock recovery record in ``runs/`` gives every trial.

What changed and why
--------------------

In release 1.0 the core clock reached the top's registers 624 ps after the
pin at SS, and hold repair added 6,200 delay cells, because OCV takes 5% of
that insertion on both sides of every port path and the repair kept slack
in hand beyond its margin. Release 1.1 shortens the insertion and repairs
hold only where the margin is missed:

- The tiles' trunk is repeated every 100 um by BUFx12f on M6 and M7 with
  double spacing, where it had 80 um steps of BUFx12, and the branch has two
  levels whose last buffers each drive four tile pins.
- The top's tree is built of BUFx4 to BUFx16f in clusters of 30 sinks
  within 40 um, with clock wires estimated on M6.
- The tile's gates are ICGx8DC and its tree BUFx8 to BUFx16f, which cut its
  insertion from 190 to 142 ps at SS in its timing view. The tile's
  abstract now keeps every pin shape inside the outline.
- Hold repair pads only the ends that miss the 10 ps margin, and the ECO
  stage takes out, on the extracted wires, the hold cells that the earlier
  estimates put in and the wires no longer need. Slew is repaired last.

The margins, uncertainty, OCV, port budgets and the global-route floor are
those of release 1.0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-1)
     - Release 1.1 (release-2)
   * - Hold cells at the top
     - 6,200
     - 1,973
   * - Top cell area
     - 5,056.3 um2
     - 4,764.4 um2
   * - Top placed cells
     - 37,993
     - 34,276
   * - Engine power, estimate, workload activity
     - 169.4 mW
     - 169.2 mW
   * - Clock network power at TT (top; one tile), own check
     - 7.88 mW; 1.42 mW
     - 8.08 mW; 1.41 mW
   * - Mean core-clock arrival at SS, top registers
     - 624 ps
     - 437.8 ps (plan's budget 450 ps)
   * - Mean core-clock arrival at FF
     - 379.5 ps
     - 269.2 ps
   * - Skew across the hierarchy, SS / TT / FF
     - 42.5 / 29.6 / 25.8 ps
     - 46.2 / 33.6 / 30.8 ps
   * - Sign-off, both levels
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup, tile / engine (SS)
     - +33.4 / +65.6 ps
     - +36.4 / +56.3 ps
   * - Hold, tile / engine (FF)
     - +10.6 / +11.3 ps
     - +9.8 / +6.6 ps
   * - Flat timing, stall and broadcast to every tile register
     - met, +183.2 ps setup, hold +59.1 ps at FF
     - met, +149.3 ps setup, hold +55.7 ps at FF
   * - Credit-withdrawal run on the final netlists
     - pass
     - pass, seeds 2 and 3, digests equal to the RTL's

Release 1.0 stays buildable: a checkout of commit cfca897 builds release
1.0's layout, and nothing of release 1.1 changes what it builds.

Open items
----------

No check is pending, and ``signoff/pending`` is empty. These stay open:

- Hold at FF in the engine passes sign-off by 6.6 ps, below the flow's
  10 ps margin. The flow times both corners in one session with one
  reference register for the port budgets, and balances the chain at SS
  only, on the tile's latest register (design review rows K4 and K5).
- The top's clock network takes 0.2 mW more than in release 1.0.
- The SRAMs have typical timing views only, so every figure that touches
  them (macro timing, power, drop) is an estimate, and the chip must check
  them again with the real memories.
- The top supports ``LANES`` = 2 only.
- No typical timing view of the engine is written, and no SDC times the
  capture mode.
- The credit run's staging figures come from the RTL only, since the
  netlists keep no probe point.
- The tile bench and the unit benches draw from one random generator, so
  their seeds do not replay across simulators. The testbench is locked for
  this release.


Release 1.0
===========

Release 1.0 hands over the engine (``abe_engine``) and its tile
(``abe_tile``) as hard blocks for ASAP7 at 1.111 ns. The design is the RTL
of commit cfca897, laid out by the flow of that commit.

Sign-off
--------

Run release-1 took a clean checkout of commit cfca897 with ``build/`` empty
through ``make signoff``. It built both levels from the RTL to GDS, ran the
sign-off command on each and recorded their figures in
``runs/signoff.csv``, built and loaded the hand-off views, and ran the
project's own checks on the final layout. It took 20 minutes. Two clean
runs before it stopped on targets that the flow had not made: at commit
f2cb48e the engine's sign-off found no typical view of the tile (run
clean-1), and at commit 06c31c1 both levels passed but the floorplan check
found no timing report of the routed tile (run clean-2). Commits 06c31c1
and cfca897 added those targets, and changed no design or flow step.

::

   SIGNOFF PASS abe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS abe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   view check of abe_tile: the abstract, 3 timing views and 5 other views load
   view check of abe_engine: the abstract, 2 timing views and 5 other views load
   Floorplan check passed: 5 chains, 8 tiles, 14 SRAMs

Excerpt of the engine's checks in that run:

::

   PASS  equiv        6 of 6 items passed, 74 s
   PASS  bench        15 of 15 items passed, 80 s
   PASS  electrical   13 of 13 items passed, 167 s
   PASS  slack        42 of 42 items passed, 189 s
   PASS  gatesim      22 of 22 items passed, 238 s
   PASS  power        4 of 4 items passed, 277 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  rtl          7 of 7 items passed, 368 s
   PASS  mutants      2 of 2 items passed, 462 s
   PASS  ir           2 of 2 items passed, 502 s
   PASS  drc          3 of 3 items passed, 563 s
   PASS  clocks       16 of 16 items passed, 712 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   note: 105546 markers lie in 16 rules that stock blocks break too, and are not judged
   figures: setup_slack_ns=0.065591 hold_slack_ns=0.011285 ir_drop_pct=0.661
            power_mw=169.40 clock_latency_ns=0.624 clock_skew_ns=0.0337

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, stall and broadcast registers to every tile register
     - +183.2 ps setup worst (tile 6); hold +145.5 ps at SS, +59.1 ps at FF
   * - Clock skew over every core flip-flop of the flat engine
     - 42.5 ps SS, 29.6 TT, 25.8 FF over 16,118 flip-flops
   * - Tile utilization and channels, pin sides, scan chains
     - passed: tile 64.4% routed, channels 5 um, pins on their edges, five chains
   * - SLVT share
     - 0% (no SLVT cell is used)
   * - Four-state run after reset, RTL and netlists
     - pass
   * - Scan shift through every chain, tile and engine netlists
     - pass
   * - Credit-withdrawal run on the final netlists
     - pass, seeds 2 and 3, dS digests equal to the RTL's

Views
-----

``make views`` builds the views below from the signed-off layout, each
corner's Liberty and SPEF in a session of its own, and then reads each LEF
and Liberty back into the layout tool and each GDS into KLayout, failing if
one does not load. The integration notes list the file names and what each
view holds.

.. list-table::
   :header-rows: 1

   * - View
     - abe_tile
     - abe_engine
   * - GDS
     - ``build/tile/final/abe_tile.gds``
     - ``build/engine/final/abe_engine.gds``, the tiles merged in, the SRAMs
       as empty cells
   * - Abstract (LEF)
     - ``build/tile/abe_tile.lef``
     - ``build/engine/abe_engine.lef``
   * - Liberty, SS and FF
     - ``build/tile/abe_tile_slow.lib``, ``abe_tile_fast.lib`` (and
       ``abe_tile_typical.lib``)
     - ``build/engine/abe_engine_slow.lib``, ``abe_engine_fast.lib``
   * - Netlist
     - ``build/tile/abe_tile.v``
     - ``build/engine/abe_engine.v``
   * - SPEF, SS and FF
     - ``build/tile/abe_tile_slow.spef``, ``abe_tile_fast.spef``
     - ``build/engine/abe_engine_slow.spef``, ``abe_engine_fast.spef``
   * - SDC of each mode
     - ``build/tile/abe_tile_func.sdc``, ``abe_tile_shift.sdc``
     - ``build/engine/abe_engine_func.sdc``, ``abe_engine_shift.sdc``

Open items
----------

No check is pending, and ``signoff/pending`` is empty. These stay open:

- Hold repair adds 6,200 delay cells to the engine, four to six on
  most score inputs. The core clock enters at the west end, its mean
  arrival is about 780 ps on the routes, and OCV takes 5% of it twice on
  every port path (``runs/engine_lower_outline.rst``).
- The SRAMs have typical timing views only, so every figure that touches
  them (macro timing, power, drop) is an estimate, and the chip must check
  them again with the real memories.
- The top supports ``LANES`` = 2 only.
- The tile's M5 supply pins run 9 to 23 nm past its outline in its
  abstract.
- No typical timing view of the engine is written, and no SDC times the
  capture mode.
- The credit run's staging figures come from the RTL only, since the
  netlists keep no probe point.
