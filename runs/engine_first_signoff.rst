Engine, first whole sign-off
============================

Run 2026-12-24 engine-signoff-1 took the engine from placement through the
clock tree, hold repair at SS and FF, global and detailed routing, an ECO
stage on the routed database (clock chain balanced on extracted wires and
hold repair), GDS with the tile's GDS merged and the SRAMs as black boxes,
and the hand-off views, then ran the whole sign-off. The flow was that of
commit 9b5d4fb. The tile inside it was the one placed before the tile's
drop fix.

::

   PASS  slack, clocks, sdc, constrained, exceptions, corners, parasitics
   PASS  bench, coverage, mutants, size, structure, crossings
   PASS  placement, macros, grid, routing, drc, lvs, goals
   FAIL  electrical   slew/func/SS: 11 pins over; worst _27029_/A 0.3992 ns (at most 0.32)
   FAIL  equiv        macros: 32 of 4441 macro inputs differ from the synthesised
                      netlist: g_tile[7].tile/scan_in[0] ...
   FAIL  rtl          registers: 128 of 5721 next states undecided (sink.adder.sum_q ...)
   ERROR gatesim, power, ir: the bench does not build (dut.input_buffer)
   FAIL  levels       abe_tile: no run of its own has judged this GDS
   figures: setup_slack_ns=0.034091 hold_slack_ns=0.01349 clock_skew_ns=0.0499
            port_skew_ns=0.0134 clock_latency_ns=0.556 placed_cells=35929
            synth_cells=22320 utilisation_pct=70.4 router_violations=0

Timing closed at every corner in both modes, with +34.1 ps of setup at SS and
+13.5 ps of hold at FF. The slew misses sit on a few long nets that the ECO
stage does not repair. The equivalence misses are the tiles' scan inputs,
which the RTL ties low and the layout stitches into the chains, so the
configuration must name them as inserted. The bench build error came from
a bench edit in progress in the working tree at the time, which reached
inside the design; the committed bench does not. The level check failed
because the tile's passing run came later, on the tile with its drop fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (engine-place-1)
     - Sign-off (engine-signoff-1)
   * - Setup WNS at SS (ps)
     - -56.1 (ideal clocks)
     - +34.1
   * - Hold WNS at FF (ps)
     - not run
     - +13.5
   * - Placed cells
     - 40,783
     - 35,929
   * - Router violations
     - not run
     - 0
