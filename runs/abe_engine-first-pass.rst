Engine, first full pass
=======================

The first full pass took the placed engine through the clock tree, global
and detailed routing, an ECO stage on the routed database, GDS and the
hand-off views, and ran the whole sign-off three times. The figures below
come from run 2026-12-24 engine-signoff-2 at commit ec315e4, whose layout
run engine-signoff-3 signed off. It used the tile of its passing run tile-signoff-3. The flow
from synthesis to the views takes about 5 minutes on 4 threads, most of it
in detailed routing, and a whole sign-off run takes 26 minutes.

Clock tree
----------

The tree builder took the tiles as sinks with the insertion delay of their
timing view (max_clock_tree_path, 189 ps at SS), but delayed the top's
registers against it by long detours through the spine. Global routing then
stretched those detours unevenly: the broadcast slices came out 130 ps
later than the sink unit, and setup missed by 56 ps with 4,384 more hold
buffers on the routes. Leaving the SRAMs off the tree and hanging them on a
leaf afterwards clocked them 20 to 60 ps after the registers that feed
them, since each macro pin is 25 fF, and hold repair stopped at its buffer
limit (8,210).

We now build the top's tree with the tiles off the clock. The tiles get a
repeated trunk along the spine and a three-level branch whose wires are
equal for every tile. A chain of buffers at the root of the top's tree
waits for them, balanced against the tiles' pin arrival plus their
insertion delay at placement, again on the global routes, and last on
extracted wires in the ECO stage. The SRAMs stay on the tree as sinks with
a 100 ps insertion delay in a run-time copy of their timing views, so they
are clocked about that much ahead of the registers that feed them and
their inputs meet the 50 ps of hold without buffers. Clock gates are
swapped for the x4 size, whose subtree roots had 110 ps of slew behind the
x1 gate on the routes.

::

   Mean register arrival at SS: top 670.9 ps, tiles 600.7 ps
   Chain of 11 buffers at 26.0 ps each, -3 to close a gap of 70.2 ps
   Mean register arrival at SS: top 593.7 ps, tiles 600.4 ps

Routing
-------

Global routing with the router's crosstalk repair on added 32,471 buffers
to nets into and over the tiles and then overflowed (31,000 tracks). That
repair is off in the tool layer's hook file, since no limit asks for it.
Detailed routing first found no access to any of the tile's 1,904 pins,
because the tile's abstract blocked M3 over the pins too; the abstract now
opens the pin band on each pin's track. It then left 206 markers: the west
pins lay across M4 instead of along it, and the stacked SRAMs abutted so
that their end pins touched the macro above. Both are fixed, with 0.54 um
between stacked macros, and detailed routing ends with no marker.

With a quarter of every layer kept back, the broadcast bits to tiles 6 and
7 took detours through the spine and missed setup by up to 165 ps on the
global routes. Keeping back 20% on M2 to M5 and 5% on M6 and M7 removed the
detours. The tightest place, at 118% of what detailed routing can fill, is
over tile 0 just east of the spine mouth, and 3.7% of the die is above 100%.

Sign-off
--------

Run engine-signoff-1 at 9b5d4fb failed electrical (11 pins over the 320 ps
slew limit at SS, worst 399 ps), equiv and rtl (the tiles' scan inputs,
which the chains drive and the RTL ties low), gatesim, power and drop (a
bench edit in progress), and levels (the tile's own run was on an older
GDS). The ECO stage now repairs slew on the extracted wires. Run
engine-signoff-2 at ec315e4 failed only equiv and rtl, because the tiles'
scan inputs were named as ports. Held at 0 like scan_en, both pass, rtl
with 108 of 21,899 points resting on random cycles. Run engine-signoff-3 at
7d2da0b, on the same layout with that configuration and the pending rows of
the first run cleared, passed every check.

::

   SIGNOFF PASS abe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
         note: 104605 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
         note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, ...
   figures: setup_slack_ns=0.017366 hold_slack_ns=0.013685 clock_skew_ns=0.0336
            port_skew_ns=0.0180 clock_latency_ns=0.577 power_mw=166.59 ir_drop_pct=0.765

Figures
-------

Timing is setup at SS and hold at FF with 5% OCV. Placement and the tree
use estimated wires, global routing its routes, and the last two rows
extracted wires. The placement figure has ideal clocks and the shared
broadcast bits (bc_l, bc_d) to all eight tiles before their repair.
Placement cell counts leave out the 7,247 well taps, which the first
placement record counted in.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - Placement, ideal clocks
     - -144.2
     - -1,820.4
     - not run
     - 0 (trial)
     - not run
     - 28,527
     - 4,214.5
   * - Clock tree and repair
     - +23.4
     - 0
     - +9.9
     - not run
     - not run
     - 34,107
     - 4,678.6
   * - Global routing and repair
     - -46.2 (scan outputs)
     - -61.0
     - +11.2
     - 0
     - not run
     - 37,976
     - 5,063.9
   * - ECO on extracted wires
     - +5.9
     - 0
     - +14.1
     - 0
     - 0
     - 38,141
     - 5,077.7
   * - Sign-off (engine-signoff-2)
     - +17.4
     - 0
     - +13.7
     - 0
     - 0
     - 38,141
     - 5,077.7 (70.7% with macros and tiles)

Own checks on the same layout: flat timing from the stall and broadcast
registers to every tile register meets at SS with OCV (worst +128.0 ps into
tile 7, and +180.8 ps from tile 6 to the collection register). Clock skew
over the 16,115 core flip-flops of the flat engine is 41.2 ps at SS,
29.7 ps at TT and 24.0 ps at FF, against 114.9 ps at SS before the ECO
stage balanced the chain. The SLVT share is 0%. The four-state run and the
scan shift through all five chains pass.

The core scan outputs, which return from tile 7 to the west edge, miss
their 445 ps budget by up to 60 ps on the global routes and meet it after
extraction, so global routing lets setup misses of up to 60 ps through.
Hold repair added 8,766 buffers in all, most of them on the score inputs,
whose registers are clocked about 580 ps late at SS and lose some 50 ps of
hold to OCV against a hold budget of 0.
