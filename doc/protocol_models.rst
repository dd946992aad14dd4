Sibuyan-HRQ protocol models
===========================

Two Murphi models check the exchange protocol of Sibuyan-HRQ. The exchange model
(``model/exchange.m``) follows the messages between the host, request intake, the context
table, the free list and the exchange engine, including a core reset with the sweep. The
pipeline model (``model/pipeline.m``) follows one context bank of the reply intake pipeline
cycle by cycle, with its forwarding flags, write-back and initial-context entries, bank RAM,
``xc_ready`` and ``init_ready``. Both run at the smallest size at which requests meet on one
exchange number, and both are checked with Rumur.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. From the top of the repository, run::

    make -C model
    make -C model broken

The first command checks both models and fails on any error. The second builds deliberately
broken variants and fails unless each one is caught with its expected error. The top-level
targets ``make model`` and ``make model-broken`` run the same two commands. For every run the
Makefile writes the model (or its edited variant), the generated C code, the verifier and its
log under ``build/model/``. The C code is compiled with ``cc -O2 -mcx16`` and the verifier runs
on two threads with a limit of 600 s. The Makefile variables ``BUILD``, ``THREADS`` and
``TIME_LIMIT`` change the folder, the thread count and the limit. A run passes only if the
verifier exits with status 0 and prints ``No error found``. A time-out, a missing tool or a
failed compile fails the target. When a run fails, the error trace is in ``NAME.log`` of the
build folder.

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

The model follows one context bank through the stages S1 to S5 of the specification's
pipeline, with the bank's nine write-back entries and two initial-context entries, its RAM, the
room check behind ``xc_ready`` and the ``init_ready`` rule, as reply intake
(``hrq_reply_intake``), the context bank (``hrq_ctx_bank``) and request intake
(``hrq_req_intake``) implement them. One rule fires per clock cycle. Its inputs are the event
offered at the pins, the initial write that request intake issues (for the tracked exchange
number, for another row of the bank, or none) and, where two entries may drain first, which one
does. The model contains these registers:

========================  ======================================================================
Register                  Contents
========================  ======================================================================
S1 to S4                  Event (row, reuse count, kind), its forwarding flag from S2 on, and
                          the context of the sequential reference from S3 on
Result register (S5)      Event with its new context, dropped and finished flags
Read data                 Buffer hit or RAM word read in S2, held in S3 and at the centre
hist2, hist3              The two previous results with their dropped flags
Bank RAM                  The row of the tracked exchange number
Write-back entries        The tracked row's entry with its data and two recent-write flags,
                          and the number of other rows' entries with the recent-write flags of
                          the last two write-backs
Initial-context entries   The tracked row's entry with its data, and the number of other rows'
                          entries
Drain data                The tracked row's word that the RAM takes in the drain's second cycle
``events_fit``            The room check, copied into ``xc_ready`` one cycle later
``xc_ready``              The ready output at the pins
``init_ready``            The registered room check for initial writes
Initial write hold        The initial write between request intake and the bank
Free list                 The tracked exchange number with its next reuse count
========================  ======================================================================

The model follows these rules of the RTL, with no other stall or bypass:

* An event is taken at the pins only while ``xc_ready`` is high.
* S1 compares all 16 OX_ID bits with S2, S3 and S4 and sets one flag, youngest first. An event
  with no flag reads the bank.
* S2 takes the buffer's entry for the row over the RAM word. It sees the entries that are valid
  at the start of the cycle, which include the write-back of the event that was in S5 while the
  reading event was in S1.
* The loop in S4 selects the result register, hist2, hist3 or the read data by the flag. A
  dropped event passes its unchanged context on and writes nothing back.
* A write-back replaces the write-back entry of its row, or else takes a free write-back entry
  and retires the initial-context entry of its row. An initial write does the same in the
  initial-context group and retires the write-back entry of its row. An initial write reaches
  the bank one cycle after request intake issues it.
* A cycle in which S1 does not read the bank launches a drain, chosen from the entries that are
  valid at the start of the cycle: an initial-context entry first, else a write-back entry that
  was not written in the last two cycles. The launched entry is freed unless a write to it lands
  in the same cycle, and the RAM takes the entry's word in the next cycle.
* ``events_fit`` is set when the free write-back entries are at least ``reserve + 3``. The
  reserve counts an event in S1, an event in S2 to S4 unless it carries a flag and the event it
  forwards from is not known to be dropped, and an event in S5 that was not dropped.
* ``init_ready`` is set when the free initial-context entries exceed the initial writes in
  transit, which are the one in the hold register and the one that request intake issues in
  the same cycle. Request intake issues at most one initial write a cycle, and only while
  ``init_ready`` is high.

The tracked exchange number has two reuse counts, so two OX_IDs share its row. The model keeps
the tracked row's entry of each group with its data, and only the number of entries of other
rows. Events to other rows of the bank are filler events, which read the bank in S1, are never
dropped and take a new write-back entry in S5. Filler initial writes take a new
initial-context entry. Filler rows carry no context and are never forwarded among themselves.
The RTL drains the lowest eligible entry of a group, which depends on where each entry was
placed, so the model lets either the tracked row's entry or another row's entry drain first
when both are eligible.

A faulty event belongs to the current use of the tracked exchange number but fails the ID
compare or carries an invalid code. It is always dropped, so an event that forwards from it
may still be accepted. Without faulty events a forwarded event has the same reuse count and
context as its source, and it is dropped whenever its source is.

The link side and request intake follow these rules:

* An event of the current use can arrive from the cycle after request intake issues its
  initial write.
* A late DATA of the previous use can arrive at any time, except in the runs with faulty
  events.
* Request intake issues the tracked number only when no event of its reuse count is in the
  pipeline or at the pins, because such an event would come from two uses back.

======================================  ====================================================
Check                                   How it is checked
======================================  ====================================================
Ownership                               An initial write never meets an OPEN context. A
                                        write-back always belongs to the row's current use.
                                        A free push never finds the number already free.
Data                                    A sequential reference applies every event in S2 and
                                        every initial write when the bank takes it. At the
                                        loop the selected context must equal the reference
                                        context.
Order                                   When the pipeline is empty, the row (buffer entry,
                                        the word of a drain in its second cycle, or RAM)
                                        equals the reference
One entry per row                       The tracked row is never held in both groups
Room                                    A write-back that finds no free write-back entry, or
                                        an initial write that finds no free initial-context
                                        entry, stops the check, as the bank's assertions do
Progress                                The liveness properties that ``xc_ready`` and
                                        ``init_ready`` can always rise again
======================================  ====================================================

Rumur's deadlock detection cannot fire in this model, because an idle cycle is always enabled,
so progress rests on the two liveness properties. The bank's assertion that a write-back and an
initial write never reach one row in the same cycle has no check of its own. A number is pushed
when its FINAL event leaves S5, after every accepted event of that use has written back, and
its initial write reaches the bank at least two cycles later. A write-back in the same cycle
would therefore come from an event that the ownership check rejects.

An event of the previous reuse count is never forwarded from an event of the current use,
because the 16-bit compare fails, so it can see a context that is a few updates old. The data
check therefore asks for the exact reference context only when the event's reuse count equals
the row's count. For any other count it asks that the event is dropped, which the reference
also does.

The pipeline model runs in three configurations, selected by the constants ``OTHER_ROWS`` and
``FAULTY_EVENTS``:

* The data run (``pipeline``) has no filler traffic and no faulty events. SEQ_CNT is kept
  modulo 4, so a context that is one to three updates old differs from the reference.
* The faulty run (``pipeline_faulty``) adds faulty events and leaves out late DATA of the
  previous use.
* The other-row run (``pipeline_rows``) adds filler events, filler initial writes and faulty
  events, and leaves out late DATA of the previous use. It carries no SEQ_CNT and has no FINAL
  events, so the tracked row is opened once and never reused.

With faulty events and late DATA of the previous use together, the data run passed 6.2 million
states within 712 s and was stopped.

Results
-------

The figures below are from one run of ``make model THREADS=1``, on one core that another job
shared for the whole run. The target took 633 s, of which 317 s were CPU time, so each time in
the table is about twice the verifier's CPU time. The logs are the ``NAME.log`` files in the
run's build folder.

==============================  ===========  ==============  ==========  ========
Run                             States       Rules fired     Time (s)    Result
==============================  ===========  ==============  ==========  ========
exchange                        164,612      3,418,738       24          pass
pipeline (data run)             2,396,096    9,732,128       283         pass
pipeline_faulty (faulty run)    650,048      3,238,272       74          pass
pipeline_rows (other-row run)   1,210,525    6,709,113       200         pass
==============================  ===========  ==============  ==========  ========

``make model-broken THREADS=1`` runs the variants below and took 247 s in total on the same
shared core. Each one fails with the error shown, so the target passes. A variant marked
"other rows" sets ``OTHER_ROWS`` alone, and one marked "faulty" sets ``FAULTY_EVENTS`` alone.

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
broken_count_ignored        The loop accepts an event on any OPEN       Event of another reuse
                            context, without the reuse count compare    count accepted
broken_dropped_writes       A dropped event writes back                 Write-back to a row that
                                                                        another use owns
broken_dropped_push         A dropped FINAL event pushes its number     Free push of an exchange
                                                                        number that is already
                                                                        free
broken_open_on_free_list    The free list starts with an open           Initial write to an open
                            exchange number                             context
broken_no_retire_wb         An initial write keeps the write-back       Invariant "one buffer
                            entry of its row                            entry per row" failed
broken_no_retire_init       A write-back keeps the initial-context      Invariant "one buffer
                            entry of its row (other rows)               entry per row" failed
broken_no_drain_write       A drain does not write the RAM              Invariant "a quiet row
                                                                        holds the sequential
                                                                        context" failed
broken_init_stuck           ``init_ready`` needs three free             Liveness property
                            initial-context entries (faulty)            "init_ready rises again"
                                                                        violated
broken_init_admission       ``init_ready`` ignores the initial writes   Initial-context entries
                            in transit (other rows)                     overflow
broken_ready_room           The room register is always set, with two   Write-back entries
                            write-back entries to keep the run short    overflow
                            (other rows)
broken_ready_stuck          ``xc_ready`` margin 10 (other rows)         Liveness property
                                                                        "xc_ready rises again"
                                                                        violated
==========================  ==========================================  ===========================

The runs below change the other-row run by editing the model with sed. They are not in the
Makefile, and they ran on the same shared core.

==========================================================  ===========  ===========================
Change                                                      States       Result
==========================================================  ===========  ===========================
``xc_ready`` margin 2                                       1,403,983    pass
``xc_ready`` margin 1                                       1,596,289    write-back entries overflow
Margin 3, no recent-write rule for drains                   1,272,790    pass
Margin 3, reserve without the dropped-source terms          1,250,230    pass
Margin 2, no recent-write rule for drains                   1,556,882    write-back entries overflow
Margin 2, reserve without the dropped-source terms          1,459,941    write-back entries overflow
``init_ready`` without the initial write in the hold        1,268        initial-context entries
register                                                                 overflow
``init_ready`` without the initial write issued in the      1,204        initial-context entries
same cycle                                                               overflow
==========================================================  ===========  ===========================

With a margin of one, the trace is 15 cycles long. Ten events to other rows and one dropped
event arrive back to back at an empty bank, so S1 reads the bank in every cycle. Request
intake issues the tracked initial write in the last of those cycles and an initial write to
another row in the next one. The two initial-context entries then take the first two free RAM
cycles, because they drain first, and the tenth write-back finds all nine write-back entries
taken.

The margin of three therefore holds one entry of slack in this model. That slack alone covers
either the recent-write rule or the dropped-source terms of the reserve, so at the RTL's margin
the model does not show that these two rules are needed. The ``init_ready`` rule has no slack.
Note that the model leaves out the cases listed below, among them two rows that forward at
once, so this is no reason to lower the margin or to drop either rule.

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
``sweep_done``, so every bank has nine free write-back entries and two free initial-context
entries. The buffer's valid, row and data flops then have no reset, which the synchronous reset
rule allows. At power-up the buffer holds random entries, which the sweep reads and clears. In a four-state simulation the reuse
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

* A write that meets the entry being drained keeps that entry, and the RAM takes the new word,
  because the drain reads the entry's data one cycle after the launch. The order check covers
  this rule.
* A write-back retires the initial-context entry of its row, and an initial write retires the
  write-back entry of its row, so a row is held in one entry at most.
  ``broken_no_retire_wb`` and ``broken_no_retire_init`` show what happens without either one.
* Forwarding compares all 16 OX_ID bits. With the exchange number only, a stale event of the
  previous use that read the row before the initial write passes that old context on to the
  first event of the new use. ``broken_forward_number`` shows this with one stale DATA, the
  initial write issued in the next cycle, and the first DATA of the new use one cycle later.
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
* Forwarding, drops and replacement among other rows. Only the tracked row has forwarded
  events, so two forwarding chains of different rows in flight at once are not covered.
* The sweep, ``rst_n`` with the buffers held through it, and the ``xc_ready`` gate of the port
  reset.
* The completion record, SEQ_ID and the sequence error flag. The ID compares and the event
  codes appear only as faulty events.
* In the data run and the faulty run, a drain of the tracked row is never delayed by entries
  of other rows. In the other-row run such delays occur, but without SEQ_CNT data and without
  reuse.
* The timing of the free list and of the exchange start. A pushed number can be issued again
  in the next cycle, and the first event of a use can arrive in the cycle after its initial
  write was issued. Both are earlier than the RTL allows, so they add behaviour and cannot hide
  an error.
* The lowest-index choice of the drain within a group. The model lets either entry go, which
  adds behaviour, so a trace that depends on the order must be checked against the RTL's
  choice.
* A skid buffer in front of S1. The RTL captures the event at the pins straight into S1 and the
  reserve counts S1 to S5, so a skid buffer added to the RTL must be counted as well.
