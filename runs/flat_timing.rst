Flat timing across the tile boundary
====================================

The stall and the row broadcast leave the top's registers in the east strip
and cross the spine to all eight tiles within one cycle. Each level is
signed off on its own, the engine with each tile as its timing view and the
tile against the port budgets of the specification (Timing split at the
tile boundary), so we time these paths once more over the flat engine.
``make flat-timing`` runs the check (``scripts/flat_timing.tcl``), and
``make signoff`` runs it on the final layout. The figures below come from
run release-1, the whole ``make signoff`` of commit cfca897 from a clean
checkout. Every group met. The worst setup slack is +183.2 ps, from the
broadcast register into tile 6, and the worst hold slack is +59.1 ps at FF,
into tile 0. On the previous layout (run engine-signoff-3, 5.0:1) the same
check gave +128.0 ps and +62.6 ps.

What the run reads
------------------

The check links the engine's final netlist with the tile's final netlist
in each of the eight tile instances, and times it from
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
fails when a net with a load has no parasitics. On this layout 99 drivers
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
0     stall              1         +599.4        +212.8         +84.4
0     broadcast        193         +389.6        +145.5         +59.1
1     stall              1         +578.3        +232.7        +103.0
1     broadcast        193         +411.9        +181.3         +73.5
2     stall              1         +493.6        +303.6        +144.1
2     broadcast        193         +378.4        +197.0         +87.7
3     stall              1         +474.8        +320.5        +162.0
3     broadcast        193         +284.2        +249.1        +119.8
4     stall              1         +462.6        +333.2        +171.0
4     broadcast        193         +235.4        +262.3        +127.5
5     stall              1         +275.5        +495.8        +248.8
5     broadcast        193         +189.7        +321.9        +139.2
6     stall              1         +255.3        +514.8        +266.6
6     broadcast        193         +183.2        +381.4        +195.2
7     stall              1         +249.4        +520.1        +271.9
7     broadcast        193         +188.9        +319.3        +168.1
All   both            1552         +183.2        +145.5         +59.1
====  =========  =========  =============  ============  ============

The check also times the way back, from each tile's output register into
the collection register (32 endpoints a tile, 36 for tile 7). Its worst
setup slack is +212.5 ps from tile 7, and its worst hold slack +56.5 ps at
FF from tile 1.

The worst setup path into tile 7 starts at an S bit of the broadcast
register. Four buffers and an inverter in the top take 573 ps after the
register, and inside the tile the input buffer and two hold buffers take
another 152 ps:

::

   Startpoint: broadcast.g_slice[7].s_q[43]$_DFF_P_
   Endpoint: g_tile[7].tile/s_q[43]$_DFF_P_
    Delay   Time   Description
    669.8  669.8   clock network delay (propagated)
     64.6  734.4 ^ broadcast.g_slice[7].s_q[43]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     65.8  800.2 ^ rebuffer15212/Y (BUFx3_ASAP7_75t_R)
    144.8  945.0 ^ rebuffer15213/Y (BUFx2_ASAP7_75t_R)
     89.0 1034.0 ^ rebuffer15214/Y (BUFx3_ASAP7_75t_L)
    139.5 1173.5 ^ rebuffer15215/Y (BUFx3_ASAP7_75t_R)
    134.3 1307.7 v rebuffer13402/Y (INVx1_ASAP7_75t_R)
     73.7 1381.5 v g_tile[7].tile/input486/Y (BUFx2_ASAP7_75t_R)
     38.0 1419.5 v g_tile[7].tile/hold1608/Y (BUFx2_ASAP7_75t_R)
     40.0 1459.4 v g_tile[7].tile/hold1609/Y (BUFx4_ASAP7_75t_R)
          1459.5   data arrival time
    587.1 1698.1   clock network delay (propagated)
    -33.0 1665.1   clock uncertainty
    -16.7 1648.4   library setup time
          188.9   slack (MET)

The top's share, from its clock edge to the last cell before the tile, is
638 ps against the 0.70 T (778 ps) that the tile's constraints assume. The
launch clock arrives 83 ps after the capture clock: the top's tree and the
tiles' trunk part at the clock pin and share no cell, so no common-path
credit applies, and the late and early 5% derates on about 600 ps of each
tree make up most of it.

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

At 1.000 ns
-----------

Release 2.0's release run (release-5, commit 3e0bf59) timed the same paths
at 1.000 ns on its final netlists and both levels' parasitics. Every group
met:

.. code-block:: text

   All   both            1552         +131.0        +176.3         +71.0
   setup SS  broadcast -> g_tile[6].tile      193 endpoints  worst    131.0 ps
   hold  FF  broadcast -> g_tile[0].tile      193 endpoints  worst     71.0 ps

The worst setup path is now into tile 6, with +131.0 ps at SS, where
release 1.2's layouts timed at 1.000 ns had read +24.5 ps. The spread of
clock arrival over both levels fell from 62.6 to 37.1 ps at SS. The paths
from the tiles back to the collection register hold by +22.7 ps at FF.

Release 2.1's release run (release-8, commit 1b71dde) met every group
again:

.. code-block:: text

   All   both            1552         +151.6        +129.5         +47.5
   setup SS  broadcast -> g_tile[7].tile      193 endpoints  worst    151.6 ps
   hold  FF  broadcast -> g_tile[0].tile      193 endpoints  worst     47.5 ps

The worst hold at FF, from the broadcast register into tile 0, is 23.5 ps
less than in release-5, and the paths from the tiles back to the
collection register hold by +41.5 ps at FF.
