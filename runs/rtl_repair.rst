RTL repairs and the new layout
==============================

Three defects of the frozen RTL were mended in one change (review findings R36
to R38), and the base was synthesized and laid out again from it.

The mends and their tests
-------------------------

Each test was run on the RTL before the change (the module of d3add6b put back
in a copy of the tree) and after it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Defect
     - Test
     - Before the mend
     - After the mend
   * - Read after a COALESCE decrease (``hrq_reorder``)
     - Bench run ``ring_limit`` (seed 11), which goes on to lower COALESCE
       4 to 3, 3 to 2, 2 to 1 and 4 to 1 with the write landing in each of
       24 cycles around two takes of queue 44
     - ``BENCH FAIL cycle 14706: queue 44 record 2 ... is ebac7b30...,
       expected c0000005...`` (4 to 3); each setting alone fails in one round
     - passes
   * - MSI-X grant before the output register (``hrq_msix_arbiter``)
     - Bench run ``msix_stall`` (seed 13), and the reference model's check
       that every interrupt follows a write response of its vector
     - ``BENCH FAIL cycle 2954: vector 3 announced again with no new
       records``; ``interrupts`` and ``random_order`` fail the same check
     - passes
   * - Core reset taken as data (``hrq_apb``, ``hrq_ctx_bank``)
     - ``make reset-data-check``
     - 41 register inputs: ``apb_pslverr``, ``apb_prdata``, ``pready_reg``,
       ``waiting`` and the bridge's access registers on ``core_rst``, and
       the banks' ``entry_valid``, ``eligible``, ``wb_free`` and ``init_free``
       on the core reset
     - none; ``make reset-data-check-bad`` fails on a copy answering from
       the raw core reset

The bench holds twelve runs, so the two ``random_order`` runs became one, which
runs its quick-handshake epochs and then its slow ones, and the COALESCE
lowering goes on at the end of the ``ring_limit`` run. On the mended RTL the
bench passes its twelve runs, coverage reaches 99.9% of lines and 99.6% of
branches, and the mutant draw finds 28 of 30 and 19 of 20, with the same three
survivors as before (fn-r2, ``signoff run --only
lock,design,bench,coverage,mutants``). ``make reset-xcheck`` passes: 0 unknown
control outputs over 582 ``clk`` and 63 ``pclk`` samples.

The check behind ``make reset-data-check`` found the banks' uses, which the
APB defect did not name. Their drain decision read the core reset, and their RAM
port registers took it as their reset, so a reset arriving late in a cycle could
clear a write buffer entry while cancelling its write to the RAM. The decision
now reads only the sweep, which is active from the first edge of a reset, and
the RAM port and sweep registers take no reset.

The mended APB completer reads the bridge's answer two ``pclk`` cycles late.
The bridge's toggles are cleared by the raw core reset, and at the edge where it
arrives they may take it at different edges. Their mix can show an answer in
the next cycle, which the two-cycle delay puts after the synchronized copy of
the reset has settled. Each core register access takes two ``pclk`` cycles
more, and after ``presetn`` STATUS[0] reads 1 until the fourth ``pclk`` edge.
No zero-delay simulation shows the window of four ``pclk`` edges after
``rst_n`` falls in which an access can still end with its answer; the figure
comes from the structure.

The new layout
--------------

m1 is ``make final`` on the repaired RTL in the flow's settings, from
synthesis (``runs/excerpts/m1_base.txt``). The outline is the freeze's. Global
routing needed 17 extra rounds to clear its overflow, and its repair ended after
three passes at setup +50.2 ps and hold +7.0 ps with no pin over its slew limit.
The detailed route had 44,451 violations after its first pass and none after
its tenth. The final stage's threshold repair made 59 swaps (1 in the clock
tree, 6 for setup, 46 for hold, 6 for slew) and ended at setup +1.1 ps and hold
+0.1 ps on its own extraction.

``scripts/signoff_all`` then ran the base's sign-off run with ``--record``,
since ``runs/signoff.csv`` had no row for the repaired design
(``runs/excerpts/m1_whole_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - g3c (RTL before the repairs)
     - m1
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS, TT, FF (ps)
     - +0.3, +210.8, +298.5
     - +1.1, +222.0, +316.3
   * - Hold at SS, TT, FF (ps)
     - +2.4, +2.3, +0.15
     - +16.7, +8.1, +0.14
   * - ``clk`` skew at SS (ps)
     - 97.3
     - 89.3
   * - Clock network pins over 60 ps at SS, TT, FF
     - 54, 17, 8
     - 73, 4, 4
   * - Final cells, SLVT
     - 130,712, 1.2%
     - 130,363, 1.1%
   * - IR drop
     - 2.52%
     - 2.52%

Beside it, ``make scan-shift`` passed 17 of 17 chains, ``make reset-xcheck``,
``make reset-data-check``, ``make report-final`` and ``make handoff`` passed,
and each bad case failed as it must. ``make report-clock`` failed on the tree's
inner pins (pending ``clock_slew``), and ``make read-views`` failed at FF on
one output figure, ``xs_data[100]``, 10.2 ps off flat timing (pending
``views``). The ECO's edit on m1 added 737 cells and resized 4, moved none, and
routed every posting net globally to its moved port. Its detailed route was
ended unfinished with the session, so the ECO has no layout or sign-off run of
the repaired RTL.
