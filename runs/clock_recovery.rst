Clock insertion and hold cells
==============================

The core clock enters at ``clk`` on the west edge and splits at once. One
path feeds the tiles: a trunk of BUFx12 buffers along the strip under the
macros and up the spine, then a binary branch of three levels to the eight
tile clock pins. The other feeds the top: a chain of BUFx4 buffers that
holds the top back to the tiles' insertion, then the tree builder's tree to
the top's flip-flops, clock gates and SRAMs. Hold repair then filled the
score inputs with delay cells. This record measures both on run release-1
before the tree is rebuilt.

``make clock-report`` gives the segments at SS and FF, one timing session a
corner on the flat engine with extracted parasitics and 5% OCV. It traces
the network from the port through the routed DEF, so the segments are found
by what they reach and the names serve only as a cross-check.
``make clock-power`` gives the power at TT with the sign-off run's workload
activity. Both were run with their inputs pointed at release-1's final
databases, and ``make clock-report-cases`` saw both fail on a missing DEF, a
DEF whose clock nets had lost their routes, a clock port connected to
nothing and a missing activity file.

Before: run release-1
---------------------

Insertion by segment, late arrival of the rising edge at the segment's
start and end (mean over its end pins):

+--------------------------+---------+--------------+---------+--------------+
| Segment                  | SS (ps) | SS start/end | FF (ps) | FF start/end |
+==========================+=========+==============+=========+==============+
| Port to the root buffers | 9.0     | 0 / 9.0      | 4.6     | 0 / 4.6      |
+--------------------------+---------+--------------+---------+--------------+
| Chain, 9 BUFx4           | 238.1   | 9.0 / 247.1  | 137.4   | 4.6 / 142.0  |
+--------------------------+---------+--------------+---------+--------------+
| Top's tree to its        | 414.1   | 247.1 /      | 257.8   | 142.0 /      |
| flip-flops               |         | 661.3        |         | 399.8        |
+--------------------------+---------+--------------+---------+--------------+
| Top's tree to the SRAMs  | 309.1   | 247.1 /      | 198.5   | 142.0 /      |
|                          |         | 556.2        |         | 340.5        |
+--------------------------+---------+--------------+---------+--------------+
| Trunk, 9 BUFx12          | 358.5   | 9.0 / 367.6  | 224.5   | 4.6 / 229.1  |
+--------------------------+---------+--------------+---------+--------------+
| Branch, 3 levels         | 109.6   | 367.6 /      | 64.7    | 229.1 /      |
|                          |         | 477.2        |         | 293.8        |
+--------------------------+---------+--------------+---------+--------------+
| Tile's own tree (mean,   | 196.4   | 188.3 to     | 113.8   | 109.5 to     |
| then min to max)         |         | 204.8        |         | 119.6        |
+--------------------------+---------+--------------+---------+--------------+
| Early input branch       | absent  |              | absent  |              |
+--------------------------+---------+--------------+---------+--------------+

The mean arrival at the top's 5,638 flip-flops is 661.3 ps at SS and
399.8 ps at FF, and at the tiles' 10,480 it is 673.5 ps and 407.7 ps.
Without OCV the top's mean reads 629.8 ps at SS and 380.7 ps at FF, against
the sign-off report's 623.8 ps and 379.5 ps. The spread over every
flip-flop of the flat engine is 42.5 ps at SS and 25.8 ps at FF.

The routed wires of each segment, from the NETS section of the final DEF:

+---------+------+-----------+--------+-------+-------+-------+-------+-------+-------+------------------------+
| Segment | Nets | With NDR  | Length | M2    | M3    | M4    | M5    | M6    | M7    | Buffers                |
|         |      |           | (um)   |       |       |       |       |       |       |                        |
+=========+======+===========+========+=======+=======+=======+=======+=======+=======+========================+
| Port    | 1    | 1         | 5.0    | 0.0   | 0.0   | 0.4   | 0.1   | 2.8   | 1.7   | none                   |
+---------+------+-----------+--------+-------+-------+-------+-------+-------+-------+------------------------+
| Chain   | 9    | 9         | 13.9   | 2.6   | 3.4   | 2.1   | 3.3   | 1.3   | 1.2   | 9 BUFx4                |
+---------+------+-----------+--------+-------+-------+-------+-------+-------+-------+------------------------+
| Trunk   | 9    | 9         | 713.2  | 0.2   | 0.3   | 3.3   | 24.2  | 620.7 | 64.6  | 9 BUFx12               |
+---------+------+-----------+--------+-------+-------+-------+-------+-------+-------+------------------------+
| Branch  | 14   | 14        | 459.6  | 1.2   | 30.4  | 9.7   | 58.9  | 305.0 | 54.5  | 14 BUFx12              |
+---------+------+-----------+--------+-------+-------+-------+-------+-------+-------+------------------------+
| Top's   | 358  | 118       | 15,227 | 1,670 | 3,446 | 2,024 | 1,275 | 3,493 | 3,319 | 72 BUFx12, 249 BUFx8,  |
| tree    |      |           |        |       |       |       |       |       |       | 22 BUFx4, 15 ICGx4     |
+---------+------+-----------+--------+-------+-------+-------+-------+-------+-------+------------------------+

The non-default rule is CTS_NDR_0 (double spacing, 32 nm wide on M6). The
top's tree is 5 to 10 cells deep from its root buffer to a flip-flop.

Hold repair left 6,200 cells named ``hold*`` with 454.7 um2 of the top's
5,056.3 um2 of cell area (37,993 placed cells):

+--------------+-------+-------------+-------------------+-----------+
| Master       | Count | Area (um2)  | On the score      | Elsewhere |
|              |       |             | inputs            |           |
+==============+=======+=============+===================+===========+
| HB1xp67      | 3,041 | 177.4       | 1,226             | 1,815     |
+--------------+-------+-------------+-------------------+-----------+
| HB2xp67      | 836   | 60.9        | 524               | 312       |
+--------------+-------+-------------+-------------------+-----------+
| HB3xp67      | 1,052 | 92.0        | 901               | 151       |
+--------------+-------+-------------+-------------------+-----------+
| HB4xp67      | 862   | 88.0        | 785               | 77        |
+--------------+-------+-------------+-------------------+-----------+
| Buffers      | 409   | 36.4        | 302               | 107       |
+--------------+-------+-------------+-------------------+-----------+
| Total        | 6,200 | 454.7       | 3,738             | 2,462     |
+--------------+-------+-------------+-------------------+-----------+

A cell counts as on the score inputs when buffers alone lead back from its
input to an ``mc_in_data`` port. The worst hold slack from ``mc_in_data``
is +48.4 ps at FF and +104.4 ps at SS. At FF the worst path is the port's
input buffer (an HB1 driving 10.3 fF at 77 ps of slew) and then an HB3 and
an HB2::

   10.3   77.2   36.7  395.0 v input9683/Y (HB1xp67_ASAP7_75t_L)
    0.5   12.7   47.4  442.5 v hold18411/Y (HB3xp67_ASAP7_75t_L)
    0.6    9.0   19.4  461.8 v hold18412/Y (HB2xp67_ASAP7_75t_L)
                 398.3  398.3   clock network delay (propagated)
                        48.4   slack (MET)

At SS the worst path carries two HB4 and an HB2 after an HB2 input buffer,
for 177 ps of data delay against a clock 80 ps later than the port's
reference.

Power at TT from the workload's activity, with the engine's tiles by their
typical view and each tile on its own layout. The flip-flops' clock pins
are counted as their internal power with every data, scan and output pin
set still, so only the clock toggles. That row covers the 86 APB flip-flops
too.

+-----------------------------------+----------------+------------------+
| Part                              | Engine (mW)    | One tile (mW)    |
+===================================+================+==================+
| Tree buffers (with the chain)     | 3.300          | 0.534            |
+-----------------------------------+----------------+------------------+
| Tiles' trunk and branch           | 0.213          |                  |
+-----------------------------------+----------------+------------------+
| Clock gates                       | 0.052          | 0.017            |
+-----------------------------------+----------------+------------------+
| Flip-flops' clock pins            | 4.316          | 0.865            |
+-----------------------------------+----------------+------------------+
| Clock network                     | 7.881          | 1.416            |
+-----------------------------------+----------------+------------------+
| Hold cells                        | 0.689          | 0.139            |
+-----------------------------------+----------------+------------------+
| Whole level, SRAMs included       | 67.80          | 4.654            |
+-----------------------------------+----------------+------------------+

With eight tiles the clock networks take 19.2 mW and the hold cells
1.80 mW. The sign-off report gives 169.4 mW in all: 3.50 mW of clock,
7.49 mW sequential, 17.63 mW combinational and 140.78 mW of macros, in
which each tile counts with the 4.607 mW of its own run (against 4.654 mW
here). Our engine without SRAMs and tiles comes to 29.47 mW against the
report's 28.62 mW. Every power figure is an estimate. The SRAMs have
typical views only, the activity comes from a run without cell delays, and
the clock-pin row rests on the method above.

What the routes show
--------------------

It had been supposed that on the global routes one 86 um step of the trunk
took 161 ps against 48 ps at placement, because the clock nets went on
resistive lower layers, and that the top's whole tree then waits for the
tiles through its root chain. The final routes do not bear out the first
part. Of the trunk's 713 um, 621 um lie on M6 and 65 um on M7, all nine
nets carry CTS_NDR_0, and M2 to M4 hold under 4 um. The branch is 66% M6.
Each trunk step (cell and wire, about 78 um apart) takes 31 to 48 ps at SS, and
the 12 stages to tile 7 take 26 to 48 ps each, 461 ps in all. We did not
measure the global-route database, so the 161 ps figure is neither
confirmed nor refuted here.

The second part holds. The tiles' clock reaches their flip-flops 673.5 ps
after the port at SS, of which 468 ps is trunk and branch and 196 ps the
tile's own tree. The top's tree needs only 414 ps, so the chain adds
238 ps at its root (nine BUFx4 of 26 ps each). At FF the chain adds 137 ps.
The hold cells on the score inputs follow from this. The port budget is
taken from the mean arrival, while the port registers sit on the late tree,
so every score bit needs its own delay.

After
-----

To be filled in with the same checks on the rebuilt tree.

What was not measured
---------------------

The tile's own clock wires were not measured from its DEF, only timed. The
global-route database was not read, so no placement or global-route figure
is given. Power at SS or FF was not computed.
