Rebuild with the aimed macro offsets and the held-back signal layers (r8)
=========================================================================

r8 is main at 1d87d95 built from synthesis in one run, twelve threads pinned to cores 0 to 11,
on a fresh machine (no earlier database was left). It is the first full run with three changes
that earlier trials judged one at a time: the macro clock pins aimed 14 ps later on placement
parasitics, the global-routing adjustments of trial g1 (M2 0.50, M3 0.40), and the slew and
capacitance repair after the flow's hold repair at global route (``flow/grt_repair.tcl``).

Stage times: synthesis 5 min, floorplan 1.5 min, global placement 7 min (timing-driven),
detailed placement and scan 3 min, the clock tree 24 min, global routing with its repair 1 h
32 min (the route itself 16 min 16 s without overflow, 1,886,265 um; the hold repair 56 min).

After the tree
--------------

``make report-clock CLOCK_STAGE=4_cts`` (placement parasitics, one corner a session):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion mean, min, max (ps)
     - Skew (ps)
     - Clock pins over 60 ps
     - Setup, hold (ps)
   * - SS
     - 494.1, 439.8, 588.0
     - 148.2
     - 182 (worst 76.0 ps)
     - -2.0, -14.5
   * - TT
     - 369.2, 331.6, 447.3
     - 115.7
     - 0
     - +211.4, -8.9
   * - FF
     - 297.6, 267.7, 366.9
     - 99.1
     - 0
     - +246.6, -7.1

The aim step left 13 of the 26 macro clock pins in their shifted window at FF.

At global route
---------------

The flow's setup repair on the global routes' parasitics took the worst setup slack from
-248.7 to -83.8 ps (435 endpoints left). Its hold repair then found 1,381 endpoints (worst
-151.4 ps at ``u_reply.bank[6].u_bank.hit_data[42]``), inserted 573 hold buffers and met hold,
but the nets it touched were routed again and setup fell to -305.0 ps. ``flow/grt_repair.tcl``
found 46 slew violations, put 48 buffers into them and brought setup back to -154.7 ps. ``make
report-grt-timing`` (lines in ``runs/excerpts/r8_report_grt_timing.txt``, the stage's repair
lines in ``runs/excerpts/r8_5_1_grt.txt``):

.. list-table:: Global-route parasitics after the repair
   :header-rows: 1

   * - Figure
     - r6
     - r8
   * - Setup at SS (ps), TNS (ps)
     - -186.6, -17,078.2
     - -154.7, -22,710.9
   * - Hold (ps)
     - -5.8
     - -3.7
   * - Pins over their slew limit
     - 159
     - 0
   * - Register clock pins over 60 ps, worst
     - 1, 82.8 ps
     - 1, 131.0 ps (``u_reply.s3_event[80]``)
   * - ``clk`` insertion at SS: mean, min, max (ps)
     - 565.6, 495.6, 656.4
     - 588.3, 532.9, 759.9
   * - ``clk`` skew at SS and FF (ps)
     - 160.8, 139.5
     - 227.0, 189.1
   * - ``clk`` macro pins 30 to 40 ps early at FF
     - 1 of 22
     - 9 of 22

The aim shift put 9 of the 22 macro pins into their window at FF, against one in r6. The
skew grew from 148.2 ps after the tree to 227.0 ps at global route. The latest registers are
``u_reply.bank[6].u_bank.hit_data`` (805 ps at SS), entries 9 and 10 of bank 4 (751 to 756 ps)
and ``u_req.u_start.entry0`` and ``entry1`` (747 ps). On their paths single tree stages slowed
by 60 to 90 ps from the tree's estimate to the global route: ``clknet_split_37``, a net of
seven pins within 62 by 9 um, has 11.0 fF of wire in the placement estimate and 37.7 fF on its
global route, and ``clknet_split_18`` (three pins within 74 by 20 um) 13.6 and 36.8 fF. Both
are trunk nets, which route on M4 to M7 only, and most of their guides lie on M4 and M5 beside
the macro columns.

The worst setup path, ``u_reply.bank[4].u_bank.ram_addr[1]`` to ``hit_data[127]`` at SS,
carries three hold cells (HB4xp67) with 510 ps between them, one of them driving 13.3 fF at a
transition of 316 ps. The hit registers take both the buffer-match path from the RAM address
and the short path from the buffer entries' own registers, whose gated leaves arrive before
the hit registers' free leaves: for ``entry[2].stored_data[42]`` to ``hit_data[42]`` of bank 6
at FF with the derates, 63.6 ps after the tree (entry 3) and 215.8 ps at global route (338.7
against 554.5 ps). Hold repair at the shared data pin then delays the long path as well. The next
tree has to bring the entries' gated leaves and the hit registers together, and be judged on
global-route parasitics.

Trace of the skew at global route
---------------------------------

A probe timed r8's ``5_1_grt.odb`` twice, with the placement estimate (the tree builder's clock
wire figures) and with the global routes' parasitics, and compared the wire capacitance of
every clock net and of one signal net in 40 (probe scripts in the build area, not committed).
A trunk net here is a clock net with no register clock pin, as the global router counts it, so
the nets into the clock gate copies are trunk nets, routed on M4 to M7. A wall is a RAM column,
or two back to back, in the south band; the central walls lie at x 254.8 to 271.5, 341.5 to
358.2 and 406.1 to 439.5 um.

.. list-table:: Wire capacitance, global route against the placement estimate
   :header-rows: 1

   * - Nets
     - Count
     - Estimate (fF)
     - Global route (fF)
     - Ratio
   * - ``clk`` trunk nets
     - 605
     - 3,366.6
     - 4,415.1
     - 1.31
   * - of them across a wall, routed over its top
     - 19
     - 250.6
     - 596.2
     - 2.38
   * - of them across a wall, through the band on M6
     - 33
     - 516.8
     - 666.8
     - 1.29
   * - of them the builder's nets clear of the walls
     - 181
     - 1,320.5
     - 1,463.2
     - 1.11
   * - ``clk`` leaf nets
     - 3,410
     - 8,626.0
     - 10,158.9
     - 1.18
   * - Signal nets, one in 40
     - 3,032
     - 5,720.7
     - 6,976.4
     - 1.22

The long trunk nets are real detours. The RAMs block M1 to M4, so over a wall M6 is the only
horizontal layer, and over the central walls it carries 5.8 to 6.4 of its 8 to 9 tracks in each
global routing cell; the router's overflow at its fifth congestion iteration lay on 548 cell
edges, 529 of them over the wall at x 342. The nets that cannot cross there climb on M5 over the
column's top and cross on M4 and M5 in the rows just north of it, which are nearly full too.
``clknet_split_37`` runs 132 um of M5 for a box of 62 by 9 um. Every ``clk`` register has two to
six such crossings on its clock path, and for 20,963 of 26,059 registers the path crosses the
wall at x 342 more than once. With the stage delays of the crossing nets put back to their
estimates, the spread of the late arrivals (a different measure from ``make report-clock``'s)
would fall from 289.0 to 198.7 ps at SS and from 226.8 to 119.3 ps at FF. The 215.8 ps between
bank 6's entry and hit registers at FF is 194.2 ps of added delay on the capture side, nearly
all on four crossing nets (``net24246`` +28.8, ``clknet_split_18`` +56.3, ``clknet_3_5_0_clk_regs``
+27.3 and ``clknet_split_37`` +77.5 ps with the slew each passes on), against 38.0 ps on the
launch side.

The next tree therefore keeps its trunk nets out of the walls: the step that keeps leaf nets on
one side of the macros applies to trunk nets too, with the far side fed by a buffer north of the
column tops (y above 95 um, where M4 and M6 are 75 to 80% free), and the tree is judged on
global-route parasitics before repair, with no trunk net over 1.5 times its estimate. These are
upper bounds from arithmetic, not a routed result.

Detailed route
--------------

Detailed routing ran on ten threads pinned to cores 0 to 9 and took 1 h 48 min (base-r2: 3 h
55 min on twelve), at a peak of 44.0 GB. Its first pass ended with 48,370 violations (base-r2:
66,173), 27,364 of them on M2 (base-r2: 37,117), and the count fell much faster than in
base-r2 (lines in ``runs/excerpts/r8_5_2_route.txt`` and ``r8_5_2_iterations.txt``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 10
     - 20
     - 29
   * - base-r2
     - 66,173
     - 12,728
     - 10,047
     - 1,371
     -
     - 62
     - 9
     - 1
   * - r8
     - 48,370
     - 6,859
     - 5,375
     - 149
     - 30
     - 19
     - 18
     - 18

The 18 that remain (``runs/excerpts/r8_5_route_drc.txt``) are all at macro pins. Eleven lie at
the lowest pins of request staging RAM 0 (``u_req.stage0_rdata[0]`` to ``[4]``, x = 499.27 um),
which stood on the column band with those pins within M4 spacing of context bank 7's top edge,
the spot of base-r2's last violation; the M4 strips along the macro edges turned that one into
shorts against the strip. The other seven are each the lowest pin of another macro (coalescing
RAMs, staging RAM 1, both queue state RAMs and both free lists) against the strip along its own
edge. The strips are gone since, and the staging RAMs stand 2.16 um above the band (7e7ba53).

Sign-off checks on the routed layout
------------------------------------

r8-routed is ``signoff run signoff/hrq.toml --only routing,antenna,slack,clocks,electrical,placement``
on r8's final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - base-r2 (so-r2)
     - r8
   * - Setup at SS, ``func`` (ps), endpoints
     - -394.7, 1,684
     - -193.8, 1,648
   * - Hold at FF (ps), endpoints
     - -133.0, up to 2,850
     - -18.9, 239
   * - Hold at TT (ps)
     - -125.3
     - -1.2 (one endpoint)
   * - Pins over the slew limit at SS, worst (ns)
     - 3,400, 1.545
     - 689, 0.426
   * - Outputs without a port buffer
     - 0
     - 1 (``scan_out[15]``)
   * - Placement
     - passes
     - passes
   * - Port registers beyond 5% of the period from the mean at SS, worst
     - 370 of 1,541, 97.6 ps late
     - 91 of 1,546, 99.6 ps late (``u_req.xs_data[6]``)
   * - Clock pins over 60 ps at TT
     - 365
     - 1 (137.8 ps at ``u_reply.s3_event[80]``)
   * - Router violations
     - 1
     - 18

The worst setup path ends at the enable of a clock gate copy (``u_reply.s5_oxid[7]`` to bank 2's
entry 8), and the worst hold path is a buffer entry's scan output into bank 3's hit register,
the pair that the skew at global route separates. ``scan_out[15]`` is driven straight from the
QN of ``u_reorder.slot_we[7]``, which also feeds logic: its port buffer is already gone in the
database after the tree (``4_cts.odb``), so it was lost between placement and the tree's repair;
the step that took it has not been traced. No repair has run on the routed
database.

rv-3 is ``make read-views`` on r8's routed views, written with each input given its driver's
transition: no output over 10 ps at any corner, but 23 input figures over at SS, 19 at TT and 12
at FF, all on ``apb_paddr`` and ``apb_pwdata`` (the model's hold requirement up to 20.3 ps smaller
than flat timing). ``make scan-shift`` did not run on r8: its chain list was overwritten when a
later ``make handoff`` started the stages again from the new floorplan (stopped during the
tree), so the list no longer matches r8's netlist. ``make reset-xcheck`` and the whole sign-off
run were not run on r8.

``make report-clock`` on r8's final layout with its extracted parasitics (one corner a session,
``runs/excerpts/r8_report_clock_final.txt``): ``clk`` skew 227.1 ps at SS, 202.7 at TT and 185.8
at FF (insertion at SS 540.7 to 767.8 ps), as at global route. 401 clock network pins are over
60 ps at SS, 92 at TT and 51 at FF, the worst the input of leaf buffer ``clkbuf_leaf_210_clk``
(317.7 ps at SS); signoff's clocks check, which reads register clock pins, finds one at TT. 6 of
the 24 ``clk`` macro pins are 30 to 40 ps early at FF, and the hold repair left 7,594 hold
buffers (base-r2: 12,442).

ci-c853e84 is ``.ci/run`` on a clean clone of c853e84 with an empty HOME, run while r8's clock
report shared the machine: 5 of 5 steps passed in 782 s (the flow through global placement
689 s, the function checks 371 s beside it, the early run 93 s, the placed checks 41 s).
ci-a5f0db5, the same on a5f0db5 with the machine otherwise idle, passed 5 of 5 steps in 601 s.
