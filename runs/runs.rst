Runs
====

One row for each run that decided something. Timing is setup and hold
slack at SS with 5% OCV and the specification's uncertainty unless the row
says otherwise. Placement rows use ideal clocks and placement parasitics.
Figures that rest on the macros' typical-only timing are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 2026-12-23 tile-place-1
     - c6de870
     - abe_tile
     - detailed placement
     - +43.4
     - 0
     - not run
     - not run
     - not run
     - 11,707
     - 1,640.9 (61.3% of 27.2 x 99.9 um)
     - tile_first_placement.rst
   * - 2026-12-23 tile-pass-1
     - 52585b8
     - abe_tile
     - sign-off (routed, filled, GDS)
     - +28.0
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 12,181
     - 1,683.4 (62.9% of 27.2 x 99.9 um)
     - abe_tile-first-pass.rst
   * - 2026-12-23 engine-place-1
     - 81fff22
     - abe_engine
     - detailed placement, tiles from their routed views
     - -56.1
     - -205.3
     - not run
     - 0 (trial global route)
     - not run
     - 40,783
     - 4,827.1 of cells, 70.0% of 579.5 x 115.3 um with macros and tiles
     - engine_first_placement.rst
   * - 2026-12-24 tile-signoff-3
     - 082dfdb
     - abe_tile
     - whole sign-off, SIGNOFF PASS
     - +30.0
     - 0
     - +9.2 (FF)
     - 0
     - 0 (14,390 stock-rule markers, not judged)
     - 12,189 placed, 11,237 synthesized
     - 1,686.5 (63.4% of 27.2 x 99.9 um, taps included)
     - abe_tile-first-pass.rst
   * - 2026-12-24 engine-signoff-1
     - 9b5d4fb
     - abe_engine
     - whole sign-off, SIGNOFF FAIL
     - +34.1
     - 0
     - +13.5 (FF)
     - 0
     - 0 (105,140 stock-rule markers, not judged)
     - 35,929 placed, 22,320 synthesized
     - 4,907.2 of cells, 70.4% with macros and tiles
     - engine_first_signoff.rst
   * - 2026-12-24 engine-signoff-2
     - ec315e4
     - abe_engine
     - whole sign-off, SIGNOFF FAIL (equiv, rtl: configuration)
     - +17.4
     - 0
     - +13.7 (FF)
     - 0
     - 0 (104,605 stock-rule markers, not judged)
     - 38,141 placed, 22,320 synthesized
     - 5,077.7 of cells, 70.7% with macros and tiles
     - abe_engine-first-pass.rst
   * - 2026-12-24 engine-signoff-3
     - 7d2da0b
     - abe_engine
     - whole sign-off, SIGNOFF PASS
     - +17.4
     - 0
     - +13.7 (FF)
     - 0
     - 0 (104,605 stock-rule markers, not judged)
     - 38,141 placed, 22,320 synthesized
     - 5,077.7 of cells, 70.7% with macros and tiles
     - abe_engine-first-pass.rst
   * - 2026-12-24 engine-trials 1 to 12
     - d57419f, f02ad25
     - abe_engine
     - global routing of the lower outline, twelve floorplans
     - +43.7 (last)
     - 0
     - +10.2 (FF)
     - 1,783 cells left to detailed routing (last)
     - not run
     - 37,993 placed (last)
     - 5,056.3 (last)
     - engine_lower_outline.rst
   * - 2026-12-24 tile-signoff-4
     - 137d504
     - abe_tile
     - whole sign-off, SIGNOFF PASS
     - +33.4
     - 0
     - +10.6 (FF)
     - 0
     - 0 (14,884 stock-rule markers, not judged)
     - 12,356 placed, 11,237 synthesized
     - 1,702.3 (64.4% of 33.7 x 79.9 um, taps included)
     - engine_lower_outline.rst
   * - 2026-12-24 engine-signoff-4
     - 137d504
     - abe_engine
     - whole sign-off, SIGNOFF FAIL (slew: 8 pins, worst 384.5 ps against
       320 ps; the tile's record)
     - +54.8
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 38,693 placed, 22,428 synthesized
     - 5,058.9 of cells
     - engine_lower_outline.rst
   * - 2026-12-24 clean-1
     - f2cb48e
     - both
     - ``make signoff`` from a clean checkout, stopped: the engine's
       sign-off found no typical timing view of the tile, which no target
       had built (tile SIGNOFF PASS)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - release.rst
   * - 2026-12-24 clean-2
     - 06c31c1
     - both
     - ``make signoff`` from a clean checkout: SIGNOFF PASS at both levels,
       views and own checks passed, then stopped at the floorplan check,
       which found no routed tile report
     - +65.6
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 37,993 placed, 22,428 synthesized
     - 5,056.3 of cells
     - release.rst
   * - 2026-12-24 release-1
     - cfca897
     - both
     - ``make signoff`` from a clean checkout in 20 minutes: SIGNOFF PASS at
       abe_tile and abe_engine, views loaded, every own check passed
     - tile +33.4, engine +65.6
     - 0
     - tile +10.6, engine +11.3 (FF)
     - 0
     - 0 (14,884 and 105,546 stock-rule markers, not judged)
     - tile 12,356, engine 37,993 placed
     - tile 1,702.3; engine 5,056.3 of cells, 70.8% with macros and tiles
     - release.rst, engine_lower_outline.rst
   * - 2026-12-24 clock-trial-1
     - 7b87d90 (its engine settings)
     - abe_engine
     - ECO stage: trunk every 170 um on M6 and M7, two-level branch, top tree of fast buffers
     - +46.5
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 4,213 hold cells
     - not measured
     - clock_recovery.rst
   * - 2026-12-24 clock-trial-2
     - uncommitted, dropped
     - abe_engine
     - ECO stage: early clock for the score inputs
     - +54.9
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 4,868 hold cells
     - not measured
     - clock_recovery.rst
   * - 2026-12-24 clock-trial-3
     - 7b87d90
     - abe_engine
     - ECO stage: tile tree rebuilt, no early clock
     - +52.0
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 4,379 hold cells
     - not measured
     - clock_recovery.rst
   * - 2026-12-24 clock-trial-4
     - uncommitted
     - abe_engine
     - ECO stage: spare hold cells taken out on the extracted wires
     - +52.2
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 3,610 hold cells
     - not measured
     - clock_recovery.rst
   * - 2026-12-24 clock-trial-5
     - uncommitted
     - abe_engine
     - ECO stage: hold repair pads only ends that miss the margin; sign-off timing run on it failed hold by 3.5 ps at FF
     - +34.0
     - 0
     - +10.1 (FF); sign-off -3.5
     - 0
     - 0
     - 1,759 hold cells
     - not measured
     - clock_recovery.rst
   * - 2026-12-24 clock-trial-6
     - 90e878c
     - abe_engine
     - ECO stage: trunk every 100 um; sign-off timing run passed
     - +43.9; sign-off +53.1
     - 0
     - +10.1 (FF); sign-off +5.7
     - 0
     - 0
     - 2,140 hold cells
     - not measured
     - clock_recovery.rst
   * - 2026-12-24 release-2-attempt
     - aadbec5
     - both
     - ``make signoff`` from a clean checkout: tile SIGNOFF PASS, engine SIGNOFF FAIL on slew (0.332 ns at a port buffer against 0.32)
     - tile +36.4, engine +59.8
     - 0
     - tile +9.8, engine +1.8 (FF)
     - 0
     - 0
     - engine 36,821 placed
     - engine 4,899.9 of cells
     - clock_recovery.rst
   * - 2026-12-24 release-2-trial
     - b282757
     - both
     - ``make signoff`` from a clean checkout in 19 minutes: SIGNOFF PASS at both levels, every own check passed
     - tile +36.4, engine +53.1
     - 0
     - tile +9.8, engine +5.7 (FF)
     - 0
     - 0
     - tile 12,191, engine 34,516 placed
     - tile 1,691.6; engine 4,773.9 of cells
     - clock_recovery.rst
   * - 2026-12-24 clock-trial-7
     - c912539
     - abe_engine
     - ECO stage: the trunk rule at double spacing and the least width
     - +49.4
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 1,973 hold cells
     - not measured
     - clock_recovery.rst
   * - 2026-12-24 release-2
     - c912539
     - both
     - ``make signoff`` from a clean checkout in 23 minutes: SIGNOFF PASS at abe_tile and abe_engine, views loaded, every own check passed
     - tile +36.4, engine +56.3
     - 0
     - tile +9.8, engine +6.6 (FF)
     - 0
     - 0
     - tile 12,191, engine 34,276 placed; 1,973 hold cells
     - tile 1,691.6; engine 4,764.4 of cells
     - release.rst, clock_recovery.rst
   * - 2026-12-24 base-1
     - 54a4897
     - both
     - ``make signoff`` from a clean checkout in 23.4 minutes: SIGNOFF PASS at abe_tile and abe_engine with the spare cells, every own check passed
     - tile +31.3, engine +48.0
     - 0
     - tile +9.8, engine +9.3 (FF)
     - 0
     - 0
     - tile 12,401, engine 35,566 placed; 2,524 hold cells; 120 and 664 spares
     - tile 1,712.9; engine 4,971.2 of cells
     - eco_credit_overflow.rst
   * - 2026-12-24 change-1
     - 54a4897 and the change's files
     - abe_engine
     - metal-only change: 23 spare gates from nine groups, nearest spare to each gate
     - -307.5
     - -1,476
     - +7.0 (FF)
     - 0
     - 0
     - no cell changed
     - as base-1
     - eco_credit_overflow.rst
   * - 2026-12-24 change-2
     - 54a4897 and the change's files
     - abe_engine
     - metal-only change: scarce types weighed dearer, gates drawn to the point their result feeds, 25 gates from six groups
     - +38.1
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - no cell changed
     - as base-1
     - eco_credit_overflow.rst
   * - 2026-12-24 change-3
     - 54a4897 and the change's files
     - abe_engine
     - four spare repeaters on the crossing; sign-off of the change failed rtl on the synchronizer's net name
     - +38.2 (sign-off +48.0)
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - no cell changed
     - as base-1
     - eco_credit_overflow.rst
   * - 2026-12-24 change-4
     - 54a4897 and the change's files
     - abe_engine
     - a register's net named ``_n`` where it carries the inverse: sign-off's rtl, equiv, crossings, frozen, slack and electrical pass
     - +38.2 (sign-off +48.0)
     - 0
     - +7.0 (FF, sign-off)
     - 0
     - 0
     - no cell changed, 109 nets routed again
     - as base-1
     - eco_credit_overflow.rst
   * - 2026-12-24 release-3
     - 43a7082
     - all
     - ``make signoff`` from a clean checkout in 36 minutes: SIGNOFF PASS at abe_tile, abe_engine (base) and abe_engine_eco (change, [frozen] passing), views loaded, every own check passed
     - tile +31.3, engine +48.0
     - 0
     - tile +9.8, engine base +9.3, change +7.0 (FF)
     - 0
     - 0
     - as base-1; the change added, removed, resized and moved 0 cells
     - tile 1,712.9; engine 4,971.2 of cells
     - release.rst, eco_credit_overflow.rst
   * - 2026-12-24 grade-measure-1
     - 43a7082
     - all
     - release-3's signed-off layouts timed at 1.000 ns on sign-off's extraction
     - tile -79.7, engine -63.0, flat +24.5
     - tile -9,458.8, engine -2,487.7
     - not run
     - not run
     - not run
     - as release-3
     - as release-3
     - speed_grade.rst
   * - 2026-12-24 grade-tile-1
     - 0c2d7ed
     - abe_tile
     - sign-off at 1.000 ns, SLVT logic, failed only the record
     - +21.7
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 12,523
     - 1,717.1 (65.0% of 33.696 x 79.38 um)
     - speed_grade.rst
   * - 2026-12-24 grade-engine-1
     - 0c2d7ed
     - abe_engine
     - global routing, stopped
     - -196.8
     - -2,081.0
     - +6.0 (FF)
     - overflow left after repair
     - not run
     - not run
     - not run
     - speed_grade.rst
   * - 2026-12-24 grade-tile-3
     - 813b664
     - abe_tile
     - sign-off, failed only the record
     - +24.3
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 12,552
     - 1,713.3 (64.0% of 34.128 x 79.38 um)
     - speed_grade.rst
   * - 2026-12-24 grade-engine-3
     - 6f79c7e
     - abe_engine
     - ECO stage, then sign-off timing and electrical checks
     - +32.6 (sign-off)
     - 0
     - -0.4 (FF, sign-off)
     - 0
     - 3 router markers on VSS
     - 35,907
     - 4,939.1
     - speed_grade.rst
   * - 2026-12-24 grade-engine-4
     - c5b5a81 with a 12 ps port margin
     - abe_engine
     - sign-off timing, clocks and electrical checks
     - +25.4
     - 0
     - +5.3 (FF)
     - 0
     - not run
     - 35,907
     - 4,939.1
     - speed_grade.rst
   * - 2026-12-24 release-4
     - c5b5a81
     - all
     - ``make signoff`` from a clean checkout: SIGNOFF PASS at both levels, then stopped at the four-state netlist run for want of the LVT gate's model
     - tile +24.3, engine +32.6
     - 0
     - tile +13.3, engine +8.0 (FF)
     - 0
     - 0
     - tile 12,552; engine 36,572
     - tile 1,713.3; engine 4,977.5 of cells
     - speed_grade.rst
   * - 2026-12-24 grade-engine-6
     - 272d8fc with a 22 ps port margin
     - abe_engine
     - ECO stage, with the tile's root clock buffer taken out
     - +29.4 (flow)
     - 0
     - +10.1 (FF, flow)
     - 0
     - 3 router markers on VSS
     - not read
     - not read; 3,366 hold cells
     - speed_grade.rst
   * - 2026-12-25 release-5b
     - c8e9c4e
     - all
     - ``make signoff`` from a clean checkout, stopped after the engine's layout because the top took 3,435 hold cells, over the 3,000 of the target
     - engine +12.3 (flow)
     - 0
     - +13.1 (flow)
     - 0
     - 3 router markers on VSS
     - not read
     - not read
     - speed_grade.rst
   * - 2026-12-25 release-5
     - 3e0bf59
     - all
     - ``make signoff`` from a clean checkout in 34.6 minutes: SIGNOFF PASS at abe_tile and abe_engine, views loaded, pins as release 1.2's, every own check passed
     - tile +24.3, engine +31.4
     - 0
     - tile +13.3, engine +10.5 (FF)
     - 0
     - 0 at sign-off (3 router markers on VSS)
     - tile 12,552; engine 36,708
     - tile 1,713.3; engine 4,986.3 of cells
     - release.rst, speed_grade.rst
   * - 2026-12-25 release-6
     - 40c9998
     - all
     - ``make signoff`` from a clean checkout: SIGNOFF PASS at abe_tile, stopped at the engine's global routing after four repair rounds
     - tile +21.9, engine -114.0 (global routes)
     - engine -337.9
     - tile +12.9 (FF)
     - 0
     - not run
     - tile 12,535
     - tile 1,701.7
     - output_reset.rst
   * - 2026-12-25 release-7
     - 028dab0
     - all
     - ``make signoff`` from a clean checkout, stopped at the engine's extraction: detailed routing left 450 violations in the south mouth of input-buffer columns 2 and 3
     - engine +1.0 (global routes, round 5)
     - 0
     - engine +9.6 (FF, global routes)
     - 0
     - 450 (105 M6 shorts)
     - not read
     - not read
     - output_reset.rst
   * - 2026-12-25 engine-reset-copy
     - RTL of 1b71dde (trial, from release-6's placement)
     - abe_engine
     - ECO stage, with the early reset from a copy of the stage; two trials at density 0.55 beside it
     - +61.4 (flow, extracted)
     - 0
     - +13.0 (FF, flow)
     - 0
     - 3 router markers on VSS
     - not read
     - not read; 2,790 hold cells
     - output_reset.rst
   * - 2026-12-25 release-8
     - 1b71dde
     - all
     - ``make signoff`` from a clean checkout in 42.2 minutes: SIGNOFF PASS at abe_tile and abe_engine, views loaded, pins as release 1.2's, every own check and reset bench passed
     - tile +21.9, engine +67.9
     - 0
     - tile +12.9, engine +10.8 (FF)
     - 0
     - 0 at sign-off (3 router markers on VSS)
     - tile 12,535; engine 36,228
     - tile 1,701.7; engine 4,906.6 of cells
     - release.rst, output_reset.rst
