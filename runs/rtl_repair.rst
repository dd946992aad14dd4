RTL repairs and the new layout
==============================

Three defects of the frozen RTL were mended in one change (review findings R36
to R38), the base was synthesized and laid out again from it, and the timing
ECO was made again on that base. Both revisions end SIGNOFF PASS.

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
``views``). The ECO's edit on m1 (eco-m1's first step) is described below.

The ECO on m1
-------------

eco-m1 is ``make eco`` on m1 at b66d25f, the ECO scripts of 8fbebc0 with
the base of the repaired RTL (``runs/excerpts/eco_m1.txt``):

* Edit (``eco/eco.tcl``, 242 s): 337 posting pins moved by -144.38 um, their
  east end at 154.20 um against the quarter's 154.28 um; a ``BUFx4`` at each of
  the 323 posting ports that no tie cell holds and a repeater halfway along each
  of the 318 posting output wires; with 500 ps on the ``xs_*`` and ``xc_*``
  links the resizer's estimate went from -41.1 ps setup at SS (``xs_in``, the
  base's own paths under the ECO's budget) to +1.1 ps, and hold at FF from
  +0.1 to +3.0 ps; 737 cells added, 4 resized to another footprint, none moved;
  the wires taken off 811 of the 1,871 nets of the changed cells and their
  1,085 neighbours; every posting net routed globally to its moved port.
* Detailed route (``eco/eco_route.tcl``, 6,193 s on ten threads, peak 45.2 GB):
  2,339 nets without wires. DRT-1231 stopped the first three attempts, at
  ``u_reply.bank[2].u_bank.entry[4].stored_data[109]``'s D pin, then
  ``u_reply.bank[1].u_bank.entry[10].stored_data[97]``'s scan enable, then, in
  the third pass of the third attempt, ``u_post.aq_address1[38]``'s scan input;
  each was mended by taking that net's wires off. In the fourth attempt the
  router's count fell from 9,358 after the first pass to 3,616 after the sixth
  and stayed there to the thirty-first, with no antenna violation. Of the 3,616
  markers in the report of the last pass, 1,601 are shorts and 1,430 end-of-line
  keep-outs, mostly on M2 and M4; 370 involve a supply net and 26 a posting net;
  1,812 lie in the top 17 um of the die along the posting nets' new path, and
  1,095 east of x = 425 um between y = 20 and 90 um, which was not traced. The
  route left 1,641,035 um of wire, 51 mm more than m1.
* Final stage: the threshold repair without its clock step found setup -1.3 ps
  and hold +2.5 ps on its extraction and made 164 cells faster in one round
  (setup +25.7 ps); the final session gave setup +25.7 ps at SS and hold +2.5 ps
  at FF.
* ``make eco-count``: 737 added (0.57%) and 341 resized (0.26%), 0.83% together
  against 4%; none moved (against 2%), none removed.

eco-m1-whole is ``signoff run signoff/hrq_eco.toml --record`` whole on eco-m1,
the first with the base's 224 supply points in the ECO's configuration
(``runs/excerpts/eco_m1_whole_signoff.txt``); ``runs/signoff.csv`` had no
``hrq_eco`` row, so the run wrote one:

.. list-table::
   :header-rows: 1

   * - Figure
     - m1 (base)
     - eco-m1 (ECO)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Setup in ``func`` at SS, TT, FF (ps)
     - +1.1, +222.0, +316.3
     - +25.7, +178.3, +236.3
   * - Setup in ``shift`` at SS (ps)
     - +444.8
     - +444.8
   * - Hold at SS, TT, FF, both modes (ps)
     - +16.7, +8.1, +0.14
     - +16.7, +10.2, +2.5
   * - ``clk`` skew at SS; port registers (ps)
     - 89.3; 38.8
     - 89.3; 38.6
   * - Static IR drop, VDD and VSS, at the 224 supply points
     - 2.49%, 2.52%
     - 2.49% (15.7 mV), 2.52% (15.9 mV)
   * - Power at SS on the workload run
     - 156.7 mW
     - 156.8 mW
   * - Final cells, SLVT, utilization
     - 130,363, 1.1%, 54.6%
     - 131,100, 1.3%, 54.7%

With the same supply points, grid and power within 0.1 mW, the ECO's drop is the
base's to the tenth of a millivolt; the 1.27% of the ECO's earlier runs came from
feeding the grid over the whole length of each M7 strap.
Beside the run, ``make handoff REVISION=hrq_eco`` wrote the ECO's eleven
views; ``make read-views REVISION=hrq_eco`` passed at SS and TT and failed at
FF on the one output figure that fails on m1, ``xs_data[100]``, the model
10.3 ps earlier than flat timing (pending ``views``); ``scripts/scan_shift`` on
the ECO's netlist shifted 17 of 17 chains; ``scripts/report_final.tcl`` on the
ECO's final database gave utilization 54.7% and SLVT 1,651 of 131,100 cells
(1.3%). The router's own 3,616 markers stand beside ``routing`` and ``drc``
passing in ``signoff`` (pending ``eco_route``); they were not traced one by one.

The view at FF
--------------

A probe (the set-up part of ``scripts/read_views.tcl`` with ``report_checks -to
xs_data[100]`` after it, not committed) timed the port on both sides at FF on
m1's views. Flat, the path runs from ``u_req.xs_data[100]`` through an inverter
to the output buffer ``output1367`` (``BUFx2``), which stands 61 um east of the
port (389.3 against 328.3 um, on the south edge) and drives 32.1 fF through a
wire of 68.4 ps, the slew rising from 96.8 ps at the buffer to 219.7 ps at the
port; the port's arrival is 503.2 ps. The model's arc gives 493.0 ps at the same
load. ``xs_data[4]``'s buffer stands 0.1 um from its port and its wire takes
0.6 ps, with the model within 0.1 ps. ``xs_data[101]``, 8.2 ps off, has its
buffer 28 um away. Placing the output buffers at their ports needs a new
layout, which has not run.
