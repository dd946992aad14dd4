Clock tree with trunk repeaters
===============================

This record covers trials c5 and c5b, trees for the clock slew limit of 60 ps at
every pin of the clock network at every corner, which the requirements ask to be
met at the slow corner. Both take g3's global placement (``PLACED_FROM=g3``) and
run detailed placement, scan stitching, the tree stage and global routing; each
is judged at global route with ``make report-grt-timing``, which now reports
every pin of each clock's network.

What g3c left
-------------

``make report-clock`` on g3c, the routed base, failed on 54, 17 and 8 clock
network pins over 60 ps at SS, TT and FF, all inside the ``clk`` tree. A probe on
g3c's final database listed the trunk (``runs/excerpts/c5_tree_grt.txt`` has
the figures below):

* The trunk is a binary tree of ``BUFx16f`` buffers on a line at y = 89.1 um,
  each net a single wire between two branch points. The root's net is 310 um
  across with its loads 163 and 147 um away, and gave 225.7 ps at SS at
  ``clktrunk_10/A`` and 224.5 ps at ``clktrunk_1/A``; nets of 165 and 136 um
  gave 88.1 ps (``clktrunk_11/A``) and over 60 ps.
* The builder's level buffer of tap 8, ``clkbuf_1_1__f_clktapnet_8``, a
  ``BUFx8``, drives 16 leaf buffers over 24 x 39 um: 71.7 to 88.1 ps at their
  inputs at SS.
* The tree stage's own slew mend, at 55 ps on the placement estimate, did not
  reach these: it leaves trunk sinks within 100 um of their driver, and skips a
  net whose driver's input is already over the limit.

A probe on g3's global route timed every clock network input pin with the
global routes' estimate and with the placement estimate at the tree stage's
wire figures. On leaf nets the global route came out about a fifth above the
placement estimate (tap 0's leaves 57 against 68 ps, tap 8's 70 against 83 ps);
on the trunk, below it (``clktrunk_1/A`` 259.3 against 171.8 ps). g3's global
route: ``clk`` worst 172.7 ps, 41 pins over 60 ps; ``pclk`` 66.9 ps, 10 over.

c5: repeaters on the trunk, stronger tree buffers
-------------------------------------------------

``flow/clock.tcl`` in c5:

* Every stretch of trunk wire, the riser from the port included, is kept within
  50 um by ``BUFx16f`` repeaters on the trunk line: 33 trunk buffers, 12 of them
  repeaters.
* Before the branches are balanced, each tree buffer whose sinks see more than
  45 ps at SS on the placement estimate takes the next stronger cell (``BUFx8``
  to ``BUFx12`` to ``BUFx16f``): 141 buffers in three passes.

The taps then started 160.5 ps apart at SS (more trunk stages on the longer
paths), and the balancing put 120 delay buffers in front of their branches.

``make report-grt-timing FLOW_VARIANT=c5``:

.. list-table::
   :header-rows: 1

   * - At global route, SS
     - g3 (r10's tree)
     - c5
   * - ``clk`` network pins over 60 ps
     - 41, worst 172.7 ps (``clktrunk_10/A``)
     - 20, worst 88.0 ps (``clkbuf_leaf_5_clktapnet_8/A``)
   * - ``pclk`` network pins over 60 ps
     - 10, worst 66.9 ps
     - 0, worst 57.6 ps
   * - ``clk`` skew at SS / FF
     - 128.5 / 85.2 ps
     - 87.7 / 56.9 ps
   * - ``clk`` insertion mean at SS
     - 542.7 ps
     - 590.2 ps
   * - Setup / hold
     - +45.8 / +7.0 ps
     - +34.5 / -10.7 ps
   * - Macro clock pins 30 to 40 ps early at FF
     - 7 of 22
     - 5 of 22

The trunk is within the limit. The 20 pins left: the 16 leaf buffers of tap 8,
75.3 to 88.0 ps, still driven by the ``BUFx8`` level buffer, which the
strengthening did not change although its sinks saw 86.4 ps on the placement
estimate in the tree stage's database; ``clktrunk_17/A`` at 65.6 ps (41.0 ps on
the placement estimate); and two macro clock pin repeaters
(``clock_pin_end_20/A`` 63.7 ps, ``clock_pin_end_1/A`` 61.7 ps), made after the
slew mend and changed by the second aim. Register clock pins reach 56.0 ps.
The hold miss at global route is left to the final stage's threshold repair.

The flow's settings keep g3c's tree
-----------------------------------

Both changes are settings of the tree stage, ``HRQ_TRUNK_SEGMENT_UM`` and
``HRQ_TREE_SLEW_PS`` (42298d4), and both are 0 in ``flow/backend.mk``, which
leaves them out. d0, ``make cts FLOW_VARIANT=d0 PLACED_FROM=g3`` on 42298d4 with
those settings, printed the same 91 ``clock:`` lines as r10's tree stage (the
tree of g3 and g3c), with the trunk line's new count of repeaters (0) aside, and
the same slack after it (setup -6.7 ps, hold +1.9 ps, setup TNS -30.2 ps on
the placement estimate).

c5b
---

c5b adds to c5: the strengthening runs again at the end of the tree stage,
after the last step that adds load to the tree, over every driver of a tree net
but the trunk and the tap delay buffers (``BUFx4`` to ``BUFx8`` too), in up to
four passes; and the trunk's stretches are kept within 40 um. It ran as ``make
grt FLOW_VARIANT=c5b PLACED_FROM=g3 HRQ_TRUNK_SEGMENT_UM=40
HRQ_TREE_SLEW_PS=45`` on 42298d4 (``runs/excerpts/c5b_tree_grt.txt``); a first
start on d6ea3ee stopped after the builder, since the strengthening's settings
were not in the global namespace.

* Trunk: 39 buffers, 18 of them repeaters. Strengthening: 125 buffers before
  the balancing, 46 at the end (31, 10 and 5 in three passes). 122 delay
  buffers balance the taps.

.. list-table::
   :header-rows: 1

   * - At global route, SS
     - g3
     - c5
     - c5b
   * - ``clk`` network pins over 60 ps
     - 41, worst 172.7 ps
     - 20, worst 88.0 ps
     - 5, worst 66.2 ps (``clkbuf_leaf_5_clktapnet_8/A``)
   * - ``pclk`` network pins over 60 ps
     - 10, worst 66.9 ps
     - 0, worst 57.6 ps
     - 0, worst 54.5 ps
   * - Register clock pins, worst
     - 55.3 ps
     - 56.0 ps
     - 55.5 ps
   * - ``clk`` skew at SS / FF
     - 128.5 / 85.2 ps
     - 87.7 / 56.9 ps
     - 97.9 / 56.2 ps
   * - ``clk`` insertion mean at SS
     - 542.7 ps
     - 590.2 ps
     - 626.7 ps
   * - Setup / hold
     - +45.8 / +7.0 ps
     - +34.5 / -10.7 ps
     - +27.1 / +0.3 ps
   * - Macro clock pins 30 to 40 ps early at FF
     - 7 of 22
     - 5 of 22
     - 1 of 22

Tap 8's level buffer is now a ``BUFx16f`` and still drives its 16 leaf buffers,
24 x 39 um across, at up to 66.2 ps: no stronger cell is left, and the net is
under the 40 um span at which the tree stage halves a wide net. Halving such nets
by their load as well as their span is the next change to try; with the global
route's figures about 5 ps below the routed ones on these leaves (g3 against
g3c), the limit calls for them at or under about 50 ps here. The macro clock
offsets moved out of their window at FF and are left to the aim's next pass.

c5c: halving tree nets by their load
------------------------------------

c5c adds to c5b a third setting, ``HRQ_SPLIT_BUFFER_SINKS`` (f1795e8): a tree
net that drives more tree buffers than it, and whose sinks see 50 ps or more at
SS on the placement estimate, is halved whatever its span, the second half
getting a copy of the driver. It ran as ``make grt FLOW_VARIANT=c5c
PLACED_FROM=g3 HRQ_TRUNK_SEGMENT_UM=40 HRQ_TREE_SLEW_PS=45
HRQ_SPLIT_BUFFER_SINKS=8`` on f1795e8, and ``make report-grt-timing
FLOW_VARIANT=c5c`` (``runs/excerpts/c5c_tree_grt.txt``):

* The split step halved 20 nets in two passes (c5b: 9 in three).
* ``clk``: 0 of 34,283 network pins over 60 ps, the worst 56.2 ps at a register
  clock pin; ``pclk``: 0 over, worst 45.9 ps. Setup +33.7 ps, hold +4.1 ps
  after the global route's repair.
* Skew at SS 190.2 ps (insertion 444.1 to 634.4 ps), at FF 115.8 ps: the
  balancing of the taps stopped after its first round. Its first round pads
  every branch at least 13.5 ps (three quarters of a guessed 18 ps) earlier than
  the latest with one ``BUFx4``; here each such buffer delayed its branch by
  30.6 ps at SS, so branches that were 14 to 30 ps early passed the latest, the
  spread widened from 161.0 to 168.7 ps, and the rule "stop once a round no
  longer narrows the spread" ended the balancing with 24 delay buffers (c5b: 122
  in nine rounds, its first round narrowing the spread by 0.2 ps).

c5c is not routed: its skew is past the specification's clock budget of 110 ps
at SS. The balancing now stops on a round that does not narrow the spread only
from the second round on, since the first pads by a guessed step and the later
ones by the measured one. In r10's tree (d0), the first round narrowed the spread
from 173.4 to 153.2 ps, so the flow's own tree is unchanged by it.

c5d: the balancing past its first round
---------------------------------------

c5d is c5c with the balancing of ace3b5a, run as ``make grt FLOW_VARIANT=c5d
PLACED_FROM=g3 HRQ_TRUNK_SEGMENT_UM=40 HRQ_TREE_SLEW_PS=45
HRQ_SPLIT_BUFFER_SINKS=8`` and ``make report-grt-timing FLOW_VARIANT=c5d``
(``runs/excerpts/c5d_tree_grt.txt``):

* The first round widened the spread again (161.0 to 168.7 ps at SS); the
  balancing went on, and nine rounds with 135 delay buffers left the tap
  branches' means 26.1 ps apart at SS.
* The global route's repair took three passes, the last routed at setup
  +45.6 ps and hold 7.0 ps. ``make report-grt-timing``: setup +29.3 ps, hold
  +7.0 ps, no pin over its slew limit, no register clock pin over 60 ps (worst
  56.5 ps); ``clk`` 34,505 network pins, worst 59.5 ps at the input of tap 8's
  level buffer, 0 over 60 ps; ``pclk`` worst 45.9 ps; skew 125.7 ps at SS
  (insertion 568.2 to 693.9 ps) and 77.1 ps at FF; 5 and 3 of 22 macro clock
  pins in the 30 to 40 ps window at SS and FF.

Tap 8's level buffer input is driven by a trunk buffer, which neither the split
nor the strengthening touches, so it has 0.5 ps of room at global route, less
than the usual gap to the routed slew. c5d's detailed route was started and
ended with the session before it finished, so no tree with these settings has
been routed. The settings stay off in the flow.
