Sibuyan-HRQ runs
================

Each row is one flow run that reached the stage shown. Slack is at SS with 5% OCV and the
specification's uncertainty, from the flow's own reports at that stage (placement wiring before
routing). A dash means the figure does not exist at that stage. The records beside this file
give the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - stub-gp1
     - stub top
     - global placement, stopped
     - --
     - --
     - --
     - --
     - --
     - --
     - *Routability-driven placement on the strip*
   * - base-gp1
     - 3cf6620
     - global placement
     - -177.0
     - -6,797.7
     - --
     - --
     - --
     - 15,464 (synthesis)
     - *First synthesis and placement of the full RTL*
   * - base-gp1, SDC fixed
     - 3cf6620
     - global placement, timed again
     - -84.5
     - -1,386.2
     - --
     - --
     - --
     - 15,464 (synthesis)
     - *First synthesis and placement of the full RTL*
   * - base-gp2
     - f7d1f49
     - global placement
     - -424.4
     - -46,480.7
     - --
     - --
     - --
     - 14,294 (synthesis)
     - *Placed timing of the second and third synthesis*
   * - base-gp3
     - b1d4716
     - global placement
     - -136.5
     - -19,861.9
     - --
     - --
     - --
     - 14,347 (synthesis)
     - *Placed timing of the second and third synthesis*
   * - ci-2ce86c8
     - 2ce86c8
     - global placement, with checks and the early sign-off run
     - -115.4
     - -1,203.9
     - --
     - --
     - --
     - 118,706 placed cells
     - *Placed timing of the second and third synthesis*
   * - backend-gp0711
     - 3cf6620
     - clock tree; global routing stopped
     - -63.9 (after the tree)
     - -8,432
     - -38.7
     - 25,260 at iteration 10
     - --
     - --
     - *First pass after placement*
   * - base-gp5
     - d59a94b (part)
     - global placement
     - -110.4
     - --
     - --
     - --
     - --
     - 105,272 synthesized cells
     - *Placed timing closure in the RTL*
   * - base-gp6
     - d59a94b
     - global placement
     - -85.3
     - --
     - --
     - --
     - --
     - --
     - *Placed timing closure in the RTL*
   * - base-gp7
     - 6605252 (part)
     - global placement
     - -73.0
     - --
     - --
     - --
     - --
     - --
     - *Placed timing closure in the RTL*
   * - base-gp8
     - 6605252
     - global placement
     - -58.1
     - --
     - --
     - --
     - --
     - --
     - *Placed timing closure in the RTL*
   * - base-gp9
     - be21559
     - global placement
     - -41.4
     - -116.1
     - --
     - --
     - --
     - 107,295 synthesized, 120,121 placed cells
     - *Placed timing closure in the RTL*
   * - pass1
     - 6605252 (placement of base-gp8)
     - clock tree and repair
     - -21.1 (after the tree)
     - -35.1
     - -11.7 (TNS -151.6)
     - --
     - --
     - 12,943 hold buffers
     - *Clock tree and routing congestion*
   * - pass2
     - be21559 (placement of base-gp9)
     - clock tree and repair; global routing started
     - -11.7 (after the tree)
     - -11.7
     - -18.3 (TNS -268.8)
     - --
     - --
     - 13,484 hold buffers
     - *Clock tree and routing congestion*
   * - ci-2c176f2
     - be21559
     - global placement, with checks and the early sign-off run
     - -41.4
     - -116.1
     - --
     - --
     - --
     - 120,121 placed cells
     - *Placed timing closure in the RTL*
   * - base-r1
     - 9a61f1b
     - global placement; tree and repair; global routing; detailed routing, stopped in iteration 27
     - -110.1 (placed); -23.4 (after the tree)
     - -1,927.6 (placed); -62.6 (after the tree)
     - -45.1 (TNS -1,439.2), after the tree
     - 0
     - 4 after iteration 26 of detailed routing (66,173 after iteration 0); stopped
     - 107,710 synthesized, 119,501 placed cells; 12,442 hold buffers
     - *First routed pass*
   * - ci-9a61f1b
     - 9a61f1b
     - global placement, with checks and the early sign-off run
     - -110.1
     - -1,927.6
     - --
     - --
     - --
     - 119,501 placed cells
     - *First routed pass*
   * - base-r2
     - 9a61f1b
     - base-r1 after global routing; detailed routing bounded at 30 iterations; final, GDS and the whole sign-off run
     - -394.7 (sign-off)
     - -182,536.1 (sign-off)
     - -133.0 (sign-off, 2,850 endpoints)
     - 0
     - 1 after iteration 30 (router); drc and lvs pass
     - 138,276 final cells, 55.1% utilization
     - *Routed pass and the first whole sign-off run*
   * - so-r2
     - 9a61f1b
     - base-r2's layout; the whole sign-off run made again with ``--record``: SIGNOFF FAIL (23 pass, routing fails, rtl, slack, clocks and electrical open)
     - -394.7 (sign-off)
     - -182,536.1 (sign-off)
     - -133.0 (sign-off, 2,850 endpoints)
     - --
     - 1 (routing check)
     - --
     - *Routed pass and the first whole sign-off run*
   * - rr-t1
     - 9a61f1b
     - a copy of base-r2; ``make route-repair`` in parts: repair, placement and global route of the changed nets; detailed routing stopped in its first pass (memory)
     - -46.3 (resizer's estimate, changed nets without wires)
     - -829.1 (same)
     - +3.0 (same, slow and fast corners)
     - 0 (global route of 11,522 changed nets)
     - --
     - 5,805 cells added
     - *Timing repair on the routed database: first trial*
   * - ct1
     - 9a61f1b
     - base-r2's global placement with the new clock tree; stopped in global routing's pin access
     - -32.7 (after the tree)
     - -431.9 (after the tree)
     - -100.7 (after the tree)
     - --
     - --
     - --
     - *Clock tree for the strip, scan order and repair at global route*
   * - r3
     - 9a61f1b
     - synthesis to global routing with repair on its parasitics: fixed outline, register arrays mapped first, new tree, scan order after the tree
     - -111.3 (global-route parasitics)
     - -22,258.9 (same)
     - -52.3 (same)
     - 0
     - --
     - 107,274 synthesized cells; 50.0% starting utilization
     - *Clock tree for the strip, scan order and repair at global route*
   * - r4
     - 9a61f1b
     - r3's global placement with the macro clock pins aimed again after the slew buffers; global routing stopped in its hold repair
     - -6.9 (after the tree); -93.9 (resizer, after setup repair at global route)
     - -24.8 (after the tree)
     - -32.9 (after the tree)
     - 0
     - --
     - --
     - *Clock tree for the strip, scan order and repair at global route*
   * - ws-p4
     - 992f184
     - global placement with each bank's sweep registers kept apart
     - -45.9
     - -106.1
     - --
     - --
     - --
     - --
     - commit 992f184
   * - t1, t2
     - 992f184
     - r5's placement, the tree step alone (no repair), without (t1) and with (t2) the branch points brought back to their sinks; ``clk`` skew 234.5 and 188.3 ps at SS (placement parasitics)
     - --
     - --
     - --
     - --
     - --
     - --
     - *Clock gates copied to the leaves*
   * - r5
     - 992f184
     - ea66220 from synthesis to global routing with repair on its parasitics, twelve threads: clock gates copied to the leaves, tree from the port nets, gated and free registers balanced; ``clk`` skew 259.1 ps at SS and 216.9 at FF, no clock pin over 60 ps
     - -272.9 (global-route parasitics; a hold cell driving 28 fF)
     - -6,341.2 (same)
     - -33.6 (same, 151 endpoints)
     - 0
     - --
     - --
     - *Clock gates copied to the leaves*
   * - r6
     - 992f184
     - r5's global placement with the branch points brought back to their sinks (7af7720), seven threads, to global routing with repair on its parasitics; ``clk`` skew 160.8 ps at SS and 139.5 at FF
     - -186.6 (global-route parasitics); -10.9 after the tree
     - -17,078.2 (same); -21.4 after the tree
     - -5.8 (same); -2.3 after the tree
     - 0
     - --
     - --
     - *Clock gates copied to the leaves*
   * - r6g
     - 992f184
     - r6's saved global route with the slew repair of ``flow/grt_repair.tcl`` (ab7a283); detailed route stopped with the machine
     - -92.9 (resizer's global-route estimate)
     - --
     - -5.8 (same)
     - 0
     - --
     - --
     - *Clock gates copied to the leaves*
   * - r7
     - 992f184
     - r6 with the macro pins aimed 14 ps later and g1's adjustments, stopped during global routing
     - -83.8 (flow's setup repair at global route)
     - --
     - --
     - --
     - --
     - --
     - *Clock gates copied to the leaves*
   * - r8
     - 992f184
     - main at 1d87d95 from synthesis on a fresh machine, twelve threads: macro pins aimed 14 ps later, g1's adjustments, the slew repair after the hold repair; ``clk`` skew 148.2 ps at SS after the tree and 227.0 at global route, 9 of 22 macro pins in their window at FF; detailed route on ten threads
     - -154.7 (global-route parasitics); -2.0 after the tree
     - -22,710.9 (same)
     - -3.7 (same); -7.1 after the tree
     - 0
     - see *Rebuild with the aimed macro offsets*
     - --
     - *Rebuild with the aimed macro offsets and the held-back signal layers*
   * - t-wall
     - 992f184
     - r8's tree with each trunk net across a RAM wall parted pass after pass, on the floorplan of 7e7ba53; stopped at the start of global routing
     - -25.4 (after the tree's repair)
     - -284.1 (same)
     - -267.2 (same)
     - --
     - --
     - --
     - *Clock trunk along the north band*
   * - r9
     - 992f184
     - main at 5a58ea0 (r8's tree, the floorplan of 7e7ba53, scan output port buffers) to global route; detailed route stopped as it began; ``clk`` skew 221.7 ps at SS at global route
     - -144.4 (global-route parasitics); -14.3 after the tree
     - -29,858.9 (same)
     - -82.8 (same); -21.4 after the tree
     - 0
     - --
     - --
     - *Clock trunk along the north band*
   * - r10
     - 992f184
     - main at 0f5c268 (the clock trunk along the north band) on r9's placement, routed and finished; ``clk`` skew 128.5 ps at SS and 85.1 at FF at global route
     - -94.1 (r10-routed); -42.9 at global route; -6.7 after the tree
     - -5,900 (r10-routed); -720.4 at global route
     - -11.7 (r10-routed); +3.0 at global route; +1.9 after the tree
     - 0
     - 0 (router); ``signoff`` routing passes
     - --
     - *Clock trunk along the north band*
   * - r8rr
     - 992f184
     - ``flow/route_repair.tcl`` on a copy of r8's routed database; its detailed route stopped at 39.6 GB a tenth through the first pass
     - -58.3 (resizer's estimate after the repair, extracted wires)
     - -6,892.6 (same)
     - -22.4 (same)
     - 0
     - --
     - --
     - *Clock trunk along the north band*
   * - r10vt
     - 992f184
     - r10's routed layout through the final stage with the threshold repair (441 swaps, none moved); its first form dropped the router's patches (routing check failed), the second (r10vt-b) keeps r10's wires
     - -16.6 (r10vt-routed)
     - -107.5 (r10vt-routed)
     - -1.6 (r10vt-routed)
     - 0
     - r10's wires (DEF differs in the 441 swapped cells only); routing check not run again
     - --
     - *Repair margins at global route (g2), threshold repair of the routed layout (r10vt), the ECO's edit on r10 and tree probes c0 to c4*
   * - g2a
     - 992f184
     - r10's tree database, global route with the repair at margins (35 ps more hold uncertainty on pclk); stopped in its hold step
     - +50.1 at global route, before the hold step
     - --
     - +1.3 at global route, before the hold step
     - --
     - --
     - --
     - *Repair margins at global route (g2), threshold repair of the routed layout (r10vt), the ECO's edit on r10 and tree probes c0 to c4*
   * - g2
     - 992f184
     - r10's tree database, global route with one pass of the repair at margins (25 ps more on pclk, hold buffers bounded at 2%); not routed in detail
     - -30.9 at global route (+9.8 before the changes were legalized and routed)
     - --
     - +4.8 at global route
     - 0
     - --
     - --
     - *Repair margins at global route (g2), threshold repair of the routed layout (r10vt), the ECO's edit on r10 and tree probes c0 to c4*
   * - g3
     - 992f184
     - r10's tree database, global route with the repair at margins in three passes (907905a), routed in detail and finished with the threshold repair (5e18c2d); g3-routed: routing, rtl and placement pass
     - +0.3 (g3-routed); -44.3 routed before the threshold repair; +45.8 at global route
     - 0.0 (g3-routed); 0.0 at global route
     - -1.0 (g3-routed); +7.0 at global route
     - 0
     - 0 (router); ``signoff`` routing passes
     - 19,561 (``signoff`` figures)
     - *Repair margins at global route (g2), threshold repair of the routed layout (r10vt), the ECO's edit on r10 and tree probes c0 to c4*
   * - g3b
     - 992f184
     - g3's routed layout through the final stage again with the threshold repair of 8e34874 (41 swaps); g3b-routed: slack passes every timing item
     - +0.3 (g3b-routed)
     - 0.0 (g3b-routed)
     - +0.15 (g3b-routed)
     - 0
     - g3's wires
     - --
     - *Repair margins at global route (g2), threshold repair of the routed layout (r10vt), the ECO's edit on r10 and tree probes c0 to c4*
   * - c0 to c4
     - 992f184
     - tree probes on r10's placement, global route without repair; ``clk`` skew 104.3 ps at SS with the committed steps (c0), 70.9 ps with a sibling balance and ICGx5 gates in place of slew buffers (c4)
     - --
     - --
     - --
     - --
     - --
     - --
     - *Repair margins at global route (g2), threshold repair of the routed layout (r10vt), the ECO's edit on r10 and tree probes c0 to c4*
   * - eco-r10
     - 992f184
     - ``make eco-edit`` on r10's routed layout: posting pins moved, 500 ps links, 262 cells added, 1 moved; its detailed route stopped twice on DRT-1231 and, as eco-r10b, at 30% of its first pass to free the memory for g3
     - -34.3 (resizer's estimate after the repair, extracted wires and estimates of the changed nets)
     - -1,220.0 (same)
     - +3.0 (same)
     - --
     - --
     - --
     - *Repair margins at global route (g2), threshold repair of the routed layout (r10vt), the ECO's edit on r10 and tree probes c0 to c4*
   * - g3c
     - 992f184
     - g3's routed layout through the final stage of 190d495: the clk tree balanced by 118 threshold swaps (registers from -66.2/+63.8 to -47.2/+50.1 ps of the mean at SS), 44 swaps for setup, 3 for hold, 5 for slew
     - +0.3
     - 0.0
     - +0.15
     - 0
     - g3's wires
     - 19,561 (``signoff`` figures)
     - *Clock balance by threshold swaps*
   * - g3c-routed, g3c-whole
     - 992f184
     - ``signoff run --only slack,electrical,clocks,placement,routing`` on g3c (each passes; only the stale pending rows failed), then the whole run: 28 checks pass, ``record`` fails on the figures recorded from so-r2; g3c-whole-rec, the whole run again with ``--record`` on 0351330: SIGNOFF PASS, 28 checks
     - +0.31
     - 0.0
     - +0.15
     - --
     - 0 (``routing`` passes)
     - 19,561
     - *Clock balance by threshold swaps*
   * - eco-g3c
     - 992f184
     - ``make eco`` on g3c (0351330): posting pins moved, 500 ps links, 12 added, 42 resized, none moved; detailed route left 819 violations along the posting nets' new path (a first edit, with the posting nets on stale guides, had 77,448 after the first pass and was stopped); eco-g3c-whole: SIGNOFF FAIL, 27 pass, setup -19.8 ps at SS on 47 endpoints, 2 slew pins, no record row; ``routing`` and ``frozen`` pass; the final stage again with the threshold repair to 25 ps (9f03fdd, 284 swaps), then eco-g3c-whole2: SIGNOFF OPEN, 28 pass, ``electrical`` (2 slew pins) and ``record`` open
     - +25.1 (eco-g3c-whole2)
     - 0.0
     - +3.0 (eco-g3c-whole2)
     - 0 (incremental global route)
     - 819 (router)
     - --
     - *Timing ECO on the closed base*
   * - eco-g3c-fix2
     - 992f184
     - ``make eco ECO_FROM=g3c`` on eed4323: a BUFx4 at every posting port, 349 added, 382 resized, none moved; detailed route left 663 router markers; final stage 368 swaps; read views within 10 ps at SS, TT and FF; eco-g3c-fix2-whole: 28 pass, ``electrical`` open on one pin at 324.5 ps at SS, ``record`` failed on the stale pending row and wrote the ``hrq_eco`` figures
     - +25.1 (ECO's extraction)
     - 0.0
     - +2.8
     - 0 (incremental global route)
     - 663 (router)
     - 19,597
     - *Buffers at the moved posting ports*
   * - eco-g3c-fix3, eco-g3c-fix3b
     - 992f184
     - BUFx4 drivers for the 318 long posting output wires moved 262 cells (fix3, stopped at its edit); a BUFx4 repeater halfway on each instead, 653 added, 1 resized, none moved (fix3b, 8fbebc0): its second detailed route left 926 router markers, and the final stage found no slew pin and ended at setup +25.1 ps on the ECO's extraction; eco-g3c-fix3b-whole (``signoff run signoff/hrq_eco.toml`` whole, from 5dc7aa4): SIGNOFF PASS hrq_eco, 30 checks, setup +25.1 ps, hold +2.8 ps, ``record`` 20 of 20 against eco-g3c-fix2-whole's row
     - +25.1 (ECO's extraction, fix3b)
     - 0.0
     - +2.8 (fix3b)
     - 0 (incremental global route)
     - 926 (router, fix3b)
     - 19,628 (fix3b)
     - *Buffers at the moved posting ports*
   * - c5
     - 992f184
     - g3's placement, the tree of flow/clock.tcl with trunk repeaters every 50 um and one strengthening pass (not committed), routed globally; clk tree pins 88.0 ps worst at SS, 20 over 60 ps (g3: 172.7 ps, 41); pclk 57.6 ps, none over; skew 87.7 ps at SS (g3: 128.5 ps)
     - +34.5 (global route)
     - 0.0
     - -10.7 (global route)
     - 0
     - --
     - --
     - *Clock tree with trunk repeaters*
   * - d0
     - 992f184
     - g3's placement through the tree stage of 42298d4 with the flow's settings (trunk repeaters and tree strengthening off): the same 91 tree-stage lines as r10's tree
     - -6.7 (placement estimate)
     - -30.2
     - +1.9 (placement estimate)
     - --
     - --
     - --
     - *Clock tree with trunk repeaters*
   * - rel-eed4323
     - 992f184
     - ``make signoff`` on a clean clone of eed4323: the base rebuilt to g3c's figures (same global route slack, detailed route marker counts and 167 final-stage swaps); ``signoff run signoff/hrq.toml``: SIGNOFF PASS, 28 checks, ``record`` 20 of 20; scan shift, reset simulation, report-final, hand-off views and their reading pass, report-clock fails as on g3c; ended by hand at the ECO's detailed route
     - +0.31
     - 0.0
     - +0.15
     - 0
     - 0
     - 19,561
     - *Clean rebuild of the base by make signoff*
   * - c5b
     - 992f184
     - g3's placement, the tree stage of 42298d4 with HRQ_TRUNK_SEGMENT_UM=40 and HRQ_TREE_SLEW_PS=45, routed globally; clk tree pins 66.2 ps worst at SS, 5 over 60 ps (tap 8's leaf buffers); pclk 54.5 ps; skew 97.9 ps at SS
     - +27.1 (global route)
     - 0.0
     - +0.3 (global route)
     - 0
     - --
     - --
     - *Clock tree with trunk repeaters*
   * - c5c
     - 992f184
     - g3's placement, the tree stage of f1795e8 with c5b's settings and HRQ_SPLIT_BUFFER_SINKS=8, routed globally; no clk or pclk network pin over 60 ps (worst 56.2 ps at a register clock pin); skew 190.2 ps at SS, the balancing of the taps stopped after its first round; not routed
     - +33.7 (global route)
     - 0.0
     - +4.1 (global route)
     - 0
     - --
     - --
     - *Clock tree with trunk repeaters*
   * - m1
     - 6a5e1d2
     - ``make final`` on the repaired RTL in the flow's settings: global route's repair ended at setup +50.2 ps and hold +7.0 ps after three passes, no overflow; detailed route without violations after ten passes; the final stage's threshold repair made 59 swaps
     - +1.1
     - 0.0
     - +0.1
     - 0
     - 0
     - 19,902
     - *RTL repairs and the new layout*
   * - m1-whole
     - 6a5e1d2
     - ``signoff run signoff/hrq.toml --record`` whole on m1 (``scripts/signoff_all``): SIGNOFF PASS hrq, 28 checks; setup +1.1/+222.0/+316.3 ps and hold +16.7/+8.1/+0.14 ps at SS/TT/FF; beside it report-clock failed (73/4/4 pins over 60 ps) and read-views failed (1 figure at FF); the ECO's detailed route was ended unfinished
     - +1.1
     - 0.0
     - +0.14
     - 0
     - 0
     - 19,573
     - *RTL repairs and the new layout*
   * - eco-m1
     - 6a5e1d2
     - ``make eco`` on m1 at b66d25f: posting pins moved, 500 ps links, 737 added, 341 resized, none moved; detailed route 6,193 s after three DRT-1231 attempts, 3,616 router markers from its sixth pass to its thirty-first; final stage 164 swaps
     - +25.7
     - 0.0
     - +2.5
     - 0
     - 3,616 (router)
     - 19,648
     - *RTL repairs and the new layout*
   * - eco-m1-whole
     - 6a5e1d2
     - ``signoff run signoff/hrq_eco.toml --record`` whole on eco-m1, with the base's 224 supply points: SIGNOFF PASS hrq_eco, 29 checks; setup +25.7/+178.3/+236.3 ps and hold +16.7/+10.2/+2.5 ps at SS/TT/FF; IR 2.52%; ``routing`` and ``drc`` pass; beside it (eco-m1-scripts) eco-count 0.83% added or resized, none moved, read-views REVISION=hrq_eco failed at FF on 1 figure, scan shift 17 of 17
     - +25.7
     - 0.0
     - +2.5
     - 0
     - 0
     - 19,648
     - *RTL repairs and the new layout*
   * - m2
     - 6a5e1d2
     - m1's global placement, the port buffers at their pins (6c44743) and c5d's tree settings, through the tree stage: 935 port buffers moved, trunk of 39 buffers, tap branches within 28.4 ps at SS on the placement estimate; global route ended unfinished with the session
     - -0.5 (tree stage)
     - --
     - +1.8 (tree stage)
     - --
     - --
     - --
     - *Base trial m2*
   * - fn-s1
     - c7137b2
     - ``signoff run --only lock,design,bench,coverage,mutants``, ``make reset-xcheck`` and ``make reset-data-check`` on the mended RTL: all pass; 99.9% lines, 99.6% branches, mutants 28 of 30 and 19 of 20
     - --
     - --
     - --
     - --
     - --
     - --
     - *The sweep repair and the layout from it*
   * - s1
     - c7137b2
     - ``make final`` with the flow of 52275e7 (port buffers at their pins, trunk repeaters, stronger tree buffers, load splits): overflow cleared in 12 rounds, detailed route clean after 8 iterations, 67 threshold swaps
     - +1.3
     - 0.0
     - -8.1
     - 0
     - 0
     - 19,674
     - *The sweep repair and the layout from it*
   * - s1-whole
     - c7137b2
     - ``signoff run signoff/hrq.toml`` whole on s1: SIGNOFF FAIL hrq, 27 checks pass, ``slack`` (hold -0.17/-8.1 ps at TT/FF on input paths) and ``electrical`` (1 slew pin) fail; setup +1.3/+228.7/+317.1 ps; beside it report-clock failed (13/5/3 pins over 60 ps, skew 298.6 ps from ``u_post.qst_re``), read-views passed at every corner, scan shift 17 of 17, report-final 54.7% and 1.6% SLVT
     - +1.3
     - 0.0
     - -8.1
     - 0
     - 0
     - 19,674
     - *The sweep repair and the layout from it*
   * - s1m
     - c7137b2
     - ``make final`` with the mend of the routed database on s1's detailed route: 9 delay buffers in front of ``u_post.qst_re``'s leaf, 35 slew and 22 hold buffers, 214 nets routed again (2,247 router markers left, three DRT-1231 restarts), 2 threshold swaps after it
     - +0.4
     - 0.0
     - +3.2
     - 0
     - 2,247
     - --
     - *The sweep repair and the layout from it*
   * - s1m-whole
     - c7137b2
     - ``signoff run signoff/hrq.toml`` whole on s1m: SIGNOFF FAIL, 26 checks pass; ``slack`` fails on setup at SS (-9.9 ps, 18 endpoints from ``post_wready``) and on the two pending rows of s1 with nothing left under them, ``electrical`` on its pending row alone; hold, slew, ``drc`` and ``routing`` met
     - -9.9
     - -90.6
     - met
     - 0
     - 0
     - --
     - *The sweep repair and the layout from it*
   * - s2
     - c7137b2
     - s1m with the final stage's listed swap (``hold31275`` to SLVT, ``flow/final_swaps.txt``), the stage's last steps run by hand in the recipe's order
     - +0.4
     - 0.0
     - +3.2
     - 0
     - 2,247
     - --
     - *The sweep repair and the layout from it*
   * - s2-whole
     - c7137b2
     - ``signoff run signoff/hrq.toml --record`` whole on s2: SIGNOFF FAIL, 27 checks pass; ``slack`` fails on setup at SS (-7.4 ps, 10 endpoints from ``hreq_valid``, behind a hold cell that the mend put at the port); hold +8.9/+8.1/+3.2 ps, skew 92.9 ps, ``electrical``, ``drc`` and ``routing`` pass; beside it report-clock failed (13/5/3 tree pins over 60 ps), read-views passed at every corner, scan shift 17 of 17, report-final 54.7% and 1.6% SLVT
     - -7.4
     - -32.6
     - +3.2
     - 0
     - 0
     - --
     - *The sweep repair and the layout from it*
   * - s3
     - c7137b2
     - s2 with the second listed swap (``hold31276`` at ``hreq_valid`` to SLVT, ``flow/final_swaps.txt``), the stage's last steps run through ``make`` on s2's results in the recipe's order
     - +0.4
     - 0.0
     - +3.2
     - 0
     - 2,247
     - --
     - *The sweep repair and the layout from it*
   * - s3-whole-1
     - c7137b2
     - ``signoff run signoff/hrq.toml --record`` on s3, stopped after 852 s: ``slack`` passed every timing item and failed only on the pending row ``hrq:slack:setup/*`` with nothing under it; the row was removed
     - +0.4
     - 0.0
     - +3.2
     - --
     - --
     - --
     - *The sweep repair and the layout from it*
   * - s3-whole
     - c7137b2
     - ``signoff run signoff/hrq.toml --record`` whole on s3: SIGNOFF PASS hrq, 28 checks; setup +0.4/+224.5/+316.6 ps and hold +8.9/+8.1/+3.2 ps at SS/TT/FF, skew 92.9 ps, IR 2.52%; beside it (s3-scripts) report-clock failed (13/5/3 tree pins over 60 ps), read-views passed at every corner, scan shift 17 of 17, report-final 54.7% and 1.6% SLVT, the five bad cases rejected
     - +0.4
     - 0.0
     - +3.2
     - 0
     - 0
     - 19,683
     - *The sweep repair and the layout from it*
   * - eco-s3
     - c7137b2
     - ``make eco`` on s3 at 14570c1: posting pins moved, 500 ps links, 641 added, 4 resized, none moved; detailed route of 1,276 nets in 2,756 s, no DRT-1231 stop, no router marker; final stage 110 swaps
     - +16.1
     - 0.0
     - +3.2
     - 0
     - 0
     - --
     - *The sweep repair and the layout from it*
   * - eco-s3-whole
     - c7137b2
     - ``signoff run signoff/hrq_eco.toml --record`` whole on eco-s3: SIGNOFF PASS hrq_eco, 29 checks; setup +16.1/+191.7/+256.6 ps and hold +11.2/+9.3/+3.2 ps at SS/TT/FF; IR 2.52%; ``routing`` and ``drc`` pass; beside it (eco-s3-scripts) eco-count 0.64% added or resized, none moved, read-views REVISION=hrq_eco passed at every corner, scan shift 17 of 17, 1.7% SLVT
     - +16.1
     - 0.0
     - +3.2
     - 0
     - 0
     - 19,748
     - *The sweep repair and the layout from it*
   * - c5d
     - 992f184
     - g3's placement, the tree stage of ace3b5a with c5c's settings, routed globally; clk network 0 pins over 60 ps (worst 59.5 ps at tap 8's level buffer input); skew 125.7 ps at SS, 77.1 ps at FF; detailed route ended unfinished with its session
     - +29.3 (global route)
     - 0.0
     - +7.0 (global route)
     - 0
     - --
     - --
     - *Clock tree with trunk repeaters*
   * - ci-c853e84
     - 992f184
     - global placement without the timing-driven rounds, with checks and the early sign-off run; ``.ci/run`` passed in 782 s
     - --
     - --
     - --
     - --
     - --
     - --
     - *Rebuild with the aimed macro offsets and the held-back signal layers*
   * - ci-d7eda99
     - 992f184
     - global placement without the timing-driven rounds, with checks and the early sign-off run; ``.ci/run`` passed in 1,139 s
     - --
     - --
     - --
     - --
     - --
     - --
     - *Clock gates copied to the leaves*
   * - g1
     - 992f184
     - r5's tree database routed globally only, with M2 and M3 adjustments of 0.50 and 0.40
     - --
     - --
     - --
     - 0
     - --
     - --
     - *Clock gates copied to the leaves*
