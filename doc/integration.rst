Sibuyan-HRQ integration notes
=============================

Sibuyan-HRQ (``hrq``) is a flat ASAP7 block shaped as a 4:1 strip. The host DMA
engine abuts its north long edge and the FC exchange engine its south edge. It
runs on ``clk`` at 900 MHz and on ``pclk`` at 100 MHz, and it is delivered in
two revisions: the base (``hrq``) and the ECO (``hrq_eco``), which follows the
next top-level floorplan.

Ports and budgets
-----------------

Every port is registered inside the block, except for the ready inputs of the
outgoing streams, which drive their output registers' load enables. The budgets
below are the specification's. Each counts from the mean clock arrival at the
block's port registers, with a minimum delay of 0 for hold. Inputs are timed
with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 26 30 10 17 17

   * - Interface
     - Edge and span
     - Clock
     - Base delay
     - ECO delay
   * - Host requests (``hreq_``)
     - North, eastern third
     - clk
     - 400 ps
     - 400 ps
   * - Posting (``post_``)
     - North, western half of the middle third in the base, western quarter in
       the ECO
     - clk
     - 400 ps
     - 400 ps
   * - MSI-X (``msix_``)
     - North, western third
     - clk
     - 450 ps
     - 450 ps
   * - Exchange start (``xs_``)
     - South, centre
     - clk
     - 400 ps
     - 500 ps
   * - Completion events (``xc_``)
     - South, centre
     - clk
     - 400 ps
     - 500 ps
   * - Configuration (``apb_``)
     - West
     - pclk
     - 5 ns
     - 5 ns
   * - Scan (``scan_``, ``test_mode``)
     - East
     - clk or pclk
     - ``shift`` mode only
     - ``shift`` mode only

The ECO changes only the posting pins and the exchange-engine budgets. Every
other pin, the clock tree and the RTL stay as they are. The pin positions and
pin counts of each interface are given in *Sibuyan-HRQ specification*, section
Floorplan.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous, and the block synchronizes every signal
that crosses between them. You provide no relation between the two clocks.

``rst_n`` must be the same reset as that of the core-clock port logic of the
host DMA engine and of the exchange engine. A reset of the block alone would
leave an AXI burst or an exchange-engine transfer half done on one side. The
block's ready outputs fall as soon as ``rst_n`` is asserted, and its valid
outputs at the next ``clk`` edge. ``presetn`` resets the APB domain and can be
the reset of the APB interconnect.

You must apply ``rst_n`` after power-up, because the context table is
initialized only by the sweep that follows it. Each reset must meet the minimum
length given in *Sibuyan-HRQ specification*, section Resets. The request and
completion streams stay closed until the sweep after ``rst_n`` ends.

In ``shift`` mode, drive ``scan_en`` and ``test_mode`` to 1 and both clocks at
100 MHz. In ``func``, tie both to 0.

AXI attributes
--------------

The posting port has no AWID, AWSIZE, AWBURST or WSTRB. Drive the interconnect
with their AXI defaults: one ID, a size of the bus width (32 bytes), INCR bursts
and all byte strobes set. Every burst is two beats (``post_awlen`` is 1) to a
64-byte aligned address. The block drives no cache, protection, lock or QoS
attributes, so tie them to the values that the host DMA engine requires for
writes to host memory.

Exchange engine
---------------

The block tells apart the frames of 32 consecutive uses of one exchange number
by the reuse count in OX_ID, and a sweep after ``rst_n`` counts as two uses. The
exchange engine must not deliver a frame of an older use than that. Every other
stale or unexpected event is dropped and counted, so the engine need not filter
it.

Power
-----

The block's grid has VDD and VSS on M1 to M7, with top straps on M7. Its
sign-off assumes that the chip's grid reaches it through horizontal M8 straps
every 40 um, VDD and VSS alternating 20 um apart, the first VDD strap 10 um above
the core's lower edge. The power sources are the points on the block's M7
straps where those straps cross, 224 for each net (``signoff/power_sources.toml``,
written by ``make power-sources``). If the chip's M8 straps lie elsewhere, the block's
IR-drop result does not hold. The block's own limit is a static drop of 3% of
0.63 V at SS on each rail, with each SRAM counted at 3 mW. That drop is measured
from the M8 crossings, so the drop of the chip's grid above them adds to it and
must be budgeted at the chip level.

Software rules
--------------

The block relies on two rules that software must keep:

#. Change a queue's state rows (queue state 0 and 1) and its QVEC only while
   the queue is disabled and its QUEUE_ACTIVE bit reads 0.
#. Per queue, the requests submitted minus the response records that the host
   has consumed must never exceed the ring's entry count. Every response entry
   carries at least one record, so the rule keeps the unread entries within the
   ring.

A request sent to a disabled queue is discarded and never gets a record, so
send none. To bring a queue up:

#. Wait until STATUS reads 2 (core out of reset and sweep done).
#. Write the queue's two state rows through QST_ROW, QST_WDATA_LO, QST_WDATA_HI
   and QST_WRITE, and its QVEC.
#. Set COALESCE and MODERATION if the reset values do not suit.
#. Set the queue's enable bit. Its ring then starts at entry 0 with phase 1.

To change a queue, clear its enable bit, wait until its QUEUE_ACTIVE bit reads
0, make the change and enable it again.

After ``rst_n`` alone, every request that was in flight is lost without a
response, and every ring restarts at entry 0 with phase 1 while the queue
enables stay set. Reset your ring state to match. After ``presetn`` alone,
every queue is disabled, so enable the queues again.

Hand-off views
--------------

The make targets below build each view of both revisions from a clean checkout
with the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - View
   * - ``make gds``
     - Layout (GDS). The SRAM macros have no GDS views, in the kit or in the
       project, so their contents are absent from the layout.
   * - ``make lef``
     - Abstract (LEF) with the pins and obstructions
   * - ``make lib``
     - Timing model (Liberty)
   * - ``make netlist``
     - Gate-level netlist (Verilog)
   * - ``make spef``
     - Extracted parasitics (SPEF)
   * - ``make sdc``
     - Constraints (SDC) for ``func`` and ``shift``

Timing through the SRAMs rests on the kit's typical-only RAM views, so the
timing model's figures on those paths are estimates.
