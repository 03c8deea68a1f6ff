Credit withdrawal
=================

The specification asks for a run that withdraws credit at random cycles and
still gets bit-exact dS, with no beat lost or repeated. That run is the
engine testbench's credit run (``+test=credit``), which the sign-off bench
list runs with seeds 2 and 3. It holds credit back until the dS staging
reaches its stall and the input buffer fills behind it, then returns credit
in random patterns for the rest of the stream, so that the stall is raised
and released many times, at every beat position of a row. The figures below
are from commit 94349a8 on the RTL, and from the final netlists of the
previous layout and of the signed-off one (run release-1).

What the run drives
-------------------

The matrix-core side sends 650 rows over a pool of open row tags, each tag
used one to three times and released on its last use, so that new
statistics for a tag wait for the release. Of the rows that open a tag, 35%
are flagged for the sink unit, on four heads. One row in twenty is a
single beat, a fifth of the others are one to seven beats and the rest are
four. Background APB reads of STATUS, unmapped addresses and the sink store
run throughout.

The receiver grants its depth as credit at start-up and then returns one
credit for each beat it consumes. The credit patterns come in four phases:

.. list-table::
   :header-rows: 1

   * - Phase
     - Credit
     - Length
   * - Fill
     - none after the start-up grant, while the stream runs
     - until no beat has been taken for 100 cycles (the engine is full)
   * - Feed
     - a pulse in each cycle with a chance of 10, 25, 40, 55, 70 and then
       85%, every beat consumed at once
     - six windows of 150 cycles
   * - Random
     - segments drawn as in the next table
     - until the last row is taken
   * - Drain
     - a pulse in every cycle
     - until every beat is back

.. list-table::
   :header-rows: 1

   * - Random segment
     - Share
     - Length (cycles)
   * - a pulse in every cycle
     - 25%
     - 50 to 300
   * - withheld
     - 20%
     - 1 to 40
   * - withheld
     - 15%
     - 500 to 900
   * - a pulse with a chance of 20 to 90% a cycle, and a slow receiver that
       consumes a beat with a chance of 30 to 100% a cycle
     - 22%
     - 100 to 400
   * - a pulse in every other cycle, or in two cycles of three
     - 18%
     - 50 to 200

While credit is held back the output register stops and the staging fills.
Reads of the input buffer stop when the staging's occupancy plus the beats
on their way reaches 508, the stall request rises at 510 of the 512
entries, and the two beats that the lanes still deliver fill the reserve. The input buffer then fills to 128 beats and
``mc_in_ready`` falls, with 649 beats held in the engine. In the feed phase the full engine gets about one credit
at a time, so each returned beat lets one more in and the stall is raised
again behind it, after first beats, last beats and releasing rows in turn.

The seeds differ as follows:

.. list-table::
   :header-rows: 1

   * - Seed
     - Receive depth
     - Data
     - Score link
   * - 2
     - 1023 credits
     - 2% special values in S, dP, L and D
     - idle cycles after 10% of the beats
   * - 3
     - 8 credits
     - 10% rounding ties and 10% edge operands of dS = P (dP - D)
     - a beat offered in every cycle

Each thread of the testbench (test sequence, core-side drivers and
receiver, background APB) draws from its own generator seeded from
``+seed``. Verilator and the simulator give the same figures and the same
digest of all dS beats for a seed, so a failing seed replays in both. Two
runs of one seed in the same simulator give identical lines too.

What it checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - Every dS beat equals the reference model's 16 BF16 values and row end
       for the oldest score beat not yet returned, bit for bit
     - every cycle with ``mc_out_valid``
   * - Beats return in arrival order, and a beat with nothing in flight is
       an error
     - every cycle with ``mc_out_valid``
   * - A wrong beat that equals one already returned is reported as
       repeated, and one that equals a later beat as a lost or overwritten
       beat
     - on a mismatch
   * - A beat is sent only against a credit returned at an earlier edge
     - every cycle
   * - ``mc_out_data`` and ``mc_out_last`` hold while ``mc_out_valid`` is
       low, and no core handshake output is unknown or changes between
       edges
     - every cycle
   * - The sink partial of each head matches an order of its updates and
       APB accesses that the interface allows
     - every APB read of the sink store, with a read of every head's s and
       g at the end, judged at the end of the run
   * - Every beat taken came back (none outstanding), and beats and rows
       returned equal beats and rows taken
     - end of run
   * - The engine filled (at least 640 beats held), and with the probe the
       stall was raised and the staging reached all 512 entries
     - end of run

A lost beat shows as a mismatch in the next cycle with ``mc_out_valid``,
because the beats behind it then come one place early. A repeated beat
shows the same way, and the count at the end catches a beat missing at the
end of the stream.

Figures
-------

The run ends with one line of figures, for example (seed 3, RTL)::

   CREDIT beats_in 2529 beats_out 2529 rows 650 rows_out 650 withdrawals 461
   withheld_cycles 6195 longest_withdrawal 868 starved_cycles 5280
   deepest_backlog 649 stall_episodes 96 stall_cycles 5188
   deepest_occupancy 512 threshold_cycles 5188 reserve_cycles 4670

A withdrawal is a run of cycles in which the receiver has room and sends no
credit. Starved cycles are those in which beats are in flight and the
engine holds no credit. The stall, occupancy, threshold and reserve figures
come from a probe bound into the staging (``tb/abe_staging_probe.sv``),
which only an RTL build can have, since the netlist keeps no staging
module. Without it they read ``n/a`` and the run says so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 2
     - Seed 3
   * - Cycles of the run
     - 6,038
     - 9,905
   * - Beats in and out
     - 2,510 and 2,510
     - 2,529 and 2,529
   * - Rows in and out
     - 650 and 650
     - 650 and 650
   * - Withdrawals
     - 388
     - 461
   * - of 1 cycle, 2 to 10, 11 to 40, 500 or more
     - 226, 150, 10, 2
     - 222, 222, 10, 7
   * - Cycles with credit withheld
     - 2,980
     - 6,195
   * - Longest withdrawal (cycles)
     - 1,389 (the fill)
     - 868
   * - Cycles without credit, beats in flight
     - 1,686
     - 5,280
   * - Deepest backlog (beats held)
     - 649
     - 649
   * - Stall episodes
     - 66
     - 96
   * - Cycles at the stall threshold (510 or more)
     - 1,405
     - 5,188
   * - Deepest staging occupancy
     - 512
     - 512
   * - Cycles in the reserve (511 or 512)
     - 1,053
     - 4,670
   * - Digest of the dS beats
     - bba7e30415306c06
     - 4ed381e4ad5011a5

The cycles with the stall register set equal the cycles at the threshold in
both seeds, as they must, since the register follows the request by one
edge. The lengths of the withdrawals come from a run with each withdrawal
printed, and are not part of the line.

Results
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - How
     - Seed 2
     - Seed 3
   * - RTL
     - 94349a8
     - ``make credit-rtl``, the simulator, with the probe
     - BENCH PASS
     - BENCH PASS
   * - RTL
     - 94349a8
     - the sign-off command, ``--only lock,design,bench,coverage,mutants``
       (Verilator, no probe), with all eleven bench runs passing, 100% of
       lines and 99.7% of branches covered, and 30 of 30 and 20 of 20
       mutants caught
     - BENCH PASS
     - BENCH PASS
   * - Final netlists of the engine and the tile, previous layout (main
       at 7d2da0b, run engine-signoff-3)
     - 94349a8
     - ``make credit-netlist`` with ``ENGINE_FINAL_NETLIST`` and
       ``TILE_FINAL_NETLIST`` set to that layout's netlists, the kit's cell
       models and the macro models, from unknown values
     - BENCH PASS, same digest as the RTL
     - BENCH PASS, same digest as the RTL
   * - Final netlists of the engine and the tile, signed-off layout (run
       release-1, commit cfca897)
     - cfca897
     - ``make credit-netlist``, run by ``make signoff`` from a clean
       checkout, with the kit's cell models and the macro models, from
       unknown values
     - BENCH PASS, digest bba7e30415306c06, equal to the RTL's
     - BENCH PASS, digest 4ed381e4ad5011a5, equal to the RTL's

The sign-off command's gate-level bench (gatesim) also runs both credit
seeds, on the engine's synthesized and final netlists with the tile as its
RTL, from three random starts and from all ones. In run engine-signoff-3
all four passed with the bench as it was before the generators were split,
and in run release-1 all of them passed with this bench.
It does not run the tile's netlist inside the engine, which
``make credit-netlist`` does. On the netlists the stall and staging figures
are not available, because the probe cannot be bound there. The port
figures and the digest equal those of the RTL.

The run can fail
----------------

``make credit-fault`` plants a fault in a copy of the staging and runs
seed 3 on it, and each fault must fail the run for its reason:

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - First errors
   * - ``tests/cases/credit_stall_late.sed``
     - the stall request rises at 511 instead of 510, so the last beat from
       the lanes overruns the staging and overwrites the oldest unread beat
     - dS beat 20 of row 6 wrong, it is the beat due 512 later, so the beat
       due now was lost or overwritten (25 errors)
   * - ``tests/cases/credit_repeat.sed``
     - the frozen tile output register is presented in every stalled cycle,
       so the collection register takes its beat again
     - dS beat 20 wrong (overrun), then dS beat 21 repeats a beat already
       returned (2,517 errors)

Not covered
-----------

The netlist runs are zero-delay and start from unknown values in a
four-state simulation, once for each seed. They do not give the staging
figures. The withdrawal count includes the short gaps of the random credit
patterns, so most withdrawals last a cycle or a few, and the long ones are
the fill and the segments of 500 to 900 cycles.

At 1.000 ns
-----------

Release 2.0 runs the bench at 1.000 ns. Seed 2 then draws 389
withdrawals where it drew 388, because the APB clock's edges fall at other
core cycles, and its dS digest becomes 97542116ff490ded on the RTL; seed 3
keeps 4ed381e4ad5011a5. The final netlists of run release-5 give the same
digests, with every beat in and out (2,510 and 2,529) and no beat lost or
repeated, and so do those of run release-8 (release 2.1).
