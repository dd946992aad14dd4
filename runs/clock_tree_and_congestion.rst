Clock tree and routing congestion
=================================

Run pass1 took the placement of base-gp8 (RTL 6605252) through resizing, detailed placement,
scan stitching, the designed clock tree and timing repair on eight threads. The stage took 35
minutes. Run trial2 took the placement of the landing RTL through the same stages on six
threads, and was then used for global routing experiments. Figures are with placement
parasitics, from ``make report-clock`` (one corner a session) at the clock-tree stage.

.. list-table:: Clock tree of pass1 (``clk``)
   :header-rows: 1

   * - Corner
     - Insertion mean (ps)
     - Skew (ps)
     - Worst clock-network slew (ps)
     - Clock pins over 60 ps
     - Setup / hold WNS (ps)
   * - SS
     - 479.1
     - 141.1
     - 173.2
     - 248
     - -21.1 / +1.2
   * - TT
     - 358.3
     - 112.7
     - 168.1
     - 129
     - +206.4 / +0.3
   * - FF
     - 289.2
     - 102.8
     - 168.3
     - 104
     - +292.9 / -11.7 (TNS -151.6)

Hold repair inserted 12,943 delay cells, most of them in front of scan inputs. The ``pclk``
tree has 19.8 ps of skew at FF and a worst slew of 61.3 ps at SS.

At FF, 13 of the 24 macro clock pins on ``clk`` sit in the 30 to 40 ps window of review finding
R11. The misses are the free-list RAMs (58.5 and 61.4 ps late), reorder slots 5 to 7 (29.6 to
37.4 ps late), reorder slot 0 (15.6 ps early), the queue state read ports (16.7 and 29.3 ps),
and the staging RAMs and banks 1 and 2 (42.4 to 47.9 ps early). The write port of queue state
0 on ``pclk`` lands 157 ps late, because its nearest ``pclk`` tap is about 640 um away.

The tree builder puts the 187 clock gates on a tree of their own and balances it coarsely, so
the gated branches differ by up to 75 ps. ``flow/clock.tcl`` now moves the driver of every gated
branch and macro pin to the tap whose arrival is nearest its aim, splits wide tree nets, and
puts a buffer beside each RAM clock pin. The worst slews that remain are on split copies placed
far from their feeding nets and on a few leaves whose input wire is long.

Global routing did not reach zero overflow on trial2. With the flow's global routing (pin
access first, 29 minutes) on its second tree, the overflow was 8,994, 3,887, 2,143 and 1,800 at
iterations 5, 10, 15 and 20, and the run was stopped at iteration 23. Almost all of it lies over
the column of context bank 4 (x 339.5 to 356.2 um), which is about 30 tracks short. The netlist
shows why: each context bank's 128 read terms and each reorder slot's 128 read bits cross that
column on their own, about 440 and 650 nets, because synthesis pairs an east bank with a west
bank in the read multiplexers. A layout step that re-paired those trees by location made the
overflow worse and was dropped. A scratch routing with half the M6 power straps over the column
band reached 366 after 25 iterations and was still falling, but the IR drop of that grid was
not checked. The two remaining fixes are in the RTL (combine the four banks and the four slots
of each side in a module kept through synthesis, so that 128 bits of each cross the column) and
in the grid.

The router also restarted all its iterations each time it took the non-default rule off a
clock net, which is why the earlier runs never ended, so ``flow/route.tcl`` now clears those
rules before routing. Single routing runs with the same settings differed by up to a factor of
two at iteration 5, so settings were compared by their trend over the iterations.

Run pass2 took the placement of base-gp9 (RTL be21559) through the same stages in 38 minutes,
with the scripts unchanged. Setup repair took the worst slack from -622.8 ps before repair to
-11.7 ps at SS, and hold repair inserted 13,484 delay cells.

.. list-table:: Clock tree of pass2 (``clk``)
   :header-rows: 1

   * - Corner
     - Insertion mean (ps)
     - Skew (ps)
     - Worst clock-network slew (ps)
     - Clock pins over 60 ps
     - Setup / hold WNS (ps)
   * - SS
     - 512.8
     - 121.5
     - 173.2
     - 278
     - -11.7 / +3.0
   * - TT
     - 383.7
     - 99.1
     - 158.9
     - 118
     - +183.2 / -10.3
   * - FF
     - 309.8
     - 86.0
     - 154.2
     - 113
     - +285.1 / -18.3 (TNS -268.8)

At FF, 13 of the 24 macro clock pins on ``clk`` sit in the 30 to 40 ps window. The ``pclk``
tree has 8.6 ps of skew at FF and a worst slew of 47.7 ps, but the write port of queue state 0
still lands 160.7 ps late. Global routing of pass2 was started, and detailed routing, the GDS
and the whole sign-off run were not reached in this round.
