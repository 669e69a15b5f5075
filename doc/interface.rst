Daugava-WQS interface
=====================

Daugava-WQS holds send queues that have posted a wait descriptor until a
completion counter reaches the wait's 32-bit target, and then hands each
released queue back to the queue scheduler. It takes descriptor headers from
the host-queue block, completion records from the transport block and
register accesses from the NIC's register ring. This document gives what is
seen at those ports and in the registers. The internal design is described in
the Daugava-WQS specification.

Ports
-----

Budgets are the part of the cycle used outside the block. For an input it is
the time from the clock edge to the pin, and for an output the time from the
pin to the next edge at the receiver. Hold is checked with no outside delay (a
minimum of 0 ns) on every port. Each input is driven by a BUFx2-class driver
of the neighbor (``BUFx2_ASAP7_75t_R``) and each output is loaded with 10 fF.

================== === ===== ============= ============= ======= ==========================
Port               Dir Width Clock         Budget        Edge    Function
================== === ===== ============= ============= ======= ==========================
``core_clk``       in  1                                 south   core clock, test clock
``ring_clk``       in  1                                 south   register ring clock
``core_rst_n``     in  1     asynchronous                south   core reset, active low
``ring_rst_n``     in  1     asynchronous                south   ring reset, active low
``test_mode``      in  1     static                      south   high in capture and shift
``scan_en``        in  1     test clock                  south   high in shift
``desc_valid``     in  1     ``core_clk``  input 420 ps  west    header valid
``desc_header``    in  128   ``core_clk``  input 420 ps  west    descriptor header
``desc_ready``     out 1     ``core_clk``  output 420 ps west    intake ready
``cpl_valid``      in  1     ``core_clk``  input 600 ps  north   record valid
``cpl_record``     in  48    ``core_clk``  input 600 ps  north   completion record
``cpl_credit``     out 1     ``core_clk``  output 600 ps north   one credit returned
``rel_valid``      out 1     ``core_clk``  output 470 ps east    released queue valid
``rel_data``       out 16    ``core_clk``  output 470 ps east    released queue
``rel_ready``      in  1     ``core_clk``  input 470 ps  east    queue scheduler ready
``ring_in_valid``  in  1     ``ring_clk``  input 4 ns    south   ring word valid
``ring_in_data``   in  16    ``ring_clk``  input 4 ns    south   ring word
``ring_out_valid`` out 1     ``ring_clk``  output 4 ns   south   ring word valid
``ring_out_data``  out 16    ``ring_clk``  output 4 ns   south   ring word
``scan_in``        in  16    shift clock   input 4 ns    south   chain inputs
``scan_out``       out 16    shift clock   output 4 ns   south   chain outputs
================== === ===== ============= ============= ======= ==========================

The budgets of ``desc_ready`` and ``cpl_credit`` (outputs) and of
``rel_ready`` (input) are the specification's own. They follow the neighbor on
each interface, and the credit crosses the die like the records. Every output
comes from a register. Every input goes straight to a register, except
``rel_ready``, which drives the load enable of the output register so that one
queue can leave in every cycle. Scan chain i uses ``scan_in[i]`` and
``scan_out[i]`` and is timed against the shift clock of group i/4.

Clocks and modes
----------------

The tester drives the test clock on ``core_clk``. The four shift clocks are
cut from it inside the block by the group clock gates.

================================ ============ =============================== ==============
Clock                            Source       Period                          Modes
================================ ============ =============================== ==============
``core_clk``                     ``core_clk`` 1.176 ns                        func
``ring_clk``                     ``ring_clk`` 10 ns                           func
``test_clk``                     ``core_clk`` 2.5 ns                          capture, shift
``shift_clk0`` to ``shift_clk3`` group gates  10 ns, at 0, 2.5, 5 and 7.5 ns  shift
================================ ============ =============================== ==============

``ring_clk`` is asynchronous to ``core_clk``. In capture and shift the ring
node is clocked by the group 0 gate instead of ``ring_clk``.

======= ============= =========== ==========================================
Mode    ``test_mode`` ``scan_en`` Operation
======= ============= =========== ==========================================
func    0             0           normal operation, ``scan_out`` held low
capture 1             0           every flop on the 400 MHz test clock
shift   1             1           chains shift, group k on ``shift_clk<k>``
======= ============= =========== ==========================================

``test_mode`` and ``scan_en`` are static within a mode, and the combination of
``test_mode`` low with ``scan_en`` high is not used. In capture and shift the
reset synchronizers are bypassed, so ``core_rst_n`` and ``ring_rst_n`` act
directly on the flops. In capture the intake, completion and re-injection
ports keep their budgets against the test clock. Counting edges from the first
test clock edge at which ``core_rst_n`` is high, ``desc_ready`` rises and the
credits come two test clock edges earlier than in func. A response header
leaves after the seventh test clock edge after the last word of its request.
The ring inputs, the reset pins and the scan inputs change only while the
tester holds the test clock low, after its last rising edge and at least four
test clocks (10 ns) before the next one, and they are held through every edge
of a burst. ``scan_en`` changes only while the tester holds the test clock
low, at least four test clocks (10 ns) before the next rising edge. The ring
outputs and ``scan_out`` are strobed only with the clock stopped, at least
10 ns after the last rising edge. The ring and scan ports therefore have 4 ns
against the test clock as a multicycle of four. In shift both resets are held
released, and the ring ports are timed against ``shift_clk0``.

Descriptor intake
-----------------

A header is transferred at a rising edge of ``core_clk`` at which
``desc_valid`` and ``desc_ready`` are both high. ``desc_ready`` is a register
output and does not depend on ``desc_valid`` in the same cycle. The block
places no rule on ``desc_valid`` or ``desc_header`` in a cycle in which
``desc_ready`` is low. ``desc_ready`` is low during a core reset, during the
clear that follows it, and while CONTROL bit 0 (intake enable) is zero.
``desc_ready`` also stays low while an insert waits for a round of its
counter, so a full release buffer can stop intake.

=========== ========= ====================================================
Bits        Field     Use
=========== ========= ====================================================
[3:0]       opcode    4'h1 is WAIT, every other value is dropped
[13:4]      queue     send queue, 0 to 1023
[21:14]     counter   completion counter, 0 to 255
[31:22]     reserved  ignored
[63:32]     target    32-bit target
[127:64]    ignored   rest of the send queue's header
=========== ========= ====================================================

Headers are processed in the order in which they are accepted. A queue is
waiting from the registration of its wait until its release. The outcome of
each header is given below, where value is the counter's value when the wait
reaches the counter unit. With intake, the lane and the counter otherwise
idle, a WAIT accepted at edge a sees every record on its counter accepted up
to edge a+5, and none accepted from edge a+6. It reads the value later when it
waits behind earlier waits, behind records on its lane (at most eight cycles),
or behind a round, insert or refill of its counter.

================================================ ==========================================================
Header                                           Outcome
================================================ ==========================================================
opcode other than WAIT                           dropped, ERROR.BAD_OPCODE set
WAIT on a queue that is waiting                  dropped, ERROR.DUP_WAIT set
WAIT, (target - value) mod 2^32 in 1 to 2^31-1   registered, the queue waits
WAIT, target equal to value                      registered and released at once with cause reached
WAIT, (value - target) mod 2^32 in 1 to 2^31-1   registered with the value as its target,
                                                 ERROR.TARGET_WINDOW set, released at once with cause reached
WAIT, target 2^31 ahead of value                 registered, ERROR.TARGET_WINDOW set, the queue waits
================================================ ==========================================================

A registered wait marks its queue as waiting and takes the next 16-bit
registration stamp (0 for the first wait after a core reset, then one more for
every registered wait). WAITS_REGISTERED counts it at once, and WAITERS when
it joins its counter's chain. A dropped header takes no stamp. Up to 1,024
waiters can be registered at once, one per queue, on any mix of counters. The
wakeup table cannot run out of rows for them, so ``desc_ready`` is never held
low for lack of table space.

Completions
-----------

The transport block holds one credit for each free entry of the block's eight-
entry input buffer. It may present ``cpl_valid`` high with a record for one
edge for each credit that it holds, and a record is transferred at every
rising edge at which ``cpl_valid`` is high. The block takes every credited
record. Each record, dropped records included, returns one credit when it is
applied or dropped at the counter, as a one-cycle pulse of ``cpl_credit`` at
most one in a cycle. A record accepted at edge t returns its credit after edge
t+3 at the earliest. A credit may be spent on the record presented in the same
cycle as its pulse. After a core reset the block returns eight credits, and
the transport's credit counter is reset by the same ``core_rst_n``. A record
sent without a credit is a protocol error, and the block's behavior is then
not specified.

=========== ============ ==================================================
Bits        Field        Use
=========== ============ ==================================================
[31:0]      increment    added to the counter
[39:32]     counter      completion counter, 0 to 255
[41:40]     op           2'b00 ADD, 2'b01 ERROR, 2'b10 FLUSH, 2'b11 reserved
[47:42]     check        Hamming check bits c[5:0]
=========== ============ ==================================================

Records are applied to the counters in the order in which they are accepted.
Two records on one counter in consecutive cycles are applied in consecutive
cycles, the second to the result of the first, without a stall. A record is
held in the input buffer, together with the records behind it, in three cases.

* A record on a counter with a round or an insert in progress is held if it
  would carry the counter's value 2^31 or more past the base, until the
  counter has released every reached waiter and is armed or idle again. The
  base is the lowest target of the chain when the round was raised, or the
  value that the insert read. An ERROR or a FLUSH can raise the round of an
  armed counter below its lowest target, so such a round takes the value
  before the record as its base, or the value after it for an increment of
  2^31 or more. Every reached waiter has a target at or above the base, so
  none of them can be passed over.
* A record is held for one cycle when its lane is given to a counter
  write-back or an insert read that has waited eight cycles.
* An error record or a flush on a counter that is armed or pending is held
  while all eight entries of the counter table are in use, because its flush
  flag needs an entry.

A held record keeps its credit until it is applied. Apart from the third
case, records are never held for lack of space in the release buffer or the
counter table.

Error correction
~~~~~~~~~~~~~~~~

The check bits form a Hamming code over the data bits d[41:0], which are
``cpl_record[41:0]``. The codeword has positions 1 to 48. Check bit c[i] sits
at position 2^i (1, 2, 4, 8, 16 and 32). Data bit d[k] sits at the k-th of the
remaining positions in increasing order, so d[0] is at 3, d[1] to d[3] at 5
to 7, d[4] to d[10] at 9 to 15, d[11] to d[25] at 17 to 31, and d[26] to
d[41] at 33 to 48. Check bit c[i] is the XOR of the data bits whose position
has bit i set.

===== ==========================================================================
Check Data bits covered
===== ==========================================================================
c[0]  0 1 3 4 6 8 10 11 13 15 17 19 21 23 25 26 28 30 32 34 36 38 40
c[1]  0 2 3 5 6 9 10 12 13 16 17 20 21 24 25 27 28 31 32 35 36 39 40
c[2]  1 2 3 7 8 9 10 14 15 16 17 22 23 24 25 29 30 31 32 37 38 39 40
c[3]  4 5 6 7 8 9 10 18 19 20 21 22 23 24 25 33 34 35 36 37 38 39 40
c[4]  11 to 25, 41
c[5]  26 to 41
===== ==========================================================================

The receiver forms the syndrome s, in which s[i] is c[i] XOR the check bit
recomputed from the received data. A zero syndrome means a clean record. A
syndrome equal to a data position flips that data bit back. A syndrome that is
a power of two means a check bit was hit and the data is used as it is. Both
count as corrected. A syndrome from 49 to 63 is uncorrectable. The code
corrects one flipped bit and does not detect two, so a double error can be
applied as a wrong record.

================================== ================
Record                             ``cpl_record``
================================== ================
ADD 1 to counter 0                 48'h0C00_0000_0001
ADD 16 to counter 5                48'h1C05_0000_0010
FLUSH counter 128                  48'h7A80_0000_0000
================================== ================

Record outcomes
~~~~~~~~~~~~~~~

Error correction is applied first, and the outcome follows from the corrected
record.

========================== ====================================================== ==============================
Record                     Outcome                                                Status
========================== ====================================================== ==============================
ADD                        increment added, reached waiters released              RECORDS_APPLIED
ADD, increment >= 2^31     applied as given                                       RECORDS_APPLIED, INC_WINDOW
ERROR                      increment added, then every waiter of the counter      RECORDS_APPLIED, INC_WINDOW if
                           released (cause reached if its target is reached,      the increment >= 2^31
                           otherwise cause error)
FLUSH                      value unchanged, every waiter released (cause reached  RECORDS_APPLIED
                           if its target is reached, otherwise cause command)
reserved op                dropped                                                RECORDS_DROPPED, BAD_OP
uncorrectable              dropped                                                RECORDS_DROPPED, ECC_FATAL
corrected                  as for the corrected record                            ECC_CORRECTED (flag and count)
========================== ====================================================== ==============================

The increment of a FLUSH record is ignored. A flush on a counter without
waiters changes nothing. A flush is never lost, whatever the state of the
counter and of the release path when it arrives.

Re-injection
------------

A queue is transferred at a rising edge of ``core_clk`` at which ``rel_valid``
and ``rel_ready`` are both high. Once ``rel_valid`` is high it stays high, with
``rel_data`` stable, until the queue is taken. The queue scheduler may change
``rel_ready`` in any cycle. While ``rel_ready`` stays high and released queues
are waiting in the release buffer, one queue is transferred in every cycle.
While CONTROL bit 1 (release enable) is zero, no new queue is presented, and a
queue that is already presented stays until it is taken. Both enables act one
cycle after a CONTROL write reaches the core.

=========== =========== ==================================================
Bits        Field       Use
=========== =========== ==================================================
[9:0]       queue       released send queue
[11:10]     cause       2'b00 reached, 2'b01 flushed by command, 2'b10
                        flushed by an error record
[15:12]     sequence    queues transferred since the core reset, modulo 16
=========== =========== ==================================================

The sequence field of the first queue transferred after a core reset is 0. It
lets the queue scheduler see a lost or repeated transfer.

Release rules
~~~~~~~~~~~~~

Every registered waiter is released once, unless a core reset drops it first.
It is released in a round of its counter. A round takes the four lowest
waiters of the counter, ordered by target and then by stamp, and releases
those whose target the round's value reaches, or all four in a flush. The
round's value is the counter's value at or after the record that raised the
round. A waiter is released with cause reached only after a value that
reaches its target has been applied, and every reached waiter is released
without a further record.

The queues of one round are written into the release buffer together and are
presented one after another in registration order, oldest stamp first. No
queue of another round is presented between them. Rounds of one counter are
presented in the order of their targets, so a waiter of a later round has a
higher target, or an equal target and a younger stamp, than every waiter of an
earlier round of that counter that was still waiting, and not yet reached,
when it was registered. Two exceptions apply: a waiter registered with
a target 2^31 ahead, and a waiter registered after a flush of its counter,
which is not ordered against the waiters that the flush released. The order of
rounds of different counters is free. A release clears the queue's waiting
state, takes one off WAITERS and adds one to QUEUES_RELEASED.

The release buffer holds 128 queues (the ``RELEASE_DEPTH`` setting), the
presented queue included. A round waits until four entries are free, so rounds
of fewer than four queues can leave up to three entries unused. No queue is
lost while rounds wait.

Serial arithmetic
~~~~~~~~~~~~~~~~~

Values and targets are compared in 32-bit serial arithmetic. A target is
reached when (value - target) mod 2^32 is below 2^31. A target a is below a
target b when (b - a) mod 2^32 lies in 1 to 2^31-1.

These comparisons hold when every increment is below 2^31 and every target is
at most 2^31-1 ahead of the counter's value when its wait is registered. The
block flags records and waits outside this window (INC_WINDOW and
TARGET_WINDOW). Such records are applied as given, and a wait whose target is
already passed is registered at the counter's value, as in the header table.
After a record of 2^31 or more on a counter with waiters, those waiters can be
released late and in any order until the chain is next empty. Each is still
released once, a flush releases them all, and a wait at or behind the value
is still released at once.
Within the window a waiter is never passed over, however many records land on
its counter before its round is served. Registration order is kept among the
waiters of a counter while each of them was registered fewer than 32,768
registrations before the latest registered wait. Otherwise the order is free,
but each waiter is still released once and every reached waiter is released
without a further record.

Latency
~~~~~~~

A record accepted at edge t that reaches the lowest target of an armed counter
presents its first released queue after edge t+6. This needs an empty release
buffer and no other round or insert in progress. An ERROR or a FLUSH on an
armed counter presents its first queue after edge t+6 on the same conditions.
This holds whatever the length of the counter's chain of waiters. The
specification's limit is eight cycles. Apart from held records, the block
applies one record in every cycle on any mix of counters, 1,000 records in
1,000 cycles.

Register ring
-------------

The register ring carries 16-bit words on ``ring_clk``. A frame is a run of
consecutive words with ``ring_in_valid`` high, and frames are separated by at
least one idle cycle. The first word is the header.

======== ========= ===========================================================
Bits     Field     Use
======== ========= ===========================================================
[15:12]  hop count 0 addresses this node
[11:10]  type      2'b00 read request, 2'b01 write request, 2'b10 response,
                   2'b11 reserved
[9:8]    status    responses only: 2'b00 ok, 2'b01 not ready, 2'b10 bad address
[7:0]    address   register word address
======== ========= ===========================================================

A read request is the header alone. A write request is the header followed by
the data bits 15:0 and then bits 31:16. A response is the header followed by
two data words in the same order, which carry the read data or, for a write,
the data as sent.

A request with hop count 0 is addressed to this node. It is taken off the ring
and answered by a response frame with hop count 0, the request's address and
a status. A request with a non-zero hop count is forwarded with its hop count
reduced by one. Responses and reserved frames are forwarded unchanged. A
word sampled at ring edge n leaves on ``ring_out_data`` after that edge.
While ``ring_out_valid`` is low, ``ring_out_data`` holds the last word sent,
or zero after a ring reset.
The ring master keeps at most one request outstanding on the whole ring, so a
response of this node never meets a forwarded frame at its output.

Let n be the ring edge at which the last word of a request for this node is
sampled (the header of a read, the second data word of a write). The response
header leaves on ``ring_out_data`` after ring edge n+4, or after n+5 when the
crossing into the core domain takes a ring cycle longer. A response with
status not ready leaves after ring edge n+1.

A write request cut short, with ``ring_in_valid`` low before its second data
word, is dropped without a response. Words beyond the length of a request are
dropped. A request for this node that arrives while an earlier one is still
open is dropped without a response.

Registers
~~~~~~~~~

Registers are 32 bits wide. An address not listed is answered with status bad
address and zero data, and a write to it is ignored. A write to a read-only
register is ignored and answered with status ok. Unused bits read as zero.
Counting registers wrap at 2^32.

======= ==================== ====== ============ ==========================================
Address Name                 Access Reset        Contents
======= ==================== ====== ============ ==========================================
0x00    ID                   RO     0x5751_0001  block identifier and version
0x01    CONTROL              RW     0x0000_0003  [0] intake enable, [1] release enable
0x02    STATUS               RO                  [0] clear done, [1] release buffer empty,
                                                 [2] input buffer empty
0x03    ERROR                W1C    0            [0] ECC_CORRECTED, [1] ECC_FATAL,
                                                 [2] BAD_OP, [3] INC_WINDOW,
                                                 [4] TARGET_WINDOW, [5] DUP_WAIT,
                                                 [6] BAD_OPCODE
0x04    WAITS_REGISTERED     RO     0            waits registered
0x05    RECORDS_APPLIED      RO     0            records applied (ADD, ERROR, FLUSH)
0x06    QUEUES_RELEASED      RO     0            queues written into the release buffer
0x07    ECC_CORRECTED        RO     0            records corrected
0x08    RECORDS_DROPPED      RO     0            records dropped, uncorrectable or
                                                 reserved op
0x09    WAITERS              RO     0            waiters registered now, 0 to 1024
0x0A    POOL_USED            RO     0            overflow rows in use, 0 to 256
0x0B    RELEASE_LEVEL        RO     0            release buffer entries in use, the
                                                 presented queue included
0x0C    RELEASE_HIGH_WATER   RW     0            highest release buffer level since
                                                 the last write
0x0D    SCRATCH              RW     0            no function
======= ==================== ====== ============ ==========================================

A register write is performed in the core after the ring edge that samples
its last word, and its effect is in force before its response header leaves.
Writing a one to an ERROR bit clears it. An event in the same cycle as the
clearing write leaves the bit set. A write of any data to RELEASE_HIGH_WATER
clears it, and it then follows the highest level seen after the write, one
cycle behind RELEASE_LEVEL. Status
and counting registers are sampled when the read is performed in the core
domain, so a read that meets an event returns the value before or after it.

Scan
----

In shift the flops form sixteen chains in four groups. Chain i belongs to
group i/4 and shifts on ``shift_clk<i/4>``, whose 100 MHz pulses are cut
from the test clock a quarter period after those of the previous group. The
chains are equal in length within 5%, and their lengths are set when scan is
inserted. Every scan flop inverts, so in a chain of L flops ``scan_out[i]``
in shift cycle t gives the ``scan_in[i]`` bit of cycle t - L + 1, inverted
when L is odd. The RTL drives ``scan_out`` low and leaves ``scan_in`` unread,
because the chains exist only in the netlist. In func ``scan_out`` is held
low. In shift the macros are disabled.

Shift edges are the test clock edges at which ``scan_en`` is sampled high,
numbered from 0. Shift edge s clocks group s mod 4 only, so group k shifts at
edges k, k+4, k+8 and so on. The first edge at which ``scan_en`` is sampled
low again clocks all four groups, as does every capture edge. After power-up,
at least one test clock edge with ``scan_en`` low comes before the first shift
edge, because the shift phase has no reset.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
synchronized by two flops into both clock domains. Each must be held low for
at least three ``ring_clk`` cycles with both clocks running, so that both
domains see it.

Core reset
~~~~~~~~~~

A core reset drops every registered wait, every record in the block and every
queue in the release buffer, and returns every register to its reset value.
It leaves the ring node forwarding frames. While the core is in reset or
clearing, the node answers an access to this block's registers with status not
ready and zero data, and a write has no effect.

Edges are numbered from edge 0, the first rising edge of ``core_clk`` at which
the first synchronizer stage samples ``core_rst_n`` high. The internal reset
ends after edge 1. The block then clears all fourteen macros, one address in
each at edges 2 to 257.

==================== ================================================================
Port                 First transfer after a core reset
==================== ================================================================
``desc_ready``       first high after edge 257, a header is first accepted at edge 258
``cpl_credit``       high for one cycle after each of edges 257 to 264, a record is
                     first accepted at edge 258
``rel_valid``        low until a queue is released
ring accesses        status ok for a request whose header is sampled at the fifth ring
                     edge after core edge 257 or later
==================== ================================================================

When ``core_rst_n`` falls in mid-traffic and is first sampled low at edge f,
the reset acts from edge f+2. ``desc_ready``, ``cpl_credit`` and
``rel_valid`` are low after edge f+2. A transfer at an edge up to f+2
completes at the port and is then dropped with the rest of the block's state.

A request for this node whose header is sampled from the fourth ring edge
after ``core_rst_n`` falls, and whose last word is sampled before core edge
257, is answered with status not ready. A request still open when
``core_rst_n`` falls is answered not ready, its header leaving after the
fourth ring edge that samples ``core_rst_n`` low, unless its normal response
leaves first. Any other request that overlaps the start or the end of a core
reset gets either answer.

Ring reset
~~~~~~~~~~

A ring reset alone leaves the core running and every register unchanged. While
the ring node is in reset it drives ``ring_out_valid`` low, from the third
ring edge that samples ``ring_rst_n`` low, and takes nothing from the ring. A
frame that runs across the end of a ring reset is dropped. A request in
progress when the ring reset begins gets no response, or only the words of its
response that leave before that third edge. Its write is done once or not at
all. Edges are numbered from ring edge 0, the first rising edge of
``ring_clk`` at which the first synchronizer stage samples ``ring_rst_n``
high. The node's reset ends after ring edge 1, and a frame whose first word is
presented for ring edge 2 is accepted.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource.

=============================================== ==============================================================
Case                                            Outcome
=============================================== ==============================================================
A record and a registration on one counter      The registration sees the value either before or after the
                                                record, and the order is free. The waiter is released once,
                                                at registration or by the first value that reaches it, and
                                                TARGET_WINDOW is judged against the value the registration saw.
Records on one counter in consecutive cycles    Applied in consecutive cycles, each to the result of the
                                                previous one. Waiters reached by either value are released,
                                                in rounds in target order.
A record on a counter whose round is in flight  The value is updated at once and raises no new round. When the
                                                round ends, the latest value is compared with the new lowest
                                                target and a further round follows if it is reached.
A flush and a registration on one counter       A waiter that is in the counter's chain when the flush is
                                                applied is flushed. A wait that reaches the counter after the
                                                flush is applied stays waiting, also while the flush rounds
                                                run. A wait that has reached the counter but is not yet in
                                                the chain, as while a round or an insert of the counter is
                                                in progress, is either flushed or left waiting, and the
                                                order is free.
A flush and an ADD on one counter               Applied in record order. The cause of each flushed waiter
                                                follows the value that its round uses, so a waiter reached by
                                                an ADD after the flush may be released with cause reached.
Two releases in one round                       Both presented, one after the other, in stamp order. Both
                                                waiting states are cleared, in either order, also when the two
                                                queues share a queue-state bank.
A release and a registration on one bank        Both are served. The order of the two queue-state accesses is
                                                free and neither stalls the release path.
A release and a WAIT for the same queue         A WAIT accepted after the queue has been presented on
                                                ``rel_data`` is registered normally. A WAIT accepted while
                                                the queue is still waiting is dropped with DUP_WAIT, or
                                                registered after the release if the release overtakes it.
Two WAITs for one queue                         The first registers and the second is dropped with DUP_WAIT,
                                                unless the first has been released in between.
A register access during a core reset or clear  Status not ready, zero data, a write has no effect.
A register write and an event on ERROR          The bit is left set.
The release buffer full with rounds waiting     A round waits until four entries are free, so rounds of fewer
                                                than four queues can leave up to three entries unused. Records
                                                go on being applied meanwhile. A counter whose round cannot
                                                start waits for its turn and keeps every update. Nothing is
                                                lost.
=============================================== ==============================================================
