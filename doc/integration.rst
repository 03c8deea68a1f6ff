Pediment-ABE integration notes
==============================

The engine (``abe_engine``) is handed over as a hard block for ASAP7 at
1.000 ns (1.0 GHz). The chip places one beside each matrix core, between the
matrix core to the south and the row-statistics staging buffer to the north,
with its APB, clock, reset and scan pins on the west end. Inside it are eight
placements of the hardened tile (``abe_tile``) and fourteen SRAM macros, and
its GDS already holds the tile's layout. The chip needs the engine's views
for placement, routing and timing, and the tile's views only for flat timing
and for checks that read the netlist with its hierarchy. What the engine does
at its ports is given in the interface description, and these notes cover
what the chip's top level must know to place, feed, clock and test it.

Figures that follow the layout are written by ``scripts/pin_map.py`` from
the hand-off views of the run they name (``make pin-map RUN=...``), and every
other layout figure names the run that measured it. The outline is derived
in ``flow/engine/outline.tcl`` from the tile and the macros, so the figures
move with them.

Outline and placement
---------------------

.. include:: abe_engine_pins.rst
   :start-after: .. part outline
   :end-before: .. part edges

The origin is the lower left corner of the abstract, and the engine must be
placed in R0 (north up). The south edge then faces the matrix core and the
north edge faces the row-statistics buffer. A mirror about the vertical axis
(MY) would reverse the pin order along the south edge, and a mirror about the
horizontal axis would put the links on the wrong neighbours, so neither is
allowed. The east end has no pins, and the chip may abut the next block
there.

The engine sets no gap of its own towards its neighbours. Its obstructions
reach the edge, and no cell of its own stands within 1.08 um of it. The gap
to the matrix core and to the row-statistics buffer is the chip's channel for
the link wires and for any buffers that the chip needs to meet its share of
the port budgets. The wires are shortest when each neighbour's pins stand
opposite the engine's in the same order, so that each wire crosses the gap
on its own vertical layer without a jog. The west end must leave room for the
chip's APB, clock, reset and scan wires, which reach the engine on M4.

Pin map
-------

Every signal pin, with its edge, layer and position, is listed in
``doc/abe_engine_pins.csv``. Positions are the centre of the pin's shape in
um from the origin. Each pin is 0.192 um deep, as wide as its layer's wire,
and centred on a track of its layer.

.. include:: abe_engine_pins.rst
   :start-after: .. part edges
   :end-before: .. part columns

The south edge carries the two matrix-core links. The score link
(``mc_in_``) lies under the input buffer, and the credit link (``mc_out_``)
lies under the dS staging, east of the score link. After the handshake and
row fields of the score link come S and dP of each key column in turn, 32
bits of S and then 32 bits of dP, from column 0 in the west to column 15 in
the east. Input-buffer macro column m stands over key columns 4m to 4m+3, so
each column's bits enter right under the macro that stores them. Within a
column the bit index rises from west to east. dS of column c leaves on
``mc_out_data[16c+15:16c]``, in the same west-to-east order of columns. The
matrix core's pins should follow these tables.

.. include:: abe_engine_pins.rst
   :start-after: .. part columns
   :end-before: .. part supply

The north edge carries the row-statistics link over the row-statistics
macro's pin channel: ``rs_valid``, ``rs_ready``, ``rs_tag`` and then
``rs_data``, whose bits [31:0] are L and [63:32] are D, rising from west to
east. The west edge holds, from south to north, the core clock and reset
with ``core_ready``, the scan ports, and the APB port with its clock and
reset.

Layers and blockages
--------------------

+--------------+---------------------------------------------------------------+
| Layers       | Use in the engine                                             |
+==============+===============================================================+
| M1 to M5     | the tiles' signals, and the top's                             |
+--------------+---------------------------------------------------------------+
| M6 and M7    | the top's signals (M6 is the only horizontal layer over the   |
|              | tiles), and the via stacks of the supply                      |
+--------------+---------------------------------------------------------------+
| M8 and M9    | the supply mesh only                                          |
+--------------+---------------------------------------------------------------+

The abstract blocks every layer from M1 to M9 over the whole outline. On the
pin layers (M3, M4 and M5) the obstruction along each pin edge is cut open at
every pin, one spacing wide on each side, so that the chip's wires reach the
pins from outside. The chip can route nothing over the engine on M1 to M9.
The pad layer is not blocked.

Power
-----

The cells have M1 and M2 rails, joined to M5 straps of 0.12 um at a 2.16 um
pitch, and the tiles' own M5 straps, at a 2.7 um pitch, are the tiles'
supply pins. The engine's mesh has
M8 straps of 1.2 um at a 5.4 um pitch and M9 straps of 1.6 um at a 10.8 um
pitch over the whole outline, with via stacks down to the tiles' straps and
to M5 straps over each macro's M4 supply stripes, as
``flow/engine/power_grid.tcl`` builds it. The M9 straps are the engine's supply pins, and each runs the full height of
the outline.

.. include:: abe_engine_pins.rst
   :start-after: .. part supply
   :end-before: .. part clock

The specification's limit of 3% static drop per rail is shared between the
levels, because their drops add: 1% inside a tile and 2% in the engine above
it. Sign-off measures each level with its own supply pins held at the nominal
supply, the tile's M5 straps and the engine's M9 straps along their whole
length, with each fakeram7_64x256 and fakeram_256x128 counted at 5 mW and the
other two macros at 3 mW. The chip's own drop from its bumps to the M9
straps comes on top of these figures, so the chip must feed every strap and
count that drop in its own budget.

+--------------------------------+-----------+------------------+-----------------+
| Figure                         | Budget    | Measured         | Run             |
+================================+===========+==================+=================+
| Tile, worst rail               | 1%        | 0.11%            | release-8       |
+--------------------------------+-----------+------------------+-----------------+
| Engine, worst rail             | 2%        | 0.69%            | release-8       |
+--------------------------------+-----------+------------------+-----------------+
| Engine power, estimated        |           | 182.3 mW         | release-8       |
+--------------------------------+-----------+------------------+-----------------+

These are the figures of release 2.1 at 1.000 ns. Release 2.0 read 0.11%,
0.72% and 183.4 mW (run release-5), and release 1.2 read 0.12%, 0.66% and
170.5 mW at 1.111 ns (run release-3). The power rises with the clock and
with the leakage of the SLVT cells. The engine's leakage at TT is 1.85 mW,
of which the SLVT cells took 0.21 mW in release 2.0, and about six times as
much at SS. The drop and power rest on the macros' assumed power (see
Estimates).

Clock
-----

``clk`` enters on the west edge (M4, position in the pin map). It drives the
tiles' branch and, behind a chain of buffers that is balanced against that
branch, the tree of the top's own registers, so the whole hierarchy is
clocked from that one pin. The tables below are read from the timing views.
They take in the SRAMs, which are clocked about 100 ps ahead of the registers
that feed them, and the early and late derates, so they spread wider than
the registers do.

.. include:: abe_engine_pins.rst
   :start-after: .. part clock
   :end-before: .. part end

The spread of arrival over every core flip-flop of the flat engine, both
levels together, must stay within 100 ps at every corner. ``make clock-skew``
measures it from the clock pin, so it does not depend on when the chip's
edge reaches the pin.

+---------------------------------------------------+------------------+------------------+
| Figure, after the edge at ``clk``                 | Value (ps)       | Run              |
+===================================================+==================+==================+
| Mean register arrival, SS                         | 463.5            | release-8        |
+---------------------------------------------------+------------------+------------------+
| Mean register arrival, FF                         | 282.8            | release-8        |
+---------------------------------------------------+------------------+------------------+
| Spread over every core flip-flop, SS              | 39.4             | release-8        |
+---------------------------------------------------+------------------+------------------+
| Spread over every core flip-flop, TT              | 41.0             | release-8        |
+---------------------------------------------------+------------------+------------------+
| Spread over every core flip-flop, FF              | 43.8             | release-8        |
+---------------------------------------------------+------------------+------------------+

These figures and the arrival tables of the pin map above are those of
release 2.1 (run release-8). Release 2.0 read 472.3 ps and 284.8 ps of mean
arrival and 37.1, 34.1 and 32.6 ps of spread (run release-5), and release
1.2 read 464.4 ps, 282.2 ps, 62.6, 50.7 and 43.6 ps (run release-3), so a
chip that balanced its tree to an earlier release must balance it again.
The specification's budget for the mean arrival at SS is 450 ps, which
release 2.1 misses by 14 ps (an open item of the release).

The chip's tree must do three things:

1. Drive ``clk`` from one net, with an edge at least as fast as that of the
   BUFx2_ASAP7_75t_R that sign-off puts on every input. A slower edge
   delays the earliest and the latest arrival in the tables above by about
   the same amount, so it widens no spread inside the engine, but it moves
   the mean arrival that the budgets count from.
2. Clock the neighbours' port registers at the engine's mean register
   arrival, that is the chip's arrival at the ``clk`` pin plus the mean
   arrival given above. Any offset between the two comes out of the
   neighbours' share of each link (see Port budgets).
3. Reach ``apb_clk`` with a tree of its own. The two clocks are
   asynchronous and need no balance between them.

Port budgets
------------

The budgets below are the input and output delays that sign-off holds the
engine to, with a BUFx2_ASAP7_75t_R driving every input and 5 fF on every
output. Each is counted from the mean clock arrival at the engine's
registers. An input delay is the part of the period that the neighbour and
the chip's wiring take before the data reaches the pin, and an output delay
is the part that they need after the pin before the next edge. The engine
keeps the rest of the period. The outside share must cover the neighbour's
own register, the chip's wire and buffers, and any offset between the
neighbour's clock and the engine's mean arrival.

The hold budget is 0 everywhere. The engine meets hold with inputs that
change as early as its mean arrival, and its outputs change no earlier than
that. A neighbour that launches into the engine from a clock earlier than the
engine's mean arrival, or captures from it on a later one, must cover the
difference with its own hold margin.

+-----------------------------+-------------------------------------------+----------------+--------------+-------------+
| Interface                   | Ports                                     | Clock          | Outside (ps) | Engine (ps) |
+=============================+===========================================+================+==============+=============+
| Score link and credit link  | ``mc_in_*``, ``mc_out_*``, ``core_ready`` | ``clk``        | 445          | 555         |
+-----------------------------+-------------------------------------------+----------------+--------------+-------------+
| Row-statistics link         | ``rs_*``                                  | ``clk``        | 555          | 445         |
+-----------------------------+-------------------------------------------+----------------+--------------+-------------+
| APB                         | ``apb_p*``                                | ``apb_clk``    | 5,000        | 5,000       |
+-----------------------------+-------------------------------------------+----------------+--------------+-------------+
| Core scan ports, func mode  | ``scan_in[3:0]``, ``scan_out[3:0]``       | ``clk``        | 445          | 555         |
+-----------------------------+-------------------------------------------+----------------+--------------+-------------+
| APB scan ports, func mode   | ``scan_in[4]``, ``scan_out[4]``           | ``apb_clk``    | 5,000        | 5,000       |
+-----------------------------+-------------------------------------------+----------------+--------------+-------------+
| Every scan port, shift mode | ``scan_in``, ``scan_out``                 | both, at 10 ns | 5,000        | 5,000       |
+-----------------------------+-------------------------------------------+----------------+--------------+-------------+

The outside shares are those of release 1.2 in picoseconds. The 111 ps
that the shorter period takes come out of the engine's share.

``rst_n`` and ``apb_rst_n`` are not timed to an edge. Each enters a two-flop
synchronizer of its own clock asynchronously, so the constraints bound the
path from the pin by one period of that clock (1.000 ns and 10 ns) and check
no hold. ``scan_en`` and ``test_mode`` are static in each mode.

Reset and credit sequence
-------------------------

The same sequence applies after power-up and after every reset of the core
domain. Both clocks must run throughout.

1. Hold ``rst_n`` low for at least 8 ``clk`` cycles and 4 ``apb_clk``
   cycles, and ``apb_rst_n`` low for at least 4 ``apb_clk`` cycles and 8
   ``clk`` cycles. ``core_ready``, ``mc_in_ready``, ``rs_ready`` and
   ``mc_out_valid`` are low from the second ``clk`` edge after ``rst_n``
   falls.
2. Release the resets. If ``rst_n`` rises before edge m, ``core_ready``
   rises at edge m+3 (one edge later if the synchronizer resolves late), and
   the engine runs from edge m+4.
3. The credit count is zero. While ``core_ready`` is low the engine ignores
   credit pulses, takes no beat or statistics, and answers APB accesses to
   the sink store with ``apb_pslverr``.
4. Once ``core_ready`` is high, the matrix core grants its receive depth as
   credit pulses, one credit for each cycle in which ``mc_out_credit`` is
   high, and never more than 1,023 outstanding. A pulse at edge m+4 counts.
   The count saturates at 1,023. A pulse that would take it past is dropped
   and sets ``STATUS`` bit 1 (``CREDIT_OVERFLOW``), which only a core reset
   clears, so software can tell that the link was over-granted.
5. The row-statistics buffer sends L and D for the rows in the order of their
   first use, and the matrix core sends score beats from the start of a row.

After a core reset in mid-traffic every buffer of the engine is empty and
the statistics sent before it are gone. The matrix core restarts at a row
boundary, and the row-statistics buffer sends again the statistics of every
row still to be used, starting with the restart row. The macros keep their
contents, so software restores over APB the sink partials of the heads of
an interrupted flagged pass, and the matrix core replays that pass from its
first row. An APB reset alone leaves the core domain running. The interface
description, section Resets, gives every rule.

Scan and test modes
-------------------

Every core flip-flop except the synchronizers is a scan flip-flop, the spare
scan flip-flops included. There are five chains. Chain k of 0 to 3 runs in ``clk`` from ``scan_in[k]``
through chain k of tiles 0 to 7 first, and then west through a quarter of
the top's core flip-flops, ending on a flip-flop beside ``scan_out[k]``.
Chain 4 holds the APB domain in ``apb_clk``. No chain mixes the two clocks,
and no chain ends on the first stage of a synchronizer. ASAP7's scan
flip-flop has only an inverted output, so a chain inverts at each stage, and
its parity is given with its length.

+-------+-------------+--------------------------------------+------------------+------------------+
| Chain | Clock       | Order                                | Flip-flops, run  | Output parity,   |
|       |             |                                      | release-8        | run release-8    |
+=======+=============+======================================+==================+==================+
| 0 to 3| ``clk``     | tiles 0 to 7, then a quarter of the  | 4,060, 4,068,    | not inverting    |
|       |             | top's core flip-flops, east to west  | 4,060, 4,068     |                  |
|       |             |                                      |                  |                  |
+-------+-------------+--------------------------------------+------------------+------------------+
| 4     | ``apb_clk`` | the APB domain                       | 84               | not inverting    |
+-------+-------------+--------------------------------------+------------------+------------------+

The chains are stitched by location in every layout, so their lengths and
parities follow the layout. Release 2.0's chain 0 held 4,061 flip-flops and
inverted. The chip's scan patterns must be made again from release 2.1's
netlist.

+-----------+--------------+---------------+----------------------------------------------------+
| Mode      | ``scan_en``  | ``test_mode`` | Clocks and use                                     |
+===========+==============+===============+====================================================+
| func      | 0            | 0             | ``clk`` at 1.000 ns, ``apb_clk`` at 10 ns          |
+-----------+--------------+---------------+----------------------------------------------------+
| shift     | 1            | 1             | both at 10 ns, chains shift, the clock gates are   |
|           |              |               | enabled by ``scan_en``                             |
+-----------+--------------+---------------+----------------------------------------------------+

With ``test_mode`` = 1 the reset synchronizers are bypassed, so ``rst_n``
and ``apb_rst_n`` act on their flip-flops directly. Sign-off times the func
and shift modes only. A capture cycle (``test_mode`` = 1, ``scan_en`` = 0)
has no mode of its own. Its data paths are the functional ones, which func
times at 1.000 ns, and its reset bypass is the one that shift times. The scan
shift through every chain is simulated on the final netlists by
``make scan-shift``.

Metal-only changes
------------------

Both levels hold spare cells in their base layers, so that a change of
function can be made in the metal layers alone, with the outline, ports,
pins and clock tree of the release. The specification's section Spare cells
and metal-only changes gives the mix and where the groups stand. At the top
there are 40 groups: 26 on a grid over the logic and 14 beside the APB
slave, the credit count, the staging's control, the sink's control, the
input buffer's control and the broadcast register. Each tile has 8. A
group's instances are named ``spare_<block>_<number>_<cell>_<index>``,
with a tie cell ``..._tie`` on the net ``..._low``, and
``make engine-spare-picture`` marks the top's groups on the floorplan.

Release 1.2 made the credit-overflow change on the top's spares. Since
release 2.0 that logic is in the RTL, and release 2.1 is laid out anew, so
every spare of both levels is free. The grid has one group fewer than in
release 2.0, because one square of the grid holds fewer than 100 logic
cells in this layout (run release-8):

+------------+-----------------------+-------------------+
| Cell       | Top, 40 groups        | Each tile, 8      |
|            |                       | groups            |
+============+=======================+===================+
| INVx2      | 80                    | 16                |
+------------+-----------------------+-------------------+
| BUFx2      | 80                    | 16                |
+------------+-----------------------+-------------------+
| NAND2x1    | 80                    | 16                |
+------------+-----------------------+-------------------+
| NOR2x1     | 80                    | 16                |
+------------+-----------------------+-------------------+
| AND2x2     | 40                    | 8                 |
+------------+-----------------------+-------------------+
| OR2x2      | 40                    | 8                 |
+------------+-----------------------+-------------------+
| AOI21x1    | 40                    | 8                 |
+------------+-----------------------+-------------------+
| OAI21x1    | 40                    | 8                 |
+------------+-----------------------+-------------------+
| XOR2x1     | 40                    | 8                 |
+------------+-----------------------+-------------------+
| SDFHx1     | 80 (4 in ``apb_clk``) | 8                 |
+------------+-----------------------+-------------------+
| DFFHQNx1   | 8 (4 in ``apb_clk``)  | none              |
+------------+-----------------------+-------------------+

A change to release 2.1 is made as follows:

1. The RTL and testbench change is written as a patch in ``eco/``. The RTL
   and testbench in ``rtl/`` and ``tb/`` stay as they are, so that make
   rebuilds the release's database, and make applies the patches to a copy
   under ``build/eco``. A design file that lists that copy for the bench is
   written with the change.
2. ``make change`` synthesizes the changed RTL as the release was, lists the
   spares that are still free in the release's routed database, computes
   the patch with ``scripts/eco_patch.py`` and has the router make it. The
   script refuses a change that the free spares cannot serve, a new clock
   or clock gate, or an asynchronous reset, and checks its patch by
   simulation before it writes anything. Its report,
   ``build/eco/patch.rpt``, lists the changed points, the gates and spares
   used and every new connection.
3. The change is signed off with a configuration of its own, written with
   it, because none exists in release 2.1. It takes the release's limits, a
   ``[frozen]`` table against the release's DEF that keeps the ports, base
   layers, clock tree, pins, pin order and outline, and goals of no added,
   removed, resized or moved cell. Equivalence is proved against the
   changed RTL's netlist.
4. The chip keeps the cells and fill of the release, with everything below
   M2, and takes the routing layers M2 to M7 and their vias from the
   change.

``make signoff`` exercises these scripts on every run. It patches a
test change of the RTL (a sticky stall bit synchronized into ``STATUS`` bit
2, which is not part of the design) onto the spares of the routed engine,
and shows the patch script refusing five bad inputs.

Note that the patch script matches registers by instance name. On a layout
that already carries a metal-only change, the new registers of that change
keep the instance names of their spares, so the script would count them as
new. Release 2.1 is a fresh layout and carries no such change, but the
script must be fixed before a second change is stacked on a first.

Estimates
---------

The SRAMs are the kit's fakeram macros, which have a typical timing view
only, no layout and assumed power. Every figure that rests on them is an
estimate:

* macro timing at SS and FF, which sign-off takes from the typical view with
  a derate of 10% either way, and the hold at the macro inputs that the
  100 ps clock lead provides;
* the static drop and the power, with the macros at 5 mW and 3 mW;
* the GDS, in which the macros are empty cells, so its DRC and LVS do not see
  them.

With the real memories the chip must check again the macros' timing at SS
and FF with their own views, including the hold at their inputs, the drop
and power with their currents, their pins against the fakeram abstracts
that the floorplan and pin channels were drawn for, and DRC and LVS of the
merged GDS. The engine's own sign-off should then be run again on the new
views.

Hand-off views
--------------

``make views`` builds every view below from the routed layouts of both
levels and then reads each one back (``make view-check`` repeats that last
step). A view that is missing or does not load stops the build, and
``make view-check-cases`` shows the check failing on bad views. The views
are written under ``build/``, one folder a level, and are not committed.

+-----------------------+---------------------------------+-----------------------------------+
| View                  | Tile (``build/tile/``)          | Engine (``build/engine/``)        |
+=======================+=================================+===================================+
| GDS                   | ``final/abe_tile.gds``          | ``final/abe_engine.gds``          |
+-----------------------+---------------------------------+-----------------------------------+
| Abstract (LEF)        | ``abe_tile.lef``                | ``abe_engine.lef``                |
+-----------------------+---------------------------------+-----------------------------------+
| Liberty, SS           | ``abe_tile_slow.lib``           | ``abe_engine_slow.lib``           |
+-----------------------+---------------------------------+-----------------------------------+
| Liberty, FF           | ``abe_tile_fast.lib``           | ``abe_engine_fast.lib``           |
+-----------------------+---------------------------------+-----------------------------------+
| Liberty, TT           | ``abe_tile_typical.lib``        |                                   |
+-----------------------+---------------------------------+-----------------------------------+
| Netlist               | ``abe_tile.v``                  | ``abe_engine.v``                  |
+-----------------------+---------------------------------+-----------------------------------+
| SPEF, SS and FF       | ``abe_tile_slow.spef``,         | ``abe_engine_slow.spef``,         |
|                       | ``abe_tile_fast.spef``          | ``abe_engine_fast.spef``          |
+-----------------------+---------------------------------+-----------------------------------+
| SDC, func and shift   | ``abe_tile_func.sdc``,          | ``abe_engine_func.sdc``,          |
|                       | ``abe_tile_shift.sdc``          | ``abe_engine_shift.sdc``          |
+-----------------------+---------------------------------+-----------------------------------+
| Picture               | ``abe_tile.png``                | ``abe_engine.png``                |
+-----------------------+---------------------------------+-----------------------------------+

``make tile-views`` and ``make engine-views`` build one level's views without
the check. The engine's GDS holds the tile's layout, and its netlist
instantiates ``abe_tile``, whose own netlist and SPEF complete it for flat
timing.

Each corner's Liberty is written in a session of its own, from the functional
constraints without input drivers, so that the model's arcs do not count the
driver. The timing model leaves out path exceptions given with ``-through``
or ``-to``, so the clock crossings read tighter in the Liberty than in the
engine. ASAP7 has one set of extraction rules, so the two SPEF files hold the
same parasitics. The SDC of each mode is written from the routed layout over
the slow corner's parasitics, with the port delays tied to the register pin
that stands for the mean arrival, so it reads without the sign-off command.
Its last line notes that mean arrival at the slow corner. The pin map in
these notes was made from the checked views of release 2.1 by
``make pin-map RUN=release-8``. Every pin stands as in release 1.2, and
``doc/abe_engine_pins.csv`` keeps release 1.2's list, which ``make signoff``
compares with each new layout.

Replacing release 2.0
---------------------

Release 2.1 mends two output registers that loaded at the edge at which
their reset acts, and is laid out anew on every layer with the outline,
pins, layers and port budgets of release 2.0 (``make signoff`` compares the
pins). The chip must take its GDS whole, base layers included.

+-------------------------------+------------------------------------------------+
| Item                          | Release 2.1 against release 2.0                |
+===============================+================================================+
| ``mc_out_data``,              | become 0 at the edge at which ``core_ready``   |
| ``mc_out_last``               | falls, where release 2.0 showed the next beat  |
|                               | for one cycle with ``mc_out_valid`` low        |
+-------------------------------+------------------------------------------------+
| Other ports, latency and      | unchanged                                      |
| throughput                    |                                                |
+-------------------------------+------------------------------------------------+
| Outline, pins, layers, supply | unchanged                                      |
| pins, port budgets            |                                                |
+-------------------------------+------------------------------------------------+
| Clock insertion and spread    | new (see Clock)                                |
+-------------------------------+------------------------------------------------+
| Drop and power                | new (see Power)                                |
+-------------------------------+------------------------------------------------+
| Scan chain lengths            | new (see Scan and test modes)                  |
+-------------------------------+------------------------------------------------+
| Spare groups at the top       | 40, was 41 (see Metal-only changes)            |
+-------------------------------+------------------------------------------------+
| Hand-off views                | every view of both levels is new               |
+-------------------------------+------------------------------------------------+

The chip then checks again the items listed at the end of the next
section, except the clock period, which is unchanged.

Replacing release 1.2
---------------------

Release 2.0 is a new layout of every layer, closed at 1.000 ns, that the
chip takes in place of release 1.2 without a change to its floorplan. It is
not a metal-only change of release 1.2, and the chip must take its GDS
whole, base layers included.

+-------------------------------+------------------------------------------------+
| Item                          | Release 2.0 against release 1.2                |
+===============================+================================================+
| Function, ports and registers | unchanged, as in the interface description     |
+-------------------------------+------------------------------------------------+
| Latency and throughput        | unchanged                                      |
+-------------------------------+------------------------------------------------+
| Outline, orientation, pins    | unchanged, every pin's name, direction, edge,  |
|                               | layer and position (``make signoff`` compares  |
|                               | them with the committed pin map)               |
+-------------------------------+------------------------------------------------+
| Layers, blockages and supply  | unchanged                                      |
| pins                          |                                                |
+-------------------------------+------------------------------------------------+
| Port budgets, outside share   | unchanged in ps                                |
+-------------------------------+------------------------------------------------+
| ``clk``                       | 1.000 ns, was 1.111 ns                         |
+-------------------------------+------------------------------------------------+
| Tile                          | 34.128 x 79.92 um, was 33.696 x 79.92 um, with |
|                               | channels of 4.482 um between the tiles         |
+-------------------------------+------------------------------------------------+
| Cells                         | logic may use SLVT, the top's clock gates are  |
|                               | LVT                                            |
+-------------------------------+------------------------------------------------+
| Clock insertion and spread    | new (see Clock)                                |
+-------------------------------+------------------------------------------------+
| Drop and power                | new (see Power)                                |
+-------------------------------+------------------------------------------------+
| Scan chain lengths            | new (see Scan and test modes)                  |
+-------------------------------+------------------------------------------------+
| Hand-off views                | every view of both levels is new               |
+-------------------------------+------------------------------------------------+

The chip must take the whole set of views of both levels from one run, and
then check again:

* its clock tree, balanced to the engine's new insertion and spread, and
  the neighbours' port registers clocked at the new mean arrival;
* its timing at 1.000 ns with the new timing views and parasitics, and flat
  timing with the tile's new views;
* the static drop and the power with the new figures;
* its scan patterns, made from the new netlist;
* DRC and LVS of the merged GDS.

