Lower outline, scan outputs and hold repair
===========================================

The engine was 579.5 x 115.3 um (5.0:1) with a tile of 27.2 x 99.9 um.
These runs brought it to 631.4 x 105.3 um (6.0:1, 66,483 um2) around a tile
of 33.7 x 79.9 um (2,693 um2), stitched the core scan chains so that they end
beside their pins, and moved hold repair to the kit's delay cells. Every
trial was judged at global routing, and detailed routing started only once
global routing passed with its 20 ps setup floor. The RTL changed once, for
a report: each input-buffer column got its own copy of the bank select.

Outline
-------

The tile was reshaped first, then the engine around it. The trials below
ran from the same synthesis and differ only in the floorplan.

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Global routing
   * - 1
     - tile 85 um, spine 12 um, staging west of the input buffer
     - overflow: 1,713 nets across input-buffer column 3 on 1,358 tracks
   * - 2
     - staging moved east of the input buffer
     - overflow under tiles 0 to 3 (216% near the spine's mouth)
   * - 3 to 5
     - tile 80 um, spine 20 then 22 um, read muxes held in the pin channels
     - overflow in the strip under the input buffer and in its channels
   * - 6
     - soft blockage over the spine
     - spine clear; overflow left in the input buffer's strip
   * - 7
     - pairs of input-buffer columns facing one 20 um channel
     - overflow in the shared channels' vertical tracks, dropped
   * - 8
     - single 10 um channels, read muxes left free
     - routed (807 overflow cells left to detailed routing), setup -76 ps
   * - 9 to 12
     - delay cells for hold alone, per-column bank select, a last setup pass,
       the tiles' trunk kept to the strip under the macros
     - routed, setup +43.7 ps, hold +10.2 ps at FF

Trial 2 showed why the spine filled. The placer had put the staging's
512-entry flag array, the sink's pipeline and the row statistics' valid bits
under the tiles, about 1,600 flip-flops, and their wires came back west
through the spine's mouth. The soft blockage keeps them out and still lets
repair place the buses' repeaters there.

Trial 8 missed setup on the read data into the broadcast register. One
register drove the bank select of all 1,024 read muxes through four levels
of buffers, 380 ps on the global routes, and an HB1 delay cell that slew
repair had taken as a repeater added 200 ps more. Each column now has its
own select register beside its muxes (RTL commit efafef6), and the delay
cells are freed for hold repair alone.

A trunk from the west clock pin straight along the spine's height crossed
the input buffer over the macros. On the global routes one 86 um step took
161 ps against 48 ps at placement, and the tiles' clock arrived 300 ps late.
The trunk now keeps to the strip under the macros as far as the east strip
and rises into the spine there. For trials 9 to 11 the clock pin stood on the
south edge below the east strip, which cut the mean arrival to 471 ps. The
design review of the change found that this breaks the specification's rule
that clocks enter at the west end, and the pin went back there (review row
F1).

::

   Mean register arrival at SS: top 669.7 ps, tiles 672.4 ps
   Chain of 9 buffers, top -2.7 ps from the tiles
   Corner slow: setup WNS 43.7 ps, TNS 0.0 ps, hold WNS 31.7 ps, TNS 0.0 ps
   Corner fast: setup WNS 290.2 ps, TNS 0.0 ps, hold WNS 10.2 ps, TNS 0.0 ps

Scan outputs
------------

The core chains used to end in tile 7 and return about 550 um to the west
edge, so ``scan_out[0:3]`` followed tile 7's last flip-flop in the
functional mode. Each chain now runs from ``scan_in[k]`` through chain k of
tiles 0 to 7 first, then west through its quarter of the top's flip-flops,
and ends on the one nearest its pin (9 to 17 um away). The global-route
floor is back at the tile's 20 ps. Setup slack of the scan outputs in the
functional mode at SS:

.. list-table::
   :header-rows: 1

   * - Layout
     - Global routes
     - Extracted wires
   * - engine-signoff-3 (old stitch)
     - -37.3 ps (``scan_out[2]``)
     - +92.3 ps
   * - release-1
     - +414.3 ps (``scan_out[3]``)
     - +420.4 ps

The scan shift simulation passes through all five chains on the final
netlist.

Hold repair
-----------

Hold repair had added 8,768 cells to the engine: 5,594 BUFx2 and 3,174
BUFx4, all RVT, eight or nine on most score inputs. The worst input path on
the old placement shows the cause:

::

   547.37  core_reset_sync.meta_q/CLK  (reference pin, early)
   574.61  data arrival at input_buffer word_q[102]/D after one port buffer
   621.10  clock at word_q[102]/CLK (late), behind the port word's clock gate
   643.38  required, with 8 ps uncertainty and 14.3 ps hold time
   -68.77  slack at SS; -46.85 ps at FF

The port budget counts from a register near the mean arrival, and the port
path shares none of the tree with its register, so OCV takes 5% of about
580 ps twice. Each input needed 60 to 70 ps of delay at SS and 45 to 55 ps
at FF. The repair met that with the smallest buffers, about 10 ps each at
FF, because it had every buffer to choose from. With the plain buffers
barred during hold repair, the same placement needed 2,393 delay cells at
the tree stage against 5,233 buffers.

The other causes stay as they are, for reasons. The port registers sit
beside their pins already (one port buffer before each).
A shorter tree would cut the loss, but the clock pin must stay on the west
end and the tiles' trunk then runs about 500 um to the middle of the tile
row. On the south-edge pin of trials 9 to 11 the mean arrival was 471 ps.
The tree stage repairs hold on estimated wires, and the routed tree arrives
about 110 ps later, so the route stage adds one small cell (HB1) to most
inputs, which is why HB1 leads the count.

The figures of this layout come from run release-1 at commit cfca897, and
the hold cells were counted in its final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-signoff-3, old outline
     - release-1
   * - Mean clock arrival at SS, sign-off
     - 577 ps
     - 624 ps (782 ps of tile arrival on the global routes)
   * - Skew, flat, SS / TT / FF
     - 41.2 / 29.7 / 24.0 ps
     - 42.5 / 29.6 / 25.8 ps
   * - Hold cells
     - 8,768 (BUFx2, BUFx4)
     - 6,200 (3,041 HB1, 836 HB2, 1,052 HB3, 862 HB4, 409 buffers)
   * - Cells per score input
     - 8 or 9
     - 4 to 6
   * - Top cells, placed
     - 38,141
     - 37,993 (22,428 synthesized, against 22,320)
   * - Cell area
     - 5,077.7 um2
     - 5,056.3 um2
   * - Power, estimate
     - 166.6 mW
     - 169.4 mW

Not done or unmet
-----------------

The tile's M5 supply pins run 9 to 23 nm past its outline in its abstract
(review row F9). The chip gets them as they are, and the engine's sign-off
reads the layout flat. No typical timing view of the engine is written.
