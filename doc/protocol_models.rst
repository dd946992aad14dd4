Sibuyan-HRQ protocol models
===========================

Two Murphi models check the exchange protocol of Sibuyan-HRQ. The exchange model
(``model/exchange.m``) follows the messages between the host, request intake, the context
table, the free list and the exchange engine, including a core reset with the sweep. The
pipeline model (``model/pipeline.m``) follows one context bank of the reply intake pipeline
cycle by cycle, with its forwarding flags, write buffer, bank RAM and ready rules. Both run at
the smallest size at which requests meet on one exchange number, and both are checked with
Rumur.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. From the top of the repository, run::

    make -C model
    make -C model broken

The first command checks both models and fails on any error. The second builds deliberately
broken variants and fails unless each one is caught with its expected error. For every run the
Makefile writes the model (or its edited variant), the generated C code, the verifier and its
log under ``build/model/``. The C code is compiled with ``cc -O2 -mcx16`` and the verifier runs
on two threads with a limit of 300 s. A run passes only if the verifier exits with status 0
and prints ``No error found``. A time-out, a missing tool or a failed compile fails the target.
When a run fails, the error trace is in ``build/model/NAME.log``.

Exchange model
--------------

The model contains these actors:

* The host submits requests and submits each one again after its completion. At a core reset
  it abandons the requests that are outstanding.
* Request intake pops an OX_ID from the free list, writes the initial context (state OPEN) and
  queues the exchange start.
* The exchange engine takes each exchange start and keeps an entry for that OX_ID. It sends the
  frames of a live exchange in order (DATA with SEQ_CNT 0, then RSP with SEQ_CNT 1) or an ABORT
  at any point. Once an exchange has ended, the engine can deliver any of its frames again, of
  any kind and with any SEQ_CNT, at any time and in any order. The engine keeps its entries
  through a core reset.
* Reply intake takes each event as a whole. It accepts an event only when the context is OPEN
  and the reuse count matches, and otherwise drops it. An accepted event updates SEQ_ID and
  SEQ_CNT state. RSP and ABORT set the context to FINISHED, push the OX_ID with the reuse count
  advanced by one, and send the completion to the host.
* The write buffer is reduced to one flag per row. While the row is buffered, the copy of the
  reuse count in the bank RAM lags behind, and a drain can happen at any time.
* A core reset clears the exchange start queue, sweeps every row to FREE with the reuse count
  advanced by two, and rebuilds the free list from the swept rows. The sweep reads each row
  through its write buffer (see Finding 1).

A message that its receiver does not expect stops the check with an error. The errors are a
completion for a request that is not outstanding or that comes from another exchange use, an
exchange start for an OX_ID that the engine still holds, and a free push of a number that is
already free or to a full free list.

The checks are listed below. Each exchange use carries a hidden use number from its exchange
start to its frames, so the model can tell which use a frame belongs to.

======================================  ====================================================
Check                                   How it is checked
======================================  ====================================================
A request completes exactly once        The host handler stops on a second completion
Only an event of its own use completes  An accepted event must carry the use number of the
it                                      open context
No exchange number is held twice        Invariants over requests and the free list, and an
                                        assertion at every allocation
No deadlock                             Rumur deadlock detection, and the liveness property
                                        that every outstanding request can still complete
======================================  ====================================================

The reuse count is finite, so a very late frame would match again once the count wraps. The
model therefore assumes that no frame of a use reaches the block after the reuse count of its
exchange number has moved four steps past it (a use counts one step and a sweep two). The
design's 5-bit count allows the same argument with a window of up to 30 steps. The exchange
engine must meet that window, and the integration notes need to state it.

Pipeline model
--------------

One rule fires per clock cycle. Its inputs are the event offered on the link, whether request
intake pops the free list, and whether another row of the bank takes an initial write. The
model contains these registers:

==================  ============================================================================
Register            Contents
==================  ============================================================================
S1 to S5            Event (row, reuse count, kind), its forwarding flag from S3 on, and the
                    context of the sequential reference from S4 on
Result register     Event of S6 with its new context, dropped and finished flags
Read data           Read data sampled at S3 (buffer match or RAM), held at S4 and at the centre
hist2, hist3        The two previous result registers
Bank RAM            The row of the tracked exchange number
Write buffer        Eight entries, oldest first, with row and data
Ready registers     ``xc_ready`` and ``init_ready``
Free list           The tracked exchange number with its next reuse count
Request intake      One popped OX_ID waiting for ``init_ready``
==================  ============================================================================

The model checks the following rules, with no other stall or bypass:

* S2 compares all 16 OX_ID bits with S3, S4 and S5 and sets one flag, youngest first. An event
  with a flag skips the read.
* S3 reads the RAM unless the event skips the read, and takes the buffer's match over the RAM.
* A RAM cycle without a read drains the oldest buffer entry.
* The loop selects the result register, hist2, hist3 or the read data by the flag. A dropped
  event passes its unchanged context on and writes nothing back.
* A write-back or an initial write to a buffered row replaces that entry, and otherwise takes a
  new one.
* ``xc_ready`` is registered from ``free_entries >= reserve + 2`` and ``init_ready`` from
  ``free_entries >= reserve + 3``. Events in S1 and S2 count one. Events in S3 to S6 count one
  unless they carry a flag or are known to be dropped.

Note that the write buffer section of the specification describes a different arrangement,
with nine write-back entries and two initial-context entries, initial contexts drained first,
no drain of an entry written in the last two cycles, its own reserve and ``init_ready`` rules,
and an ``xc_ready`` that copies a registered room check with a margin of three. The model does not cover that arrangement, and it must be brought in line before the
reply intake RTL relies on it.

The tracked exchange number has two reuse counts, so two OX_IDs share its row. Events to other
rows of the bank are filler events, which read the RAM at S3 and take a new buffer entry at S6.
Filler initial writes take a new entry as well. Filler rows carry no context, and are never
forwarded among themselves.

The link side follows these rules:

* An event of the current use arrives only after the initial write of that use.
* An event of the previous use (DATA only) can arrive at any time.
* Request intake pops the free list only when no event of the popped reuse count is still in
  the pipeline, because such an event would come from two uses back.
* At most one initial write is taken every two cycles, because a request entry takes two beats.

======================================  ====================================================
Check                                   How it is checked
======================================  ====================================================
Ownership                               An initial write never meets an OPEN context. A
                                        write-back always belongs to the row's current use.
                                        The buffer never holds a row twice.
Data                                    A sequential reference applies every event at S3 and
                                        every initial write when it is taken. At the loop the
                                        selected context must equal the reference context.
Order                                   When the pipeline is empty, the row (buffer match or
                                        RAM) equals the reference
Buffer overflow                         A write to a full buffer stops the check
No deadlock                             Deadlock detection, and the liveness properties that
                                        ``xc_ready`` can rise and that a waiting initial write
                                        is taken
======================================  ====================================================

An event of the previous reuse count is never forwarded from an event of the current use,
because the 16-bit compare fails, so it can see a context that is a few updates old. The data
check therefore asks for the exact reference context only when the event's reuse count equals
the row's count. For any other count it asks that the event is dropped, which the reference
also does.

The pipeline model runs in two configurations, selected by the constant ``OTHER_ROWS``. Both
together in one run grew past 9.6 million states within 300 s.

* The data run (``OTHER_ROWS`` false) has no filler traffic. SEQ_CNT is kept modulo 4, so a
  context that is one to three updates old differs from the reference.
* The other-row run (``OTHER_ROWS`` true) adds filler events and filler initial writes, which
  fill the buffer and delay the drains of the tracked row. It carries no SEQ_CNT and has no
  FINAL events, so the tracked row is opened once and never reused.

Results
-------

The figures below are from ``make -C model`` on two threads. The times of two runs differed by
up to 10 s, and the state counts were the same.

==============================  ===========  ==============  ==========  ========
Run                             States       Rules fired     Time (s)    Result
==============================  ===========  ==============  ==========  ========
exchange                        164,612      3,418,738       7           pass
pipeline (data run)             1,976,568    7,931,112       57          pass
pipeline_rows (other rows)      519,794      2,677,023       20          pass
==============================  ===========  ==============  ==========  ========

``make -C model broken`` runs the variants below and took 48 s in total. Each one fails with
the error shown, so the target passes.

==========================  ==========================================  ===========================
Variant                     Change                                      Error found
==========================  ==========================================  ===========================
broken_sweep_ram            The sweep takes the reuse count from the    Exchange start for an
                            RAM copy only                               OX_ID that the engine
                                                                        still holds
broken_reuse_count          The free push keeps the reuse count         Exchange start for an
                                                                        OX_ID that the engine
                                                                        still holds
broken_free_push            A finished exchange is not pushed           Deadlock
broken_forward_number       Forwarding compares the exchange number     Loop context differs from
                            only                                        the sequential context
broken_init_admission       ``init_ready`` is always high (other-row    Write buffer overflow
                            run)
broken_ready_stuck          ``xc_ready`` margin 9 (other-row run)       Liveness property
                                                                        "xc_ready rises again"
                                                                        violated
==========================  ==========================================  ===========================

The other-row run also passes with the initial write margin lowered to 2 (727,983 states) and
with the ``xc_ready`` margin lowered to 1 (580,082 states). The stated margins therefore hold
one entry of slack in this model. Note that the model leaves out the cases listed below, so
this is no reason to lower them.

Findings
--------

Finding 1. The sweep can reuse a live OX_ID
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the write buffers are cleared by ``rst_n`` and the sweep reads the reuse count from the RAM,
the swept count can equal the count of an exchange that the engine still holds. The advance of
two covers one lost initial write. It does not cover a buffer entry that survives from the
initial write of one use to the initial write of the next, because a write to a buffered row
replaces the entry in place and the RAM copy never sees the use in between. The drain-oldest
rule bounds how long an entry stays in the buffer only through the traffic of the bank. The
design gives no lower bound on how soon an exchange number comes back, because the exchange
engine can abort at once and a nearly empty free list returns a number right after its push.

The trace below is from one run of ``broken_sweep_ram``, with one exchange number. The write buffer never
drains the row during the three uses.

====  =======================================================  ===============  ==================
Step  Action                                                   Row (newest,     Engine entries
                                                               RAM copy)
====  =======================================================  ===============  ==================
1     Reset and sweep                                          FREE 2, 2        none
2     Request 1 takes OX_ID count 2, initial write buffered    OPEN 2, 2        count 2 live
3     ABORT of count 2, completion, push of count 3            FINISHED 2, 2    count 2 ended
4     Request 0 takes count 3, initial write replaces entry    OPEN 3, 2        count 3 live
5     ABORT of count 3, completion, push of count 4            FINISHED 3, 2    counts 2, 3 ended
6     Request 1 takes count 4, initial write replaces entry    OPEN 4, 2        count 4 live
7     ``rst_n``, the sweep reads count 2 and writes 2 + 2      FREE 4, 4        counts 2 to 4
8     Request 0 takes count 4 and sends its exchange start     OPEN 4, 4        error
====  =======================================================  ===============  ==================

At step 8 the engine receives an exchange start for OX_ID count 4 while the use of step 6 is
still live. In the same state a late RSP of that use would pass the reuse count compare and
complete the new request.

The proposed fix keeps the write buffers through ``rst_n``. The buffers hold their entries
without draining while the core is in reset and during the sweep. The sweep reads each row
through its bank's buffer like an event read, writes the FREE row with the reuse count + 2
straight to the RAM, and clears any buffer entry of that row. All entries are clear at
``sweep_done``, so every bank has eight free entries as before. The buffer's valid, row and
data flops then have no reset, which the synchronous reset rule allows. At power-up the buffer
holds random entries, which the sweep reads and clears. In a four-state simulation the reuse
counts after the power-up sweep are unknown either way, because the RAM content is unknown.
The exchange model checks this fix. It also passes with an advance of one instead of two
(216,820 states), so the advance of two keeps one step of margin.

The directed test for the testbench runs as follows:

1. Open 2,047 exchanges and keep them open, so the free list holds only exchange number X.
2. Keep bank X[2:0] busy with events to four other open exchanges of that bank, four cycles
   apart, so the RAM is read in almost every cycle.
3. Complete X with an ABORT and submit a new request at once, twice, so X is reused twice
   while its row stays in the write buffer. A monitor bound to the context bank confirms that
   the row did not drain.
4. Assert ``rst_n`` for the minimum reset length while X is open.
5. After ``sweep_done``, submit one request, which takes X, and deliver a late RSP and DATA of
   each of the three earlier uses of X.

The test expects the exchange start after the reset to carry a reuse count that differs from
all three earlier uses, and expects every late frame to be dropped and counted in
DROPPED_EVENTS, with no completion record. If steps 2 and 3 cannot keep the row buffered, the
test must report that instead of passing.

Decisions
---------

The models needed these choices, which the RTL must follow:

* A write-back or initial write whose row is drained in the same cycle takes a new entry. It
  must not write into the entry that is being freed, because the RAM then receives the old
  data and the new data are lost.
* An initial write to a buffered row replaces that entry, like a write-back.
* Forwarding compares all 16 OX_ID bits. With the exchange number only, a stale event of the
  previous use that read the row before the initial write passes that old context on to the
  first event of the new use. ``broken_forward_number`` shows this with two stale DATA events
  around the initial write, followed by the first DATA of the new use one cycle after the
  initial write.
* An event of another reuse count may see an old context, and it is dropped.

What the models leave out
-------------------------

The exchange model leaves out these parts:

* More than one exchange number. With two numbers the run passed 6.8 million states within
  287 s and was stopped.
* The S_ID, D_ID and RX_ID compares. Only the reuse count protects the contexts in the model.
* XFER_RDY (it behaves like DATA), invalid event codes, and more than one DATA frame per use.
* Timing. The sweep is a single step, so a reset during the sweep is not covered. The free
  list, the reorder slots and the posting path are not modeled.
* ``presetn`` and the APB side.
* Frames older than the window of four steps, and more than two resets in one trace.

The pipeline model leaves out these parts:

* More than one bank. The other banks can only lower ``xc_ready``, which the link side already
  covers by offering no event.
* Forwarding and replacement among other rows. Each filler event takes a new buffer entry, and
  no filler event is dropped.
* The sweep and resets, S7 and the completion record, SEQ_ID, the sequence error flag and the
  ID compares.
* In the data run, a drain of the tracked row is never delayed by older entries of other rows.
  In the other-row run such delays occur, but without SEQ_CNT data and without reuse.
* The first event of a use may arrive in the cycle after its initial write, which is earlier
  than the exchange start allows. This adds behaviour and cannot hide an error.
* A skid buffer in front of S1. The reserve counts S1 to S6 only, so a skid buffer added in the
  RTL must be counted as well.
