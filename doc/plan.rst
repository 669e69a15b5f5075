Daugava-WQS specification
=========================

Daugava-WQS is the deferred work-request scheduler of the NIC. A send queue
that posts a wait descriptor is held until a completion counter reaches the
wait's 32-bit target, and is then handed back to the queue scheduler. The
block keeps 1,024 queues, 256 counters and up to 1,024 waiters. It is one
hardened block in ASAP7, signed off at 850 MHz at SS (0.63 V, 100 C), with
about 48,000 instances and fourteen SRAM macros. The NIC places two copies,
one per network port, and the block carries no per-copy straps.

The block is implemented and signed off as one flat level, ``daugava_wqs``.
Keeping the wakeup row, the queue-state banks and the release buffer in one
level avoids a partition boundary across the critical path. What is seen at
the ports and in the registers is specified in the Daugava-WQS interface.

Function
--------

The intake unit takes 128-bit descriptor headers from the host-queue block,
checks each wait against the queue-state table, stamps it with its
registration order and sends it to the counter unit. The counter unit applies
48-bit completion records from the transport block, one per cycle under credit
flow control, to 256 counters. A counter keeps its value beside the lowest
target of its waiters. An update that reaches the lowest target raises a
request to the wakeup engine, which reads the counter's row of waiters,
releases those that are reached and writes them into the release buffer. The
buffer presents one queue per cycle to the queue scheduler and the queue-state
table records the release. Configuration and status are reached over the NIC's
register ring.

============== ========================================================== ================================
Module         Function                                                   Storage
============== ========================================================== ================================
wqs_intake     header queue, wait decode, duplicate check, stamp, pool    three-entry header queue
               row reservation, insert to the counter unit
wqs_qstate     queue-state table, one access per bank per cycle, a        four 256x64 macros
               write queue per bank for releases
wqs_counter    input buffer and credits, error correction, two counter    two 128x64 two-port macros,
               lanes, forwarding, arming state, counter table, pending    eight-entry table, armed and
               map                                                        pending maps of 256 bits
wqs_wakeup     request queue, row pipeline, slot compare, order sort,     eight 256x64 macros,
               head refill, free pool, reservations                       256-bit free map
wqs_release    release buffer with four write ports and one read port,    ``RELEASE_DEPTH`` entries
               output register
wqs_ring       ring node, frame decode and forwarding, request and        frame registers
               response crossing
wqs_regs       configuration and status registers                         fourteen 32-bit registers
wqs_clocks     ring clock mux, group clock gates, shift phase counter,
               reset synchronizers, post-reset clear
daugava_wqs    top level, wiring only
============== ========================================================== ================================

Macros, clock gates, clock muxes and synchronizers are instantiated only
through the wrappers ``wqs_sram_sp``, ``wqs_sram_2p``, ``wqs_clock_gate``,
``wqs_clock_mux`` and ``wqs_sync``. The project keeps its own behavioral models
of both macros, because the kit ships none with the right ports.

Memories
~~~~~~~~

====================== ====================== ===== ===================================================
Use                    Macro                  Count Organization
====================== ====================== ===== ===================================================
Queue state            ``fakeram_256x64``     4     bank s holds queues with q[1:0] = s at q[9:2]
Wakeup head rows       ``fakeram_256x64``     4     row c is counter c's head row, slot s in macro s
Wakeup overflow pool   ``fakeram_256x64``     4     256 pool rows, slot s in macro s
Counters               ``fakeregfile_128x64`` 2     lane l holds counters with c[0] = l at c[7:1]
====================== ====================== ===== ===================================================

The ``fakeram_256x64`` is single-ported, so a row read and its write-back take
two macro cycles. A read at edge t gives its data after edge t, valid for one
cycle. The ``fakeregfile_128x64`` has a read port and a write port with a bit
mask, both on the core clock. A read and a write of one word at the same edge
return the old word. Every figure that rests on the kit's typical-only macro
Liberty is an estimate.

=============== ===================================================================
Word            Fields
=============== ===================================================================
Queue state     [0] waiting, [8:1] counter, [40:9] target, [63:41] zero,
                all zero after a release
Wakeup slot     [63] valid, [62:53] queue, [52:21] target, [20:5] stamp,
                [4:0] row metadata
Counter         [31:0] value, [63:32] lowest waiting target
=============== ===================================================================

Completion to release
---------------------

A record passes the counter pipeline and the wakeup engine in six cycles.

===== ========================================================================================
Edge  Stage
===== ========================================================================================
E0    record written from ``cpl_record`` into the input buffer
E1    error correction done, record registered with its table, forward and state matches,
      counter word read from the lane's macro
E2    word select, add, compare with the lowest target, sum registered, record committed
E3    sum written to the macro, trigger accepted by the wakeup engine, head row read
E4    slot compare against the new value, release mask registered
E5    released slots sorted by stamp and written into the release buffer, queue-state write
      queues loaded
E6    head of the buffer loaded into the output register, ``rel_valid`` presented
===== ========================================================================================

The first queue is presented six cycles after the record is accepted, against
the limit of eight. This holds whatever the length of the counter's chain,
because the first release always comes from the head row. The two spare cycles
are kept for a register at the macro outputs in case placed timing needs it,
and are not spent elsewhere.

Counter unit
------------

Counter c lives in lane c[0] at address c[7:1]. The lane macros are
``u_counter.u_lane0_sram.u_macro`` and ``u_counter.u_lane1_sram.u_macro``.
Records are taken straight into the eight-entry input buffer, without a
separate capture register, and leave it in order. An empty buffer issues a
record one cycle after it arrives.

At E2 a busy counter takes its value from its table entry, which has its own
adder. Any other counter takes its word from the lane's sum register (the word
to be written at the next edge), then from the lane's write register (the word
written at this edge), and otherwise from the macro. The add, the compares and
this two-deep forward fit in one cycle, so back-to-back updates to one counter
are applied in consecutive cycles without a stall. At E3 the sum is written
back as a full word. Records on busy counters write no word, because the
table holds their value until the write-back. The record commits at E2: it is
applied, dropped or held. A direct trigger's request is offered from the sum
register in the cycle after E2 and the engine accepts it at E3.

The record's counter is matched at issue, in the cycle that it leaves the
input buffer, and the results are registered with the record. It is compared
with the counters of the eight table entries, with the address that each
lane's sum register will hold at E2 and with the address it holds now, and its
armed and pending bits are read with the change in the sum register already
applied. At E2 a table match counts only while the entry is still valid, so an
entry freed at the issue edge drops out. An entry taken at the issue edge, by
a lookup or by the claim of the record then at E2, is matched at issue against
the counter that it is being given. E2 is left with one word select, the add
and the compares. Run R4 missed setup by 101.5 ps on 417 endpoints in this
stage while the match was still made at E2. Assertions in the counter unit
check at every E2 in simulation that the registered matches equal matches
made against the table, the lanes and the maps as they stand.

A record on a busy counter rewrites its entry's latest value whether it is
applied or held, and a held record writes back the value that it read. The
clock gate of the entry then opens on the match alone and never waits for the
hold decision, which comes after the add.

A record returns its credit when it commits, and ``cpl_credit`` rises after
the next edge. The buffer entry is freed at the commit, before the credit is
seen, so a credit can be spent at once. After a core reset eight credits are
owed and leave after edges 257 to 264.

Arming protocol
~~~~~~~~~~~~~~~

Each counter is idle, armed, pending or busy. Busy takes precedence over
pending and pending over armed, so the armed bit may stay set while a counter
is pending or busy.

======= ============================================== =====================================
State   Meaning                                        Held in
======= ============================================== =====================================
idle    no waiters                                     counter word, upper half unused
armed   waiters, lowest target not reached             counter word with the lowest target,
                                                       armed bit
pending a round is due but has no table entry          counter word with the lowest target,
                                                       pending bit
busy    a request is in flight, staged or waiting for  counter table entry
        its write-back
======= ============================================== =====================================

The armed and pending maps change one edge after the change enters the sum
register, through one 7-bit decoder per lane, and E2 forwards the change from
the sum register. A record at E2 acts by state.

* Idle. The value is updated and a flush does nothing.
* Armed. A round is claimed if the sum reaches the lowest target or the record
  is an ERROR or a FLUSH.
* Pending. The value is updated. An ERROR or a FLUSH converts the counter to
  an entry, direct or with its round due, and is held while the table is full.
* Busy with a request in flight or staged. The entry's latest value is
  updated and an ERROR or a FLUSH sets its flush flag, error over command.
  Nothing is raised.
* Busy waiting for write-back. The sum is compared with the returned lowest
  target. If it is reached, or a flush finds waiters, a round is due and the
  entry stays. Otherwise the entry is merged into the record's own write,
  freed, and the counter becomes armed, or idle if the chain is empty. A
  return for the same entry at the same edge is compared with the new sum.

A claimed round takes one of three paths. On the direct path an entry and the
request register are free at this edge and nothing sendable waits, so the
entry is taken and the request offered. On the staged path an entry is free
and fewer than two entries are staged, so the entry waits with its round due.
A flush ignores the staging limit. Otherwise the counter becomes pending and
keeps its lowest target in the counter word. A record therefore never needs an
entry after it has left the input buffer, except a flush on a full table.

Counter table
~~~~~~~~~~~~~

The table holds eight entries. Each keeps the counter, its latest value, the
base, the returned lowest target, whether the chain is empty, the flush flag
and cause, the entry's progress (reading, in flight, round due, insert
waiting) and a write-back wait count. A claim takes the highest free entry at
E2. A pending counter's fetch or an insert's read takes the lowest free entry,
and only when at least two are free, so one is always left for E2. The request
register takes the lowest sendable entry, a round before an insert, and then a
finished read. A request carries the entry's latest value.

When a request returns, the entry stores the new lowest target and compares
it with its latest value at once, without a macro read. A round is due if the
target is reached, or if the flush flag is set, and the chain is not empty.
Otherwise an attached insert is sent, or else the entry waits for its
write-back. An empty chain frees the entry and clears the flush flag, so a
flush stays in force until its chain is empty and is never lost to a request
in flight.

The write-back stores the lowest target and the latest value, merged into a
record's write to the same counter or in a free cycle of the lane, which is a
cycle with no record for a counter that is not busy on that lane. One entry is
written back per cycle. After eight cycles of waiting the lane is reserved for
one cycle and no record is issued to it. With the other seven entries ahead
of it, a write-back waits at most 15 cycles.

Pending counters are kept in a map of 256 bits. When fewer than two entries
are staged, a pending counter is picked in turn, 16 groups of 16 and within a
group from the bit after the last one taken. It takes an entry, its word is
read for the lowest target and the latest value, and its round is due. The
table therefore holds entries only for requests in flight, at most two staged
rounds and write-backs, and a burst of rounds does not stall the records.

Inserts and holds
~~~~~~~~~~~~~~~~~

The counter unit has one insert register and takes about one insert in four
cycles. An insert on a busy counter is attached to its entry and is sent after
the rounds of that counter. An insert on a counter waiting for its write-back
waits until it is written, and one on a counter whose word is still being read
for a pending fetch waits for the read. Otherwise the insert takes an entry
and reads the counter word in a free read cycle of its lane, reserving the
lane after eight cycles. A pending counter taken by an insert keeps its round
first. A wait that is attached while a flush runs is inserted after the flush
rounds end, so it survives.

The window and the reached-at-registration check use the value at which the
insert joins the table, the word read or the entry's latest value when it is
attached. A target that this value already reaches is sent as the value
itself, so the waiter is released at once and never breaks the serial order
of the chain that it joins. A later value must not be used, because records
that land while the insert waits can carry the value past another waiter of
the chain, and a target judged legal against that value can then sort below
it (the protocol model's first counterexample).

A held record is not applied, the record behind it is squashed, and the
buffer's issue pointer rewinds to it. Nothing issues until the hold ends, and
the record keeps its credit. There are three holds.

#. A record on a busy or pending counter whose sum would be 2^31 or more past
   the base is held until the counter is neither busy nor pending. The base is
   the lowest target when the round was claimed, or for an insert the value
   read when it took its entry. An ERROR or a FLUSH can claim an armed
   counter's round below the lowest target, so its base is the value before
   the record, or the sum for an increment of 2^31 or more, and the base never
   lies ahead of the value. Every reached waiter has a target at or above the
   base, so none can be passed over.
#. An ERROR or a FLUSH on an armed or pending counter is held while the table
   is full, until an entry frees.
#. A record is held for the one cycle in which its lane is reserved for a
   write-back or a counter-word read that has waited eight cycles.

Reservations
~~~~~~~~~~~~

The engine keeps one request in flight per counter and pipelines requests for
different counters. Before a round's row read it reserves four release-buffer
entries and four entries in every queue-state bank's write queue, counting
every row already in flight. With n set to one when a round was accepted at
the previous edge and zero otherwise, a round is accepted only when
``rel_free`` and every ``qs_free`` are at least 4(n + 1). Both free counts
already include every write made at the previous edge. The unused entries are
returned at E5. Inserts release nothing and need no reservation in the
buffers. The counter unit reserves the table entry before it raises the
request, and intake sends an insert only with a pool row reserved for it.

Wakeup table
------------

A wakeup row is 256 bits, one 64-bit slot in each of the four macro columns.
A slot holds a valid bit, the queue number, the 32-bit target and the 16-bit
registration stamp, and any slot can hold any queue. Counter c's head row is
row c of the head macros. It always holds the four waiters with the lowest
targets of the counter's chain, ordered by target and then by stamp, so the
first queue that an update releases is always in the head row. The other
waiters sit in overflow rows taken from the pool of 256.

The chain runs from the head row to the fill row F, the first overflow row,
and on through R2 and later rows. A new overflow row is linked in at the
front and becomes F. Every overflow row but F holds four waiters, and F holds
one to four in any slots. The low five bits of slot s carry bits 5s+4 to 5s of
the row's 20 metadata bits m.

======== ========== ==============================================================
Row      Bits       Field
======== ========== ==============================================================
head     m[7:0]     fill row F
head     m[11:8]    fill mask, slot s of F holds a waiter, F exists when non-zero
head     m[19:12]   row after F, equal to F when F is the last row
overflow m[7:0]     next row
overflow m[8]       next row valid
overflow m[19:9]    zero
======== ========== ==============================================================

The fill mask and the link of F are copies kept in the head row, so an insert
needs no pool read. F exists only when the head is full. A removed waiter is
written back with its valid bit cleared and the round's value in place of its
target, and a cleared row of zeros is an empty head.

An insert touches at most the head row and one pool row. While the head has a
free slot, the new waiter takes the lowest one. When the head is full, a new
waiter that is lower than the head's highest takes its place, and the
displaced waiter leaves the head. Here, and for the lowest target that a
request returns, a target that the request's value reaches is lower than one
that it does not reach, and otherwise the order is by target and then by
stamp. Among waiters with equal targets the newest, with the largest stamp, is
displaced. The waiter that leaves goes into the lowest free slot of F, or,
when F is full or absent, into slot 0 of a new row that is linked in front of
the old F. The head is rewritten with its new metadata, and the insert returns
the chain's lowest target at E5.

Row pipeline
~~~~~~~~~~~~

===== ========================================================================================
Edge  Wakeup engine
===== ========================================================================================
E3    request accepted, head row read at the request's counter
E4    head row registered with the release mask, the cause of each slot, whether the value
      reaches each target, and pairwise order bits (stamp order for the release sort, target
      then stamp for the lowest and highest, stamps by their age from the request's stamp)
E5    release writes driven from the E4 registers into the release buffer and the queue-state
      write queues, survivors or the insert result written to the head row, an insert's pool
      write, return registered when no refill is needed
===== ========================================================================================

The head macros take one operation per edge. The clear goes first, then the E5
write, then the refill engine's head read or write, then the read of a new
request. The pool macros serve the clear, then an insert's E5 write, then the
refill engine. A request is accepted only when no request sits in E4 and the
refill engine does not use the head, so at most two requests are accepted in
four cycles. A round releases the reached waiters among the head's four. Under
the arming protocol at least one is reached, and a round that finds none ends
without a release write.

Stamps in the row are ordered by their age, (n - stamp) mod 2^16, where n is
the request's stamp. A request carries the stamp of the latest insert that the
counter unit has taken, and no waiter in the row is newer, so a new waiter
goes behind every waiter with its target. The age is a total order, so the
lowest and the highest waiter, the insert's place and the release ranks each
name exactly one slot whatever stamps the row holds. Pairwise serial order on
16 bits is not used, because it runs in a cycle once three stamps span more
than 2^15.

Refill
~~~~~~

A round that releases at least one waiter from a head row with overflow rows
hands the counter to the refill engine, which returns the chain's new lowest
target once the head is rewritten. Refill jobs (counter and table entry) are
queued eight deep and served one at a time.

#. The head row is read again for its survivors, F, the fill mask and the
   row after F. Every released slot holds the round's value, which becomes
   the key base with the stamp of the first released slot.
#. The head survivors are kept, and the free slots take the best waiters of
   the overflow rows. The key is the valid bit, then (target - base - 1) XOR
   2^31, then (stamp - base) XOR 2^15, compared unsigned, with ties broken by
   position, so reached targets come first. A survivor is never ranked behind
   an overflow waiter, because it would have no row to go back to.
   The engine walks F, R2 and the rest, one row every four cycles (capture,
   key subtraction, compare, rank and select), and issues the next read with
   the merge.
#. For each waiter pulled from an overflow row, a slot of F is written
   invalid. A hole in R2 or a later row is filled from a waiter of F, or of R2
   once F is empty, and the donor slot is written invalid. A waiter pulled from
   R2 once F is empty leaves its slot invalid, and R2 becomes F.
#. The head row is written with the kept waiters and its new metadata.
   F is freed if it is empty, and R2 then becomes F.
#. The return gives the target of the head waiter with the lowest key, or
   that the chain is empty.

A job takes about twelve cycles, four per overflow row and up to eight edit
writes, and longer while inserts take the pool port. A counter with 1,024
waiters in 255 rows needs about 1,040 cycles per round, and a full flush of it
about 140,000 cycles, which sets the release rate of a single very long
chain. A refill uses only the pool macros between
its two head accesses, so it never delays the first release of another
counter, but a refill job waits for the jobs ahead of it.

Capacity
~~~~~~~~

A counter with n waiters needs no pool row for n up to 4, and otherwise
ceil((n - 4) / 4) rows, because every overflow row but the fill row is full.
Since ceil((n - 4) / 4) is at most (n - 1) / 4, the k counters that use the
pool together need at most (N - k) / 4 rows for N waiters. With N at most
1,024 and k at least 1, this is at most 255.75, so at most 255 rows. The
worst case, all 1,024 waiters on one counter, takes exactly 255. The pool of
256 rows cannot run out under any traffic. Intake still reserves a row for
each insert in flight as a guard. ``pool_available`` is a register that is
high while the free rows outnumber the reservations, and a reservation ends
when its insert lands at E5, whether it used the row or not.

Registration order
~~~~~~~~~~~~~~~~~~

Every registered wait takes the next 16-bit stamp, starting from 0 after a
core reset. The row pipeline orders stamps by their age from the request's
stamp, which is exact for waiters registered fewer than 65,536 registrations
before it. The refill orders them from the stamp of a released waiter, with
the cut 2^15 behind it, which is exact while every waiter of the chain was
registered fewer than 32,768 (2^15) registrations before the latest wait. The
interface states this limit. With at most 1,024 waiters registered at once,
only a waiter that stays registered while more than 32,767 later waits are
registered can fall outside it. Outside the limit only the order among such
waiters changes, since every order that the wakeup engine forms still names
exactly one waiter.

Release rounds
~~~~~~~~~~~~~~

A round releases the reached waiters among the four in the head row, or all
four in a flush, and at most four queues. The released slots are sorted by
stamp and written into the release buffer on write ports 0 to k-1 in one
cycle, so the queues of one round leave together and in registration order.
Released queues update the queue-state banks through a write queue per bank,
off the latency path. The write queues are eight deep and four entries are
reserved per row in flight, so four releases into one bank cost no stall and
successive rows that release into one bank cannot overflow it. Rounds of one
counter follow each other in target order. Rounds of different counters leave
in the order in which the engine completes them.

The release buffer has four write ports and one read port and holds
``RELEASE_DEPTH`` queues. The plan gave 96 and accepted 64 to 128. After the
first synthesis the depth was set to 128, which brings the instance count
nearest 48,000 and absorbs the longest release burst. The depth moves the
block's size most and sets the release burst that is absorbed without
stalling completions. ``rel_ready`` drives the output register's load
enable and the buffer's read pointer directly, so one queue leaves in every
cycle and a one-cycle drop of ready neither repeats nor skips a queue.

Serial arithmetic
~~~~~~~~~~~~~~~~~

A target is reached when (value - target) mod 2^32 is below 2^31. Targets and
lowest targets are compared in this serial arithmetic everywhere, and stamps
by their age (Registration order).
The wakeup engine orders waiters from the value of the request or round,
reached targets first and then by target and stamp. This is the serial order
inside the windows, and it needs no order between two targets 2^31 or more
apart, which have none. Outside the windows the order within a round is free,
but no queue is lost or released twice, and a waiter registered at the value
is released at once.

The comparison is only sound while every unreached target lies less than
2^31 ahead of the value. Increments below 2^31 and targets at most 2^31 - 1
ahead at registration keep it so, because a single legal increment cannot
carry the value from below a target to 2^31 past it. Records and waits outside
this window are flagged in the ERROR register and applied as given.

On a busy or pending counter several records can land before a round is
served, and their sum can exceed the window. The counter unit keeps the base
and holds any record that would carry the value 2^31 or more past it, as
given under the holds.

Error correction
~~~~~~~~~~~~~~~~

Each record carries six Hamming check bits that correct one flipped bit among
its 48. A corrected record is applied and counted. An uncorrectable record, or
one with the reserved operation, is dropped, and its credit is still
returned. The code and the syndrome rules are given in the Daugava-WQS
interface.

Flush
~~~~~

An ERROR record adds its increment and then flushes the counter. A FLUSH
record flushes it without an increment. On an armed or pending counter a
flush takes an entry with its round due, and waits for one while the table
is full. On a busy counter it sets the entry's flush flag. The engine then
releases the whole chain in rounds of four, lowest targets first. A waiter
that the round's value reaches is released with cause reached, and every
other waiter with the flush's cause, error taking precedence over command
when both are set. The flush stays in force until the chain is empty. A wait
attached to the entry while flush rounds run is inserted afterwards and keeps
waiting. A wait that the counter unit holds for insertion on a counter
without waiters is inserted first and then released by the flush, so the
interface leaves the outcome for a wait not yet in the chain free. The
counter keeps its value.

Intake and queue state
----------------------

A header is taken into a three-entry header queue. ``desc_ready`` is a
register, raised after edge 257 of a core reset and held low while intake is
disabled or the header queue is full. A header other than a WAIT is dropped
without a queue-state access. A WAIT is looked up in bank q[1:0] one cycle
after it is accepted at the earliest, and the waiting bit returns one cycle
after the read. A wait is a duplicate if its queue is waiting, or if an older
accepted wait on the same queue is still in intake. Otherwise the queue is
marked waiting, a pool row is reserved and the insert is sent to the counter
unit with its stamp. The insert is sent only after the mark is written, so the
release write of a wait can never land before its mark. Intake handles one
wait per cycle when the lookup and the mark of waits two apart fall in
different banks, and one wait in two cycles when every wait falls in one bank,
because its lookup and its mark share the single-port bank. A mark writes the
waiting bit with the counter and target, and a release writes an all-zero
word. Only the waiting bit is ever read.

Each queue-state bank performs one access per cycle. The clear goes first.
Release writes go first when the bank's write queue held more than four
entries after the previous edge, and otherwise release writes and intake
accesses alternate. Within intake a mark goes before a lookup. A release is
ordered at the edge at which it enters the bank's write queue (E5), and a
wait at its lookup edge. Lookups check the write queue, so a queued release
counts as written. A mark for a queue whose release is still queued cancels
that release, which is later popped without a write and counts in
``qs_free`` until then.

The release buffer counts its output register as an entry, so its level runs
from 0 to ``RELEASE_DEPTH``. Its storage is ceil(``RELEASE_DEPTH`` / 4) rows
of four, and a round takes consecutive slots, so each column needs one write
port. A depth that is not a multiple of four leaves up to three slots unused.
A queue written at E5 into an empty buffer is presented after E6. The intake
and release enables are sampled one edge ahead of their use, so a change
takes effect one cycle after it reaches the core.

Register ring and registers
---------------------------

The ring node runs on the ring clock and forwards every word. A word sampled
at ring edge n leaves on ``ring_out_data`` after that edge. A request for this
node crosses into the core domain as a toggle with qualified data, and the
response returns the same way. Every single-bit crossing goes through
``wqs_sync``, whose first flop is ``stage1_q``. The frame format and the
register map are given in the Daugava-WQS interface.

========================= ========================== ==========================================
Signal                    Direction                  Synchronizer
========================= ========================== ==========================================
``reg_req_toggle``        ring to core               ``u_regs/u_req_sync``
``reg_rsp_toggle``        core to ring               ``u_ring/u_rsp_sync``
``core_busy``             core to ring               ``u_ring/u_busy_sync``
``ring_rst_n``            pin to core                ``u_clocks/u_ring_rst_core_sync``
``core_rst_n``            pin to ring                ``u_clocks/u_core_rst_ring_sync``
``core_rst_n``            pin to core                ``u_clocks/u_core_rst_sync``
``ring_rst_n``            pin to ring                ``u_clocks/u_ring_rst_sync``
========================= ========================== ==========================================

The request's write flag, address and data are flops in the ring node,
launched at the same edge as the toggle and held until the next request. The
registers read them only in the cycle in which the synchronized toggle
differs from the last one seen, at least two core edges after the toggle. The
response's data and status are flops in the register unit that a core reset
does not clear, and the node captures them when the synchronized response
toggle changes. The ring half of the crossing is cleared by the ring reset or
the core reset seen in the ring domain, and the core half by the core reset or
the ring reset seen in the core domain. While the clear runs the core absorbs
request toggles, and the node absorbs response toggles whenever it is not
waiting for one.

``core_busy`` is a register of the core reset or the clear, one core cycle
behind them. A request that finds it set is answered not ready by the node
itself, two ring cycles after its last word. A request caught in flight by a
core reset is answered not ready, its header leaving after the fourth ring
edge that samples ``core_rst_n`` low, unless its normal response leaves
first. A served request is answered five
ring edges after its last word, measured the same over 40 phases of the two
clocks, and six when the response toggle misses its first ring edge.

Clocks and modes
----------------

================================ ============ ======== ============== ===================================
Clock                            Source       Period   Modes          Reaches
================================ ============ ======== ============== ===================================
``core_clk``                     ``core_clk`` 1.176 ns func           every register but the ring node,
                                                                      every macro
``ring_clk``                     ``ring_clk`` 10 ns    func           ring node
``test_clk``                     ``core_clk`` 2.5 ns   capture, shift every register and macro
``shift_clk0`` to ``shift_clk3`` group gates  10 ns    shift          scan group 0 to 3
================================ ============ ======== ============== ===================================

A 950 MHz speed grade is the same block at a core period of 1.052 ns, with
every other limit unchanged. The flow closes the product's 1.176 ns, and
``signoff/daugava_wqs_950.toml`` times the same final database at 1.052 ns
through ``CORE_PERIOD`` in ``constraints/func.sdc``. The grade is not met
(runs/place-5.rst, runs/route-27.rst).

The tester drives the 400 MHz test clock on ``core_clk``, so the core clock
path has no mux. Four group clock gates sit at the root. In func and capture
every gate passes every edge. In shift a two-bit phase counter on the ungated
test clock enables gate k on every fourth edge, offset by k, so group k sees a
100 MHz pulse train at 2.5k ns, a quarter period after the previous group.
The package cannot feed the whole block switching on one edge, which is why
the groups are staggered. The phase counter is held at zero while ``scan_en``
is low. Each gate's enable comes straight from a flop, because static timing
passes no clock through a gate whose enable is a constant under case analysis.

The ring clock mux selects ``ring_clk`` in func and the output of the group 0
gate in capture and shift, so the ring flops shift at 100 MHz with group 0.
Synthesis inserts a functional clock gate (``ICGx1_ASAP7_75t_L``) on every
enable shared by at least eight flops, and the scan stage connects their test
enable to ``scan_en``. In shift the
macros' chip enables are held low.

======= ============= =========== ===================================
Mode    ``test_mode`` ``scan_en`` Timed clocks
======= ============= =========== ===================================
func    0             0           ``core_clk``, ``ring_clk``
capture 1             0           ``test_clk``
shift   1             1           ``shift_clk0`` to ``shift_clk3``
======= ============= =========== ===================================

In capture, the ring and scan ports cannot meet their 4 ns budget against the
2.5 ns test clock, and group 0's gate passes every edge, so the ring node
samples its inputs on each one. The tester therefore changes the ring inputs,
the reset pins and the scan inputs only with the test clock stopped, after its
last rising edge and at least four test clocks (10 ns) before the next, and
holds them through every edge of a burst. ``scan_en`` changes only while the
tester holds the test clock low, at least four test clocks (10 ns) before the
next rising edge. The tester strobes the ring outputs and ``scan_out`` only with the
clock stopped, at least four test clocks after the last rising edge. Under
these rules no edge falls inside the four test clocks that a port is given, so
the ports are timed with a multicycle of four test clocks.
``checks/capture_protocol.sh`` asserts the rules at the ports in a capture
simulation, and the integration notes list every exception with what covers
it.

The group gates are ``u_clocks/u_group_gate_0`` to ``u_group_gate_3``, with
the kit cell ``u_icg`` inside and the shift clocks defined on its ``GCLK``
pin. Their test enables are tied low. Gate k is enabled by ``phase_q == k`` in
shift and otherwise by the OR of two flops, one that follows ``scan_en`` low
and one that follows it high. Neither input is a constant under case analysis,
and both the first shift edge and the first capture edge are right. The two
flops have no reset and can both start low, so a low ``core_rst_n`` joins
the OR. The gates then pass the first edge after power-up, and the core reset
acts from edge f+2 as the interface specifies. Without that term the gates
blocked the first edge from one start state in the final-netlist simulation of
run R21.
After the first edge the flops hold the OR high, so the reset pin never
changes an enable again. Shift edge
s, counted from the first edge at which ``scan_en`` is high, passes gate s mod
4 only. The ring clock leaves the mux at ``u_clocks/u_ring_mux/u_mux/Y``, an
and-or kit cell, because the kit has no two-input mux and a fixed cell cannot
be restructured by synthesis. Its select is static per mode, so no glitch-free
mux is needed.

Scan
~~~~

The block has full scan with sixteen chains in four groups, four chains per
group. Chain i uses ``scan_in[i]`` and ``scan_out[i]`` and belongs to group
i/4. The four groups hold equal flop counts and the chains are equal within
5%. The phase counter (``phase_q``), the two mode flops beside it and the
first stages of the synchronizers stay plain flops outside the chains,
because they run on the ungated clock or sample another domain.

In the RTL, group 0 holds the ring node, the registers, the clock unit and
the queue-state unit, group 1 the intake and the counter unit, group 2 the
wakeup engine and group 3 the release buffer. These groups are uneven, so
after global placement the scan flops are regrouped by location. The unit of
assignment is every scan flop behind one functional clock gate, or one
ungated flop. The ring flops form one unit that always stays in group 0.
Units are sorted by x and taken from the west until the west half holds the
targets of groups 0 and 1, and each half is then split by y. A unit that
would overshoot its group goes to the far side and smaller units fill in, so
the counts come out exact. Group 0 takes the south-west, group 1 the
north-west, group 2 the north-east and group 3 the south-east. A regrouped
unit has the clock pin of its flop or gate moved to the new group gate's
output. Macros and the ungated flops are not moved.

Each group is walked as a serpentine over horizontal bands and cut into four
chains of equal length, and no chain crosses groups. The ring node's flops
come first in group 0, on their own clock branch below the ring clock mux.
Where a group 0 chain passes from the ring node's flops into the core's, a
lockup latch (``u_scan_lockup_<chain>``) is placed, open while the ring clock
is low, so the core flop still takes the old bit when its edge comes later
than the ring node's. The latch adds no shift cycle, and the block's sign-off
configuration allows it by name. A flop's scan input takes the QN net of the
flop before it, and every scan flop inverts, so with L flops in a chain
``scan_out[i]`` gives the ``scan_in[i]`` bit of shift cycle t - L + 1,
inverted when L is odd. An inverter added on a chain net by repair adds one
more inversion. ``scan_out[i]`` comes from an AND gate with ``test_mode``
placed at the pin, so it is low in func.

Resets and clear
~~~~~~~~~~~~~~~~

Every flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``core_rst_n`` and ``ring_rst_n`` are asynchronous at the
pins. Each is synchronized by two flops into both domains, and either one
clears both halves of the ring-to-core crossing, so a reset of one side
cannot leave a stale request or toggle on the other. In capture and shift
``test_mode`` bypasses the synchronizers.

After a core reset the clock unit drives ``clear`` for 256 core cycles with
``clear_addr`` counting from 0 to 255. Every macro owner writes zero at
``clear_addr`` in each of its macros (the counter macros at
``clear_addr[6:0]``, twice), so all fourteen macros are cleared together and
no overflow row keeps valid slots from before the reset. ``desc_ready``,
``rel_valid`` and ``cpl_credit`` are held low during the reset and the clear.
Then exactly eight credits are returned, one per cycle. The exact edges are
given in the Daugava-WQS interface.

A core reset drops every registered wait. A core reset alone leaves the ring
forwarding frames, and the node answers accesses to the block's registers
during the reset or the clear with status not ready. A ring reset alone
leaves the core running.

Protocol model
--------------

The arming protocol, with the counter table, the reservations and the pool,
is model-checked in Murphi before the counter and wakeup RTL is written. One
model covers the messages and one the pipeline cycle by cycle, at the
smallest size at which requests collide. They check that no wakeup is lost,
no queue is released twice, a round keeps registration order, a flush is
never dropped and the block cannot deadlock. ``make model`` runs them.

The message model (``wqs_messages.m``) treats each unit as a process whose
steps are atomic. It follows the counter unit with its pending map, hold
rule, attached inserts and write-back, and the wakeup engine with one request
per counter, the reservations and the displacement and refill rules for equal
targets. The pipeline model (``wqs_pipeline.m``) advances the counter lane,
the request register, the engine stages E3 to E5, the refill job, the release
buffer and the queue-state write queue together on each core clock edge, with
the forwards and stalls of the counter and wakeup units. Each run is capped at
300 s and fails on an assertion, an invariant, a deadlock, a cover that is
never reached or the time limit.

================================ ============== ============= =============
Item                             Design         Messages      Pipeline
================================ ============== ============= =============
counters                         256            2, or 3       2, one lane
counter table entries            8              2             2
queues                           1,024          3             3
slots per row                    4              2             2
pool rows                        256            1             1
release buffer                   128            4             4
queue-state write queue          8 per bank     4, one bank   4, one bank
value range                      2^32           6, or 4       4
stamp range                      2^16           8             8
wait before a lane is reserved   8 cycles                     1 cycle
================================ ============== ============= =============

The second message run sets three counters against two table entries, the
smallest size at which a trigger finds the table full and goes to the pending
map, and needs the smaller value range to stay within the time limit. Half the
value range stands for 2^31. The runs explored 4,217,582 states in 86 s,
514,816 in 16 s and 2,510,187 in 125 s on four threads. The models leave out
the widths of values and stamps, rows of more than two slots, pools of more
than one row, more than one queue-state bank and, in the message model, all
cycle timing.

Writing the model fixed these rules, and each counterexample is a testbench
case.

==== ======================================================== =========================================
Case Rule                                                     Failure without it
==== ======================================================== =========================================
T1   the window of a wait is judged on the value when the     a legal record passes the older waiter
     counter unit takes it                                    while the insert waits, and it is lost
T2   a record on a busy counter is held while its sum is      the value wraps past a waiter, which is
     2^31 or more past the base                               lost
T3   a flush releases no wait that the counter unit still     the flush releases such a wait on an idle
     holds (the interface leaves this outcome free)           counter but keeps it behind a chain
T4   a flush stays in force until the chain is empty          the rest of a long chain is kept
T5   a lookup counts a release in its bank's write queue as   a re-posted wait is dropped as DUP_WAIT
     written
==== ======================================================== =========================================

The models also check that every round releases at least one queue, which
the deadlock argument of the message model uses, and that registration order
is exact for waiters fewer than half the stamp range apart. The pipeline model
checks that a write-back waits for its lane at most the wait limit plus one
cycle per other entry, which for the design is 8 + 7 = 15 cycles. Each rule
above was seen to fail once it was taken out of the models.

Floorplan
---------

The core is near-square with an aspect ratio of at most 1.3. Its area is set
from the scan netlist at a starting utilization of 53%, counting standard
cells, taps and macros over the core, and the height is set by the macro
stack. The floorplan script derives the outline from the netlist at every run,
aiming at an aspect of 1.03 unless the stack needs more height. The plan
started from 167 by 172 um. At ``RELEASE_DEPTH`` 128 (run P4) the netlist
holds 6,492 um2 of standard cells after the scan swap, and the core comes out
at 165.40 by 178.47 um (aspect 1.08) inside a die of 169.72 by 182.79 um, with
a 2.16 um margin.

The RTL is frozen at commit 2ba15ca. For that netlist the 53% starting
utilization gives a core of 165.40 by 178.47 um (aspect 1.079, height over
width) inside a die of 169.72 by 182.79 um (aspect 1.077), measured in runs R3
and R4. This outline is held as a limit from now on: ``scripts/check_floorplan.py``
fails on any other core or die size.

=================== ===================== ============= ==================
Macro               Size                  Count         Area
=================== ===================== ============= ==================
fakeram_256x64      16.72 x 42.0 um       12            8,427 um2
fakeregfile_128x64  8.36 x 33.6 um        2             562 um2
Total                                     14            8,989 um2
=================== ===================== ============= ==================

Every macro is placed in a face-to-face pair, the west one mirrored (MY) and
the east one unmirrored (R0), so that both pin edges open onto a shared pin
channel. The channel is 14 um plus a 1.08 um halo on each side, rounded up to
the site grid with two sites to spare, which gives 16.31 um. A 256x64 pair is
then 49.75 by 42.0 um, and the 128x64 pair 33.03 by 33.6 um.

* The wakeup table sits in the middle of the core as four pairs in two
  columns. The head-row macros of slots 0 and 1 and of slots 2 and 3 form the
  upper row of pairs and the overflow macros the row below.
* A strip of 24.3 um between the two columns holds the cross-slot logic
  (sort, lowest target, links, free pool) and the clock root.
* The queue-state banks form two pairs flush with the south edge, under the
  wakeup columns, banks 0 and 1 on the west and 2 and 3 on the east.
* The two counter macros form one pair flush with the north edge, centered
  over the strip and under the completion pins, with the counter lanes beside
  them.
* Intake logic fills the strip along the west edge and the release buffer the
  strip along the east edge, each about 19 um wide on the trial outline.
* The ring node and the clock and test control sit in the south-west corner,
  beside the queue-state pairs.

Macro rows sit on a 2.16 um step, eight placement rows, on which the macro
pins fall on M4 tracks. The counter pair takes the top 33.75 um of the core
(125 rows). The core therefore needs at least 3 x 42 + 33.75 + 3 x 6 =
177.75 um of height for the three rows of 256x64 pairs, the counter pair and
three gaps of 6 um. The spare height is shared equally between the three
gaps, 6.24 um each on the trial outline. Macros are placed by a script that
finds them by instance name, on the placement grid, in R0 or MY only, and
fixes them before placement. Tap cells are placed every 25 um of row, beside
the macro halos.

Pins
~~~~

Signals route on M1 to M7. M4 and M6 run horizontal in this kit, so east and
west pins are on M4 (M6 second) and north and south pins on M5 (M7 second).
North pins on M5 also stay clear of the counter macros' M1 to M4 obstruction.

===== ============================================================== =====
Edge  Ports                                                          Pins
===== ============================================================== =====
west  ``desc_valid``, ``desc_header``, ``desc_ready``                130
north ``cpl_valid``, ``cpl_record``, ``cpl_credit``                  50
east  ``rel_valid``, ``rel_data``, ``rel_ready``                     18
south ring, scan, test, clocks and resets                            72
===== ============================================================== =====

Ring and scan pins sit on the south edge west of the queue-state pairs.
``core_clk`` enters at the middle of the south edge, below the central strip,
so its trunk runs straight up to the root.

Clock tree
~~~~~~~~~~

The core clock tree must stay within 350 ps of insertion delay and 80 ps of
skew over every core-clock sink, macros included, to match the neighbors'
budget at the NIC top. It is designed for 300 ps and 60 ps at SS, so that
routing keeps some margin. Built and balanced, it gives 304 ps of insertion
delay and 74 ps of skew at SS on run R21's final database (release 1.0, run
R17: 308 ps and 77 ps). On main's database (run R43) it gives 326 ps and
97 ps, over the skew limit. The flow builds the tree itself from the group
structure, so that every register is the same number of cells from the
clock pin. Every clock cell is SLVT.

========== ========================= ===================================================
Level      Cell                      Placement
========== ========================= ===================================================
trunk      ``BUFx16f_ASAP7_75t_SL``  beside the clock pin
root       ``BUFx16f_ASAP7_75t_SL``  one for each group at the root, in the central
                                     strip at the height of the registers' centroid
group gate ``ICGx8DC_ASAP7_75t_SL``  in the middle of its four mid buffers
mid        ``BUFx12_ASAP7_75t_SL``   four for each group, each halfway from the group
                                     gate to the middle of its branch buffers, or
                                     the nearest point on that line off the macros
branch     ``BUFx12_ASAP7_75t_SL``   16 for each group, each in the middle of at most
                                     14 leaves
leaf       ``ICGx5_ASAP7_75t_SL`` or in the middle of at most 16 flops that span at
           ``BUFx6f_ASAP7_75t_SL``   most 24 um in x plus y
========== ========================= ===================================================

Each level is found by halving its sinks across the longer side of their
bounding box until the limits above hold. A leaf is halved further while the
middle of its flops lies on a macro, because a leaf cell placed there is
legalized to the macro's edge, away from the flops on its far side. The mid
buffers stand halfway to the group gate, so that the gate's own net stays
short. Placed in the middle of their branch buffers, they gave the gate's
net about 56 fF of wire across its quadrant, whose delay to its loads
differed by 40 ps at global route and moved by up to 50 ps when the
balancing round padded other loads (run R36). A
functional clock gate is split
into clones, one for each cluster of its flops, and each clone drives its
flops directly, so a gate's enable loses only the leaf's delay to the tree
below it. The ungated flops of a group take leaf buffers of the same drive,
so they sit at the same depth as the gated ones. The leaf sizes keep the
clock pins' slew under 60 ps at TT. The phase counter and the two mode flops
sit at the root on a chain of buffers that stands in for the group levels,
lengthened until they are clocked with the mean register. Clock wires are
estimated on M5.

The ring node's flops have leaf buffers and one branch buffer of their own
below the ring clock mux, whose test input takes the output of group gate 0.
In capture and shift the mux stands in for the mid level, so the ring node
is clocked with the core registers of group 0.

Macro clock pins are left out of the tree and hung on it afterwards, because
a macro clock pin loads its net like fifty flops. Each macro gets a
``BUFx12_ASAP7_75t_SL`` beside its pins, driven from the mid or branch
net within 60 um whose arrival, plus the buffer's delay, clocks the macro
35 ps ahead of the mean register. A net takes at most two macro buffers, to
keep the slew at their inputs under 0.32 ns at SS, and a group gate's own
net takes none, to keep it short. The buffer's delay is measured once it is
placed and the macro is hung again with that delay. Only nets reached from
the group gates through buffers qualify, so no macro is clocked behind a
functional gate. Every group gate passes every edge outside shift and the
macros are disabled in shift, so a macro may take the tree of any group. The
lead gives the macros' input hold paths room while the macros stay inside
the skew limit.

The tree is built by count and location, so its nets differ in length, and
before balancing the registers spread over 103 ps at SS on the routed
database (run R9). A balancing stage (``flow/clock_balance.tcl``) follows
the tree. It routes the database globally, reads every register's clock
latency at SS on those routes, and sets a window 40 ps deep below the latest
register. Each subtree whose registers come early takes one pad, a
``BUFx12_ASAP7_75t_SL`` of about 20 ps, at its input. The pad is placed as
high in the tree as the subtree's own spread allows, which means where it
takes neither the subtree's latest register past the window's top nor its
middle past the window's middle. A macro then takes a pad only where it
still comes a whole pad or more earlier than the window's middle less its
35 ps lead, counting the pads that the round placed above it.

The stage runs one round. Each subtree takes at most one pad in a round,
because several pads on one net made the parent net heavier, and one
register moved 102 ps for 47 ps of pads (run R14). Several pads in series at
one input also made the latest register later, 365 ps against 335 ps with
one pad (run R38). A second round made the
spread wider again (run R15), because the pads move the global routes of
other clock nets by up to 20 ps at a sink.

The pads move the registers' mean later, and the macros take pads only in
whole steps, so the macros come less far ahead of the registers' mean than
35 ps. On release 1.0's database (run R17) they came 12 ps ahead at SS and
11 ps at FF, and on run R21's 21 ps and 18 ps. Their inputs still meet hold
after hold repair, in the worst case at +5.3 ps at FF and +59.7 ps at SS on
R21 (R17: +5.3 ps and +61.4 ps), and the hold buffers take 2.16% of the
cell area (R17: 2.32%).

Power grid
----------

Power comes from VDD and VSS bumps on a 50 um pitch for each rail. In block
coordinates, with the origin at the die's lower left corner, the VDD bumps lie
at (25 + 50i, 25 + 50j) um and the VSS bumps at (50 + 50i, 25 + 50j) um. On
the die of run P4 this gives twelve bumps of each rail on rows at y of 25, 75,
125 and 175 um, VDD at x of 25, 75 and 125 um and VSS at x of 50, 100 and
150 um.
Each bump is modeled as a landing pad 16 um square, an assumption, and every
node of the M9 straps under the pad is a source. Each bump column has M9
straps of its own rail, so each pad lands on the rail it feeds.

===== ============== ============ ===========================================
Layer Width          Pitch        Placement
===== ============== ============ ===========================================
M9    2.0 um         50 um        three straps 6.5 um apart, the middle one
                                  centered on every bump column, VSS 25 um
                                  east of VDD
M8    2.0 um         6.25 um      across M9, a VDD and VSS pair every
                                  6.25 um, VDD centered on the bump rows
M7    0.544 um       10.8 um      core
M6    0.288 um       5.4 um       core
M5    0.12 um        4.05 um      core
M5    0.12 um        2.16 um      across every macro's M4 supply pins
M1,M2 0.018 um       0.54 um      along the standard cell rails
===== ============== ============ ===========================================

M8 and M9 carry no signals, so their straps are as wide as the rules allow
(2.0 um on both) at no cost in routing. A pad covers the three M9 straps of its
column, 15 um from edge to edge. The rows stop at the macro
halos, where no core M5 strap lands, and a row end is then fed from one side
only. The core M5 straps therefore tap the rails every 15 rows (4.05 um),
which bounds the length of such an end. M6 and M7 keep their pitch, because
they are signal layers.

The static drop must stay within 3% per rail (18.9 mV at 0.63 V) at 1.25
times the power of either workload. Peak draw comes from a completion storm
on full rows or from shift with random patterns. The activity of each comes
from a simulation of the final netlist (``checks/activity.sh``), which must
annotate at least 95% of the pins. For IR analysis each 256x64 macro is taken
at 1.5 mW and each 128x64 macro at 2.0 mW, 22 mW for the fourteen. Both
figures are estimates.

Budgets
-------

================== =========================================================================
Item               Derivation
================== =========================================================================
Setup per stage    1,176 ps less 35 ps uncertainty, 80 ps skew and 35 ps of clock-path
                   derate (5% on each side of a 350 ps tree) leaves 1,026 ps. Taking 5% on
                   data leaves about 977 ps of logic and wire per stage.
Macro read         218 ps clock to output in the typical view, 240 ps with a 10% derate for
                   the typical-only view, and 50 ps setup (estimates).
Input ports        420 ps and 600 ps of outside delay leave about 700 ps from ``desc_*``
                   and 540 ps from ``cpl_*`` to the first register. ``rel_ready`` at 470 ps
                   leaves about 670 ps to the output register's load enable and the read
                   pointer.
Output ports       ``rel_*`` at 470 ps leave about 670 ps for clock to output and the wire
                   to the east edge. ``desc_ready`` at 420 ps leaves about 720 ps and
                   ``cpl_credit`` at 600 ps about 540 ps.
Latency            six cycles of the specification's eight
Area               167 x 172 um is 28,724 um2. At 53% that is 15,224 um2, which leaves
                   about 6,240 um2 for standard cells and taps beside 8,989 um2 of
                   macros. The core of 165.40 x 178.47 um (run P4) is 29,519 um2, of
                   which 53% is 15,645 um2, leaving about 6,660 um2 for cells and taps.
Instances          about 48,000 with scan, set by ``RELEASE_DEPTH``. The floorplan
                   holds synthesized cells, 14 macros and about 6,150 taps and end
                   caps, about 46,040, 46,910 and 47,870 instances at depths 64, 96
                   and 128, so the depth is 128.
SLVT               at most 25% of cells, LVT unrestricted. Logic is mapped to LVT, every
                   clock cell is SLVT, and the repairs and the ECO stage's threshold
                   swaps put SLVT only on paths that miss setup. Built, that is 4.6% of
                   cells (run R29), which leaves 20 points of the share for the 950 MHz
                   grade.
Hold buffers       under 8% of cell area, in func and shift together. The macros have
                   12 x 74 + 2 x 80 = 1,048 address, data and enable inputs besides the write
                   masks, and 50 ps of hold on each would take near 5.6% unaided. The macros
                   are therefore clocked early and hold delay sits at shared drivers. Built,
                   the macros come 21 ps early and the hold buffers take 2.16% (run R21).
IR drop            3% of 0.63 V is 18.9 mV per rail at 1.25 times either workload.
================== =========================================================================

Verification
------------

The specification and a reference model come first, and the self-checking
testbench is written from the specification by an engineer other than the
RTL's author. Its sustained workload prints ``FIGURE cpl_per_kcycle``, the
records applied per 1,000 cycles while the transport always holds a record and
a credit. Its latency run prints ``FIGURE wake_latency_cycles``, the worst
over isolated completions, including one on a counter whose chain has overflow
rows. The testbench has twelve runs.

============== ===========================================================================
Run            Content
============== ===========================================================================
basic          first transfers after reset, ordinary rounds, back-to-back records, window
               edges, equal targets, duplicates and other opcodes, the enables
latency        latency per record on head rows, chains with overflow rows, after refill
workload       completion storm on 64 counters with full head rows, power activity
backpressure   held release buffer, one-cycle drops of ready, records on busy counters,
               records on idle counters with the buffer full
lane           one lane with rounds, a full table and a record stream
pool           the pool's worst cases and 1,024 waiters
flush          error records and flushes during rounds and with the buffer full
reset          each reset alone in mid-traffic, first accesses, test-mode clocking
ecc            every single flipped bit, uncorrectable syndromes, dropped records while
               pending counters are fetched on their lane, a wait fetched beside dropped
               records on its lane
ring           every register, bad addresses, forwarding of every frame kind
review         the second review's cases 1 and 4, then after a core reset three waiters on one
               target with stamps 0x4000 and 0x8001 apart, on counters at 0x90000000, 0x10
               and 0x40000000
random         mixed traffic with random ready and background ring frames
============== ===========================================================================

================ ======================================================
Name             Value
================ ======================================================
Level and top    ``daugava_wqs``
Configuration    ``signoff/daugava_wqs.toml``
Modes            ``func``, ``capture``, ``shift``
Clocks           ``core_clk``, ``ring_clk``, ``test_clk``,
                 ``shift_clk0`` to ``shift_clk3``
Port prefixes    ``desc_``, ``cpl_``, ``rel_``, ``ring_``, ``scan_``
================ ======================================================
