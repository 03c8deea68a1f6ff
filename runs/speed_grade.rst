Speed grade at 1.000 ns
=======================

Release 2.0 closes the design of release 1.2 at 1.000 ns (1.0 GHz) in
place of 1.111 ns, with the same function, ports, pins, outline and
layers. This record follows the grade from the measurement of release 1.2
at the new period through the trial layouts to the release run. Figures
are the flow's own on extracted wires unless a row names sign-off.

Release 1.2 at 1.000 ns
-----------------------

Release 1.2's signed-off layouts (run release-3) were timed again with the
sign-off's extraction, libraries and constraints, with only the period set
to 1.000 ns. The script gave release-3's sign-off slack exactly at
1.111 ns. At 1.000 ns the tile missed by 79.7 ps on 232 endpoints and the
engine by 63.0 ps on 95, and the flat stall and broadcast paths met by
24.5 ps. The class table is in the specification's section Closing at
1.000 ns. Every failing class but two was 22 to 30 cells of logic with
almost no wire:

.. code-block:: text

   tile   y adder stage 1   +31.3 -> -79.7   dp_q[57] -> lane1.y_sub.sum_q[23], 29 cells, 904 ps logic, 7 ps wire
   tile   exp2 stages       +43.5 -> -67.5   lane0.x_sub.sum[25] -> p_exp2.whole_q[7], 24 cells, 893 ps logic
   engine sink adder        +48.0 -> -63.0   sink.operand_a[30] -> sink.adder.sum_q[27], 25 cells, 915 ps logic
   engine mc_in inputs      +54.4 -> -56.6   mc_in_valid -> port_gate ENA, gate clock 190 ps before the mean

Synthesis
---------

Synthesis of the unchanged tile at 1.000 ns, with ideal clocks:

+----------------------------------+-----------+-----------+------------+
| Libraries offered for logic      | Estimate  | Area      | SLVT cells |
+==================================+===========+===========+============+
| LVT                              | -63.5 ps  | 1,557 um2 | 0          |
+----------------------------------+-----------+-----------+------------+
| LVT and SLVT, flip-flops LVT     | -42.5 ps  | 1,489 um2 | 24%        |
+----------------------------------+-----------+-----------+------------+

SLVT became the fix for the lanes and the sink (commit 0c2d7ed), and a
third adder stage the fallback, which was not needed.

Trials
------

+----------------+---------+-----------------------------------------+-------------------------------------------+
| Trial          | Commit  | Change                                  | Result                                    |
+================+=========+=========================================+===========================================+
| tile-1         | 0c2d7ed | SLVT logic, 33.696 um tile              | sign-off setup +21.7 ps, hold +9.4 ps at  |
|                |         |                                         | FF, 65.0% routed                          |
+----------------+---------+-----------------------------------------+-------------------------------------------+
| engine-1       | 0c2d7ed | first engine layout at 1.000 ns         | stopped at global routing, -196.8 ps      |
+----------------+---------+-----------------------------------------+-------------------------------------------+
| tile-2         | 813b664 | spares in the outline (34.128 um), hold | 759 hold buffers, 64.9%                   |
|                | (part)  | repair aimed at 15 ps with buffers      |                                           |
+----------------+---------+-----------------------------------------+-------------------------------------------+
| tile-3         | 813b664 | hold repair with the kit's delay cells  | 548 hold cells, 64.0%; sign-off setup     |
|                |         |                                         | +24.3 ps, hold +13.3 ps                   |
+----------------+---------+-----------------------------------------+-------------------------------------------+
| engine-2       | 6f79c7e | fixed outline, ready register by its    | global routing +15.7 ps after four        |
|                | (part)  | pins, LVT gates, repair rounds with     | rounds; detailed routing left 422         |
|                |         | slew repair in every round              | violations                                |
+----------------+---------+-----------------------------------------+-------------------------------------------+
| engine-3       | 6f79c7e | slew repair in the first round only     | global routing +34.6 ps; -175.4 ps on the |
|                |         |                                         | extracted wires                           |
+----------------+---------+-----------------------------------------+-------------------------------------------+
| engine-3, ECO  | 6f79c7e | setup rounds on the extracted wires     | +6.7 ps; sign-off setup +32.6 ps, hold    |
|                |         |                                         | -0.4 ps at FF, 7 pins over the slew limit |
+----------------+---------+-----------------------------------------+-------------------------------------------+
| engine-4       | c5b5a81 | port hold margin of 12 ps, rounds until | sign-off setup +25.4 ps, hold +19.3 /     |
|                | (part)  | setup, hold and slew meet               | +10.7 / +5.3 ps at SS / TT / FF           |
+----------------+---------+-----------------------------------------+-------------------------------------------+
| engine-5       |         | trunk of BUFx16f in place of BUFx12f    | the tiles' arrival rose from 480.9 to     |
|                |         |                                         | 490.4 ps at the tree; stopped             |
+----------------+---------+-----------------------------------------+-------------------------------------------+
| release-4      | c5b5a81 | clean ``make signoff``                  | SIGNOFF PASS at both levels, hold +8.0 ps |
|                |         |                                         | at FF in the engine; stopped at the       |
|                |         |                                         | four-state run (no model of the LVT gate) |
+----------------+---------+-----------------------------------------+-------------------------------------------+
| engine-6       | 272d8fc | tile's root clock buffer taken out      | top 441.5 ps, tiles 445.3 ps at SS in the |
|                |         |                                         | flow, but 3,366 hold cells at the top     |
+----------------+---------+-----------------------------------------+-------------------------------------------+
| release-5b     | c8e9c4e | the same with a port margin of 17 ps    | 3,435 hold cells; stopped                 |
+----------------+---------+-----------------------------------------+-------------------------------------------+
| release-5      | 3e0bf59 | root buffer kept, port margin 22 ps,    | SIGNOFF PASS, every own check passed      |
|                |         | hold margin 13 ps on extracted wires    |                                           |
+----------------+---------+-----------------------------------------+-------------------------------------------+

Global routing
~~~~~~~~~~~~~~

In engine-1 the first global routes took the input buffer's read buses
round the crowded channels of columns 2 and 3, and the first repair's
weak repeaters on them read -534 ps before repair. The repair then added
1,080 buffers and repaired slew on 1,235 nets, and the incremental reroute
of its changes left an overflow of 36,889 tracks to resolve, with detours
that brought the read buses back to -196.8 ps:

.. code-block:: text

   load_slew11944/Y (BUFx2_ASAP7_75t_R)  29.5 fF  slew 244.8  delay 123.6
   load_slew20291/Y (BUFx2_ASAP7_75t_R)  33.0 fF  slew 271.9  delay 229.7
   broadcast.g_slice[1].dp_q[21]$_DFF_P_/D               slack -196.8 (VIOLATED)

Putting those nets on M4 to M7 alone gained little (-534 to -414 ps before
repair). Repair in rounds, each routed again, converged (-196.8, -180.7,
-12.3, -1.4 ps), but with slew repaired in every round it added 640 repeaters
under input-buffer columns 2 and 3 (65 in release-3), where detailed
routing then left 422 violations. Slew is now repaired in the first round
only.

Extracted wires
~~~~~~~~~~~~~~~

Detailed routing can still take a net far round a crowded channel: in
engine-3 a read-bus net had 277 um of wire for 43 um between its pins and
missed setup by 175 ps. The ECO stage now routes such nets of the failing
paths again from scratch and repairs in rounds (-174.8, -83.9, -26.3 and
+6.7 ps). Sign-off then found two repeaters over the slew limit after the
last reroute, so the rounds stop only with setup 10 ps in hand, hold met
and no slew violation.

Hold at the ports
~~~~~~~~~~~~~~~~~

Sign-off read the score inputs' hold at FF well below the flow's: -0.4 ps
on ``mc_in_data[100]`` where the flow read +10.1 ps, and with a port margin
of 12 ps still +5.3 ps on ``mc_in_tag[2]`` where the flow read +22.6 ps.
The two take their port reference from different registers near the mean
arrival (``broadcast.g_slice[0].dp_q[8]`` at 251.7 ps in the flow,
``input_buffer.g_port_word[3].word_q[9]`` at 238.4 ps at sign-off), and
their extractions differ. The repairs now see those inputs' hold budget
22 ps tighter than the constraints give.

Clock insertion
~~~~~~~~~~~~~~~

A trunk of BUFx16f in place of BUFx12f made the tiles' arrival later at
the clock tree stage (490.4 against 480.9 ps), since the larger buffer's
input loads each stage more, and was dropped. The tile's clock builder put
a root buffer ahead of a first level with a single branch. Taken out, the
tile's timing view gives about 21 ps less insertion (124.9 to 141.7 ps at
the usual slews against 145.5 to 163.2 ps).
