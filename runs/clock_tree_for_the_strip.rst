Clock tree for the strip, scan order and repair at global route
===============================================================

These runs rebuild ``hrq`` after the first whole sign-off run (so-r2) with the fixes that its
misses called for, and judge each at global route with ``make report-grt-timing`` before any
detailed route. Runs are on four threads pinned to four cores.

- ct1: base-r2's global placement (``PLACED_FROM=base``) with the new tree only. It reached the
  tree and its repair, and was stopped during global routing's pin access to free its cores.
- r3: from synthesis, with the fixed outline, the register arrays mapped before synthesis, the
  smaller posting region, the M4 strips along the macros' edges, the new tree, the scan chains
  ordered after the tree, and repair on global-route parasitics.
- r4: r3's global placement with the macro and gate clock pins aimed a second time after the
  tree's slew buffers. Its first try stopped at that step on a tap that the step before had
  removed; the taps are now collected again first.

Cause of the clock-pin slew
---------------------------

On base's global route (run grt-timing), 74 clock nets have register clock pins over 60 ps. A
probe of those nets (their pins' box against the macros' boxes) found that 73 of them, with 488
of the 490 slow pins, have pins on both sides of a macro. The worst, the leaf of
``u_reorder.queue[20]``'s gated branch, has its BUFx8 at x = 338.7 um, west of context column
east of the centre, and its eight flip-flops at x = 360 to 368 um, east of it. Its routed wire is
167 um long, 100 um of it on M3, for a pin box of 29 by 15 um: the guide runs north to y = 106 um,
round the column's top. The tree builder clusters sinks and places the branch points of small
gated trees without regard to the macros.

Leaf clock nets also take the signal layers. The global router keeps the clock layer range
(M4 to M7 in ``flow/route.tcl``) for nets that drive no register only, so the tree's leaf wires
route like signals, mostly on M2 and M3, which is why grt-clk (clock nets on M2 to M7) changed
little.

Fixes
-----

- ``flow/clock.tcl`` moves each tree net's driver to its largest group of sinks on one side of
  the macros and gives every other group a copy of the driver, fed from the driver's own input
  (ct1: 293 nets, 280 copies; r3: 619 nets, 543 copies).
- The builder's clock wire estimate is the mean of M2 and M3 (41 ohm/um, 0.169 fF/um) instead of
  M5's 19 ohm/um, and leaf clusters hold at most 10 sinks within 20 um (16 within 30 before).
- ``flow/scan_reorder.tcl`` orders each chain by leaf net after the tree is built, keeping its
  ports, flops and length. In r3, 21,777 of 26,076 neighbouring pairs share a leaf net, against
  6,540 in the stitched order, for 74,260 um of chain wire against 58,840 um.
- ``SKIP_INCREMENTAL_REPAIR = 0``: slew, capacitance, setup and hold are repaired on global-route
  parasitics before the one detailed route.

After the tree
--------------

From the CTS logs, placement parasitics, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - base-r1
     - ct1
     - r3
   * - Setup before repair (ps)
     - -616.2
     - -633.5
     - -306.2
   * - Hold before repair (ps)
     - -114.1
     - -200.1
     - -187.6
   * - Hold endpoints failing before hold repair
     - 13,152
     - 15,054
     - 5,861
   * - Hold buffers inserted
     - 3,956
     - 2,707
     - 79
   * - Setup after repair (ps), TNS (ps)
     - -23.4, -62.6
     - -32.7, -431.9
     - -24.9, -78.0
   * - Hold after repair (ps)
     - -45.1
     - -100.7
     - -54.0
   * - Slew buffers of the tree
     - 112
     - 278
     - 569

In r3 the scan order took the failing hold endpoints from 15,054 (ct1, the same tree without
it) to 5,861. The hold repair then stopped at -54.3 ps on ``u_reply.bank[1]``'s write data
input (``wd_in[98]``), with hold TNS -10.7 ns; it inserted and took back buffers for 7,200
iterations (``RSZ-0064``). That RAM's clock was 4.1 ps early at FF, against its window of 30 to
40 ps, so its 50 ps hold requirement falls on the write-back paths of the one-cycle loop, which
have no setup to give.

The macro clock aim
-------------------

The hangers of ``flow/clock.tcl`` aim each macro clock pin at 30 to 40 ps early at FF in six
rounds on placement parasitics. In r3, 24 pins were still outside their window after the rounds,
and the tree's 569 slew buffers then moved the mean and the branches they landed on: at the end
of the stage the free lists were 80 ps late and reorder slot 7 76 ps late at FF; of the 24
``clk`` macro pins, 12 were within 20 ps of the mean and one (context bank 5, 35.5 ps) in its
window. r4 measures and aims every pin again after the slew
buffers.

At global route
---------------

r3's global routing stage took 2 h 47 min on four threads: pin access 30 min, the route 26 min
without overflow, then the flow's repair on global-route parasitics. It found 464 slew and 1
capacitance violations (717 buffers), then 1,885 setup endpoints (-271.4 ps at SS; the worst 5%
repaired, 1,294 cells resized, 1,170 of them to a faster threshold flavour, to -87.2 ps in the
resizer's estimate) and 2,865 hold endpoints, which took 80 minutes and left -41.9 ps on
``u_reply.events_fit`` (``RSZ-0064``). No antenna violation remained. ``make report-grt-timing``
then timed the result with its global routes' parasitics:

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics)
     - base (grt-timing, no repair)
     - r3 (repaired)
   * - Setup at SS (ps), TNS (ps)
     - -266.5, -53,833.0
     - -111.3, -22,258.9
   * - Hold (ps)
     - -128.0
     - -52.3
   * - Pins over their slew limit
     - 1,911
     - 275
   * - Register clock pins over 60 ps, worst
     - 490, 293.6 ps
     - 1, 61.4 ps (``u_reorder.queue[49].bits[29]``)
   * - ``clk`` insertion at SS: mean, min, max (ps)
     - 565.5, 512.1, 686.2
     - 626.7, 519.6, 904.8
   * - ``clk`` skew at SS and FF (ps)
     - 174.1, 148.1
     - 385.3, 263.1
   * - ``clk`` macro pins 30 to 40 ps early at FF
     - 4 of 22
     - 5 of 22

The leaf fixes did what they were for: one register clock pin is over 60 ps, against 490. The
skew is the new fault. It more than doubled, with the latest register at 904.8 ps at SS, and it
was not yet traced to a branch. Candidates are the driver copies on the far side of a column,
which hang from their parent net at the end of a longer wire, the slew buffers of the mending
rounds, and the one wire estimate, which makes the builder balance its trunk on M2 and M3
resistance while the trunk routes on M4 to M7. The macro offsets at FF ranged from -78.2 ps (the
free lists) to +100.9 ps (context bank 2).

r4's global routing reached its hold repair (setup at SS -263.5 ps before its repair and -93.9 ps
after, 252 endpoints left; 515 slew violations, 806 buffers) and was stopped with the session.
Its tree's database is kept, so a rerun of the global routing stage starts from it. The RTL
change that keeps each bank's sweep registers apart (992f184) came after both runs were started.

Not run: detailed routing, sign-off, and ``make report-grt-timing`` on r4.
