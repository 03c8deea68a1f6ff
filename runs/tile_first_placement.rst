Tile, first placement
=====================

Run 2026-12-23 tile-place-1, at commit c6de870, took the tile from the RTL
through synthesis, floorplan, scan swap, power grid, global placement, scan
stitching and detailed placement, then timed it at SS.

The tile synthesized to 11,237 cells (1,310 registers) with two lanes, about
half the 24,000 planned. At 60% utilization and the planned height of 100 um
it is 27.2 um wide, not 42, so the engine's tile row shrinks from about 406
um to about 286 um with 10 um channels.

Setup closed at +43.4 ps with ideal clocks. The closest paths are all inside
the lane arithmetic:

::

   g_lane[0].lane.p_exp2.index_q -> p_exp2.low_product_q     +43 ps
   dp_q -> y_sub.sum_q                                        +46 ps
   fp_mul significand_q                                       +48 ps
   bc_valid -> port_valid_q (input, 0.70 T budget)           +170 ps
   res_ds (output, 0.25 T budget)                             +79 ps

Timing-driven global placement alone gave +43.7 ps, so no RTL change was
needed for the placement goal of -55 ps. Not run here: the clock tree, hold
repair, routing and the fast corner.
