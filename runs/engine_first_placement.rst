Engine, first placement
=======================

Run 2026-12-23 engine-place-1, at commit 81fff22, synthesized the top with
the tiles as black boxes, laid out the floorplan from the data flow, placed
the macros, the eight tiles and the pins, built the M8 and M9 mesh, placed
the cells and timed the result at SS against the tile's routed timing view.

The outline came out at 579.5 x 115.3 um, 5.0:1 rather than the planned
6:1, because the tile is 27.2 um wide and not 42. With the planned tile the
same outline script gives 697.9 x 115.3 um (6.05:1). Macros and tiles take
70.0% of the core, and cells fill 19.7% of the rest.

::

   scan_out[1]                              -56.1 ps
   scan_out[2]                              -47.0 ps
   scan_out[0]                              -41.5 ps
   sink multiplier low_product_q[23]        -23.6 ps
   scan_out[3]                              -21.7 ps
   sink.adder.sum_q[25]                      -4.1 ps

The worst paths were the core scan outputs, which run about 560 um from
tile 7 back to the west-edge pins against a half-period budget. They now
have the 445 ps budget of the other core-clock ports (+54 ps expected).
The broadcast and stall paths into the tiles meet.

A trial global route gave no overflow. 1 um inside tile 0 the eastward bus
uses 893 M6 tracks, 296 spine M2 tracks and 245 spine M4 tracks, 68.7% of
the 2,086 tracks left after the supply via stacks. The spine's own layers
are at 94 and 97%, and the mouth of the spine just west of tile 0 is the
tightest spot.

The static drop estimate, with default activity and the macros at their
locked power, is 1.42% on VDD and 1.22% on VSS. The tiles draw nothing in
it, since their abstract has no grid, and about 0.5% more is expected from
their current. Not run: the clock tree, hold, routing and the fast corner.
