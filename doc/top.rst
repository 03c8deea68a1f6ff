Top level
---------

The top takes each score beat into its input port register and writes it into
the input buffer. A beat is read in arrival order once its row's statistics
are valid, and the broadcast register hands it, with the row's L and D, to the
eight tiles. Their results come back into the collection register, wait in the
dS staging and leave on the credit link. Beside this path sit the
row-statistics store, the sink unit with its store, and the APB slave in its
own clock.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The table follows one beat with no stall, its row's L and D valid and a credit
held. N is ``LANE_DEPTH`` from ``abe_pkg``, the edges from the tile port
registers to the tile output register with two lanes, the only count that the
top supports, 9 at present.

+-----------+-------------------------------------------------------------+
| Edge      | Step                                                        |
+===========+=============================================================+
| 0         | input port register takes the beat from ``mc_in``           |
+-----------+-------------------------------------------------------------+
| 1         | input-buffer write                                          |
+-----------+-------------------------------------------------------------+
| 3         | read control register (issue decided in cycle 2)            |
+-----------+-------------------------------------------------------------+
| 4         | input-buffer read, and the row-statistics read on a row's   |
|           | first beat                                                  |
+-----------+-------------------------------------------------------------+
| 5         | broadcast register                                          |
+-----------+-------------------------------------------------------------+
| 6         | tile port registers                                         |
+-----------+-------------------------------------------------------------+
| 7 to 6+N  | lane stages, the last being the tile output register        |
+-----------+-------------------------------------------------------------+
| 7+N       | collection register                                         |
+-----------+-------------------------------------------------------------+
| 8+N       | staging write                                               |
+-----------+-------------------------------------------------------------+
| 9+N       | staging read (read control register at 8+N)                 |
+-----------+-------------------------------------------------------------+
| 10+N      | output register, ``mc_out_valid`` high                      |
+-----------+-------------------------------------------------------------+

The latency is 10 + N, which is 19 cycles with N = 9, and N may grow to 14
within the limit of 24. The input buffer reads a beat three edges after its
write, not one, for two reasons. The distance between a beat's write and its
read must be odd, because at full rate the write of one beat and the read of
an earlier one then fall on opposite banks at every edge. And with three edges
every input of the issue decision, the statistics lookup of a new row
included, starts from a register.

The staging keeps an odd distance too, since at full rate a beat is read in
the cycle after its write. A single idle cycle on ``mc_in`` moves the two
streams of a store into phase, so that the next write meets the read of its
bank. Each store resolves this without losing rate (see Input buffer and
Collection, staging and credit output). The cost falls on single beats. A beat
whose input-buffer read gives way to a write is read a cycle later and has a
latency of 11 + N, or 12 + N when the read before it gave way too. A beat
that waits in the staging's output queue leaves a cycle later too, but the
queue only fills while the staging holds a backlog, so it adds nothing to the
latency of the table.

With ``LANES`` = 2 the top takes and returns one beat every cycle for rows of
four or more beats. Rows of one to three beats run at the same rate unless
they are flagged for the sink unit, which takes one row every four cycles, or
are one beat long and each bring new statistics. The store's single port
writes those between the row reads, so such rows run at one every other
cycle. The top supports ``LANES`` = 2 only and stops elaboration otherwise.

Stall
~~~~~

The staging counts its occupancy, the beats written and not yet read, which
falls by two when a pair of beats is read. Beats in the output queue and the
output register have been read and have spent their credit, so they are not
counted. The
stall request is raised while the occupancy plus the valid beat in the
collection register plus the beat that the tile output registers present
reaches 510 of 512, that is while two or fewer entries are free beyond the
beats already on their way. The top knows the beat that the tiles present from
a shadow of the tiles' control. The shadow is a copy of the tiles' stall
register and of the valid bits of their port register and lane stages, and it
holds exactly as the tiles hold.

+------------+--------------------------------------------------------------+
| Edge       | Request raised in cycle k                                    |
+============+==============================================================+
| k+1        | the top's stall register is set, and the broadcast valid bit |
|            | holds from edge k+2                                          |
+------------+--------------------------------------------------------------+
| k+2        | the tiles' stall registers and the shadow's copy are set     |
+------------+--------------------------------------------------------------+
| k+1, k+2   | the tile output registers can still load, two beats that go  |
|            | into the two reserved entries                                |
+------------+--------------------------------------------------------------+
| from k+3   | every lane register holds, a held output register presents   |
|            | its beat once, and the collection register never holds       |
+------------+--------------------------------------------------------------+

When the request falls in cycle r, the stall register clears at r+1, the
tiles' at r+2, and the lanes move again at edge r+3. The sum that the request
tests rises by one beat a cycle at most, since it counts a beat from the
moment a tile presents it, so a request always begins with two free entries
and the two late beats fill them.

The input buffer issues a read only while the stall register is sure to be
clear in the cycle in which the read data arrives, so that the broadcast
register and then the tile port registers take the beat. Its read throttle is
a register set while, one cycle earlier, the same sum reached 508. A read is
then issued with at least four entries free, and the sum cannot reach 510
before the data arrives. Every read is therefore taken, so the read pointer,
the release of a row-statistics entry and the sink trigger move when the read
is issued, two edges before the broadcast register takes the data, and no read
is ever issued twice. A read that gives way to a port write (see Input buffer)
takes its data a cycle later. It gives way only if the throttle is clear at
the next edge, that is if the sum is at most 507 in its issue cycle, so the
sum is still short of 510 when its data arrives. The broadcast valid bit still
holds while the stall register is set, so the beat that the tile port
registers took before their hold is not offered again.

When the staging is full, reads stop, the input buffer fills and
``mc_in_ready`` falls.

Input buffer
~~~~~~~~~~~~

A beat taken on the link gets the next sequence number (7 bits). Its parity
selects the bank and the other six bits the address, and macro column m of a
bank holds S and dP of key columns 4m to 4m+3. The port register holds the
beat until it is written. In a cycle in which the read control register reads
the same bank, the read goes first and the beat waits one cycle, unless the
read gives way as described at the end of this section.

``mc_in_ready`` is a register, worked out in the cycle before for both cases
of that cycle's transfer and chosen by the transfer at the end. It is low
while ``core_ready`` is low, while the buffer holds 128 beats (the port
register counted), while the next beat would start a row and 32 rows wait
whose first beat has not been read, and in a cycle in which the beat in the
port register cannot be written because a read of its bank goes first.

+----------------------+---------+------------------------------------------+
| Register             | Entries | Contents                                 |
+======================+=========+==========================================+
| row-end flags        | 128     | ``mc_in_last`` of each buffered beat     |
+----------------------+---------+------------------------------------------+
| row store            | 32      | tag, head, sink and release flags of     |
|                      |         | each row whose first beat is not yet read|
+----------------------+---------+------------------------------------------+
| front row            | 1       | the oldest entry of the row store, and   |
|                      |         | whether its statistics are valid         |
+----------------------+---------+------------------------------------------+
| row behind the front | 1       | its tag, for the lookup                  |
+----------------------+---------+------------------------------------------+

The flag and row-store entries that the next beat would use load the link in
every cycle in which they are free, and keep their value once the beat is
taken. This keeps ``mc_in_valid`` off their load enables.

A beat can be issued from the cycle after the one that begins with its write,
while the read throttle is clear, and, if it is a row's first beat, the front
row's statistics are valid and, for a flagged row, four cycles have passed
since the last flagged row was issued. The front row's valid bit is a
register. When the front moves on, the bit of the row behind it is taken from
a lookup of the valid bits in the same cycle, cleared if the front's release
frees the same tag. A row that enters an empty row store is looked up in the
next cycle, still ahead of its first read. A store write in the cycle of a
lookup counts as done.

At issue the read control register takes the bank and address, and a row's
first beat also starts the row-statistics read, releases the entry if the row
has ``mc_in_release``, and carries the sink flag and head. One cycle after the
macro read the broadcast register takes the data of the bank that was read.

Read-first alone locks the link when the reader is right behind the writer.
Take beats 0, 1 and 2 written in cycles w, w+2 and w+3, with one idle cycle
after beat 0. Beat 0 is read in cycle w+3, three edges after its write, and
meets the write of beat 2 in the same bank. If beat 2 waits, it is written a
cycle late, which is another idle cycle in the write stream, and the read of
beat 1 meets the write of beat 3 in the same way. ``mc_in_ready`` then falls
after every beat, and the link takes one beat in two however often
``mc_in_valid`` is high.

A read therefore gives way when it meets the port register's write of its bank
and, at its issue, at most one other beat was stored (the beat written at the
last edge, say), the beat is not the first beat of a flagged row, and the
throttle will be clear at the next edge. The decision is worked out at issue
for both cases of that cycle's transfer, like ``mc_in_ready``, and kept in a
register. In the cycle in which that register is set, the port register
writes, the read control register keeps its read for one more cycle, no read
is issued, and the row-statistics read of a first beat is made again in the
next cycle with it. Issue had already moved the pointers, so nothing else
changes. The reader loses a cycle, which it makes up at the next idle cycle
on the link because it is right behind the writer. A reader with a backlog
still goes first, and then each idle cycle on the link costs the link one
more cycle while the backlog drains at a beat a cycle. A flagged first beat
never gives way, so that flagged rows still reach the sink unit at least four
cycles apart.

Row statistics
~~~~~~~~~~~~~~

The holding buffer has two slots, the older in slot 0. ``rs_ready`` is
``core_ready`` and a free slot, from registers only. A free slot loads the
link in every cycle, so ``rs_valid`` sets only the count. The holding buffer
writes slot 0 into the store when the slot's entry has its valid bit clear and
no row read uses the port in that cycle. A row read that is made again with a
read of the input buffer that gave way uses the port for two cycles. Whether
the entry is free comes from
a register, looked up in the cycle before for the slot that will be oldest. An
entry that arrives from the link is looked up a cycle after it arrives, and a
release that the register misses only delays the write by a cycle. The store
write sets the entry's valid bit, and a releasing row read clears it at issue.
The two never meet on one entry, because a write needs the bit clear and a
read needs it set.

Broadcast and tiles
~~~~~~~~~~~~~~~~~~~

The broadcast register holds 1,024 bits of S and dP, L, D, the valid bit and
the row end. S and dP load with every read that arrives, through one clock
gate for the slice of each tile, and L and D load on a row's first beat
through a gate of their own. Tile t, instance ``g_tile[t].tile``, takes
``bc_s`` and ``bc_dp`` bits 64t to 64t+63, which are key columns 2t and 2t+1,
and the shared valid bit, L, D and stall register. Its result is bits 32t to
32t+31 of the collection register. The tiles' reset is the core domain's
synchronous reset, which each tile registers again. The tiles' ``res_valid``
is not used by the top, because the shadow gives the same bit.

Collection, staging and credit output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The collection register takes the eight tile results in every cycle and its
valid bit from the shadow. A valid beat is written into the staging at the
next edge, into the bank of its sequence parity, two 256x128 macros wide. The
row end goes into a flag register of its entry, 256 flags for each bank.

Beats are read in order. The next beat is read when it is written by the next
edge, a credit is held, and no staging write to its bank falls at the edge of
the read. The write goes first, because the lanes cannot wait, and the read
waits a cycle. When no staging write falls at the edge of the read, the beat
after it is read as well, from the other bank, if it is also written by the
next edge, two credits are held and the output queue is free. Each beat spends
its credit at issue.

The pair keeps a backlog draining when the writes have gaps. At full rate the
write and read streams stay out of phase. An idle cycle in the writes puts
them in phase, and the next write then takes the cycle of the read. Read one
at a time, the reads would lose a cycle for every idle write cycle and run no
faster than the writes. For example, say beat 43 (bank 1) is read in an idle
write cycle and beat 82 (bank 0) is the next write. Beat 44 (bank 0) would
then wait for that write. Read as a pair with beat 43, it leaves the next read
at beat 45 (bank 1), out of the write's way, and the backlog shrinks by one
beat.

The read control register holds an address for each bank. With the next beat
r, bank 1 reads address r/2 and bank 0 reads (r+1)/2, rounded down, which
fits a single read in either bank and a pair. The row-end flags of both banks
are looked up a cycle after the issue, when they are written even for a beat
that came straight from the collection register.

A one-beat queue stands in front of the output register. At each edge the
output register takes the queued beat if there is one, else the older beat
read, and the queue takes the beat left over. A register set by a pair, kept
by a single read and cleared by a cycle without a read tells at issue whether
the queue will hold a beat when the read data arrives, and a pair is read only
while it is clear, so the queue never overflows. A pair is read only when the
staging holds two beats, so with an empty staging the queue stays empty and
beats pass straight to the output register. With a backlog and two credits
held, the output register sends a beat at every edge. A read then loses
its cycle to a write only after an idle write cycle in which the queue was
reserved and refused a pair, so the queued beat fills the gap.

``mc_out_data`` and ``mc_out_last`` hold between beats, and their register
takes the early reset described in the plan's section Clocks and resets. The
credit counter (10 bits) starts at zero. A pulse on
``mc_out_credit`` is registered and counted one cycle later, and the count
falls by one or two beats at each issue. ``mc_out_valid`` is the output
register's valid bit gated with ``core_ready``.

The counter saturates at 1023. The registered pulse is dropped
(``credit_drop``) when the count is 1023 and no beat is issued in that cycle,
and the counter's adder takes ``credit_accept``, the registered pulse with
the drop masked out. A pulse and an issue in one cycle still leave 1023 as it
was, or 1022 for a pair. The drop sets the sticky register
``credit_overflow``, which only the core domain's reset clears and which the
APB slave reads as ``STATUS`` bit 1. The guard sits at the adder's input,
and its synchronizer in the APB slave, because release 1.2 added them as a
metal-only change on the spare gates of release 1.1's layout. From release
2.0 they are part of the RTL and are synthesized and placed with the rest of
the top, with the same function.

Sink unit
~~~~~~~~~

The sink store holds {g, s} for each head, g in bits 63 to 32. The store's
port follows a fixed four-cycle schedule from a one-hot slot counter. A
flagged row waits from the edge at which the broadcast register takes its
first beat until the next slot 0, in which its s read is driven. The issue
rule of the input buffer keeps flagged rows four cycles apart, so one waiting
row is enough.

+------+-------------------------------------------------------------------+
| Slot | Port use                                                          |
+======+===================================================================+
| 0    | read of a starting row's word, for s                              |
+------+-------------------------------------------------------------------+
| 1    | read of g for the row whose t is ready                            |
+------+-------------------------------------------------------------------+
| 2    | write of a row's new word                                         |
+------+-------------------------------------------------------------------+
| 3    | APB read, or the read or the write of an APB write                |
+------+-------------------------------------------------------------------+

The row's steps are counted in cycles after the one that drives its s read.
The positions follow the depths in ``abe_pkg``, and the table is for the
present depths (adder 2, exp2 3, multiplier 3).

+-------+------------------------------------------------------------------+
| Cycle | Step                                                             |
+=======+==================================================================+
| 0     | s read driven                                                    |
+-------+------------------------------------------------------------------+
| 1     | s arrives and is registered with L as the adder's operands       |
+-------+------------------------------------------------------------------+
| 4     | q = s - L enters exp2                                            |
+-------+------------------------------------------------------------------+
| 7     | e enters the multiplier with D                                   |
+-------+------------------------------------------------------------------+
| 9     | g read driven                                                    |
+-------+------------------------------------------------------------------+
| 10    | g and t = -(e * D) arrive and are registered as the operands     |
+-------+------------------------------------------------------------------+
| 11    | g + t enters the adder                                           |
+-------+------------------------------------------------------------------+
| 13    | the sum arrives and is registered, with any merged APB field, as |
|       | the word to write                                                |
+-------+------------------------------------------------------------------+
| 14    | write driven, taken by the store at edge 15                      |
+-------+------------------------------------------------------------------+

One adder serves both sums, since s - L enters in slot 2 and g + t in slot 3.
g is registered after the macro, because the macro's 218 ps output delay and
the adder's first stage do not fit one cycle together. The write therefore
comes five edges after the g read, and a row of the same head four cycles
behind reads g before that write lands. That row takes g and s from the write
register instead of the macro output. Rows eight or more cycles apart read the
store. Each update thus adds to the result of the one before, so the unit
keeps up with one flagged row every four cycles for any sequence of heads. The
s read is its own access for every row, so an s written over APB is used by
every row whose s read comes after the APB write.

An APB read takes one slot 3. An APB write reads the word in one slot 3 and
writes it with the new field in the next. Between the two, one sink write
lands (slot 2), and if it is for the same head the APB word takes that write's
word before its own field goes in. The row whose g read lands before the APB
write and whose write lands after it is the only row in flight on that head
between read and write, and its write carries the APB field. A new s is kept
and the row's term is still added. A new g replaces the sum, and the term is
lost. An APB read returns the store as the writes that have landed left it.

A write issued in the cycle in which the core domain enters reset is blocked
at the macro, so an update is in the store exactly when its write was issued
before that edge.

APB slave and crossing
~~~~~~~~~~~~~~~~~~~~~~

The slave decodes in the setup phase. A read of ``STATUS`` (bit 0 is
``core_ready`` and bit 1 the staging's ``credit_overflow``, each through a
two-flop synchronizer of its own), an access to any other address outside
the sink store, and a store access while the synchronized ``core_ready`` is
low complete in the next cycle, the errors with ``apb_pslverr``. A store
access raises the request, with the head, field, direction and write data held
in registers until the request falls. The core side takes the request through
a two-flop synchronizer, performs the access in its next slot 3, raises the
acknowledge with the read data held in a register, and drops the acknowledge
when it sees the request low. The APB side completes the access when it sees
the acknowledge through its own two-flop synchronizer, and drops the request
at the same edge. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come from
registers gated with the APB domain's reset, and ``apb_prdata`` is zero
outside the completing cycle.

Each side keeps the handshake safe across a reset of the other. After its own
reset the APB side starts a request only once it sees the acknowledge low.
After its reset the core side serves a request only after it has seen the
request low, so a request left high from before the reset is not served. An
access in progress when the synchronized ``core_ready`` falls completes at
once with ``apb_pslverr`` and drops its request.

+------------------------------------------------------------+---------------+
| Access                                                     | Completion,   |
|                                                            | ``apb_clk``   |
|                                                            | cycles from   |
|                                                            | the setup     |
|                                                            | phase         |
+============================================================+===============+
| ``STATUS``, address errors, store while in reset           | 2             |
+------------------------------------------------------------+---------------+
| store read or write, crossing idle                         | 6             |
+------------------------------------------------------------+---------------+
| store access right after another, with crossing paths at   | at most 9     |
| the full delay that the constraints allow                  |               |
+------------------------------------------------------------+---------------+
| setup phase as ``apb_rst_n`` rises                         | at most 10    |
+------------------------------------------------------------+---------------+

The store access itself takes at most 13 ``clk`` cycles after the request
rises. Three synchronize and start it, up to four pass until its slot 3, and
five cover a write's read, write and acknowledge. That is 13 ns, within two
``apb_clk`` periods. The rest is the two synchronizer flops and the registered
outputs. After an APB reset the domain's own reset lasts four edges past
``apb_rst_n``, which an access that starts at that moment waits out.

Resets
~~~~~~

Each domain has one synchronizer. It is made of two flops with an asynchronous
clear, a multiplexer that passes the raw reset in ``test_mode``, and two plain
flops whose output is the domain's synchronous reset. For the core domain that
output is also ``core_ready``. The two synchronizer flops of each domain are
the only flops of the top with an asynchronous reset.

+------------------+-------------------------------------------------------+
| Edge             | Core reset, ``rst_n`` falling before edge k           |
+==================+=======================================================+
| k                | synchronizer cleared at once, third flop low          |
+------------------+-------------------------------------------------------+
| k+1              | ``core_ready``, ``mc_in_ready``, ``rs_ready`` and     |
|                  | ``mc_out_valid`` low, sink-store writes blocked       |
+------------------+-------------------------------------------------------+
| k+2              | every control register cleared, so the buffers are    |
|                  | empty, the valid bits clear, the credits and          |
|                  | ``credit_overflow`` zero, the sink updates dropped,   |
|                  | and the APB handshake idle and waiting to see the     |
|                  | request low                                           |
+------------------+-------------------------------------------------------+
| k+3              | the tiles' own reset registers act                    |
+------------------+-------------------------------------------------------+

When ``rst_n`` rises before edge m, ``core_ready`` rises at edge m+3, and the
logic runs from edge m+4. A credit pulse at that edge counts. The APB domain
follows the same sequence in ``apb_clk``. Its outputs fall at the second edge
and its registers clear at the third. ``credit_overflow`` and the
synchronizers have no APB reset, so an APB reset alone leaves ``STATUS`` bit
1 as it was.

Clock gates, scan and memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

+---------------------------------------+----------+------------------------+
| Clock gate                            | Number   | Enable                 |
+=======================================+==========+========================+
| ``input_buffer.g_port_word[m]``       | 4        | transfer on ``mc_in``  |
| ``.port_gate``                        |          |                        |
+---------------------------------------+----------+------------------------+
| ``broadcast.g_slice[t].slice_gate``   | 8        | read data arriving     |
+---------------------------------------+----------+------------------------+
| ``broadcast.stats_gate``              | 1        | first beat of a row    |
|                                       |          | arriving               |
+---------------------------------------+----------+------------------------+
| ``staging.output_gate``               | 1        | staging read data      |
|                                       |          | arriving, a queued     |
|                                       |          | beat, or reset         |
+---------------------------------------+----------+------------------------+
| ``staging.queue_gate``                | 1        | a pair arriving, or a  |
|                                       |          | beat arriving while    |
|                                       |          | the queue holds one    |
+---------------------------------------+----------+------------------------+

Every gate takes ``scan_en`` as its test enable. The wrapper holds the kit's
RVT ICGx1, and the clock tree stage swaps every gate of the top for the
stronger LVT ICGx4. The port
gates take ``mc_in_valid`` in their enable, and the LVT gate's enable setup
at SS (44 ps, against 60 ps for RVT) helps that path meet the link's budget
at 1.000 ns.

``scan_out`` is zero in the RTL and the tiles' scan inputs are tied to zero,
since the chains are stitched by location after placement.

+----------------------------------------------+---------------------+--------+
| Macro instance                               | Macro               | Number |
+==============================================+=====================+========+
| ``input_buffer.g_bank[b].g_macro[m].sram``   | fakeram7_64x256     | 8      |
+----------------------------------------------+---------------------+--------+
| ``staging.g_bank[b].g_macro[m].sram``        | fakeram_256x128     | 4      |
+----------------------------------------------+---------------------+--------+
| ``row_stats.sram``                           | fakeram_256x64      | 1      |
+----------------------------------------------+---------------------+--------+
| ``sink.sram``                                | fakeram7_128x64     | 1      |
+----------------------------------------------+---------------------+--------+

Each wrapper (``abe_sram_64x256`` and the others) holds one macro as
``macro``. The simulation models in ``sram/`` write the whole word and give
unknown read data except in the cycle after a read. Every macro input comes
from a register through at most a bank or slot multiplexer and a few gates.
Every macro output goes straight into a register. The input buffer and the
row-statistics store feed the broadcast register, the staging feeds the output
register, and the sink store feeds the adder's operand registers. The
row-statistics data crosses from the west strip to the broadcast register in
the east strip within that cycle, which the layout must watch.

Size
~~~~

The counts below come from the trial synthesis of release 1.0, at SS and
1.111 ns with the tiles as black boxes, each unit synthesized on its own
with only its clock constrained and the top with its constraints. Registers
are about a quarter of the cells, and most of the rest are their load
multiplexers and output inverters. The output queue of the staging and its
second row-end lookup take about 700 cells. The credit-overflow guard is not
in them. Release 1.2 built it from 25 spare gates and three spare
flip-flops.

That estimate met 1.111 ns with 9 ps to spare on the ``core_ready`` output,
and the longest paths between registers were inside the sink unit's exp2 and
multiplier. Timed at 1.000 ns, the layout of release 1.2 had its worst path
in the sink unit's adder. The sink unit keeps its stages, and its adder,
exp2 and multiplier are closed with SLVT logic and repair in the layout, as
the section Closing at 1.000 ns describes.

+-------------------------------+--------+-----------+
| Unit                          | Cells  | Registers |
+===============================+========+===========+
| input buffer                  | 6,305  | 1,813     |
+-------------------------------+--------+-----------+
| row statistics                | 2,066  | 412       |
+-------------------------------+--------+-----------+
| broadcast register            | 2,193  | 1,090     |
+-------------------------------+--------+-----------+
| collection, staging, credit   | 4,981  | 1,373     |
+-------------------------------+--------+-----------+
| sink unit and core side of    | 6,459  | 943       |
| the crossing                  |        |           |
+-------------------------------+--------+-----------+
| APB slave                     | 285    | 82        |
+-------------------------------+--------+-----------+
| top, with reset synchronizers | 22,599 | 5,721     |
+-------------------------------+--------+-----------+
