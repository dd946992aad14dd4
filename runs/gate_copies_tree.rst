Clock gates copied to the leaves
================================

r3's tree (see *Clock tree for the strip, scan order and repair at global route*) had 385.3 ps of
``clk`` skew at SS on its global route. This record traces it, gives the change that followed
(ea66220) and the runs that judged it.

Trace of r3's skew
------------------

A probe timed r3's ``5_1_grt.odb`` with its global routes' parasitics in the functional mode and
walked every register's clock path from its pin to the port (probe scripts in the build area, not
committed). 26,011 ``clk`` registers, at SS:

- Insertion 519.6 to 904.8 ps, mean 627, standard deviation 58.2 ps; by 20 ps bins the bulk runs
  from 540 to 740 ps, so the skew is a spread over the whole tree and not a few late branches.
- Each path has 16 to 23 stages (17: 4,193; 18: 6,343; 19: 6,189; 20: 4,785; 21: 3,520; 22: 869;
  23: 87 registers). Every path carries 2 to 9 of the slew-mending buffers of ``flow/clock.tcl``
  and 2 to 9 of the builder's delay buffers. A least-squares fit of insertion on the stage kinds
  gives about 23.5 ps for each mending buffer, 23.4 ps for each delay buffer and 60.7 ps for a
  clock gate, with 44.3 ps of residual.
- 17,585 registers sit behind the 187 clock gates. The gates' clock pins arrive from 338 to
  600 ps, since each was hung at the tap that aimed its branch's mean at the fast corner; the
  delay from a gate's clock pin to the mean of its registers runs from 87 ps
  (``u_mod.vector[6]``, 49 registers) to 310 ps (``u_reply.bank[4].u_bank.entry[4]``, 136
  registers), and within one gate the registers spread by up to 146 ps (median 13, 90th
  percentile 76). The latest register, ``u_reply.bank[4].u_bank.entry[4].stored_data[0]``,
  spends 390 ps between that gate's clock pin and its own, two of the stages being mending
  buffers on the gated tree's root net.
- The 8,426 free registers arrive from 531 to 763 ps.

The gated trees therefore carry the spread. Their delays differ by 220 ps at SS and scale
differently from the gate's own arrival between corners, so aiming the gate at FF left SS
skewed, and the mending rounds, which judge every clock net with the leaf layers' resistance,
added stages on trunk nets to some branches only.

Change (ea66220)
----------------

- Before the tree is built, each gate's registers are split on each side of the macros into
  clusters of at most ten within 20 um, and each cluster gets a copy of the gate at its centre
  with the gate's clock, enable and test inputs.
- The tree is built from the port nets only (``-clk_nets {clk pclk}``), with the gate copies as
  the builder's macro sinks in clusters of ten within 20 um, so that the gated nets get no tree.
- Where the tree parts into gated and free branches, the earlier kind gets delay buffers until
  the two means are nearest at SS and FF together.
- The gates are no longer hung and aimed; the macros still are.
- Driver copies for the far side of a macro are made on leaf nets only, and slew is mended on
  trunk nets only for sinks more than 100 um from their driver.

Trial t1 on r5's placement
--------------------------

A trial script ran the flow's tree step (the project's ``flow/clock.tcl`` before and after
``clock_tree_synthesis``, without the repair of ``flow/cts_repair.tcl``) on r5's placed database
and timed it with placement parasitics. It had the first form of the balance step, which could
delay free branches only.

- 187 gates, 2,306 copies. The builder clustered the 2,493 gate sinks into 263 and the 8,450
  free registers into 856.
- Split 35, 21 and 11 wide nets in three passes; 43 leaf nets across a macro, 46 copies; 37
  mending buffers, against 569 in r3.
- Gated registers came 22.4 ps (SS) and 24.5 ps (FF) earlier than free ones; the first form of
  the balance step put no buffer, and it now delays the gated branches in that case.
- Stages per path 12 or 13 (against 16 to 23), insertion mean 478 ps with standard deviation
  23.7 ps (against 58.2 ps in r3 at global route).

.. list-table:: ``clk`` arrival, placement parasitics (ps)
   :header-rows: 1

   * - Figure
     - r3 after its tree and repair (4_cts.odb)
     - t1 (tree step only)
   * - SS: min, 1st percentile, median, 99th percentile, max
     - 527.3, 533.5, 595.1, 696.3, 751.3
     - 406.8, 439.8, 473.5, 586.2, 641.3
   * - Skew at SS
     - 224.0
     - 234.5
   * - FF: min, max, skew
     - 324.1, 474.8, 150.6
     - 258.9, 452.0, 193.1

The whole-tree skew did not fall at placement, but its spread did, and the latest registers are
now in one place: the 302 registers east of x = 560 um have a median of 592 ps against 473 ps
overall. There the builder's level-6 buffer ``clkbuf_6_61__f_clk_regs`` stands at x = 464 um,
west of the macro column, and drives nine leaf buffers at x = 578 to 587 um over about 160 um,
115 ps of wire at SS: a branch point that fell on the macros was moved off to the near side. The
macro clock pins at the two ends (free lists, reorder slots 0, 1 and 7, queue state RAM 1's read
port) were 54 to 105 ps late at SS, since every tap within reach there is late; 18 of 26 macro
pins stayed outside their window after the aim rounds. The trunk mending beyond 100 um is the
first answer to that branch; the end-of-strip branches remain open.

r5 after the tree
-----------------

r5 is a rebuild from synthesis with main at ea66220 (RTL 992f184, the gate copies and the
balance step in both forms), on twelve threads pinned to cores 0 to 11, in a worktree of its own
(branch ``r5-run``). Its tree stage took 33 min 29 s. From its log, with placement parasitics:

- 2,306 gate copies; one balance buffer took the gated registers from 22.4 ps (SS) and 24.5 ps
  (FF) early to 0.4 ps late and 10.9 ps early.
- 49 mending buffers in three rounds, 5 repeaters on the long macro clock pin wires.
- 16 of 26 macro clock pins in their window at FF after the second aim; the ten outside are at
  the strip's ends (free lists 35 and 70 ps late, reorder slots 0, 1 and 7 38 to 51 ps late,
  queue state RAM 1's read port 72 ps late, slots 5 and 6 and request staging 1 4.6 to 21.7 ps
  early) and queue state RAM 0's ``pclk`` write port, fed across the strip, 172 ps late.
- The scan order put 21,666 of 26,098 neighbouring pairs on one leaf net (6,186 before), for
  72,954 um of chain wire against 58,228 um.

.. list-table:: After the tree and its repair, placement parasitics (CTS logs)
   :header-rows: 1

   * - Figure
     - r3
     - r5
   * - Setup before repair (ps)
     - -306.2
     - -770.7 (the gate copies' enable nets, before their buffering)
   * - Hold before repair (ps)
     - -187.6
     - -137.0
   * - Hold endpoints failing before hold repair
     - 5,861
     - 3,016
   * - Hold buffers inserted
     - 79
     - 74
   * - Setup after repair (ps), TNS (ps)
     - -24.9, -78.0
     - -21.9, -94.7
   * - Hold after repair (ps)
     - -54.0
     - -1.6
   * - Slew buffers of the tree
     - 569
     - 49

Branch points brought back to their sinks (7af7720)
---------------------------------------------------

r5's tree, probed after its stage with placement parasitics, had its latest registers at the
east end as in t1: the 302 registers east of x = 560 um at a median of 594 ps against 493 ps
overall (skew 168.8 ps at SS and 125.7 ps at FF after the repair). The builder's branch points for
that end had fallen on the request staging RAMs (x = 466 to 557 um) and stood at x = 463 to
467 um. The tree step now moves each of the builder's buffers that is more than 40 um from the
centre of its sinks to that centre, in up to three passes, before the wide nets are split.

Trial t2 repeated t1 with that step (tree step only, r5's placement, placement parasitics). The
step moved 25, 8 and 2 buffers in its three passes; one balance buffer took the gated registers
from 14.8 ps (SS) and 24.9 ps (FF) early to 9.2 ps late and 10.1 ps early.

.. list-table:: ``clk`` arrival after the tree step, placement parasitics (ps)
   :header-rows: 1

   * - Figure
     - t1
     - t2
   * - SS: min, 1st percentile, median, 99th percentile, max
     - 406.8, 439.8, 473.5, 586.2, 641.3
     - 481.7, 489.5, 532.3, 608.3, 670.0
   * - Skew at SS, at FF
     - 234.5, 193.1
     - 188.3, 141.6
   * - Macro clock pins 30 to 40 ps early at FF
     - 9 of 26
     - 17 of 26

In t2 the east end's macros came within 12 ps of the mean or better (free lists 9.4 and 3.4 ps
early, reorder slot 7 11.4 ps early); the west end's stay late (reorder slots 0 and 1 44 and
37 ps late, queue state RAM 1's read port 83 ps late), as does queue state RAM 0's ``pclk``
write port, fed across the strip (172 ps late). r6 takes r5's global placement with this step.

r5 at global route
------------------

r5's global routing stage took 1 h 25 min on twelve threads (r3: 2 h 47 min on four): pin
access 11 min 29 s, the route 16 min 14 s without overflow (1,842,404 um, against 1,927,135 um in
r3; 22.8% of the resources, M6 the fullest at 32.1%), then the flow's repair on global-route
parasitics: 262 slew violations (355 buffers, 375 s), 762 setup endpoints at -183.7 ps (the worst
5% repaired, 1,389 cells resized, 1,384 of them to a faster threshold flavour, 58 buffers, to
-26.3 ps in the resizer's estimate), then 1,154 hold endpoints, which left -27.4 ps on
``u_reply.bank[5].u_bank.hit_data[33]`` after 1,240 iterations (``RSZ-0064``, 28 hold buffers
kept). ``make report-grt-timing`` then gave (its lines in ``runs/excerpts/r5_report_grt_timing.txt``,
the stage's in ``runs/excerpts/r5_5_1_grt.txt`` and ``r5_4_1_cts.txt``):

.. list-table:: Global-route parasitics after the flow's repair
   :header-rows: 1

   * - Figure
     - r3
     - r5
   * - Setup at SS (ps), TNS (ps)
     - -111.3, -22,258.9
     - -272.9, -6,341.2
   * - Setup endpoints failing at SS
     - not counted
     - 197 (171 of them in the context banks; the worst on ``hit_data``)
   * - Hold (ps), endpoints failing at FF
     - -52.3, not counted
     - -33.6, 151 (``xs_data`` and ``u_req.u_start`` behind ``xs_ready``, bank 7's ``hit_data``)
   * - Pins over their slew limit
     - 275
     - 254
   * - Register clock pins over 60 ps, worst
     - 1, 61.4 ps
     - 0, 56.6 ps
   * - ``clk`` insertion at SS: mean, min, max (ps)
     - 626.7, 519.6, 904.8
     - 507.4, 432.2, 691.3
   * - ``clk`` skew at SS and FF (ps)
     - 385.3, 263.1
     - 259.1, 216.9
   * - ``clk`` macro pins 30 to 40 ps early at FF
     - 5 of 22
     - 5 of 22 (5 more within 10 ps of the window)

The worst setup path is one that the hold repair made: ``u_reply.bank[4].u_bank.entry[5]
.stored_row[4]`` to ``hit_data[123]`` runs through two of its delay cells, and the second,
``hold30034`` (HB4xp67), drives 28 fF of wire with a slew of 674 ps and a delay of 381 ps. The
hold misses at FF left are port registers behind ``xs_ready`` about 50 ps after the mean arrival
(``u_req.u_start.count[1]`` at 362 ps against the mean 312.5 ps: -33.6 ps) and the banks' hit
registers against their entries' gated leaves. Both follow the skew that is left, which r6 (the
branch points brought back) is for. Not run on r5: detailed routing and sign-off.

Slew repaired again after the hold repair
-----------------------------------------

A trial on r5's saved global route (``flow/grt_repair.tcl``'s repairs without its incremental
routes, global-route parasitics, six threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold (ps)
     - Pins over their slew limit
   * - r5 as routed globally
     - -272.9
     - -33.6
     - 254
   * - Slew and capacitance repaired (72 nets, 86 buffers, 24 cells resized)
     - -66.6
     - -33.6
     - 12
   * - Then setup, at most 150 iterations (819 cells resized, 818 to a faster threshold flavour)
     - -3.9
     - -108.4
     - 12

The slew repair is kept, as ``POST_GLOBAL_ROUTE_TCL`` with the incremental route of its nets; the
setup repair is left out, since its threshold swaps reached the paths into the RAMs' write data
(the worst setup endpoint left was ``u_reply.bank[6]``'s ``wd_in[5]``) and cost 75 ps of hold.
It first runs in the next global routing stage.

t3 and r6
---------

- t3 repeated t2 with the tree step of 9a84f21, where one procedure gives the centre of a list of
  pins to the branch-point, split and copy steps. Its counts matched t2's line for line through
  the balance step (25, 8 and 2 buffers moved; 45, 17 and 13 nets split; 44 nets and 47 copies;
  one balance buffer, 9.2 ps and -10.1 ps), and it was stopped in the aim rounds to free its cores.
- r6 takes r5's global placement (``PLACED_FROM=r5``) with the branch-point step (r6-run at
  7af7720), on seven threads pinned to cores 8 to 14. After its tree and repair (placement
  parasitics): setup -10.9 ps (TNS -21.4 ps), hold -2.3 ps, 3,118 hold endpoints before the hold
  repair and 50 hold buffers, 17 of 26 macro clock pins in their window at FF. Its global route
  has no overflow (1,849,602 um); the flow's setup repair found 1,025 endpoints and ended at
  -46.0 ps in the resizer's estimate, and its hold repair started on 865 endpoints and ended at
  -5.8 ps on ``u_reply.events_fit`` (36 hold buffers). The stage took 1 h 19 min. ``make
  report-grt-timing`` (lines in ``runs/excerpts/r6_report_grt_timing.txt``):

.. list-table:: Global-route parasitics after the flow's repair
   :header-rows: 1

   * - Figure
     - r5
     - r6
   * - Setup at SS (ps), TNS (ps)
     - -272.9, -6,341.2
     - -186.6, -17,078.2
   * - Hold (ps)
     - -33.6
     - -5.8
   * - Pins over their slew limit
     - 254
     - 159
   * - Register clock pins over 60 ps, worst
     - 0, 56.6 ps
     - 1, 82.8 ps (``u_reply.s3_event[80]``)
   * - ``clk`` insertion at SS: mean, min, max (ps)
     - 507.4, 432.2, 691.3
     - 565.6, 495.6, 656.4
   * - ``clk`` skew at SS and FF (ps)
     - 259.1, 216.9
     - 160.8, 139.5
   * - ``clk`` macro pins 30 to 40 ps early at FF
     - 5 of 22
     - 1 of 22

Bringing the branch points back took 98 ps off the skew at SS, and hold to -5.8 ps. The macro
pins, aimed on placement parasitics, now land early at global route: 20 of the 22 are 38.5 to
73.6 ps early at FF (median about 49 ps, against the window's 30 to 40; context bank 4, at
38.5 ps, is the one in it), and reorder slots 0 and 1 are 12.2 and 7.5 ps late. Setup and the slew pins were not yet repaired again after the hold
repair (``flow/grt_repair.tcl`` came after r6 started); r6's setup paths were not read.

CI
--

ci-d7eda99 is ``.ci/run`` on a clean clone of d7eda99 with an empty HOME, with CI's placement
left without the timing-driven rounds (``GPL_TIMING_DRIVEN=0`` from ``scripts/ci``): 5 of 5 steps
passed in 1,139 s. The flow through global placement took 971 s (synthesis 413 s, global
placement 210 s against 729 s in ci-7e4c304), the function checks 470 s beside it, the early
sign-off run 168 s and the placed checks 80 s.

Global route with more of M2 and M3 held back (g1)
--------------------------------------------------

base-r2's detailed route began with 66,173 violations, 37,117 of them on M2 and 16,300 on M3.
Trial g1 routed r5's tree database globally with M2 and M3 adjustments of 0.50 and 0.40 (0.20 and
0.25 before), six threads, global route only: no overflow, 1,876,991 um of wire (r5 1,842,404 um),
M2 demand 351,412 against 489,444 and M3 517,572 against 608,575 (the router's units), usage
25.8% in all. ``flow/route.tcl`` takes these adjustments for the next global route; no detailed
route has run with them.

ci-c20bebb, the same on c20bebb (the global routing adjustments and records since d7eda99),
passed 5 of 5 steps in 1,179 s (the flow through global placement 1,032 s, the function checks
459 s beside it, the early run 147 s, the placed checks 77 s).

Slew repair after the hold repair on r6's global route (r6g)
------------------------------------------------------------

r6g took r6's saved global route (r6-run at 7af7720) and applied ``flow/grt_repair.tcl`` of
ab7a283 to it, in a session of its own, timed with the global routes' parasitics. The repair
found 53 slew violations and put 61 buffers into 53 nets, resized 22 cells, and took 62 s, and
detailed placement then moved no cell more than 14.3 um. In the resizer's estimate:

.. list-table:: r6's global route before and after the slew repair
   :header-rows: 1

   * - Figure
     - r6
     - r6g
   * - Setup at SS (ps)
     - -186.6
     - -92.9
   * - Hold (ps)
     - -5.8
     - -5.8
   * - Pins over their slew limit
     - 159
     - 0

r6g's detailed route was started on ten threads and ended about a quarter of an hour in, when
the machine it ran on was replaced, along with every database under ``build/``. It gave no
routed figure. ``make report-grt-timing`` was not run on r6g, so its skew and macro offsets are
r6's.

r7 (branch ``r7-run``, 0aa4fb3) was r6 with the macro clock pins aimed 14 ps later and the M2 and
M3 adjustments of g1. Its flow setup repair at global route ended at -83.8 ps against r6's
-46.0 ps, and it was stopped before its global route was saved, so its tree was not judged.
