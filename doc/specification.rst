Sibuyan-HRQ specification
=========================

Sibuyan-HRQ is the host request queue and reply posting unit of a quad-port
64GFC host bus adapter. It takes 64-byte request entries from 64 host queue
pairs, opens an FC exchange for each one, and follows every completion event of
that exchange in an exchange-context table. The results go back to the host as
64-byte response entries in submission order, and moderated MSI-X interrupts
tell the host that they are there. Software configures the block over APB.

The block is one flat level, ``hrq``, in ASAP7. The core clock ``clk`` runs at
900 MHz and the APB clock ``pclk`` at 100 MHz, asynchronous to it. The block
synthesizes to about 108,000 cells and holds 24 SRAM macros. It is a 4:1 strip
between the host DMA engine, which abuts its north edge, and the FC exchange
engine, which abuts its south edge.

The ports, the formats seen at them and the registers are given in
*Sibuyan-HRQ interface*. What the chip must provide is given in *Sibuyan-HRQ
integration notes*.

Data flow
---------

A request passes through the units in this order:

#. Request intake checks the entry, stages it, reads its queue's request-side
   state, takes an exchange number from the free list, writes the initial
   context and sends the exchange start to the exchange engine.
#. Reply intake reads, updates and writes back the exchange's context for every
   completion event. The event that ends the exchange frees its number and forms
   a 16-byte completion record.
#. Reorder holds the record in its slot until every earlier submission of its
   queue is done.
#. The coalescer packs up to four consecutive records of one queue into a
   response entry.
#. Posting writes the entry into the queue's response ring with an AXI4 write
   burst.
#. When the burst's write response returns, interrupt moderation counts the
   entry's records toward the queue's MSI-X vector and later requests the
   interrupt.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Modules
     - Contents
   * - Request intake
     - ``hrq_req_intake``, ``hrq_skid``
     - Skid buffer, staging RAMs RQS0 and RQS1, per-queue submission numbers and
       outstanding counts, exchange start register
   * - Free list
     - ``hrq_free_list``
     - 2,048 exchange numbers in two RAMs, four to a word
   * - Reply intake
     - ``hrq_reply_intake``, ``hrq_ctx_bank``
     - Context pipeline, eight context banks with write buffers, sweep
   * - Reorder
     - ``hrq_reorder``
     - Eight reorder banks, per-queue head pointers and ready bits
   * - Coalescer
     - ``hrq_coalescer``
     - Queue selection and the four-bank read
   * - Posting
     - ``hrq_cqe_buffer``, ``hrq_posting``
     - Coalescing RAMs CQE0 and CQE1, ring tails and phases, AXI4 write master
   * - Interrupt moderation
     - ``hrq_moderation``, ``hrq_vector``, ``hrq_msix_arbiter``
     - One rate estimate and holdoff timer per vector, MSI-X arbiter
   * - Configuration
     - ``hrq_apb``, ``hrq_bridge``, ``hrq_core_regs``
     - APB completer, toggle bridge, core registers, queue state write ports

Performance
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Target
     - Condition
   * - Completion events (``events_per_cycle``)
     - 1.0 per cycle
     - Uniform mix of exchanges: each event goes to an exchange of the next
       context bank in turn (OX_ID[2:0]), or repeats the exchange of the event
       before it
   * - Request entries (``request_entries_per_cycle``)
     - 0.5 per cycle
     - Offered load above the rate
   * - Response entries (``response_entries_per_cycle``)
     - 0.5 per cycle
     - COALESCE set to one record an entry
   * - Completion latency
     - at most 9 cycles
     - From acceptance of the final event at ``xc`` to the record reaching the
       coalescer, without contention

The workload run of the testbench measures the three rates, each in a window
where the offered load exceeds the rate.

Targets
-------

These targets hold at the SS corner, 0.63 V and 100 C. Hold is also met at
the FF corner.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Target
   * - ``clk``
     - 900 MHz (1.111 ns) in ``func``, 100 MHz in ``shift``
   * - ``pclk``
     - 100 MHz in both modes, asynchronous to ``clk``
   * - Clock uncertainty
     - 33 ps for setup, 10 ps for hold
   * - Input and output delays
     - By interface, as listed in *Sibuyan-HRQ integration notes*, section
       Ports and budgets
   * - Modes
     - ``func`` and ``shift``, with full scan and clock gating
   * - SLVT cells
     - At most 28% of cells
   * - Cells
     - Planned size 108,000 synthesized cells at ``NUM_VECTORS`` 16, with the
       specification's ceiling of 216,000
   * - Starting utilization
     - 50%, macros included, at the RTL freeze
   * - Die area
     - At most 96,200 um2, the outline of the RTL freeze
   * - Routing layers
     - M1 to M7
   * - Static IR drop
     - Under 3% of 0.63 V (18.9 mV) on each rail, with each SRAM at 3 mW

The RTL is frozen at commit 9a61f1b. From there on an RTL change needs a reason
from a report, a review finding or a failing test. The frozen floorplan has a
core of 608.90 x 152.55 um inside a die of 613.01 x 156.87 um (run base-r1 in
*Sibuyan-HRQ runs*), 96,162 um2. The floorplan holds that outline from then
on, so that the top level plans with a fixed block, and a later synthesis no
longer resizes it.

The parameter ``NUM_VECTORS`` (legal 16 to 48) sets the number of moderation
vectors, which are held in flip-flops. It was set after the first synthesis to
the value that comes nearest the first estimate of 50,000 cells. That synthesis
(run base-gp1 in *Sibuyan-HRQ runs*) gave 107,042 cells at 32 vectors, so
``NUM_VECTORS`` is 16, and the full RTL synthesizes to 107,710 cells at 16
vectors (run base-r1). The context write buffers and their read and drain
multiplexers, not the vectors, account for most of the excess over the first
estimate, so the planned size is 108,000 cells.

Request intake
--------------

Request intake takes one beat of ``hreq_data`` a cycle through a two-entry skid
buffer at the north-east pins, so a request entry arrives in two cycles. The
block counts beats itself from reset, and every even beat is beat 0 of an entry.
The entry belongs to the queue given with its beat 0.

.. list-table:: Arrival
   :header-rows: 1
   :widths: 14 86

   * - Step
     - Action
   * - A1
     - The beat is captured in the skid buffer at the pins. The reserved bits
       are ORed in groups on the way out of it.
   * - A2
     - The beat sits in the beat register beside the staging RAMs, where the
       reserved-field OR is finished and ``hreq_last`` is compared with the
       beat count. Beat 0 is written into RQS0. The enable, outstanding count
       and next submission number of its queue are looked up for the decision
       on beat 1.
   * - A3
     - Beat 1 is checked in the same way, and its ``hreq_queue`` is compared
       with beat 0's. Then the entry is decided. If its queue is disabled (as
       the core sees the enable), the entry is discarded before any queue state
       is read. It takes no submission number, gets no response, and is
       recorded in DISCARDED_REQUESTS and ERRORS[1]. If its queue has 32
       requests outstanding, beat 1 waits in the beat register. Otherwise the
       entry takes the queue's next 5-bit submission number, and beat 1 is
       written into RQS1 with the D_ID, queue, submission number and error
       flag of the entry.

The staging RAMs hold 64 entries in one FIFO that all queues share. While
staging is full, beats wait in the skid buffer and ``hreq_ready`` falls. Each
staging RAM takes its write first and reads in the cycles between writes, so at
one entry every two cycles it alternates a write and a read.

An entry leaves staging in these steps:

.. list-table:: Issue
   :header-rows: 1
   :widths: 14 86

   * - Step
     - Action
   * - I1
     - The head entry's beat 0 is read from RQS0, and its used 64 bits are
       held.
   * - I2
     - Beat 1 is read from RQS1, one cycle later. The two go into a two-entry
       pending buffer.
   * - I3
     - A good entry moves into one of two start slots, which are used in
       order, and reads its queue's row of queue state 0. It needs only a free
       slot, so the read does not wait for the exchange start of the entry
       ahead. An entry with a reserved-field error forms its error record
       instead and passes it to reorder when ``err_ready`` is set.
   * - I4
     - The queue state row arrives in the slot.
   * - I5
     - In a cycle where the oldest slot has its row, an exchange number is
       ready to pop and the ``init_ready`` of its bank (OX_ID[2:0]) is set,
       the number is popped, the initial context is passed to reply intake
       and the exchange start is formed. Reply intake holds the initial
       context for one cycle and then writes it into the bank's write buffer.
   * - I6
     - The exchange start passes a two-entry buffer into the ``xs`` output
       register, no earlier than the cycle after the initial write. It stays
       there until ``xs_ready`` is sampled high.

A request that opens no exchange still completes through its reorder slot, so
the responses of its queue stay in submission order. Its record carries OX_ID 0
and completion code 1.

Every entry is handled in arrival order for all queues. An entry that waits for
its queue's outstanding count, a free exchange number, ``init_ready``,
``err_ready`` or the exchange start buffer holds every entry behind it. The
free list offers a number at most every other cycle, which is the rate of one
request entry every two cycles.

The initial context word holds the request's S_ID (from queue state 0), D_ID,
reuse count, host tag, queue and submission number, with state OPEN, RX_ID
0xFFFF, SEQ_CNT 0 and all flags clear. The outstanding count of the queue rises
when the entry is staged and falls when the coalescer retires the record.

Free list
---------

The free list holds the 2,048 exchange numbers as 16-bit OX_IDs, four to a
64-bit word. Even words are in list RAM 0 and odd words in list RAM 1. Small
push and pop word buffers in flip-flops let the list take one push every cycle,
which is never refused, and keep up with one pop every two cycles. The list is
first in, first out, so a freed number waits behind all other free numbers
before it is used again.

Only the loop's transition of a context from OPEN to FINISHED pushes a number.
The pushed OX_ID carries the reuse count of the finished use plus one. The 5-bit
count tells 32 consecutive uses of one number apart.

After the sweep the list holds all 2,048 numbers in order, exchange 0 first.

Reply intake and the context table
----------------------------------

Exchange number *n* (OX_ID[10:0]) lives in row *n*\ [10:3] of context bank
*n*\ [2:0]. The banks are interleaved by the low bits, so a uniform mix spreads
evenly over them. OX_ID[15:11] is the reuse count of the number, so a late frame
of an earlier use fails the ID compare.

.. list-table:: Context word (one row of a context bank)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [23:0]
     - S_ID of the queue's FC port
   * - [47:24]
     - D_ID of the target
   * - [52:48]
     - Reuse count (OX_ID[15:11])
   * - [68:53]
     - RX_ID, 0xFFFF until the first accepted event
   * - [76:69]
     - SEQ_ID of the last accepted event
   * - [92:77]
     - SEQ_CNT expected next (last accepted SEQ_CNT plus one)
   * - [108:93]
     - Host tag
   * - [114:109]
     - Queue
   * - [119:115]
     - Submission number
   * - [121:120]
     - State: 0 FREE, 1 OPEN, 2 FINISHED
   * - [122]
     - RX_ID known
   * - [123]
     - SEQ_ID known
   * - [124]
     - Sequence error seen
   * - [127:125]
     - Reserved, 0

Only the reuse count of OX_ID is stored, because its other 11 bits are the
bank and row. That leaves room for the full 16-bit host tag.

Pipeline
~~~~~~~~

Every accepted event passes these stages, one cycle each. The pipeline has a
fixed latency and never stalls inside. ``xc_ready`` is its only back-pressure.

.. list-table:: Context pipeline
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Action
   * - S1
     - The event is captured at the south pins. All 16 OX_ID bits are
       compared with the events in S2, S3 and S4, and the forwarding flags are
       set one-hot, youngest first: ``fwd1`` for a match in S2, else ``fwd2``
       for S3, else ``fwd3`` for S4. An event with no flag set requests a read
       of bank OX_ID[2:0] at row OX_ID[10:3].
   * - S2
     - The bank's address register, placed at the bank, drives the RAM. In the
       same cycle the bank compares the row with its write buffer and registers
       the data of a hit at the bank.
   * - S3
     - The RAM data, or the registered buffer hit, is carried to a register at
       the centre of the strip. A bank drives zeros outside its data cycle, so
       the eight outputs are merged by an OR: the four banks of each side in
       a module that synthesis keeps whole (``hrq_read_merge``), so that one
       128-bit word from each side reaches the centre, and then the two
       words.
   * - S4
     - The loop stage. The context is the loop result register if ``fwd1`` is
       set, the history register ``hist2`` if ``fwd2`` is set, ``hist3`` if
       ``fwd3`` is set, and the read data otherwise. The event is checked and
       the context updated into the result register, which feeds the mux in
       the next cycle. ``hist2`` holds the previous result and ``hist3`` the
       one before.
   * - S5
     - The result is written into the bank's write buffer, unless the event was
       dropped. An event that finishes the exchange pushes its OX_ID, with the
       reuse count advanced by one, onto the free list and passes its
       completion record to reorder.

The mux selects in S4 come straight from the flags, so no compare lies inside
the loop. The loop therefore consists of the mux, the ID compare, the SEQ_CNT
increment and the state update. Forwarding is chosen by age. The history covers
every update that a bank read cannot yet see, because an update written back in
S5 is in the write buffer when the next event compares its row in S2.

An event that is dropped in S4 still passes its unchanged input context to the
result register, so a younger event that forwards from it sees the right
context. A dropped event writes nothing back.

Event checks
~~~~~~~~~~~~

An event is accepted in S4 only if all of these hold:

* The context state is OPEN.
* The event's reuse count equals the context's.
* The event's S_ID equals the context's D_ID, and the event's D_ID equals the
  context's S_ID.
* RX_ID is not yet known, or equals the event's RX_ID.
* The event code is 1 to 4.

Any other event is dropped. DROPPED_EVENTS and ERRORS[2] record it, and it frees
nothing.

An accepted event stores its RX_ID and SEQ_ID, sets both known flags and sets
SEQ_CNT to the event's SEQ_CNT plus one. If SEQ_ID was known and is unchanged
while the event's SEQ_CNT differs from the expected count, the sequence error
flag is set. Codes 3 (RSP) and 4 (ABORT) set the state to FINISHED.

.. list-table:: Completion code of the record
   :header-rows: 1
   :widths: 50 10

   * - Case
     - Code
   * - RSP, no sequence error seen
     - 0
   * - Request with a reserved field not zero (no exchange)
     - 1
   * - RSP, sequence error seen
     - 2
   * - ABORT, in any case
     - 3

Write buffers
~~~~~~~~~~~~~

Each context bank has a write buffer of nine entries for write-backs and two
for the initial contexts of request intake, each with a row, a 128-bit word and
a valid bit. A row is held in one entry at most. A write to a buffered row
replaces that entry, and an initial write retires a write-back entry of its row
and the reverse, so a run of events to one exchange costs one read and one
entry. A read takes the buffer's entry for its row in place of the RAM word, and
a read has priority over the RAM. A RAM cycle with no read drains one entry,
initial contexts first, but never an entry written in the last two cycles,
because an event forwarded from its writer must still find it to replace. The
entry to drain is chosen from the buffer's registered state alone, so no write
of the same cycle reaches the RAM address. A write that meets the entry being
drained keeps it in the buffer, and the RAM takes the new word, because the
drain reads the entry's data in the next cycle. A bank takes a write-back and an
initial write in the same cycle.

The buffers keep their entries through ``rst_n``, because an entry can hold
the only copy of a reuse count. Their valid bits have no reset and their clock
gates do not open during reset. Nothing drains while the core is in reset or
sweeping. The sweep reads every row through the buffer and retires the row's
entry, and its last cycle clears every valid bit, so every buffer is empty at
the end of the sweep.

``xc_ready`` comes from a register placed beside the pin, with no logic behind
it but the reset gate. That register copies a room register, which is set only
if, in every bank *b*, the free write-back entries are at least
``reserve[b] + 3``, where ``reserve[b]`` counts the accepted events that may
still take a write-back entry of bank *b*:

* an event in S1
* an event in S2 to S4, unless it forwards from an event that was not dropped,
  because its write-back then replaces the entry of that event
* an event in S5 that was not dropped

The margin of three covers the events that can be accepted in the three cycles
between the state that the room register reads and the fall of ``xc_ready``.
The second register keeps the output path short, which leaves the exchange
engine's port the setup margin that a later change of its budget needs. The
ninth entry keeps one event a cycle on the uniform mix with the larger margin.
With eight entries and this margin, the ``workload`` bench run accepted 2,992
events in its window of 3,000 cycles.

``init_ready[b]`` is a register as well. It is set when bank *b* has a free
initial-context entry after the initial writes of the current and the previous
cycle, because an initial write reaches the bank one cycle after request intake
issues it. An initial write therefore never takes an entry that an event in
flight may need.

On the uniform mix of section Performance at one event a cycle, with or without
back-to-back events to one exchange, a bank is read in at most one cycle of eight, and the buffers
drain faster than they fill. A stream that reads one bank in every cycle fills
that bank's buffer, and ``xc_ready`` then falls until it drains.

Reorder
-------

The reorder slots are indexed by queue and 5-bit submission number. A record is
held in bank *s*\ [2:0] at row {queue, *s*\ [4:3]}, so four consecutive
submissions of one queue lie in four different banks. The per-queue head
pointers (5 bits), head-ready flags and the 32 ready bits of each queue are
flip-flops, and each queue's ready bits have their own clock gate.

Every request that takes a submission number completes through its slot. The
slot banks take one record a cycle, from two sources:

* the record of reply intake, which has priority
* the error record of request intake, which always passes a one-entry holding
  register and is written in the next cycle without a reply record.
  ``err_ready`` is low while the holding register is full.

In the cycle after a record arrives (S6 of its event), it is written into its
slot. If the record is at the head of its queue and the coalescer has room, the
coalescer takes it at once into an entry of its own. Otherwise its ready bit is
set. A bypassed record leaves its queue marked ready, and the first pick that
finds the new head empty clears that mark. The records that follow a bypassed
head therefore go in the next entry of the queue.

A slot is written again only after its previous record was retired, because a
queue never has more than 32 requests outstanding.

Coalescer
---------

The coalescer picks, round robin, one queue a cycle whose head record is ready.
It reads the consecutive ready records that start at the head, up to the
number set in COALESCE, in one cycle from up to four banks. A record write
takes the slot banks first. It delays the pick's read only when it writes one
of the banks that the read needs, or a slot of the picked queue. The coalescer
then clears the ready bits, advances the head, retires the records to request
intake (which lowers the outstanding count) and passes the entry to the
coalescing buffer through an entry register and a spare register.

The round-robin pointer is kept as a mask of the queues after the last queue
whose entry was taken, and the lowest ready queue under the mask (or, with
none, the lowest ready queue) is found by a tree of pairwise choices. The mask
moves two cycles after its pick, so a queue can be picked up to three times in
a row, and a pick that is not taken never skips its queue. The pick is registered both as a
queue number and one-hot, and the picked queue's head is selected by an AND-OR
of the one-hot bits, so no queue number is broadcast to the 64 head registers.

The coalescer takes an entry in a cycle when at most one of the entry register,
the spare register and the entry being assembled is full. The count leaves out
an entry that the coalescing buffer accepts in the same cycle, because that
acceptance depends on posting's read decision, and the ready bits would
otherwise wait on it. The coalescer therefore takes two entries in three cycles
when the buffer accepts in every cycle, which is more than the buffer's write
rate of one entry in two cycles, so it refills the coalescing buffer after a
pause in records. A take
decided one cycle after another take of the same queue starts past the records
of that take, so one queue can also be served in consecutive cycles. The read
then covers the COALESCE setting of the take in flight plus the current setting
in banks, because the head can move by the first before the take is decided.
The two settings differ when COALESCE changes between the two picks.

The coalescer does not wait for a full entry. It packs what is ready, so at low
load every response entry carries one record. The unused records of an entry
are all zero.

A record that is next in order for its queue reaches the coalescer in S6, six
cycles after its final event is accepted (S1 to S5 and the slot write cycle).
That leaves three cycles of the requirement spare.

Posting
-------

The coalescing buffer holds 64 whole response entries. Beat 0 (records 0 and
1) is in CQE0 and beat 1 (records 2 and 3) in CQE1, so every write is a full
word and needs no read-modify-write. Each entry's queue and record count are
kept in flip-flops, and the head entry's queue and count are also held in a
register, loaded when the head moves or when an entry is written at the head,
so that posting's 64-way selects of the queue's vector and enable start from a
register. Posting takes the head into its decision register only while that
register is empty, so the take depends on registers alone. An issue needs the
queue state read port, which is busy in the cycle after an issue, so posting
still issues one entry every two cycles. Posting reads both halves of an entry
in one cycle and holds beat 1 in a register, so every other cycle is free for
the coalescer's write.

For each entry, posting first checks the queue's enable. An entry of a disabled
queue is discarded before queue state 1 is read, and DISCARDED_RESPONSES and
ERRORS[3] record it. Every discarded entry is counted exactly once, also when
it is discarded in the cycle of a DISCARDED_RESPONSES read, and only a core
reset can remove an entry uncounted. Records that are still in the reorder
slots, the coalescer or the coalescing buffer when their queue is disabled are
discarded as they reach posting, so the count for a queue is complete only
when its QUEUE_ACTIVE bit reads 0.

For an enabled queue, posting reads the ring base and size from queue state 1
and writes the entry at the queue's tail, with the queue's phase in every valid
record. The tail and phase of every queue are flip-flops. They return to 0 and
1 while the queue is disabled, but never while posting still holds an entry of
that queue that passed its enable check, from the decision register on. Such an
entry takes the tail and phase that the queue had, even when ``presetn`` clears
the enable under it. Software enables the queue again only when its
QUEUE_ACTIVE bit reads 0, after posting has let go of such an entry. The other
ring rules are given in *Sibuyan-HRQ interface*, section Response entry.

Posting keeps its outstanding bursts in a FIFO that holds each burst's queue,
vector and record count. Write responses return in issue order, because every
burst uses one ID. Each write response adds its burst's record count to the
queue's vector, as QVEC gave it when the entry was issued. A response other than
OKAY sets ERRORS[0] and is counted all the same.

Interrupt moderation
--------------------

Each vector *v* below ``NUM_VECTORS`` has its own registers and clock gate:

.. list-table:: Per-vector state
   :header-rows: 1
   :widths: 20 20 60

   * - Register
     - Width
     - Meaning
   * - pending
     - 8, saturating
     - Records acknowledged since the last interrupt
   * - window
     - 8, saturating
     - Records acknowledged in the current tick
   * - estimate
     - 12, fixed point 8.4
     - Completion rate in records per tick
   * - timer
     - 8
     - Holdoff left, in ticks

A global prescaler makes one tick every MODERATION[31:24] + 1 cycles, and a
value of 0 is taken as 1. At each tick every vector updates its estimate and
clears its window:

``estimate = estimate + ((window << 4) - estimate) >>> gain``

The shift is arithmetic. The gain is MODERATION[19:16], and a gain of 0 is
taken as 1. A larger gain averages over more ticks. The timer counts down by
one at each tick until it reaches 0.

A vector requests an interrupt when pending is not zero and its timer is 0.
When the MSI-X arbiter takes the request into the ``msix`` output register,
pending is cleared and the timer is loaded with the holdoff length. A vector
that the arbiter has picked and that waits for the output register is masked
and keeps counting pending records, which its interrupt then announces.
The holdoff length is:

``holdoff = clamp(min_holdoff + (estimate >> 4), min_holdoff, max_holdoff)``

where ``min_holdoff`` is MODERATION[7:0] and ``max_holdoff`` is
MODERATION[15:8]. If ``min_holdoff`` is above ``max_holdoff``, the holdoff is
``max_holdoff``. A rising completion rate therefore lengthens the holdoff and
reduces the interrupt rate, and at low load the holdoff returns to its minimum.
With the reset value of MODERATION, a tick is 64 cycles (71 ns) and the holdoff
lies between 0 and 16 ticks (1.14 us).

Records of a write response that arrives in the cycle when the vector's
interrupt appears at ``msix_valid`` count toward the next interrupt. The arbiter serves the requesting
vectors round robin into the ``msix`` output register. A vector number at or
above ``NUM_VECTORS`` raises no interrupt, and its records are not counted.

Configuration
-------------

The APB completer runs on ``pclk``. It holds the pclk registers, the 64 queue
enable bits and the write ports of both queue state RAMs. The core registers
sit on ``clk`` behind a toggle bridge. For a core access, the APB side holds the
address, the write data and QST_ROW, and toggles its request. The core side sees
the toggle through a two-flop synchronizer, performs the access, holds the read
data and toggles its acknowledge, which the APB side sees through its own
two-flop synchronizer before it ends the access.

An APB read of a queue state row through QST_RDATA_LO uses a cycle in which
the core does not use that RAM's read port. Request intake owns the read port of
queue state 0, and posting owns that of queue state 1. Each grants the bridge an
idle cycle and returns the word one cycle later.

Each queue enable bit has its own synchronizer into ``clk``.

Error handling
--------------

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Condition
     - Action
     - Recorded in
   * - Reserved field not zero, framing error, or queue number differing
       between the beats of an entry
     - Error record with code 1 through the entry's slot, no exchange
     - Completion code
   * - Request to a disabled queue
     - Discarded on arrival, no submission number, no response
     - DISCARDED_REQUESTS, ERRORS[1]
   * - Event failing a check in S4, or with a code other than 1 to 4
     - Dropped, no write-back, frees nothing
     - DROPPED_EVENTS, ERRORS[2]
   * - SEQ_CNT out of sequence within one SEQ_ID
     - Event accepted, sequence error flag set
     - Completion code 2 at RSP
   * - ABORT event
     - Exchange finished
     - Completion code 3
   * - Response entry of a disabled queue
     - Discarded before queue state 1 is read
     - DISCARDED_RESPONSES, ERRORS[3]
   * - Write response other than OKAY
     - Records counted as usual
     - ERRORS[0]
   * - APB access to an unmapped address
     - Ends with ``apb_pslverr``, write ignored, read 0
     - APB response
   * - APB access to a core register while either domain is in reset
     - Ends with ``apb_pslverr`` without waiting
     - APB response

The counters and the ERRORS bits take each event one cycle after its source
unit signals it, because the pulses cross the strip into a register beside the
counters.

A lone beat on the request stream shifts the block's beat count, so every later
entry fails its framing check until the host sends one more beat.

Resets
------

``rst_n`` resets the core clock domain and ``presetn`` the APB domain. Both are
active low and asserted asynchronously. Each reset is synchronized in its own
domain by ``hrq_reset_sync``, which asserts at once and releases two clock
edges after the pin rises. Each is also synchronized into the other domain.
Every other register has a synchronous reset or none, because the ASAP7 scan
flip-flops have no asynchronous reset. A clock gate opens while its domain is in
reset, so gated registers see their reset.

A reset that asserts with its pin can arrive at any time in a clock cycle, so
no register takes it as data, only as its own synchronous reset. The APB
completer reads the core reset through a two-flop synchronizer of its own for
STATUS[0], for the start of a core register access and for the answer to one,
and takes the bridge's answer two ``pclk`` cycles late, after that copy has
settled. The bridge's toggles are still cleared by the core reset itself. The
context banks keep their write buffers through a reset, so their drain
decision does not read the reset, and their RAM port and sweep registers take
none. A drain launched in the cycle where the reset arrives then completes.
The sweep is held instead. A register of reply intake that the core reset
clears holds the sweep's steps, reads, writes and buffer clear until the second
cycle after the reset, so no bank reads a row for the sweep while the core is in
reset.

While either domain is in reset, both toggles of the bridge are held clear and
an APB access to a core register ends with ``apb_pslverr``. No port accepts a
transfer while the logic behind it is in reset. ``hreq_ready``, ``xc_ready``
and ``post_bready`` are low while the core is in reset, and ``apb_pready`` is
low while the APB domain is in reset. Each of the three core ready outputs is
gated by its own ``hrq_reset_sync`` of ``rst_n``, so the gate is not at the end
of the core reset tree. Such a copy can release one cycle apart from the core
reset, while the ready register behind it is still low. The queue enable
synchronizers are cleared by the synchronizer that holds the bridge, which
asserts with either reset. Interrupt moderation takes the core reset through
one register, so its settings, prescaler and vectors enter and leave reset one
cycle after the rest of the core. Its arbiter, and with it ``msix_valid``, uses
the core reset directly.

.. list-table:: What each reset clears
   :header-rows: 1
   :widths: 40 20 20 20

   * - State
     - ``rst_n`` alone
     - ``presetn`` alone
     - Both
   * - Pipelines, staging, reorder pointers and ready bits, coalescing
       buffer, ring tails and phases, outstanding bursts, moderation state
     - Cleared
     - Kept
     - Cleared
   * - Context banks with their write buffers, and free list
     - Swept after release
     - Kept
     - Swept after release
   * - Core registers (COALESCE, MODERATION, QVEC, counters, ERRORS)
     - Reset values
     - Kept
     - Reset values
   * - pclk registers (queue enables, QST_ROW, QST_WDATA)
     - Kept
     - Reset values
     - Reset values
   * - Queue state RAMs
     - Kept
     - Kept
     - Kept

A reset of the core alone loses every request in flight, and none of them gets
a response. The queue enables stay set, but every ring restarts at entry 0 with
phase 1. A reset of the APB domain alone clears every queue enable, so the core
then discards new requests and the response entries of every queue. The
exchanges in flight still run to their end. A core register access that is
pending when either reset arrives ends with ``apb_pslverr``, or is abandoned if
the APB domain itself is reset. An access that ends by the fourth ``pclk``
rising edge after ``rst_n`` falls may instead end with the answer that the core
gave before the reset. In the second case a write may or may not have
taken effect.

``rst_n`` is shared with the core-clock port logic of the host DMA engine and
of the exchange engine, so no AXI burst or exchange-engine transfer is left
half done on one side. The outputs that start a transfer (``xs_valid``,
``post_awvalid``, ``post_wvalid``, ``msix_valid``) are cleared at the first
``clk`` edge of the reset.

Minimum length
~~~~~~~~~~~~~~

Each reset must stay asserted for at least 40 ns (four ``pclk`` periods). In
``func`` the synchronizers assert at once and release two edges of their own
clock after the pin rises, so every register of both domains sees at least two
edges in reset, the registers behind clock gates included. With ``test_mode``
set the synchronizers are bypassed, and the registers see the reset only while
the pin is low. The pulse must then span the ``pclk`` edges that clear the
bridge toggles, end a pending APB access and open the clock gates. 40 ns gives
at least three such edges in any phase, and 36 ``clk`` edges. The two resets
may overlap in any way.

Sweep after ``rst_n``
~~~~~~~~~~~~~~~~~~~~~

After the core reset is released, reply intake sweeps the context banks,
starting in the second cycle after the release. It
reads row *r* of all eight banks in one cycle and writes it to the RAM as FREE
three cycles later, with the reuse count advanced by two, interleaved with the
reads of the next rows. Each read takes the bank's buffered word for the row
over the RAM word, like an event read. The buffer entry is retired in the cycle
that the row's FREE word is written, so a reset that falls between the read and
the write leaves the entry, and the next sweep reads it again. The
eight OX_IDs of the row, with the new count, go to the free list. The 256 rows take 515 cycles. The sweep ends, and ``hreq_ready`` and
``xc_ready`` may rise, at most 600 ``clk`` cycles after ``rst_n`` rises.
STATUS[1] shows the end of the sweep.

The count advances by two because the exchange engine and the remote port keep
their exchanges across ``rst_n``. A buffered entry can be replaced through
several uses of its number without draining, so the RAM word alone can lag the
newest use by more than one (*Sibuyan-HRQ protocol models*, Finding 1). Reading
through the buffer gives the count of the newest use whose initial context was
written. The engine may hold that use, or the next one if an exchange start
left while the reset arrived, so a count two ahead matches neither and late
events of old exchanges are dropped.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Signal
     - Direction
     - Synchronization
   * - Bridge request toggle
     - pclk to clk
     - Two-flop synchronizer
   * - Bridge acknowledge toggle
     - clk to pclk
     - Two-flop synchronizer
   * - Bridge address, write data and QST_ROW
     - pclk to clk
     - Held stable from the request toggle to the acknowledge
   * - Bridge read data
     - clk to pclk
     - Held stable from the acknowledge toggle to the next request
   * - Queue enables (64)
     - pclk to clk
     - One two-flop synchronizer each
   * - Sweep done (STATUS[1])
     - clk to pclk
     - Two-flop synchronizer
   * - ``rst_n`` and ``presetn``
     - Into both domains
     - ``hrq_reset_sync`` in each domain

Every crossing has a ``set_max_delay`` of one ``clk`` period (1.111 ns) with
``-ignore_clock_latency`` and a ``set_false_path -hold``. The held bits of the
bridge therefore settle before the toggle has passed its synchronizer. No other
timing exceptions are planned.

The queue enables are independent bits, so the bits of one APB write can reach
the core in different cycles. The queue state RAMs are written on ``pclk`` and
read on ``clk`` inside the macro, and software keeps the two apart (see
*Sibuyan-HRQ integration notes*, section Software rules).

Clocking, scan and clock gating
-------------------------------

``clk`` drives all core logic and the read ports of the queue state RAMs.
``pclk`` drives the APB completer, the APB side of the bridge and the queue
state write ports.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells inside ``hrq_clock_gate``, which
ORs the domain's synchronized reset into the enable and drives the test enable
from ``scan_en``. Each moderation vector and each wide pipeline register group
has its own gate.

The kit's RAMs ask for 50 ps of hold on every input at every corner, while a
neighbouring flip-flop gives about 15 ps at FF. The clock pins of the macros are
therefore taken from the register tree at a point that clocks them 30 to 40 ps
early. This also gives their read paths that time. The rest of the hold is fixed
with the kit's delay cells rather than buffer chains, which avoids about
18,000 hold buffers on some 3,600 macro inputs. These figures rest on the kit's
typical-only RAM views and are estimates.

The early clock was kept after the first routed pass. In base-r2 the macros
were 21 to 84 ps early at FF at global route, with both free lists and two
reorder slots 40 to 55 ps late, and yet its hold repair put one delay cell on
the 3,568 macro data inputs, while the hold misses of sign-off run so-r2 were
on scan inputs. Clocked with the registers, each input would need about 40 ps
of delay at FF, two or three delay cells, or some 9,000 cells. The early clock
costs the macros' write and address paths the same time, which the reorder
slots, up to 143 ps early at SS, could not spare. The pins are therefore aimed
at the window twice, before and after the slew buffers of the tree, and the
offsets are measured at global route (``make report-grt-timing``).

Routed and finished (g3c, ``make report-clock``), 9 of the 24 ``clk`` macro pins
are in the window at FF, 11 are 3 to 26 ps early and 4 are 44 to 53 ps early;
none is late. Hold is met at every corner in both modes (+0.15 ps at FF) with
3,753 cells from the hold repair, and setup is met (+0.3 ps at SS), so the macros whose
pins miss the window cost neither. The early clock therefore stays, aimed as
above, and the window is a target of the tree rather than a limit.

In ``shift`` mode both clocks run at 100 MHz. The flip-flops are stitched by
location into sixteen chains on ``clk`` and one on ``pclk``, one domain to a
chain, so no lockup latch is needed. The flip-flops of the reset synchronizers
and of the two-flop synchronizers stay off the chains. ``test_mode`` bypasses
the reset synchronizers, so the resets follow their pins during test.

Clock tree
~~~~~~~~~~

``clk`` enters at the centre of the south edge and reaches 26,000 registers and
22 macro clock pins over the whole strip. A BUFx16f at the pin drives the root.
The RAM columns stand as walls from the south edge up to the north band, and a
clock net between two channels can cross a wall only on M6, which the signal
nets crossing the strip nearly fill, or round the column's top. In r8, whose
tree the builder laid over the whole strip, the trunk nets that crossed a wall
routed over the column tops at 2.4 times their estimated wire, and most of the
skew at global route (227.0 ps at SS) came from them.

The trunk therefore runs along the north band, 3 um above the columns' tops.
The sinks of ``clk`` (free registers and clock gate copies) are parted into one
group for each channel between the columns and one for each 60 um of the band,
and each group gets a tap, a BUFx12 on the trunk line at the group's centre in
x. A binary tree of BUFx16f on the same line, fed from the port buffer by a
riser up the centre channel, drives the taps: each node halves its taps by x
and stands at the centre of its half. The tree builder then grows a tree below
each tap only, with leaf clusters of at most ten sinks within 20 um of BUFx8
and BUFx12, so that no tree net crosses a wall. Trunk and tap nets, which drive
only buffers and clock gates, route on M4 to M7; the global router keeps that
rule for them only, and leaf nets route on the signal layers. In base-r2 they
ran mostly on M3 and M2.

The builder balances the tree below each tap on its own, and parts it into a
tree for the registers and one for the gate copies, which it does not balance
against each other; the taps' trees differ in size and depth, as the trunk's
branches differ in length. On r9's placement the tap means spread 170.6 ps at
SS and 99.8 ps at FF, and within one tap the two trees stood up to 97 ps apart.
Each branch that a tap drives is therefore balanced against the latest one by
BUFx4 delay buffers in front of it (about 24 ps at SS and 14 ps at FF each),
one a round for every branch that is early by three quarters of a buffer at
both corners, until a round no longer narrows the spread at SS.

The builder's wire estimate is therefore the mean of M2 and M3 in the platform's
extraction figures, 41 ohm/um and 0.169 fF/um. A leaf cluster of ten flip-flops
within 20 um then has about 60 um of wire, 10 fF of wire and 6 fF of clock pins.
Its farthest sink sees about 0.8 kohm of wire, or about 7 ps of wire delay at
SS, and the BUFx8 that drives it stays well within the slew budget below.

The RTL gives each gated register group one clock gate, and a group such as a
reply bank's entry holds 136 registers spread over the bank's channel. Built as
it stands, each gated net gets a tree of its own below its gate, whose delay from
the gate to its registers ran from 87 to 310 ps at SS in r3, against free
registers at 520 to 760 ps of insertion, and no placement of the gate's own
clock pin balances that at both corners. Before the tree is built, each gate's
registers are therefore split, on each side of the macros, into clusters of at
most ten within 20 um, and each cluster gets a copy of the gate at its centre
with the gate's own clock, enable and test inputs. The tree is then built from
the port nets only, so that the gated nets, each one leaf cluster driven by its
gate, get no tree of their own, and every gated register hangs one gate from a
tree sink as every free register hangs one leaf buffer. The builder balances
the arrival at the gates' clock pins, not at the registers behind them, so
where the tree parts into gated and free branches the earlier kind gets delay
buffers until the two means are nearest at SS and FF together.

The builder puts each branch point at the centre of its sinks, and where that
centre falls on a macro, legalisation moves the buffer off to a free site on
the near side. In r5 a level-6 buffer west of the request staging RAMs fed the
east end's leaves over about 160 um. After the tree is built, each of the
builder's buffers more than 40 um from the centre of its sinks moves to that
centre (up to three passes, so that parents follow their children), and
detailed placement puts it on the nearest free site.

A leaf net must not cross a macro. With a tap for each channel this is rare
(two nets on r9's placement). Before the trunk, the tree builder clustered
sinks without regard to the macros, so a gated branch whose registers sat in
the channels on both sides of a column got one leaf net across it, which
routed round the column's top at about twice its placed length. In base's global route, 73 of the
74 nets with register clock pins over 60 ps crossed a macro. After the tree is
built, the driver of such a net is moved to its largest group of sinks on one
side, and each other group gets a copy of the driver, fed from the driver's own
input. The trunk net that feeds the copies crosses the column on M6. Trunk nets,
which drive only buffers, are left as built, and the slew of their sinks is
mended only beyond 100 um from the driver: the placement estimate gives them the
leaf layers' resistance, and in r3 the buffers that it put on trunk nets added
up to seven stages to some branches and not to others.

.. list-table:: Clock budget for ``clk``
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - Slew at a register or macro clock pin
     - 60 ps at TT (the specification's limit), built to 55 ps at SS
   * - Arrival of a port register
     - Within 5% of the period (56 ps) of the mean register arrival
   * - Skew over all registers
     - Within 110 ps at SS, so that every port register can meet the line above
   * - Macro clock pins
     - 30 to 40 ps ahead of the mean register arrival at FF (see below)

The skew budget leaves hold repair to the paths between neighbouring
registers on different branches. The scan chains are ordered after the tree is
built, so that neighbours on a chain share a leaf net where they can, and the
shift paths need no hold repair across branches.

Timing repair
~~~~~~~~~~~~~

Timing is repaired in three places, and each later one has less freedom:

* after the tree, on placement parasitics, on the worst 5% of the failing
  endpoints, with 3 ps of hold margin;
* at global routing, on the global routes' parasitics: the flow's own repair,
  and then a repair with margins that stand for what detailed routing adds.
  The margins come from comparing run r10's global route with its routed
  sign-off on the same endpoints and pins: the routed slew was 1.03 to 1.75
  times the global route's (median 1.17), setup slack fell by a median of
  22.7 ps and by more than 51.8 ps on one endpoint in ten, and hold slack
  followed within -5.1 to +4.3 ps, except at the queue state RAM's write port
  in the ``pclk`` domain, which lost up to 31.5 ps. The repair therefore
  works to 30% slew margin, 20% capacitance margin, 50 ps setup margin on
  every failing endpoint, 7 ps hold margin, and 25 ps more hold uncertainty
  on ``pclk`` (35 ps stalled the hold repair in trial g2a), whose paths have some 9 ns of setup slack. The resizer times
  the nets that it changes on estimates until the incremental router routes
  them, and the legalizer then moves cells to seat the new ones, which took
  back 40 ps of setup in one pass (run g2); the repair therefore runs again
  until its routed changes hold, up to three passes;
* on the routed, filled database, by threshold swaps alone: a cell and its
  R, L and SL flavours share a footprint and pin shapes, so no cell moves,
  no wire changes and nothing is routed again. First the clock gates and
  buffers that drive the ``clk`` registers are swapped where their registers
  arrive more than the budget's band less 5 ps (50.6 ps) from the mean arrival
  at SS: faster where they are late, slower where they are early, each only
  if its other registers keep 15 ps of room at the far side; an early leaf
  gate already at R passes the swap to the nearest cell above it whose whole
  tree keeps that room. Then failing setup paths at SS get
  faster flavours where the cell's hold slack keeps 10 ps, failing hold paths
  at FF get slower ones where its setup slack keeps 20 ps; a path's
  launching flip-flop may be made slower. Flip-flops and cells that drive a
  scan input are never made faster, since the functional mode turns the scan
  paths off and the shift mode's hold would not be seen. Last, the driver of
  each pin within 3% of the Liberty slew limit (320 ps) is made faster where
  its hold slack keeps 10 ps, under the same exclusions. The timing ECO runs
  the same repair on its routed database without the clock step, since it
  keeps the clock tree as it is.

A repair that adds or resizes cells after detailed routing needs another
detailed route of the whole die on this design (about 1.5 hours and 46 GB),
so the last misses are left to the threshold swaps, and what they cannot
reach is fixed at global routing.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 14 40

   * - Memory
     - Macro
     - Count
     - Clock
     - Organisation
   * - Exchange context
     - ``fakeram_256x128``
     - 8
     - clk
     - Bank = exchange number [2:0], row = exchange number [10:3]
   * - Reorder slots
     - ``fakeram_256x128``
     - 8
     - clk
     - Bank = submission number [2:0], row = queue and submission number [4:3]
   * - Request staging
     - ``fakeram7_64x256``
     - 2
     - clk
     - Beat 0 and beat 1 of 64 request entries
   * - Coalescing entries
     - ``fakeram7_64x256``
     - 2
     - clk
     - Beat 0 and beat 1 of 64 response entries
   * - Free list
     - ``fakeram_256x64``
     - 2
     - clk
     - Even and odd words, four exchange numbers a word
   * - Queue state
     - ``ram_1r1w_64x64``
     - 2
     - write pclk, read clk
     - RAM 0 holds the request side and RAM 1 the response side of each queue

Each macro sits behind a wrapper. Read data appear in the cycle after the edge
that samples the enable and address. A RAM cannot read and write in one cycle.

The kit has no two-clock RAM, so ``ram_1r1w_64x64`` is the project's own. Its
generator (``macros/ram_1r1w_64x64/generate.py``) writes its LEF, its Liberty
for SS, TT and FF, and its model, sized and timed from the kit's
``fakeram_256x64``. Its outline is 7.98 by 44.8 um. Like the kit's fake RAMs it
has no GDS. Its SS and FF timing is scaled from the typical view, and timing
through any RAM is an estimate.

Floorplan
---------

Outline
~~~~~~~

The macro area follows from the outlines:

.. list-table::
   :header-rows: 1
   :widths: 30 25 10 20

   * - Macro
     - Outline (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 16
     - 22,471.7
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 4
     - 6,224.4
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
     - 1,404.5
   * - ``ram_1r1w_64x64``
     - 7.98 x 44.8
     - 2
     - 715.0
   * - Total
     -
     - 24
     - 30,815.6

With a first estimate of 8,000 um2 of standard cells, scan included, the core
at 50% utilization is (8,000 + 30,815.6) / 0.5 = 77,631 um2. A 4:1 strip of that
area is 557 by 139 um. The syntheses up to the RTL freeze replaced the cell
estimate, and the outline was recomputed from their area by the same formula.
At the freeze, 15,625 um2 of cells and 30,815.6 um2 of macros gave the core of
608.90 x 152.55 um, which stays fixed.

Bands
~~~~~

The south band is the height of the 84 um columns. The north band, about 55 um,
carries no 84 um column, so the 256-bit host buses reach their registers
without crossing one. The 46.8 um RAMs, the free list RAMs and the queue state
RAMs all fit in it.

::

   north:  MSI-X       posting (middle third)        host requests (eastern third)
          +-------------------------------------------------------------------+
    APB   | QST | moderation | posting, CQE0 CQE1 | request intake, RQS0 RQS1 | FRL | scan
          |-----+------------+--------------------+---+-----------------------+-----|
          | ROB0-3 | CTX0-3 | reply intake loop | CTX4-7 | ROB4-7 |
          +-------------------------------------------------------------------+
   south:                      exchange engine links (centre)

The sixteen ``fakeram_256x128`` macros stand as columns on the south edge, in
mirrored pairs whose pin edges face a shared channel. The context pairs flank
the loop at the centre, and the reorder pairs lie outside them. The outermost
reorder macros stand on the west and east core edges. Macros sit on the core
edge where they can, because rows under 14 um wide get no tap cell.

.. list-table:: South band, west to east (for a 557 um strip)
   :header-rows: 1
   :widths: 60 20 20

   * - Element
     - Width (um)
     - Total (um)
   * - 16 columns of 16.72 um
     - 16.72
     - 267.5
   * - 4 context channels
     - at least 25
     - at least 100
   * - 4 reorder channels
     - at least 10
     - at least 40
   * - Centre: exchange-engine pins, their registers, the S3 registers and the
       loop
     - at least 50
     - at least 50
   * - Left to widen the channels and the centre
     -
     - about 100

A context channel holds its two banks' address registers, write buffers and
sweep registers. Every bank steps the sweep with registers of its own, because a
shared register would drive the write data selects of all eight banks. A
bank's ten buffer entries of 137 bits are about 1,370 scan flip-flops of
0.36 um2 (``SDFHx1_ASAP7_75t_R``), so with its compare and read mux a bank needs
about 800 um2 beside it. Two banks in a channel 84 um high at 70% local density
need about 27 um, so 25 um is the least that can work. A reorder bank has only
its address, write-data and read-data registers, so 10 um is enough for its pins
and cells. The centre carries the 262 pins of ``xs``, ``xc``, ``clk`` and
``rst_n``, about four M5 tracks a pin over 50 um, and about 1,500 flip-flops of
pipeline, history and port registers. From the farthest context bank to the
loop the read data travel about 150 um.

Each ``fakeram7_64x256`` has 521 signal pins on one 46.8 um edge, on every M4
track (0.048 um) of the pin field. Each net must therefore leave on its own M4
track and turn onto its own vertical track in the channel. At the M5 pitch of
0.048 um, 521 nets need 25.0 um, so each staging and coalescing RAM faces its
logic across a channel of at least 25 um. No RAM lies between a bus's pins and
its registers.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 38 10

   * - Interface
     - Edge
     - Span
     - Pins
   * - Host requests (``hreq_``)
     - North
     - Eastern third
     - 265
   * - Posting (``post_``)
     - North
     - Western half of the middle third (ECO: western quarter)
     - 337
   * - MSI-X (``msix_``)
     - North
     - Western third, east of the western quarter
     - 8
   * - Exchange start and events (``xs_``, ``xc_``)
     - South
     - Centre, ``xc`` to the west and ``xs`` to the east
     - 260
   * - APB (``apb_``), ``pclk``, ``presetn``
     - West
     - North band
     - 83
   * - Scan (``scan_``, ``test_mode``)
     - East
     - North band
     - 36
   * - ``clk``, ``rst_n``
     - South
     - Centre, between the ``xc`` and ``xs`` pins
     - 2

The core clock and reset enter at the centre of the south edge, so that the
clock tree and the reset start at the loop. The MSI-X pins sit in the part of
the western third that the posting pins of the ECO leave free, so both revisions
keep them in place. The posting registers sit at the western end of the middle
third. The ECO then moves the posting pins at most about 200 um from their
registers, which buffers alone can close. The exchange-engine port paths keep at
least 150 ps of setup slack in the base, so the 500 ps budget of the ECO needs
no change to them.

The densest span, the 337 posting pins in about 93 um, needs one pin every
0.28 um, which is about six M5 tracks a pin.

Power grid
~~~~~~~~~~

The block has VDD and VSS only. The rails are on M1 and M2, the straps on M5 and
M6, and the top straps on M7, the top layer allowed for signals and supplies.
The chip's grid is assumed to reach the block through M8 straps every 40 um
along the strip, so the sign-off power sources are the points on the M7 straps
at those crossings. The limit on static drop is given under Targets.

Verification of the rules
-------------------------

The exchange reuse rules and the context pipeline, with its forwarding flags,
write buffers, admission rule and ``xc_ready`` rule, have Murphi models, which
``make model`` runs. The models, their sizes and what they leave out are
described in *Sibuyan-HRQ protocol models*. The self-checking testbench uses an
untimed reference model of this specification as its scoreboard.
