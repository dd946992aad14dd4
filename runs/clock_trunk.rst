Clock trunk along the north band (t-wall, tt1, tt2, r9, r10) and the repair of r8's routed layout (r8rr)
========================================================================================================

r8's skew at global route (227.0 ps at SS) came mostly from trunk nets that cross the RAM walls
and route over the column tops at 2.4 times their estimated wire (*Rebuild with the aimed macro
offsets and the held-back signal layers*, trace of the skew). This record holds the two answers
that were tried, the rebuild of the old tree on the new floorplan, and a first repair of r8's
routed layout.

All trials start from the same placement: the floorplan of 7e7ba53 (staging RAMs 2.16 um above
the column band, no M4 edge strips), placed by the flow from r8's synthesis. The arrival figures
of the trials are the register clock pins of ``clk`` (26,035), measured by a probe that dumps each
pin's rising arrival at SS and FF with its driver path (placement parasitics with the tree's wire
estimate, or global-route parasitics where stated); a spread is the latest less the earliest pin.

t-wall: trunk nets parted at the walls (not kept)
-------------------------------------------------

The leaf step of ``flow/clock.tcl`` (each tree net across a macro parted into one group a side,
each far group with a copy of the driver fed from the driver's input) was applied to trunk nets
whose pins all lie in channels on both sides of a wall, pass after pass, so that each crossing
moved up one level until it hung from a driver north of the walls. The passes parted 39, 23, 14,
10, 7, 8, 7 and 3 nets and made 137 copies. The root, the port buffer at the south edge of the
centre channel, is itself below the walls' top and was not parted, so the crossings ended on it:
it drove 13 branches across the strip, one of them through a slew buffer, and their subtree means
stood 220.9 ps apart at SS. On placement parasitics the registers spread 361.5 ps at SS and
264.5 ps at FF (r9p, the tree steps alone on the same placement), the gated registers came
49.0 ps after the free ones at SS, and the tree stage's hold repair met 14,542 endpoints at up to
-290.4 ps, inserted 631 hold buffers and left -267.2 ps. The run was stopped at the start of
global routing and the step taken out again.

tt1 and tt2: a trunk along the band with a tap a region
-------------------------------------------------------

The sinks of ``clk`` are parted into one group a channel and one for each 60 um of the band: 19
groups, from 3 to 3,397 sinks. Each gets a BUFx12 tap on a line 3 um above the columns' tops, a
binary tree of BUFx16f on that line (21 buffers, each at the centre of the taps that it drives)
feeds the taps from a riser at the port's x, and the builder grows a tree below each tap only.
After the tree steps, delay buffers (BUFx4, 24 ps at SS and 14 ps at FF each) go in front of the
early units, one a round.

.. list-table:: Register arrivals of ``clk`` (ps)
   :header-rows: 1

   * - Tree
     - Parasitics
     - SS spread (1st to 99th percentile)
     - FF spread (1st to 99th percentile)
     - Notes
   * - r9's tree (r8's steps)
     - placement, after the tree stage
     - 206.8 (475.4 to 600.3)
     - 159.5 (293.0 to 394.7)
     - ``make cts`` of r9
   * - t-wall
     - placement, tree steps only
     - 361.5
     - 264.5
     - root branches 220.9 apart
   * - tt1, taps balanced
     - placement, tree steps only
     - 138.9 (597.2 to 657.4)
     - 77.0 (397.3 to 429.2)
     - 113 delay buffers
   * - tt1
     - global route of the tree database, no repair
     - 184.4 (556.3 to 652.4)
     - 123.6 (353.3 to 423.3)
     - r8 at global route: 227.0 and 189.1

In tt1 the taps were balanced as units. Below a tap the builder makes one tree for the registers
and one for the gate copies and does not balance them against each other: at tap 11 they stood
103.8 ps apart at global route, at tap 8 90.7 ps. At global route the trunk's two halves also
moved apart by 38.7 ps (the west half earlier), since the estimate gives trunk nets the leaf
layers' resistance. No register clock pin was over 60 ps (worst 58.3 ps), and 1 of 22 macro pins
was in its window at FF.

tt2 balances each branch that a tap drives instead of the tap. Its rounds took the spread of the
branch means from 173.4 to 24.5 ps at SS in nine rounds and then kept padding without narrowing
it (242 delay buffers in 16 rounds), so the committed step stops at the first round that does not
narrow the spread at SS, and pads only branches early by three quarters of a buffer at both
corners.

r9: r8's tree on the new floorplan
----------------------------------

r9 is main at 5a58ea0 (r8's tree steps, the floorplan of 7e7ba53, and a port buffer of its own for
each scan output that its chain's last flop drives directly) from the placement above, twelve
threads. The tree stage gave all 17 scan outputs such a buffer. After the tree's repair, setup was
-14.3 ps and hold -21.4 ps (placement parasitics; the hold repair found 4,103 endpoints and
inserted 30 buffers). Global routing ran without overflow; ``make report-grt-timing``
(``runs/excerpts/r9_report_grt_timing.txt``):

.. list-table:: r9 at global route, after the flow's repair
   :header-rows: 1

   * - Figure
     - r8
     - r9
   * - Setup at SS (ps), TNS
     - -154.7, -22,710.9
     - -144.4, -29,858.9
   * - Hold (ps)
     - -3.7
     - -82.8
   * - Pins over their slew limit
     - 0
     - 16
   * - Register clock pins over 60 ps
     - 1 (131.0 ps)
     - 1 (63.6 ps)
   * - ``clk`` skew at SS and FF (ps)
     - 227.0, 189.1
     - 221.7, 176.5
   * - Macro clock pins in their window at FF
     - 9 of 22
     - 5 of 22

The hold repair at global route stopped at -86.2 ps on ``u_reply.bank[4].u_bank.hit_data[40]``,
a hit register on a free leaf against the bank's buffer entries on gated leaves, as in r8. Its
detailed route was stopped as it began, so that r10's global route could run beside it within
the machine's memory; the skew says no more than r8 did, and the floorplan change is routed in the
next run instead.

r8rr: the repair of r8's routed layout
--------------------------------------

``flow/route_repair.tcl`` ran on r8's routed database (a copy, ``FLOW_VARIANT=r8rr``, three
threads). On one extraction it found setup -193.8 ps and hold -18.9 ps, as the routed sign-off run
did (r8-routed); repaired 820 slew violations with 694 buffers and 36 resizes; took setup to
-58.3 ps (TNS -62,219.5 to -6,892.6 ps) with 1,666 threshold swaps; and its hold repair found
578 endpoints, inserted 23 buffers and left -22.4 ps (the nets that the repair touched are timed
without wires, EST-0027). 1,509 cells were added, 284 changed footprint and 128 moved in legalization, and the
wires came off 1,929 nets: 513 s in all. ``flow/route_repair_route.tcl`` then routed the 3,438
nets without wires globally in 497 s without overflow, but its detailed route on four threads
held 39.6 GB a tenth of the way through its first pass over the whole die and was stopped, as
rr-t1's was at twelve. The router redoes the whole die even when most nets keep their wires, so
a repair after detailed routing costs another full detailed route on this design; the repair is
better made at global route, where it is cheap.

r10: the trunk to global route
------------------------------

r10 is main at 0f5c268 (the trunk along the band, its taps, and the balance of the tap branches
with the stopping rule above) from the same placement, ``FLOW_VARIANT=trunk``, twelve threads.
The tree stage: 19 taps on 21 trunk buffers, 31 tap branches whose means spread 173.4 ps at SS
and 100.6 ps at FF, 125 delay buffers in ten rounds leaving 23.9 and 17.5 ps, gated registers
0.4 ps before the free ones at SS and 3.8 ps at FF, 7 slew buffers, and 4 macro pins outside
their aimed window. Before its repair, setup was -811.7 ps and hold -93.8 ps (r9: -829.3 and
-112.9); the hold repair found 1,955 endpoints and met hold with 1,358 buffers, leaving setup
-6.7 ps and hold +1.9 ps (placement parasitics; ``runs/excerpts/r9_r10_4_1_cts.txt``).

Global routing and its repair took 33 min 42 s (r8: 1 h 32 min), with no overflow and
1,831,915 um of wire (r8: 1,886,265). The flow's hold repair found 225 endpoints and inserted
281 buffers (r8: 1,381 and 573). ``make report-grt-timing``
(``runs/excerpts/r10_report_grt_timing.txt``):

.. list-table:: Global-route parasitics after the repair
   :header-rows: 1

   * - Figure
     - r8
     - r9
     - r10
   * - Setup at SS (ps), TNS
     - -154.7, -22,710.9
     - -144.4, -29,858.9
     - -42.9, -720.4
   * - Hold (ps)
     - -3.7
     - -82.8
     - +3.0
   * - Pins over their slew limit
     - 0
     - 16
     - 0
   * - Register clock pins over 60 ps (worst)
     - 1 (131.0)
     - 1 (63.6)
     - 0 (55.3)
   * - ``clk`` insertion at SS: mean, min, max (ps)
     - --
     - 548.5, 475.8, 697.4
     - 542.8, 474.6, 603.0
   * - ``clk`` skew at SS and FF (ps)
     - 227.0, 189.1
     - 221.7, 176.5
     - 128.5, 85.1
   * - Macro clock pins in their window at FF
     - 9 of 22
     - 5 of 22
     - 7 of 22

The skew is still over the specification's budget of 110 ps at SS. What is left, from tt2 at
global route: the trunk's west half lands 33.8 ps before its east half, though the two were
balanced on placement parasitics, because the estimate gives trunk nets the leaf layers'
resistance; and below the taps the builder hangs some gate copies straight from its upper
levels, up to 56 ps before their leaf-buffer siblings. tt3 tried a balance of every branch
against its siblings below the taps on placement parasitics: it delayed 16 branches and narrowed
the registers' 1st to 99th percentile at SS from 43.8 to 36.3 ps; it was stopped before its
global route and is not in main. Of the macro pins at FF, 7 of 22 are in their window, 13 later (from
3.4 ps late to 28.9 ps early) and 2 earlier (41.3 and 47.2 ps); hold is met at global route all
the same, the macro inputs included.

Detailed routing of r10 began at 12:00 on ten threads.

r10 routed
----------

Detailed routing ran on ten threads in 1 h 34 min 26 s, peak 45.9 GB, and ended with no
violation after seven iterations (46,062 after the first, 6,675, 5,081, 190, 22, 16, 0;
``runs/excerpts/r10_5_2_route.txt``). r8, on the floorplan before 7e7ba53, ended with 18 after
30, 11 of them at the staging RAM's pins over bank 7. ``make report-final FLOW_VARIANT=trunk``:
utilization 50.5% at the floorplan and 54.3% final (128,300 cells, fill and decap left out), SLVT
1,387 cells (1.1%). ``make scan-shift FLOW_VARIANT=trunk`` on the final netlist: 17 of 17
chains pass, every flop in its listed place. ``runs/layout.png`` is now r10's routed layout.

r10-routed is ``signoff run signoff/hrq.toml --only routing,antenna,slack,clocks,electrical,placement
-D layout_variant=trunk -D synth_variant=trunk`` on r10's routed layout
(``runs/excerpts/r10_routed_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - r8-routed
     - r10-routed
   * - ``routing``
     - 18 violations
     - passes (the verdict reads FAIL only on the pending row left under it, now removed)
   * - ``slack``
     - setup -193.8 ps at SS (1,648 endpoints); hold -18.9 ps at FF (239), -1.2 ps at TT (1)
     - setup -94.1 ps at SS (230 endpoints, 5.9 ns in all); hold -11.7 ps at FF (16), TT met
   * - ``clocks``
     - 91 to 96 port registers over 5%; one clock pin over 60 ps at TT
     - 15 of 16 items: 33 port registers over 5% at SS (worst 62.6 ps), none at TT and FF, no
       clock pin over 60 ps
   * - ``electrical``
     - 689 slew pins at SS, ``scan_out[15]`` without a port buffer
     - 544 slew pins at SS (worst 0.425 ns), 97 at TT, 84 at FF; every port buffered
   * - ``placement``
     - passes
     - passes

The worst setup path runs from ``u_reorder.last_commit_count[2]`` to the coalescer's
``cqe_data[148]``, and the worst hold path from ``u_apb.qst_wdata[44]`` into the queue state RAM's
write data. The rest of the whole sign-off run, ``rtl`` on r10 among it, has not been run.
