Flat timing across the tile boundary
====================================

The stall and the row broadcast leave the top's registers in the east strip
and cross the spine to all eight tiles within one cycle. Each level is
signed off on its own, the engine with each tile as its timing view and the
tile against the port budgets of the specification (Timing split at the
tile boundary), so we time these paths once more over the flat engine.
``make flat-timing`` runs the check (``scripts/flat_timing.tcl``). The
figures below come from the check of commit 654f994 on the previous
signed-off layout, that of run engine-signoff-3 at commit 7d2da0b with the
tile of run tile-signoff-3. Every group met. The worst setup slack is
+128.0 ps, from the broadcast register into tile 7, and the worst hold
slack is +62.6 ps at FF, into tile 0.

What the run reads
------------------

The check links the engine's final netlist with the tile's final netlist
in each of the eight tile instances, 135,667 cells in all, and times it from
Liberty alone. No LEF or DEF is read, so every wire delay comes from the
extracted parasitics:

- the engine's SPEF for the top's nets, and the tile's SPEF read once for
  each tile instance under its path
- the kit's LVT, RVT and SLVT libraries of the corner, and the typical
  views of the SRAM macros
- the engine's functional constraints (``constraints/abe_engine.func.sdc``)
  with propagated clocks, 33 ps of setup and 8 ps of hold uncertainty, and
  5% OCV on cell and net delays, which the script sets again so that the
  check never times without it.

Setup and hold at SS run in one session on the SS libraries and slow SPEF.
Hold at FF runs in a session of its own on the FF libraries and fast SPEF
of both levels, and the SS session prints the table of both. The check
fails when a net with a load has no parasitics. On this layout 39 drivers
were left unannotated, and none of them has a load.

Results
-------

Each tile takes 194 bits from the stall and broadcast registers into
registers at its ports. Its stall register takes the top's stall register,
and its port registers take 193 bits of the broadcast register (``bc_valid``, 64 bits each of S and dP, 32
each of L and D). These 1,552 endpoints are every tile register that a path
from the top's stall or broadcast registers reaches in one cycle, and every
one of them is timed. Every other tile register takes its data from inside
the tile, apart from the reset register at the port, which the top's reset
synchronizer drives.

====  =========  =========  =============  ============  ============
Tile  From       Endpoints  Setup SS (ps)  Hold SS (ps)  Hold FF (ps)
====  =========  =========  =============  ============  ============
0     stall              1         +560.7        +274.9        +107.4
0     broadcast        193         +417.6        +184.7         +62.6
1     stall              1         +445.2        +366.6        +156.3
1     broadcast        193         +341.9        +201.5         +74.3
2     stall              1         +435.3        +376.1        +166.1
2     broadcast        193         +289.0        +208.8         +76.5
3     stall              1         +328.6        +462.3        +211.3
3     broadcast        193         +147.1        +246.0        +123.5
4     stall              1         +308.3        +482.3        +229.9
4     broadcast        193         +207.0        +301.2        +144.9
5     stall              1         +206.8        +563.8        +269.8
5     broadcast        193         +143.9        +311.9        +160.9
6     stall              1         +190.8        +578.6        +284.3
6     broadcast        193         +143.8        +342.0        +173.1
7     stall              1         +185.6        +583.5        +288.6
7     broadcast        193         +128.0        +346.7        +181.9
All   both            1552         +128.0        +184.7         +62.6
====  =========  =========  =============  ============  ============

The check also times the way back, from each tile's output register into
the collection register (32 endpoints a tile). Its worst setup slack is
+180.8 ps from tile 6, and its worst hold slack +53.7 ps at FF from tile 1.

The worst setup path into tile 7 starts at a dP bit of the broadcast
register. An inverter and four buffers in the top take 503 ps, and inside
the tile the input buffer and two hold buffers take another 177 ps:

::

   Startpoint: broadcast.g_slice[7].dp_q[46]$_DFF_P_
   Endpoint: g_tile[7].tile/dp_q[46]$_DFF_P_
    Delay   Time   Description
    630.2  630.2   clock network delay (propagated)
    147.9  778.1 v broadcast.g_slice[7].dp_q[46]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     84.9  863.0 ^ _27499_/Y (INVx2_ASAP7_75t_R)
     68.1  931.1 ^ load_slew7802/Y (BUFx2_ASAP7_75t_L)
     86.2 1017.3 ^ load_slew16124/Y (BUFx3_ASAP7_75t_R)
    123.5 1140.8 ^ rebuffer8983/Y (BUFx3_ASAP7_75t_R)
    140.2 1281.0 ^ rebuffer8984/Y (BUFx3_ASAP7_75t_R)
    106.6 1387.6 ^ g_tile[7].tile/input448/Y (BUFx4_ASAP7_75t_R)
     36.5 1424.1 ^ g_tile[7].tile/hold1200/Y (BUFx4_ASAP7_75t_R)
     34.3 1458.4 ^ g_tile[7].tile/hold1201/Y (BUFx4_ASAP7_75t_R)
          1458.5   data arrival time
    531.3 1642.3   clock network delay (propagated)
    -33.0 1609.3   clock uncertainty
    -22.8 1586.5   library setup time
          128.0   slack (MET)

The top's share, from its clock edge to the last buffer before the tile,
is 651 ps against the 0.70 T (778 ps) that the tile's constraints assume.
The rest, the last wire and the tile's buffers with setup, is 200 ps
against 0.30 T (333 ps). Of the 227 ps that these leave after the 33 ps of
uncertainty, the clock takes 99 ps, because the launch clock arrives that
much after the capture clock. The top's tree and the tiles' trunk part at
the clock pin and share no cell, so no common-path credit applies, and the
late and early 5% derates on about 600 ps of each tree make up some 58 ps
of the 99.

To regenerate the table, set the netlist and SPEF variables of
``scripts/checks.mk`` to the layout and run ``make flat-timing``. The table
and the path report are at the end of ``build/checks/flat_timing.log``.

What the run leaves out
-----------------------

- Scan shift mode. Only the functional constraints are read.
- Setup at FF and every check at TT.
- Crosstalk. The coupling capacitance in the SPEF is grounded at its full
  value, and no delay change from switching neighbours is computed.
- The paths inside each tile and the top's other paths. They are timed in
  the flat design but not judged here, because each level's sign-off judges
  them. This includes the tile's stall register into the enables of its
  clock gates.
- A separate RC corner for hold. The slow and fast SPEF of each level are
  nearly the same files (85 of the tile's 447,524 lines and 227 of the
  engine's 3,879,747 lines differ, in node numbers and the last digit of a
  value), so hold at FF differs from hold at SS by the cells only.

None of these paths goes through an SRAM macro, so no figure here rests on
the macros' typical-only timing views.
