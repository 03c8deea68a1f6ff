Output registers at reset
=========================

Two output registers loaded at the edge at which their domain's reset took
effect. Neither corrupted a beat that was sent, because the neighbours read
the data only with valid, but each broke a port rule.

Cause
-----

The credit output register in ``abe_staging`` took its reset and its clock
gate's enable from the core domain's synchronous reset, which is also
``core_ready``. With ``rst_n`` low before edge k, ``core_ready`` and with it
``mc_out_valid`` fell at edge k+1, but the register saw the reset only from
edge k+2. At edge k+1 it still loaded the next beat read, so for one cycle
``mc_out_data`` and ``mc_out_last`` showed a beat that the reset then
dropped, with ``mc_out_valid`` low. The interface says they keep their
values while ``mc_out_valid`` is low.

In ``abe_tile`` the output gate's enable was ``advance && output_load``.
``advance`` is forced high by the reset register so that the valid bits
clear behind a stall, and ``output_load`` comes from the last lane stage's
valid bit, which that reset clears only at the same edge. So at the edge at
which the reset acts ``res_valid`` fell while ``res_ds`` loaded the result
that was due and dropped. The one-lane first-column register had the same
enable. The specification says ``res_ds`` changes only when a new result is
presented.

Fix
---

Commit 40c9998. The reset synchronizer also gives its first plain
flip-flop as ``reset_early_n``, low from edge k, and the credit output
register takes that as its reset. It clears at edge k+1, where
``mc_out_valid`` falls. The tile's output and first-column gates take
``!stall_q && !reset_q``, so both registers hold at the reset edge. The
other output ports were read for the same fault: the ready outputs are
gated by ``core_ready`` and the APB outputs by the APB domain's reset, both
combinationally.

Benches
-------

Commit 1749b26 adds two benches, run by ``make reset-output`` on the RTL in
``make ci`` and by ``make reset-output-netlist`` on the final netlists in
``make signoff``. The engine bench streams four-beat rows with their
statistics and credit held, so that a dS beat leaves in every cycle, and
takes ``rst_n`` low for 40 ns at a random phase eight times a run. Every
beat sent is checked against the reference model. The tile bench runs the
tile alone at both lane counts, first with 48 single-cycle resets while
results are due, then with 40 resets of one to four cycles mixed with
stalls, and checks order, value and latency of every result.

On the RTL before the fix both failed, the engine at 8 of 8 resets and the
tile with 65 violations at two lanes and 33 at one:

.. code-block:: text

   engine reset-output: edge 290: with mc_out_valid low, mc_out_data changed
     from 3c19bc16...c0523d21 to 8000bbec...bd0b and mc_out_last from 0 to 0
     (edge k+1, rst_n seen low first at edge k = 289)
   tile reset-output: edge 37: res_ds changed from 4234c155 to cdc6c0b1 with
     res_valid low, at the edge at which the reset acts

On the fixed RTL every run passes. The engine's output cleared at edge k+1
in all 16 resets of the two seeds, and the tile held ``res_ds`` at every
reset edge (151 and 161 edges at two lanes, 147 and 139 at one).
``make reset-output-cases`` undoes each fix in a copy by a sed script and
sees both benches fail with those messages.

Not covered: the engine bench leaves APB idle, flags no row for the sink
unit and resets only ``rst_n``. The one-lane tile runs on the RTL only,
since only two lanes are laid out.

Layout
------

The fix changes both levels, so both were laid out again from a clean
checkout.

Run release-6 (commit 40c9998) signed off the tile (setup +21.9 ps, hold
+12.9 ps at FF) and stopped in the engine's global routing. The repair
rounds read -68.3, -123.0, -35.6 and -114.0 ps, and the flow stops when the
last round misses by more than 20 ps. The worst paths ran from the input
buffer's bank select to the broadcast register through repeaters on
detoured wires:

.. code-block:: text

   rebuffer3677/Y (INVx3_ASAP7_75t_R)       slew 206.0  delay  93.3
   load_slew24279/Y (BUFx2_ASAP7_75t_R)     slew 196.0  delay 200.3
   broadcast.g_slice[0].dp_q[57]$_DFF_P_/D  slack -114.0 (VIOLATED)

The rounds stop once setup and hold are met, so their limit went from 4 to 8
(commit 028dab0). The fifth round then met +1.0 ps, but detailed routing
left 450 violations (105 M6 shorts, end-of-line rules on M4 and M6) in the
south mouth of input-buffer columns 2 and 3, at x = 140 to 170 um and
y = 0 to 30 um. Run release-7, a clean checkout of 028dab0, stopped there
too. The box held 519 timing repeaters, 344 slew repeaters, 259 port
buffers and 194 hold cells, and the domain's reset register stood in it at
(137.1, 5.9) um.

The first plain stage of the synchronizer, which the fix had made the
output register's reset, had been pulled to the staging at (271.1, 37.5) um
by its 258 loads. Both the path into it from ``rst_n`` and its wire back to
the domain's reset register crossed that mouth, and the placement around it
had moved. Commit 1b71dde gives the output register a copy of the stage
instead, so that the domain's own stages stay by the synchronizer. Three
trials from the placement of release-6 decided it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Global routing rounds (ps)
     - Detailed routing
     - Extracted wires, setup / hold at FF
     - Hold cells
   * - copy of the stage, density 0.60
     - -8.6, -1.1, +36.5
     - 3 VSS markers
     - +61.4 / +13.0 ps
     - 2,790
   * - stage itself, density 0.55
     - -105.9, +22.4
     - 3 VSS markers
     - stopped
     - not read
   * - copy of the stage, density 0.55
     - -47.4, +20.5
     - 3 VSS markers
     - +32.1 / +13.0 ps
     - 2,864

The copy at the plan's density 0.60 went on to the release run.

Release run
-----------

Run release-8 took a clean checkout of commit 1b71dde through
``make signoff`` in 42.2 minutes: SIGNOFF PASS at both levels, every own
check passed, and both reset benches passed on the final netlists. The
global routes met in three rounds, as in the trial.

.. code-block:: text

   Round 1: setup WNS -8.6 ps, hold WNS 1.8 ps
   Round 2: setup WNS -1.1 ps, hold WNS 9.6 ps
   Round 3: setup WNS 36.5 ps, hold WNS 10.1 ps
   SIGNOFF PASS abe_tile: 27 passed
   SIGNOFF PASS abe_engine: 29 passed
   engine reset-output: output cleared at 8 resets, at edges k+1 to k+1

.. list-table::
   :header-rows: 1

   * - Figure
     - release-5 (release 2.0)
     - release-8
   * - Setup at SS, tile / engine
     - +24.3 / +31.4 ps
     - +21.9 / +67.9 ps
   * - Hold at FF, tile / engine
     - +13.3 / +10.5 ps
     - +12.9 / +10.8 ps
   * - Flat timing, setup at SS; hold at SS / FF
     - +131.0; +176.3 / +71.0 ps
     - +151.6; +129.5 / +47.5 ps
   * - Mean core-clock arrival at the top, SS
     - 472.3 ps
     - 463.5 ps
   * - Hold cells at the top
     - 2,904
     - 2,853
   * - SLVT share, flat / top / tile
     - 18.7 / 13.1 / 20.7%
     - 22.6 / 12.9 / 26.2%
   * - Tile cells, synthesized / placed
     - 11,312 / 12,552
     - 11,286 / 12,535
   * - Spare groups at the top
     - 41
     - 40

The grid of spare groups lost one square, which holds fewer than 100 logic
cells in this placement. The mean arrival stays over the plan's 450 ps
budget, an open item since release 2.0.
