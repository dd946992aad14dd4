The sweep repair and the layout from it
=======================================

The change that stopped the core reset from being taken as data (6a5e1d2) took
the reset off the context banks' RAM port and sweep registers. Reply intake held
``sweep_step`` at 0 through the reset with ``sweep_read`` high, so from the
second reset edge every bank fetched row 0 in each cycle and retired its
buffered entries, while the hold stopped their drain. The sweep after the reset
then took row 0's older RAM word, and a number reused while its newest initial
context waited in the write buffer came back with the RAM's count plus two
instead of the newest count plus two.

The mend (c7137b2)
------------------

* Reply intake holds the sweep's steps, reads, writes and clear with
  ``sweep_run``, which the reset clears, until the second cycle after the
  reset. The sweep now ends 521 cycles after ``rst_n`` rises in ``make
  reset-xcheck``, within the specification's 600.
* Each bank retires a row's buffered entries in the cycle that the row's FREE
  word goes to the RAM, not at the read. A probe with a second ``rst_n`` 4 or 5
  edges after the release showed that retiring at the read loses the buffered
  count to a reset between a row's read and its write-back, also with the
  sweep held during the reset.

The bench's ``reset_core`` run goes on to three rounds on exchange 0, each with
the other 2,047 numbers held and bank 0 read in every cycle by events that the
contexts drop: a ``rst_n`` in the cycle after a reuse of 0, then resets 4 and 5
edges after the release, then one 6 edges after it. Each round checks the next
start of exchange 0 for its exact count. The reference model now checks the
first start of every number after *k* core resets for an even step of 2 to 2\ *k*.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``signoff run --only bench`` (or the test alone)
   * - Before the mend (69531d7's RTL)
     - ``reset_core`` fails: ``exchange 0 reuse count 6 after OX_ID 2800 and
       1 core resets, expected its count plus an even step of 2 to 2``; alone,
       ``+test=sweep_buffered``: ``reuse count 4 after the sweep, expected 5,
       the buffered 3 plus two for the one sweep``
   * - Sweep held, retire at the fetch gated by the bank's reset copy
     - ``reset_core`` fails in round 2: ``reuse count 7 after the sweep,
       expected 8, the buffered 6 plus two, since only the last of three sweeps
       wrote row 0``
   * - c7137b2
     - 12 of 12 runs pass (11.8 s of simulation in all); ``make
       reset-data-check`` and ``make reset-xcheck`` pass

The distances of 4, 5 and 6 edges fit this RTL's synchronizer depth and sweep
start, which a probe inside bank 0 confirmed. The bench sees only the ports, so
if the sweep's start moves, rounds 2 and 3 may no longer fall between a read and
its write-back without any check noticing.

The layout s1
-------------

s1 is ``make final`` on c7137b2's RTL with the flow of 52275e7, which turns
on the settings that trial m2 tried on m1's placement: each port buffer at its
pin, trunk repeaters every 40 um, tree buffers strengthened above 45 ps of sink
slew at SS, and wide tree nets halved (``runs/excerpts/s1_base.txt``). The
outline is the freeze's.

* Synthesis: 107,311 cells (m1: 107,468).
* Resizing: 935 port buffers put at their pins, moved 18.8 um on average and
  130.0 um at most.
* Tree: 19 taps on a trunk of 39 buffers, 18 of them repeaters; 19 wide tree
  nets halved in two passes; 109 tree buffers strengthened before the
  balancing and 55 at its end; the tap branches' spread came to 34.7 ps at SS
  after nine rounds with 127 delay buffers; the repair after the tree inserted
  1,286 hold buffers.
* Global route: overflow cleared in 12 extra rounds (m1: 17); the repair ended
  after two passes at setup +37.3 ps, hold +7.0 ps and no pin over its slew
  limit (m1: three passes, +50.2 and +7.0 ps).
* Detailed route: 45,777 violations after the first pass, none after the
  eighth (m1: 44,451, none after the tenth).
* Final stage: the threshold repair found setup -25.7 ps, hold -21.1 ps and
  13 pins over their slew limit on its extraction, timed with both corners in
  one session, made 67 swaps (8 in the clock tree, 21 for setup, 28 for hold,
  16 for slew) and ended at setup +1.3 ps, hold -21.1 ps and 6 pins over their
  slew limit. Its hold swaps did not reach the worst hold paths.

s1-whole is ``signoff run signoff/hrq.toml`` whole on s1, without ``--record``
(``runs/excerpts/s1_whole_signoff.txt``); the ``record`` check passed against
m1's row. Beside it, s1-scripts ran ``make report-clock``
(``runs/excerpts/s1_report_clock.txt``), ``make handoff``, ``make read-views``
(``runs/excerpts/s1_read_views.txt``), ``make scan-shift`` and ``make
report-final`` one after another.

.. list-table::
   :header-rows: 1

   * - Figure
     - m1 (RTL of 6a5e1d2)
     - s1 (RTL of c7137b2)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL: ``slack`` and ``electrical``; 27 pass
   * - Setup at SS, TT, FF (ps)
     - +1.1, +222.0, +316.3
     - +1.3, +228.7, +317.1
   * - Hold at SS, TT, FF (ps)
     - +16.7, +8.1, +0.14
     - +6.4, -0.17, -8.1
   * - Pins over the slew limit
     - 0
     - 1 (``place24063/A``, 373.2 ps at SS)
   * - ``clk`` skew at SS; port registers (ps)
     - 89.3; 38.8
     - 298.6; 33.6
   * - Clock network pins over 60 ps at SS, TT, FF
     - 73, 4, 4 (worst 272.4 ps)
     - 13, 5, 3 (worst 70.5 ps)
   * - ``make read-views``, figures over 10 ps at FF
     - 1 of 488 outputs
     - none
   * - Final cells, SLVT, utilization
     - 130,363, 1.1%, 54.6%
     - 131,031, 1.6%, 54.7%
   * - IR drop; power at SS
     - 2.52%; 156.7 mW
     - 2.52%; 157.4 mW

``make scan-shift`` passed 17 of 17 chains (26,133 flops, the longest 1,620).
The bad cases (``make scan-shift-broken``, ``make report-final-bad``, ``make
reset-data-check-bad``, ``make eco-count-bad``) and the ECO's edit were not run
on s1: ``make scan-shift-broken`` was started and stopped unfinished to free the
machine for CI.

The trunk repeaters and the port buffers at their pins did what they were for:
the tree's inner pins fell from 73 to 13 over 60 ps at SS, and every view figure
is within 10 ps. Three things are new and open:

* Hold at FF misses by up to 8.1 ps on five paths from input ports (two scan
  inputs and three ``xc_data`` bits), which m1 met by 0.14 ps. With each port
  buffer at its pin the input wire is shorter, which is the likely cause; it was
  not traced path by path. Threshold swaps cannot add that delay.
* ``place24063/A`` is over its slew limit at every corner, behind an SLVT
  ``BUFx3`` that the threshold repair cannot make faster.
* ``u_post.qst_re`` is clocked 252.8 ps before the mean at SS, which makes the
  skew 298.6 ps; the other 26,050 registers span 93.0 ps. ``signoff``'s
  ``clocks`` check passes, since the budget of 110 ps is the specification's own
  target. Its clock path was not traced.

Each needs a change on the routed database, which the final stage does not make.
The RTL checks of c7137b2 (fn-s1) passed: the bench 12 of 12, coverage 99.9% of
lines and 99.6% of branches, mutants 28 of 30 and 19 of 20 with survivors in
``hrq_ctx_bank`` (``recent1`` of bank 7), ``hrq_free_list`` (``push_fill``) and
``hrq_posting`` (``tail_busy``), the same three as on fn-r2.
