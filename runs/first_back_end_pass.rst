First pass after placement
==========================

Run backend-gp0711 took the placement of base-gp1 (RTL 3cf6620) through detailed placement,
scan stitching, the clock tree with timing repair, and into global routing, on six threads.
Global routing was stopped after 51 minutes because its overflow could not reach zero within
the router's 30 iterations. Detailed routing, fill, the GDS and the hand-off views were not
reached. Slack and clock figures are with placement parasitics, not extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Resize and detailed placement
     - 10 min
     - legal
   * - Scan stitching
     - under 1 min
     - 16 chains of 1,535 or 1,536 flops on ``clk``, one of 220 on ``pclk``; the 142
       synchronizer flops are left out
   * - Clock tree and repair (fourth attempt)
     - 39 min
     - setup -647.5 ps before repair and -63.9 ps after; hold -38.7 ps at FF; 14,093 hold
       buffers, all delay cells
   * - Global routing
     - stopped after 51 min
     - overflow 31,271 at iteration 5 and 25,260 at iteration 10

``scripts/scan_shift`` passed all 17 chains on the stitched netlist before the tree (9 minutes
in Icarus), and failed with 33 of 64 bits wrong when chain 3 was cut, as it must.

.. list-table:: Clock tree after repair (``scripts/report_clock.tcl``)
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ps)
     - ``clk`` skew (ps)
     - Worst clock-pin slew (ps)
     - Clock pins over 60 ps
   * - SS
     - 509.0
     - 175.9
     - 277.1
     - 1,535
   * - TT
     - 367.9
     - 150.1
     - 174.4
     - 929
   * - FF
     - 289.4
     - 134.3
     - 175.4
     - 892

The tree is the main fault. The stock tree builder drives the gated write-buffer entries of the
context banks from single buffers spread over 75 by 40 um, which gives the slew misses, and its
skew drives hold repair on the scan inputs, which is where the hold buffers went. 15 of the 26
macro clock pins are clocked 30 to 40 ps early at FF; the free-list RAMs (70 ps), reorder banks 6
and 7 (65 ps), and the queue state and staging RAMs miss that window. The first three repair
attempts were stopped: an unbuffered scan input wire of about 600 um (now buffered by
``repair_design`` in the repair hook), and setup repair cycling on one clock-gate enable (now
capped at 150 iterations).

Almost all the routing overflow is horizontal, south of y = 60 um, between x = 250 and 400 um.
The macro columns block M2 and M4 there, so only M6 carries horizontal wires across the south
band. The next attempts are soft blockages over the column channels, a lower placement density
in the south band, and a buffer tree for ``scan_en``, whose 24,976 pins are left unbuffered
because the functional SDC holds it at 0.
