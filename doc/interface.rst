Pediment-ABE interface
======================

This is what the engine shows at its ports, registers and results. It is
written to verify from: every rule that a testbench or a neighbour needs is
stated here once. The arithmetic is in the specification's section
Numerics, and the bit-exact model is ``model/abe_model.py``.

A transfer on a valid/ready link happens at a rising edge of ``clk`` at
which both valid and ready are high. A source may drop valid before its
offer is taken. "Cycle c" is the clock period that begins at edge c.

Engine ports
------------

+-------------------------------+-----+------+---------+---------------------------------------------------+
| Port                          | Dir | Bits | Clock   | Meaning                                           |
+===============================+=====+======+=========+===================================================+
| ``clk``                       | in  | 1    |         | core clock, 1.000 ns                              |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``rst_n``                     | in  | 1    |         | core reset, active low                            |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``apb_clk``                   | in  | 1    |         | APB clock, 10 ns, asynchronous to ``clk``         |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``apb_rst_n``                 | in  | 1    |         | APB reset, active low                             |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``apb_psel``                  | in  | 1    | apb_clk | APB select                                        |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``apb_penable``               | in  | 1    | apb_clk | APB access phase                                  |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``apb_pwrite``                | in  | 1    | apb_clk | write when high                                   |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``apb_paddr``                 | in  | 12   | apb_clk | byte address, bits [1:0] ignored                  |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``apb_pwdata``                | in  | 32   | apb_clk | write data                                        |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``apb_prdata``                | out | 32   | apb_clk | read data, valid with ``apb_pready``              |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``apb_pready``                | out | 1    | apb_clk | the access completes in this cycle                |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``apb_pslverr``               | out | 1    | apb_clk | error, valid with ``apb_pready``                  |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``mc_in_valid``               | in  | 1    | clk     | a score beat is offered                           |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``mc_in_ready``               | out | 1    | clk     | the engine takes the beat                         |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``mc_in_data``                | in  | 1024 | clk     | S of column c at [32c+31:32c], dP of column c at  |
|                               |     |      |         | [512+32c+31:512+32c], FP32                        |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``mc_in_tag``                 | in  | 8    | clk     | row-statistics entry: block half in bit 7, query  |
|                               |     |      |         | row in [6:0]                                      |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``mc_in_head``                | in  | 7    | clk     | head of the row, for the sink unit                |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``mc_in_last``                | in  | 1    | clk     | last beat of the row                              |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``mc_in_sink``                | in  | 1    | clk     | add this row's sink term                          |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``mc_in_release``             | in  | 1    | clk     | this pass is the last use of the row's L and D    |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``mc_out_valid``              | out | 1    | clk     | a dS beat is sent, one credit spent               |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``mc_out_data``               | out | 256  | clk     | dS of column c at [16c+15:16c], BF16              |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``mc_out_last``               | out | 1    | clk     | last beat of the row                              |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``mc_out_credit``             | in  | 1    | clk     | one credit returned in each cycle it is high      |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``rs_valid``                  | in  | 1    | clk     | row statistics offered                            |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``rs_ready``                  | out | 1    | clk     | the engine takes them                             |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``rs_data``                   | in  | 64   | clk     | L in [31:0], D in [63:32], FP32                   |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``rs_tag``                    | in  | 8    | clk     | entry written                                     |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``core_ready``                | out | 1    | clk     | the core domain is out of reset                   |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``scan_en``                   | in  | 1    |         | scan shift enable, 0 in functional mode           |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``test_mode``                 | in  | 1    |         | test mode, 0 in functional mode                   |
+-------------------------------+-----+------+---------+---------------------------------------------------+
| ``scan_in``, ``scan_out``     | i/o | 5    |         | chains 0 to 3 in clk, chain 4 in apb_clk          |
+-------------------------------+-----+------+---------+---------------------------------------------------+

Score link
----------

The matrix core sends one row of a pass as a run of beats that carry the
same ``mc_in_tag``, ``mc_in_head``, ``mc_in_sink`` and ``mc_in_release``,
the last of them with ``mc_in_last``. The engine reads these fields from the
row's first beat. A beat holds 16 key columns of one query row. Rows of a
64-key block are four beats long. A row may be one beat long, but flagged
rows shorter than four beats (see Sink unit), and one-beat rows that each
bring new statistics, lower throughput.

``mc_in_ready`` is low while ``core_ready`` is low, while the input buffer
is full (128 beats or 32 rows), and in a cycle in which a buffer write waits
for a read of the same bank (see Resource conflicts). With ``LANES`` = 1 it is
high at most every other cycle. It does not depend on ``mc_in_valid`` in the
same cycle.

Beats leave as dS beats in the order they arrived, one dS beat for each
score beat, with ``mc_out_last`` set on the beat made from the score beat
that had ``mc_in_last``.

Row statistics link
-------------------

``rs_`` writes {D, L} into entry ``rs_tag`` of the row-statistics store. The
store has 256 entries, two 128-row query blocks addressed by the tag, and
one valid bit for each entry. A transfer enters a two-entry holding buffer,
and ``rs_ready`` is high when the buffer has a free entry and ``core_ready``
is high. It depends only on registers.

The head of the holding buffer is written into the store when its entry's
valid bit is clear, and the write sets the valid bit. A write to an entry
whose valid bit is set waits in the buffer until that entry is released, and
the entry behind it waits too (the buffer is written in order).

A score row's first beat waits at the head of the input buffer until its
entry is valid, and so do the beats behind it. The row's L and D are read
once, when that first beat is taken into the broadcast register, and held
for the rest of the row. If the row has ``mc_in_release`` set, that read
clears the entry's valid bit, and a waiting write to the entry can proceed.

Port rules for the neighbours:

* The row-statistics source sends the statistics of rows in the order of the
  rows' first uses. Otherwise the head of the input buffer can wait forever.
* Every pass of a row except the last uses ``mc_in_release`` = 0, and the
  last pass uses 1. Statistics for a tag are sent again only after the
  first beat of the pass that releases it has been taken.

Credit link
-----------

The engine sends a dS beat (``mc_out_valid`` high for one cycle) only while
it holds a credit, and each beat spends one. Each cycle in which
``mc_out_credit`` is high at a rising edge, with ``core_ready`` high, returns
one credit. The credit count is zero after reset, and the matrix core grants
its receive depth as credit pulses once ``core_ready`` is high. Pulses while
``core_ready`` is low are ignored. At any edge, the number of beats sent so
far never exceeds the number of credits counted before that edge.

The count changes only at rising edges of ``clk``:

* A pulse that is high at edge p is counted at edge p+1.
* A beat sent in cycle v (``mc_out_valid`` high in that cycle) spends its
  credit at edge v-2. A beat that directly follows another beat
  (``mc_out_valid`` high in cycle v-1 as well) may have been read as a pair
  with it, and then spent its credit at edge v-3.
* A pulse and a beat counted at the same edge are both counted.

So a pulse high at edge v-3 and a beat sent in cycle v, with
``mc_out_valid`` low in cycle v-1, are counted together at edge v-2. For
example, a beat taken on ``mc_in`` at edge 0 by an idle engine, with its
row's L and D already in the store and a credit held, is sent in cycle 19
(the latency of the specification's pipeline table), and a pulse high at
edge 16 is counted at the same edge as that beat.

A beat spends only credit counted at an earlier edge, so after a pulse high
at edge p a beat that waits for credit leaves in cycle p+4 at the earliest.
With no credit held in the example above, a pulse high at edge 17 sends the
beat in cycle 21. One beat per cycle therefore needs a receive depth of at
least 6 when ``mc_out_credit`` is returned in the cycle after each beat, or
5 when it is returned in the beat's own cycle.

The count holds at most 1023 credits, and the matrix core must never have
more outstanding. If it grants more, the engine drops every pulse that would
take the count past 1023, that is a pulse counted at an edge at which the
count is 1023 and no beat is counted. The count stays at 1023 and
``STATUS`` bit 1 (``CREDIT_OVERFLOW``) is set. A pulse and a beat counted
together at 1023 leave the count at 1023 (1022 for a pair) and are no
overflow. A dropped credit is lost, so the engine then holds fewer credits
than the matrix core has granted, and software can tell from bit 1 that the
link was over-granted.

Bit 1 is set at the edge at which the pulse is dropped, which is edge p+1
for a pulse high at edge p, and stays set until the core domain is next
reset. It reaches ``STATUS`` through a two-flop synchronizer in ``apb_clk``.
A ``STATUS`` read whose setup phase ends at the fourth ``apb_clk`` edge after
that ``clk`` edge, or later, returns bit 1 set. A read whose setup phase ends
at the first or second ``apb_clk`` edge after it still returns 0, and a read
ending at the third edge can return either value. Bit 0 follows
``core_ready`` through the same window, counted from the ``clk`` edge at
which ``core_ready`` changes, and a store access reads that bit at the end
of its setup phase to choose between the store and ``apb_pslverr``.

``mc_out_data`` and ``mc_out_last`` keep their values while ``mc_out_valid``
is low, except in a core reset. They become 0 at the edge at which
``core_ready`` falls and stay 0 until the first beat after the reset.

When credit runs out the dS staging fills, the tiles stall, and the input
buffer then fills and ``mc_in_ready`` falls. No beat is lost or repeated.

Latency and throughput
----------------------

Latency is counted from the edge that takes a beat on ``mc_in`` to the
first edge at which its dS beat is on ``mc_out`` with ``mc_out_valid`` high,
with no stall, the row's L and D valid, and a credit held. It is at most 24
cycles. The figure without input-buffer reads that give way is in the
specification's pipeline table, and a read that gives way adds one or two
cycles (see Resource conflicts).

With ``LANES`` = 2 the engine takes and returns one beat every cycle,
sustained, for rows of four or more beats, with the statistics of later rows
arriving during the stream and credit returned as fast as beats are sent.
The bench figure ``ds_per_kcycle_over_lanes`` is dS elements per 1,000
cycles divided by ``LANES`` in that steady state, and must be at least 8000.
With ``LANES`` = 1 the rate is one beat every other cycle.

Sink unit and the sink store
----------------------------

The sink store holds, for each of 128 heads, the sink logit s and the FP32
partial g of the sink gradient. For every row with ``mc_in_sink`` set the
engine adds t = -(exp2(s - L) * D) to g of the row's head, as the Numerics
section defines, once, when the row's first beat is taken into the
broadcast register. Updates of one head are applied in the order of their
rows. The unit reads s for every flagged row, so a new s written over APB is
used by every flagged row that is taken after the write completes.

The unit keeps up with one flagged row every four cycles for any sequence of
heads. A flagged row that follows the previous flagged row by fewer than
four cycles holds the broadcast until the unit can take it.

APB accesses to the store meet sink updates as follows:

* A read returns the word's field as it stands after every update whose
  write has completed, and before the others. It never returns a partly
  updated value.
* A write replaces one field. If an update of the same head has read the
  partial and not yet written it, the written field is merged into that
  update's write. A write of s is kept, and the update's term is still
  added. A write of g replaces the partial, so the term of that update is
  lost. The write is ordered after that update and before every later one.
* An access completes within 12 apb_clk cycles of its setup phase, whatever
  the sink traffic.

Macro contents are not cleared by any reset.

APB register map
----------------

Addresses are byte addresses. Accesses are 32 bits wide.

+------------------+------------------+------+-----------------------------------------+
| Address          | Name             | Type | Contents                                |
+==================+==================+======+=========================================+
| 0x000            | ``STATUS``       | RO   | bit 0: the core domain is out of reset  |
|                  |                  |      | (``core_ready`` seen in apb_clk)        |
|                  |                  |      |                                         |
|                  |                  |      | bit 1, ``CREDIT_OVERFLOW``: a credit    |
|                  |                  |      | pulse was dropped at a full count since |
|                  |                  |      | the last core reset (sticky, seen in    |
|                  |                  |      | apb_clk)                                |
|                  |                  |      |                                         |
|                  |                  |      | other bits 0                            |
+------------------+------------------+------+-----------------------------------------+
| 0x400 + 8h       | ``SINK_LOGIT``   | RW   | s of head h, FP32, h = 0 to 127         |
+------------------+------------------+------+-----------------------------------------+
| 0x404 + 8h       | ``SINK_PARTIAL`` | RW   | g of head h, FP32                       |
+------------------+------------------+------+-----------------------------------------+

Responses:

+-----------------------------------------------+-----------------+--------------------+
| Access                                        | ``apb_pslverr`` | Effect             |
+===============================================+=================+====================+
| read of STATUS                                | 0               | status             |
+-----------------------------------------------+-----------------+--------------------+
| read or write of 0x400 to 0x7FC, core ready   | 0               | as above           |
+-----------------------------------------------+-----------------+--------------------+
| read or write of 0x400 to 0x7FC while the     | 1               | none, read data 0  |
| core domain is in reset                       |                 |                    |
+-----------------------------------------------+-----------------+--------------------+
| write of STATUS, any other address            | 1               | none, read data 0  |
+-----------------------------------------------+-----------------+--------------------+

``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from registers.
``apb_prdata`` is 0 when ``apb_pready`` is low.

Resource conflicts
------------------

+--------------------------------------+----------------------------------------------------+
| Meeting                              | Outcome                                            |
+======================================+====================================================+
| Input-buffer write and read on one   | The read goes first, and the beat waits one cycle  |
| bank in one cycle                    | in the input port register with ``mc_in_ready``    |
|                                      | low, unless the buffer holds at most one beat      |
|                                      | besides the one read, the read is not of the first |
|                                      | beat of a row flagged ``mc_in_sink``, and the      |
|                                      | staging has more than four entries free beyond the |
|                                      | beats on their way. Then the write goes first, the |
|                                      | read follows in the next cycle, and that beat's dS |
|                                      | leaves one cycle later.                            |
+--------------------------------------+----------------------------------------------------+
| dS-staging write and read on one     | The write goes first, because the lanes cannot     |
| bank in one cycle                    | wait, and the output read waits one cycle. In a    |
|                                      | cycle with no staging write and two credits held   |
|                                      | the next two beats are read, one from each bank,   |
|                                      | so a backlog drains at one beat per cycle whatever |
|                                      | the gaps in the writes. With one credit held, a    |
|                                      | read that meets a write waits a cycle.             |
+--------------------------------------+----------------------------------------------------+
| Broadcast read of the row-statistics | The read goes first. The write waits in the        |
| store and an ``rs_`` write           | holding buffer.                                    |
+--------------------------------------+----------------------------------------------------+
| ``rs_`` write to an entry that is    | The write waits until the entry is released.       |
| still valid                          |                                                    |
+--------------------------------------+----------------------------------------------------+
| Sink update and APB access on one    | As in Sink unit and the sink store.                |
| head                                 |                                                    |
+--------------------------------------+----------------------------------------------------+
| Sink update and APB access on        | The sink unit goes first, APB takes a free cycle.  |
| different heads                      | The order between them is free.                    |
+--------------------------------------+----------------------------------------------------+
| Credit pulse and a sent beat counted | Both are counted. At a count of 1023 the count     |
| at one edge                          | stays at 1023 (1022 for a pair) and ``STATUS`` bit |
|                                      | 1 is not set.                                      |
+--------------------------------------+----------------------------------------------------+

Resets
------

Each reset is asserted asynchronously into a two-flop synchronizer of its
own clock and passes through two more flip-flops, so that the logic enters
and leaves reset at edges of its own clock. No port accepts or offers a
transfer while the logic behind it is in reset.

+------------------+-----------------------------------------------------------------------+
| Item             | Rule                                                                  |
+==================+=======================================================================+
| ``rst_n`` length | low for at least 8 ``clk`` cycles and 4 ``apb_clk`` cycles, whichever |
|                  | is longer, with both clocks running                                   |
+------------------+-----------------------------------------------------------------------+
| ``apb_rst_n``    | low for at least 4 ``apb_clk`` cycles and 8 ``clk`` cycles            |
| length           |                                                                       |
+------------------+-----------------------------------------------------------------------+
| core domain in   | from the second ``clk`` edge after ``rst_n`` falls until the fourth   |
| reset            | edge after it rises (one more if the synchronizer resolves late)      |
+------------------+-----------------------------------------------------------------------+
| ``core_ready``   | low exactly while the core domain is in reset                         |
+------------------+-----------------------------------------------------------------------+

A core reset alone (``rst_n``):

* ``core_ready``, ``mc_in_ready``, ``rs_ready`` and ``mc_out_valid`` fall at
  the edge at which the core domain enters reset, and stay low until it
  leaves.
* Every buffer empties: the input buffer, the holding buffer, the lanes, the
  collection register and the dS staging. All row-statistics valid bits
  clear. The credit count becomes zero. Sink updates not yet written are
  dropped.
* ``STATUS`` bit 1 clears one ``clk`` edge after ``core_ready`` falls. A
  ``STATUS`` read close to the start of the reset can therefore return bit 0
  clear and bit 1 still set.
* The macros keep their contents. A sink update whose write was issued
  before the reset edge is in the store, later ones are not.
* APB accesses to the sink store complete with ``apb_pslverr`` while
  ``STATUS`` bit 0 is 0, and an access already in progress when the core
  domain enters reset completes with ``apb_pslverr``. Such a write may or may
  not have reached the store.
* After the reset, the matrix core restarts at a row boundary, and the
  row-statistics source sends L and D again for every row still to be used,
  starting with the matrix core's restart row, in the order of first use.
  Statistics sent before the reset are gone.
* Sink terms of rows in flight may or may not have been added. Software
  restores the partials of the heads of the interrupted flagged pass over
  APB to their values before that pass, and the matrix core replays the pass
  from its first row.

An APB reset alone (``apb_rst_n``):

* ``apb_pready`` and ``apb_pslverr`` are low during the reset and the APB
  slave takes no access.
* ``STATUS`` bit 1 is held in the core domain and keeps its value. The first
  ``STATUS`` read after the reset returns it.
* The core domain goes on undisturbed. An access whose request had already
  reached the core domain completes there. A write that was in progress may
  or may not have taken effect.
* The first access after the reset is served normally.

Scan
----

In shift mode ``test_mode`` = 1 and ``scan_en`` = 1, and both clocks run at
10 ns. Chains 0 to 3 run from ``scan_in[k]`` through chain k of tiles 0 to
7 first and then through a quarter of the top's core flip-flops to
``scan_out[k]``, which follows the flip-flop nearest its pin. Chain 4 holds the APB domain. With ``test_mode`` = 1 the
reset synchronizers are bypassed, so ``rst_n`` and ``apb_rst_n`` act on the
flip-flops directly, and the clock gates are enabled by ``scan_en``. Chains
are stitched by location after placement, so their lengths are given in the
layout records, not here.
