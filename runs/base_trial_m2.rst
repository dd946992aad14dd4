Base trial m2: c5d's tree and the port buffers at their pins
=============================================================

m2 is the next base layout tried for the two misses that m1 leaves open and
that only a new layout can mend: the clock network pins over 60 ps inside the
``clk`` tree (pending ``clock_slew``) and the output figure that the FF model
misses (pending ``views``, traced in *RTL repairs and the new layout*, The view
at FF). It takes m1's global placement and runs the later stages with both
changes:

* the tree stage's trial settings of c5d, trunk stretches of at most 40 um,
  tree buffers strengthened for sinks over 45 ps and wide tree nets halved
  (``runs/clock_tree_trunk_repeaters.rst``);
* ``HRQ_PORT_BUFFERS_AT_PINS=1`` (``flow/resize_port_buffers.tcl``, 6c44743):
  each port buffer is put at its pin before the resizing, and the detailed
  placement legalizes it.

Run as ``make grt FLOW_VARIANT=m2 PLACED_FROM=base HRQ_PORT_BUFFERS_AT_PINS=1
HRQ_TRUNK_SEGMENT_UM=40 HRQ_TREE_SLEW_PS=45 HRQ_SPLIT_BUFFER_SINKS=8`` on
6c44743 (``runs/excerpts/m2_tree_cts.txt``).

Through the tree stage
----------------------

* Resizing: 935 port buffers put at their pins, moved 19.3 um on average and
  117.2 um at most; the repair after it inserted 25 buffers in 16 nets, and the
  detailed placement moved no cell more than 19.0 um.
* Tree: 19 taps on a trunk of 39 buffers, 18 of them repeaters (m1: 21, none);
  24 wide tree nets halved in three passes; 112 tree buffers strengthened before
  the balancing and 38 at its end; the 31 tap branches' means spread 163.7 ps at
  SS and came to 28.4 ps after twelve rounds with 154 delay buffers (m1: 174.0 to
  29.1 ps after nine rounds, 126 buffers).
* After the tree stage's repair, on the placement estimate: setup -0.5 ps and
  hold +1.8 ps, with 361 hold buffers (m1: -0.8 ps, +2.7 ps, 1,466).

What has not run
----------------

The global route started at 06:23. Its first route cleared its overflow in 15
extra rounds (m1: 17), with 1,863,846 um of global wire, and the flow's repair
after it was running when the session ended, so m2 has no timed figure at global
route: neither the clock network slew (``make report-grt-timing``), nor the
skew, nor the port wires, and no detailed route. Its saved databases run to the
tree stage (``4_cts.odb``). The settings stay off in the flow, which keeps m1.
