Clock insertion and hold cells
==============================

The core clock enters at ``clk`` on the west edge and splits at once. One
path feeds the tiles: a trunk of BUFx12 buffers along the strip under the
macros and up the spine, then a binary branch of three levels to the eight
tile clock pins. The other feeds the top: a chain of BUFx4 buffers that
holds the top back to the tiles' insertion, then the tree builder's tree to
the top's flip-flops, clock gates and SRAMs. Hold repair then filled the
score inputs with delay cells. This record measures both on run release-1,
gives the trials that rebuilt the tree, and measures the result on run
release-2.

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

Trials
------

Every trial ran the engine from synthesis to the ECO stage with the
specification's margins (uncertainty, OCV, the 10 ps hold margin, the 20 ps
setup floor at global routing), and was judged by its hold cells and its
slack on the extracted wires of the ECO stage. Figures are the flow's own,
at SS for setup and the mean arrival and at FF for hold.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean arrival, top / tiles (ps)
     - Hold cells
     - Setup / hold (ps)
   * - release-1
     - as released
     - 661 / 673
     - 6,200
     - +43.7 / +10.2
   * - clock-trial-1
     - trunk every 170 um of BUFx12f on M6 and M7, branch of two levels, the
       top's tree of fast buffers in clusters of 30 within 40 um, clock
       wires estimated on M6
     - 500 / 513
     - 4,213
     - +46.5 / +12.5
   * - clock-trial-2
     - early clock for the score inputs: the four port-word gates and the
       input buffer's macros on a wire and a chain of their own, 40 to 45 ps
       ahead of the top
     - 476 / 472
     - 4,868
     - +54.9 / +13.1
   * - clock-trial-3
     - the tile's tree rebuilt (ICGx8DC gates, 142 ps of insertion at SS in
       its view against 190 ps), no early clock
     - 472 / 473
     - 4,379
     - +52.0 / +13.0
   * - clock-trial-4
     - hold cells that the extracted wires do not need taken out in the
       ECO stage before its repairs
     - 471 / 469
     - 3,610
     - +52.2 / +13.0
   * - clock-trial-5
     - hold repair pads only the ends that miss the margin
     - 471 / 469
     - 1,759
     - +34.0 / +10.1
   * - clock-trial-6
     - trunk every 100 um
     - 503 / 493
     - 2,140
     - +43.9 / +10.1
   * - clock-trial-7
     - the trunk's rule at double spacing and the least width
     - 470 / 460
     - 1,973
     - +49.4 / +10.2

The early clock of trial 2 did what it was built for on the score inputs,
whose cells fell from 2,239 to 1,426, but the port-word registers then sat
40 ps ahead of their neighbours in the scan chains, and the hold cells on
scan inputs rose from 1,685 to 2,801. It also needed the input buffer's
macros on the same wire, because on the top's tree their write data missed
hold by up to 40 ps. It was dropped.

Trials 4 and 5 found where most of the cells came from. The repair, by
default, keeps slack in hand at ends that already meet the margin, and the
earlier stages had repaired hold on estimates whose clock came later than
the extracted one. Taken out on the extracted wires, 1,736 of 3,869 cells
were not needed, but the repair put 1,477 of them back. With the repair
padding only ends that miss the margin, the ECO stage took out 263 of 2,006
and put back 16.

A sign-off timing run (``--only slack,electrical,clocks``) on trial 5's
layout found hold at FF 3.5 ps short, from ``broadcast.g_slice[0].s_q[8]``
into tile 0, where the flow read +37.5 ps on the same path. With sign-off's
parasitics in the flow's own timer the path read -3.4 ps, so the two
extractions differ, not the timers. Their totals agree within 1% on each
trunk net, but sign-off's lumps more of the capacitance at a few nodes, and
on the 155 to 170 um stages its delays came out 8 to 22 ps longer at FF.
The trunk was cut to 100 um stages (trial 6), on which the same sign-off
run passed with hold +5.7 ps and setup +53.1 ps at FF and SS. The design
review then found that the router had written the trunk's double-width
rule at the least width and without its spacing (1,002 um of taper), since
the layers' tables of widths have no double width. Trial 7 keeps the
double spacing at the least width, and the router wrote only 23 um of pin
stubs as taper.

A whole ``make signoff`` of trial 6 (commit b282757, run release-2-trial)
gave SIGNOFF PASS at both levels with every own check passed: setup +53.1
ps, hold +5.7 ps at FF, 2,140 hold cells, a mean arrival of 466.8 ps at SS,
169.3 mW and 4,773.9 um2 of cells in the sign-off report. A first whole run
at commit aadbec5 (run release-2-attempt, before trials 4 to 6) had failed
sign-off's slew check by 12 ps at one port buffer that hold repair had
sized down to a delay cell, which is why slew is now repaired last in the
ECO stage. It also showed hold at +1.8 ps at FF on the path into tile 0.

After
-----

Run release-2 built commit c912539 from a clean checkout with ``make
signoff``, which ends with the same two reports. Its insertion by segment:

+--------------------------+---------------+---------------+---------------+---------------+
| Segment                  | SS before     | SS after      | FF before     | FF after      |
|                          | (ps)          | (ps)          | (ps)          | (ps)          |
+==========================+===============+===============+===============+===============+
| Port to the root buffers | 9.0           | 15.8          | 4.6           | 7.8           |
+--------------------------+---------------+---------------+---------------+---------------+
| Chain                    | 238.1 (9      | 88.3 (3       | 137.4         | 49.6          |
|                          | BUFx4)        | BUFx4)        |               |               |
+--------------------------+---------------+---------------+---------------+---------------+
| Top's tree               | 414.1         | 366.0         | 257.8         | 229.3         |
+--------------------------+---------------+---------------+---------------+---------------+
| Trunk                    | 358.5 (9      | 245.8 (6      | 224.5         | 163.3         |
|                          | BUFx12)       | BUFx12f)      |               |               |
+--------------------------+---------------+---------------+---------------+---------------+
| Branch                   | 109.6 (3      | 44.2 (the     | 64.7          | 27.6          |
|                          | levels)       | last level)   |               |               |
+--------------------------+---------------+---------------+---------------+---------------+
| Tile's own tree          | 196.4         | 155.4         | 113.8         | 94.5          |
+--------------------------+---------------+---------------+---------------+---------------+
| Mean, top's flip-flops   | 661.3         | 470.1         | 399.8         | 286.7         |
+--------------------------+---------------+---------------+---------------+---------------+
| Mean, tiles' flip-flops  | 673.5         | 461.2         | 407.7         | 293.3         |
+--------------------------+---------------+---------------+---------------+---------------+
| Skew, flat               | 42.5          | 46.2          | 25.8          | 30.8          |
+--------------------------+---------------+---------------+---------------+---------------+

These means include the late OCV derate. Without it the top's mean is
447.7 ps at SS, and the sign-off report gives 437.8 ps at SS and 269.2 ps
at FF (623.8 ps and 379.5 ps before), against the plan's budget of 450 ps.
The trunk is now 679 um, 628 um of it on M6 and 51 um on M7, in six stages
of 38 to 44 ps at SS. The branch's last level is 272 um, 235 um on M6. The
skew at TT is 33.6 ps, against 29.6 ps before.

+------------------------------------+--------------------+--------------------+
| Figure                             | release-1          | release-2          |
+====================================+====================+====================+
| Hold cells at the top              | 6,200              | 1,973              |
+------------------------------------+--------------------+--------------------+
| On the score inputs / elsewhere    | 3,738 / 2,462      | 1,371 / 602        |
+------------------------------------+--------------------+--------------------+
| Hold cells' area                   | 454.7 um2          | 160.5 um2          |
+------------------------------------+--------------------+--------------------+
| Top cell area (placed cells)       | 5,056.3 um2        | 4,764.4 um2        |
|                                    | (37,993)           | (34,276)           |
+------------------------------------+--------------------+--------------------+
| Engine power, sign-off estimate    | 169.4 mW           | 169.2 mW           |
+------------------------------------+--------------------+--------------------+
| Top's clock network at TT (tree    | 7.88 mW            | 8.08 mW            |
| buffers and chain, trunk and       |                    |                    |
| branch, gates, clock pins)         |                    |                    |
+------------------------------------+--------------------+--------------------+
| One tile's clock network at TT     | 1.416 mW           | 1.407 mW           |
+------------------------------------+--------------------+--------------------+
| Hold cells' power at TT, top / one | 0.689 / 0.139 mW   | 0.258 / 0.114 mW   |
| tile                               |                    |                    |
+------------------------------------+--------------------+--------------------+
| Setup, tile / engine (SS)          | +33.4 / +65.6 ps   | +36.4 / +56.3 ps   |
+------------------------------------+--------------------+--------------------+
| Hold, tile / engine (FF)           | +10.6 / +11.3 ps   | +9.8 / +6.6 ps     |
+------------------------------------+--------------------+--------------------+
| Flat timing, stall and broadcast   | +183.2 ps setup,   | +149.3 ps setup,   |
| to every tile register             | hold +59.1 ps (FF) | hold +55.7 ps (FF) |
+------------------------------------+--------------------+--------------------+

The top's clock network takes 0.2 mW more than before: the smaller clusters
that cut two levels from the top's tree need 366 buffers where there were
343, while the chain lost six of its nine. The hold cells save 0.43 mW at the
top, so the engine's estimate falls by 0.2 mW in all. It is dominated by the
SRAMs' assumed power, which this release does not touch. Hold at FF in the
engine kept +6.6 ps at sign-off, below the flow's own 10 ps margin, for the
reasons of design review rows K4 and K5.

What was not measured
---------------------

The tile's own clock wires were not measured from its DEF, only timed. The
global-route database of release-1 was not read, so its 161 ps figure is
neither confirmed nor refuted. Power at SS or FF was not computed. The
trials' figures are the flow's own, not sign-off's, except where a sign-off
run is named.
