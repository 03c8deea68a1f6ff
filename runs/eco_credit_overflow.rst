Credit-overflow change in metal
===============================

Release 1.2 makes the credit count saturate at 1023 and adds the sticky
``STATUS`` bit 1, on a base laid out with spare cells, by rewiring spares
alone. This record follows the change from the base's run to the release
run. Figures are on the flow's extracted parasitics unless a row names
sign-off.

The base
--------

Run base-1 took a clean checkout of commit 54a4897 (the RTL and testbench
of release 1.1, spare cells at both levels, the ports' hold budgets from the
fast corner's mean) through ``make signoff`` in 23.4 minutes on 15 cores:
SIGNOFF PASS at ``abe_tile`` and ``abe_engine``, and every own check
passed. Its routed databases are the change's start.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-2)
     - Base (base-1)
   * - Sign-off setup at SS, tile / engine
     - +36.4 / +56.3 ps
     - +31.3 / +48.0 ps
   * - Sign-off hold at FF, tile / engine
     - +9.8 / +6.6 ps
     - +9.8 / +9.3 ps
   * - Hold cells at the top
     - 1,973
     - 2,524
   * - Top cells placed, cell area
     - 34,276, 4,764.4 um2
     - 35,566, 4,971.2 um2 (664 spares, 83.0 um2)
   * - Tile utilization, routed
     - 64.0%
     - 64.8% (120 spares, 12.8 um2)
   * - Skew across the hierarchy, SS / TT / FF
     - 46.2 / 33.6 / 30.8 ps
     - 62.6 / 50.7 / 43.6 ps
   * - Flat timing, setup at SS; hold at SS / FF
     - +149.3; +168.5 / +55.7 ps
     - +135.5; +186.6 / +74.8 ps
   * - Engine power, estimate
     - 169.2 mW
     - 170.5 mW

The hold cells rose by 551, 595 of them on the score inputs, because the
flow now times the ports' hold against the register nearest the fast
corner's mean (below). The skew rose with the 82 spare flip-flops on the
top's tree and the longer mean arrival (464 ps against 438 at SS), and
stays within the 100 ps limit.

Hold at the ports
~~~~~~~~~~~~~~~~~

The flow's port budgets used one reference register for both corners,
chosen at SS. On release 1.1's layout a session with the fast corner alone
read the worst score input +0.97 ps, where the two-corner session read
about +10 ps. The SDC now takes, in the flow, the register nearest the fast
corner's mean for the ``-min`` delays, and the two sessions then give the
same figures on the same parasitics. On base-1, against sign-off's
parasitics in a session with the fast corner alone:

.. list-table::
   :header-rows: 1

   * - Port paths at FF
     - Flow (two corners, its extraction)
     - Fast corner alone, sign-off's parasitics
   * - APB inputs, worst five
     - +10.11, +10.15, +10.69, +10.90, +11.42 ps
     - +10.19, +10.24, +10.78, +10.84, +11.46 ps
   * - Score inputs, worst
     - +17.56 ps (``word_q[7]``)
     - +12.51 ps (``word_q[153]``, +19.00 in the flow)

The APB inputs agree within 0.1 ps. The score inputs still read 3 to 6.5 ps
better in the flow, endpoint by endpoint. On the flow's own parasitics the
one-corner and two-corner sessions agree exactly, so the rest comes from the
two extractions of the clock tree and the input wires. Giving the cut layers
the kit's via resistance before the flow's extraction, as sign-off does,
changed no figure. The gap is listed open. Sign-off's own worst hold
at FF is +9.3 ps, on a scan path.

Trials of the change
--------------------

Each trial ran ``make change`` on the base of base-1 in a working tree of
commit 54a4897 with the change's files.

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Setup at SS
     - Hold at FF
     - Outcome
   * - change-1
     - 23 gates from nine groups: an OR tree of nine OR2 over the count
       bits, a substitution at the first adder's input, nearest free spare
       to each gate's connections
     - -307.5 ps at ``credits[8]``
     - +7.0 ps
     - the count's compare stretched over 40 um hops between groups ahead
       of the ripple carry
   * - change-2
     - the script weighs a type that a group holds once as dearer and pulls
       each gate toward the point its result feeds: 25 gates from six
       groups
     - +38.1 ps (the base's own worst path)
     - +7.0 ps
     - timing as the base's
   * - change-3
     - change-2 and spare buffers on connections over 60 um: four on the
       crossing's 290 um
     - +38.2 ps
     - +7.0 ps
     - sign-off failed ``rtl``: the synchronizer's first spare keeps its
       value true, so the net named after it carried the inverse
   * - change-4
     - change-3, with a register's net named ``..._n`` where it carries
       the inverse
     - +38.2 ps
     - +7.0 ps
     - sign-off's rtl, equiv, crossings, frozen, electrical and slack pass

A search that substitutes only at the changed registers' inputs (an OR of
each count bit with the drop) was also tried. Its search took 5.5 minutes,
and without the substitution at the adder's input it rebuilt the adder in
73 gates, so it was dropped.

The patch
---------

The script finds eleven changed compare points, the next states of
``staging.credits[9:0]`` and ``apb.read_data_q[1]``, and three new
registers. Two substitutions cover them. The single functional load of
``credit_q``'s output, the first full adder's B input, moves to a new net
that carries ``!credit_accept``, so the adder stays as it was, and
``read_data_q[1]``'s input becomes its old function OR the status read of
the synchronized bit.

.. list-table::
   :header-rows: 1

   * - Spares used
     - Count
   * - NOR2x1, NAND2x1
     - 10, 6
   * - OR2x2, AOI21x1, OAI21x1, INVx2
     - 4, 2, 2, 1
   * - BUFx2 as repeaters
     - 4
   * - SDFHx1 (``staging.credit_overflow``)
     - 1
   * - DFFHQNx1 (the synchronizer)
     - 2

The count's logic takes the groups ``grid_18``, ``grid_19``, ``credit_29``
and ``staging_30``, and the APB side ``apb_27`` and ``apb_28``.

The release
-----------

Run release-3 built the base again from a clean checkout of commit 43a7082,
identical to base-1, made the change on it and signed both off. At the
change, sign-off's ``frozen`` check found no change to the ports, base
layers, clock tree, pins, pin order or outline, with 0 cells added,
removed, resized or moved and 109 nets routed again, and its crossings
check took ``staging.credit_overflow`` through its synchronizer:

.. code-block:: text

    PASS  frozen       6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS abe_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release-3)
     - Change (release-3)
   * - Setup at SS, sign-off
     - +48.0 ps
     - +48.0 ps
   * - Hold at FF / TT / SS, sign-off
     - +9.3 / +16.9 / +26.7 ps
     - +7.0 / +13.4 / +23.0 ps
   * - Timed endpoints
     - 32,480
     - 32,486
   * - Wire length
     - 1,181,550 um
     - 1,182,100 um

The change's worst hold is the hop between the two spare flip-flops of the
synchronizer, which share a clock leaf. The count's paths, which the
change lengthened, keep more than the engine's worst setup slack.
