First routed pass
=================

Run base-r1 took commit 9a61f1b from synthesis through detailed placement, scan stitching, the
clock tree with its repair, global routing and into detailed routing, in one chain of the
project's make targets (``make final``). Synthesis and global placement ran on eight threads, as
in CI, and every later stage on twelve (cores 0 to 11). Run ci-9a61f1b is ``.ci/run`` on a clean
clone of the same commit; it gave the same placed figures.

What changed against pass2
--------------------------

Three changes went into 9a61f1b, each aimed at a cause that pass1, pass2 and trial2 had shown.

* The context banks' read words meet in one module a side, ``hrq_read_merge``, which synthesis
  keeps whole (``keep_hierarchy``). Flattened, synthesis had paired each east bank with a west
  bank in the read OR, so every east bank's terms crossed the column of context bank 4 on their
  own. Now one 128-bit word from each side reaches the centre.
* The M6 power straps run at the M7 pitch of 10.8 um instead of 5.4 um. M6 is the only
  horizontal layer over the RAM columns, and the straps had taken about a sixth of its tracks.
  The M7 straps, which carry the block's supply pins and the assumed M8 crossings, are
  unchanged. The IR drop of this grid has not been measured yet.
* After the tree is built and the macros are hung, ``flow/clock.tcl`` mends the clock slew: on
  every tree net whose own driver's input is within the limit, the sinks over 55 ps at the slow
  corner get a BUFx12 of their own, halfway along the wire for one sink and at the centre of
  each 30 um square for several. On the tree database of pass2 this took the clock pins over
  55 ps at SS from 383 to none with 118 buffers, in 89 seconds.

Placement
---------

Global placement of 9a61f1b (base-r1 and ci-9a61f1b alike) gave a worst setup slack of
-110.1 ps at SS (TNS -1,927.6 ps) with placement parasitics, against -41.4 ps on be21559. The
worst path runs from ``u_req.entry_queue[1]`` through six placement buffers, about 500 ps of
wire, to ``u_req.lookup_enable``; the next is the same pair of registers to
``u_req.lookup_full`` (-64.4 ps). The read merge does not touch request intake, so this is the
placer putting the queue-number registers far from the lookup logic on this netlist. The
repair after the tree took it out (below). The other placed figures:

.. list-table::
   :header-rows: 1

   * - Item
     - base-r1 (placed, SS)
   * - Loop stage
     - +150.0 ps
   * - fakeram_256x128 reads
     - +106.9 ps
   * - Queue state reads (ram_1r1w_64x64)
     - +290.3 ps
   * - Exchange-engine ports (margin 150 ps)
     - ``xc`` in +567.5, ``xc_ready`` out +357.0, ``xs`` out +438.4, ``xs_ready`` in +277.7 ps
   * - ``post_wready`` (review finding R7)
     - +54.8 ps
   * - Cells
     - 107,710 synthesized (``signoff run --only size``), 119,501 placed, SLVT 0.0%
   * - Floorplan
     - core 608.9 x 152.55 um, starting utilization 50.0%, context channels 47.84 um

Scan and clock tree
-------------------

Scan stitching put 26,108 flops into 17 chains (16 on ``clk``, 220 flops on ``pclk``) and built
the scan enable tree by location (1,088 BUFx4, 109 BUFx8, 11 BUFx12). The tree stage took 44
minutes, of which hold repair took 18. Setup repair took the worst slack from -616.2 ps before
repair to -9.4 ps; hold repair then inserted 12,442 delay cells against 13,152 failing hold
endpoints, and left the worst setup slack at -23.4 ps (TNS -62.6 ps) and the worst hold slack
at -45.1 ps at FF. The figures below are from ``make report-clock CLOCK_STAGE=4_cts`` (one
corner a session, placement parasitics, clock wires estimated on M5).

.. list-table:: Clock tree of base-r1 (``clk``)
   :header-rows: 1

   * - Corner
     - Insertion mean (ps)
     - Skew (ps)
     - Worst clock-network slew (ps)
     - Clock pins over 60 ps
     - Setup / hold WNS (ps)
   * - SS
     - 522.9
     - 161.5
     - 54.9
     - 0
     - -23.4 / -27.9
   * - TT
     - 391.1
     - 129.6
     - 48.0
     - 0
     - +179.0 / -35.5
   * - FF
     - 315.4
     - 112.0
     - 47.0
     - 0
     - +273.7 / -45.1 (TNS -1,439.2)

The slew step put 112 buffers on the clock nets in two rounds, and no clock pin is over the
60 ps limit at any corner with placement parasitics (pass2 had 118 at TT). The price is skew:
161.5 ps at SS against 121.5 in pass2, with the latest registers (``u_reply.sweep_fl_row``)
behind a slew buffer. The ``pclk`` tree has 60.5, 47.4 and 39.6 ps of skew at SS, TT and FF.

Of the 24 macro clock pins on ``clk``, 7 sit in the 30 to 40 ps window of review finding R11 at
FF: both coalescing RAMs (38.0, 38.9 ps), reorder slots 1 and 3 (39.7, 37.5 ps) and context banks
1, 4 and 6 (34.5, 34.0, 31.1 ps). Nine more are within 4 ps of the window's edge (40.1 to
43.6 ps). The misses are the free-list RAMs (55.2 and 56.3 ps late), reorder slots 6 and 7
(39.0 and 44.8 ps late), reorder slot 5 (80.8 ps early), the staging RAMs (67.4 and 52.9 ps
early), the queue state read ports (21.6 and 15.8 ps early) and queue state 0's ``pclk`` write
port (147.8 ps late, its nearest ``pclk`` tap 320 um away). The aiming loop ended after its six
rounds with 28 pins outside their windows.

``scripts/scan_shift`` on the netlist of the tree database (written from ``4_cts.odb``, with
the clock tree and the hold delay cells in it) shifted 64 bits through each of the 17 chains
with none wrong, in about 10 minutes in Icarus. With chain 3 cut ahead of its eleventh flop
(``--cut 3:10``) it found 33 of 64 bits wrong on that chain and failed, as it must. The final
netlist has not been simulated.

The 227 hold misses left at FF are mostly scan inputs (204, the rest data inputs). The worst,
``u_req.d_data[254]`` to ``u_req.read_pointer[5]/SI`` at -45.1 ps, has a launch clock at
291.3 ps and a capture clock at 397.7 ps: the capturing branch is about 100 ps late. Hold
repair put one HB4 in front of it and made no further progress on it.

Global routing
--------------

Global routing (pin access, then 40 congestion iterations allowed) reached zero overflow on the
tree database, in 31 minutes on twelve threads. The overflow was 843 at iteration 5, nearly all
over the column of context bank 4 (x 340 to 360 um), and 22 at iteration 10; trial2 had 8,994
at iteration 5 and stalled near 1,800. The final usage was 30.5% on M6, 28.9% on M4 and 29.1%
on M2, with 1,896,224 um of wire on 129,251 nets. Antenna checking after global routing found
no violation.

Detailed routing
----------------

Detailed routing ran on twelve threads for about three and a half hours. The process held up to 46 GB, nearly all of the
machine's 47 GB, and a 24 GB swap file was added to keep it alive. The violations after each
iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 66,173
     - 12,728
     - 10,047
     - 1,371
     - 542
     - 423
     - 298
     - 240
   * - Minutes
     - 43
     - 47
     - 27
     - 15
     - 7
     - 3
     - 3
     - 3

The router's report after iteration 5 (``5_route_drc.rpt-5.rpt``, 423 violations) lists 184
end-of-line keep-out, 118 short, 54 metal spacing, 45 end-of-line spacing and 15 cut spacing
violations, on M2 (201), M3 (106) and M4 (85). Of them, 422 lie between x = 300 and 360 um,
and 397 between x = 340 and 360 um at y = 80 to 110 um. That is the slice of 21.7 um between
the top of context bank 4 (x 341.51 to 358.23 um, up to y = 86.16 um) and the bottom of the
coalescing RAMs (y = 107.90 um), under their pin channel (x 339.75 to 364.75 um). Every
east-west wire that passes over bank 4's column below M5 and every wire from the coalescing
RAMs' pins down to the logic meet there. The next floorplan moves the coalescing pair off the
column east of the centre, so that their pin channel no longer stands over it.

After iteration 7 the violations fell to 188, 147, 62, 43, 38 and then held at 37 for three
iterations (8 to 15, 2 to 6 minutes each). The router's stubborn-tile iterations then took them
to 10 (a first one of 15 minutes), to 9 after iteration 20 and to 4 after iterations 23 to 26,
each iteration now taking under a minute to three. The run was still in its 27th iteration,
with 4 violations, when the session ended it, so no routed database of base-r1 was written.

Repair on the routed database
-----------------------------

``flow/route_repair.tcl`` (``make route-repair``, a step after the final stage) is written to
close the last setup and hold misses on the routed database: extraction, one annotation a
corner, setup repair, hold repair, legalization of only the new and resized cells, new wires for
the nets that changed, and the detailed router on those. A trial on the tree database of
base-r1, with placement parasitics in place of extraction, ran it as far as legalization (5,061
cells added, 4 cells moved) and stopped before routing. It has not run on a routed database.
