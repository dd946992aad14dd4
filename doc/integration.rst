Sibuyan-HRQ integration notes
=============================

Sibuyan-HRQ (``hrq``) is a flat ASAP7 block shaped as a 4:1 strip. The host DMA
engine abuts its north long edge and the FC exchange engine its south edge. It
runs on ``clk`` at 900 MHz and on ``pclk`` at 100 MHz, and it is delivered in
two revisions: the base (``hrq``) and the ECO (``hrq_eco``), which follows the
next top-level floorplan. These notes describe the base. The last section gives
what the ECO changes.

Each measured figure names the run that gave it. base-r2 is the routed layout of
the base and so-r2 its whole sign-off run (*Sibuyan-HRQ runs*). rv-1 is the
reading of base-r2's hand-off views by ``make read-views``, and rv-bad-1 that of
a timing model written wrongly on purpose by ``make read-views-bad``. rv-g3c
is the reading of the views of g3c, the base's current layout, which passed at
SS, TT and FF with no input or output figure more than 10 ps from flat timing
(*Clock balance by threshold swaps*); the figures below from rv-1 were not
taken again on g3c unless named.

Pins
----

The abstract is 613.008 x 156.870 um. Every signal pin sits on a die edge, on
M5 along the north and south edges and on M4 along the west and east edges.
Spans count from the west end of the north and south edges and from the south
end of the west and east edges. The table is rv-1's reading of base-r2's LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 26 10

   * - Edge
     - Interface
     - Pins
     - Span (um)
     - Layer
   * - North
     - MSI-X (``msix_``)
     - 8
     - 156.30 to 159.47
     - M5
   * - North
     - Posting (``post_``)
     - 337
     - 205.07 to 306.44
     - M5
   * - North
     - Host requests (``hreq_``)
     - 265
     - 408.01 to 522.54
     - M5
   * - South
     - Completion events (``xc_``)
     - 130
     - 292.04 to 304.43
     - M5
   * - South
     - ``clk``
     - 1
     - 304.52
     - M5
   * - South
     - ``rst_n``
     - 1
     - 307.98
     - M5
   * - South
     - Exchange start (``xs_``)
     - 130
     - 327.08 to 339.47
     - M5
   * - West
     - ``presetn``
     - 1
     - 100.33
     - M4
   * - West
     - APB (``apb_``)
     - 81
     - 101.00 to 152.65
     - M4
   * - West
     - ``pclk``
     - 1
     - 152.46
     - M4
   * - East
     - Scan (``scan_``, ``test_mode``)
     - 36
     - 88.24 to 91.79
     - M4

VDD and VSS are the block's M7 straps, described under Power.

Ports and budgets
-----------------

Every port is registered inside the block, except for the ready inputs of the
outgoing streams, which drive their output registers' load enables. The budgets
below are the specification's. Each counts from the mean clock arrival at the
block's port registers, with a minimum delay of 0 for hold. Inputs are timed
with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Interface
     - Clock
     - Base delay
     - ECO delay
   * - Host requests (``hreq_``)
     - clk
     - 400 ps
     - 400 ps
   * - Posting (``post_``)
     - clk
     - 400 ps
     - 400 ps
   * - MSI-X (``msix_``)
     - clk
     - 450 ps
     - 450 ps
   * - Exchange start (``xs_``)
     - clk
     - 400 ps
     - 500 ps
   * - Completion events (``xc_``)
     - clk
     - 400 ps
     - 500 ps
   * - Configuration (``apb_``)
     - pclk
     - 5 ns
     - 5 ns
   * - Scan (``scan_``, ``test_mode``)
     - clk or pclk
     - ``shift`` mode only
     - ``shift`` mode only

The mean arrival that the budgets count from lies behind the block's clock
pins by the insertion delays under Clocks and resets. A neighbour meets a budget
when its own launch and capture are timed against that arrival, which the timing
models carry in their arcs.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous, and the block synchronizes every signal
that crosses between them. You provide no relation between the two clocks.

.. list-table:: Clocks (insertion delay from the pin, mean with minimum and maximum, base-r2)
   :header-rows: 1
   :widths: 10 22 10 20 20 20

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - SS
     - TT
     - FF
   * - ``clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
     - 33 ps, 10 ps
     - 577.2 ps (496.0 to 722.4)
     - 436.5 ps (373.4 to 566.6)
     - 355.8 ps (300.6 to 476.0)
   * - ``pclk``
     - 10 ns in both modes
     - 33 ps, 10 ps
     - 164.4 ps (147.8 to 212.7)
     - 123.3 ps (111.0 to 162.2)
     - 100.0 ps (90.3 to 133.2)

``rst_n`` must be the same reset as that of the core-clock port logic of the
host DMA engine and of the exchange engine. A reset of the block alone would
leave an AXI burst or an exchange-engine transfer half done on one side. The
block's ready outputs fall as soon as ``rst_n`` is asserted, and its valid
outputs at the next ``clk`` edge. ``presetn`` resets the APB domain and can be
the reset of the APB interconnect.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 16 20 50

   * - Reset
     - Domain
     - Minimum length
     - After release
   * - ``rst_n``
     - ``clk``
     - 40 ns
     - The context table is swept. ``hreq_ready`` and ``xc_ready`` rise at most
       600 ``clk`` cycles after ``rst_n`` rises, and STATUS[1] shows the end of
       the sweep.
   * - ``presetn``
     - ``pclk``
     - 40 ns
     - Every queue is disabled.

Both resets are asserted asynchronously and may overlap in any way. You must
apply ``rst_n`` after power-up, because the context table is initialized only
by the sweep that follows it. The minimum lengths are derived in *Sibuyan-HRQ
specification*, section Resets.

Scan chains
-----------

The flip-flops are stitched by location into 17 chains, one clock domain to a
chain, so no lockup latch is needed. Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]``. No chain inverts its data from input to output.

.. list-table:: Chains of base-r2
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Flip-flops
   * - 0 to 15
     - ``clk``
     - 1,618 each
   * - 16
     - ``pclk``
     - 220

The chains hold 26,108 flip-flops. The flip-flops of the reset and two-flop
synchronizers stay off the chains. In ``shift`` mode, drive ``scan_en`` and
``test_mode`` to 1 and both clocks at 100 MHz. ``test_mode`` bypasses the reset
synchronizers, so the resets follow their pins. In ``func``, tie both to 0.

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

The block has VDD and VSS only. Its grid is given below, and its M7 straps are
its supply pins.

.. list-table::
   :header-rows: 1
   :widths: 16 26 20 38

   * - Layer
     - Shape
     - Width, pitch (um)
     - Use
   * - M1, M2
     - Rails along the rows
     - 0.018, 0.54
     - Cell supply
   * - M5
     - Vertical straps
     - 0.12, 5.4
     - Over the cells and the macros' M4 rails
   * - M6
     - Horizontal straps
     - 0.288, 10.8
     - The only horizontal layer over the RAM columns
   * - M7
     - Vertical straps, VDD and VSS 0.544 apart
     - 0.544, 10.8
     - Block pins

The block's sign-off assumes that the chip's grid reaches it through horizontal
M8 straps every 40 um, VDD and VSS alternating 20 um apart, the first VDD strap
10 um above the core's lower edge (12.16 um above the die's). The power sources
are the points on the M7 straps where those straps cross them, 224 for each
net (``signoff/power_sources.toml``, written by ``make power-sources``). If the
chip's M8 straps lie elsewhere, the block's IR-drop result does not hold.

The specification's limit is a static drop of 3% of 0.63 V (18.9 mV) at SS on
each rail, with each SRAM counted at 3 mW. Drops of the levels add, so the
block takes that whole limit from the M8 crossings down, and the drop of the
chip's grid above them must be budgeted in the chip's own share. so-r2 measured:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Rail
     - Static drop at SS (so-r2)
     - Worst point
   * - VDD
     - 15.6 mV (2.48%)
     - Free-list RAM 1 at the east end (602.6, 133.9 um)
   * - VSS
     - 15.8 mV (2.51%)
     - Free-list RAM 1 at the east end (602.6, 133.5 um)

On the workload run the block draws 153.9 mW at SS, 133.7 mW of it in the RAMs
(so-r2). The RAM power rests on their Liberty and the 3 mW assumption, so both
the power and the drop are estimates.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 20 8 18 54

   * - Macro
     - Count
     - Source
     - Views
   * - ``fakeram_256x128``
     - 16
     - The kit
     - LEF; one typical Liberty, used at every corner; no GDS
   * - ``fakeram7_64x256``
     - 4
     - The kit
     - LEF; one typical Liberty, used at every corner; no GDS
   * - ``fakeram_256x64``
     - 2
     - The kit
     - LEF; one typical Liberty, used at every corner; no GDS
   * - ``ram_1r1w_64x64``
     - 2
     - The project's generator
     - LEF; Liberty at SS, TT and FF, the SS and FF views scaled from the
       typical one; no GDS

The SRAMs have no GDS views, so their contents are absent from the block's
layout. The block's constraints give the kit's RAMs a 10% derate for their
typical-only views. These figures rest on typical-only RAM models and are
estimates: setup and hold at the RAM pins and on the RAM read paths, the macros'
clock offsets, and the power and IR drop above. The timing models' port
figures do not rest on them: rv-1 found no port whose paths run straight into or
out of a RAM at any corner.

Software rules
--------------

The block relies on three rules that software must keep:

#. Change a queue's state rows (queue state 0 and 1) and its QVEC only while
   the queue is disabled and its QUEUE_ACTIVE bit reads 0.
#. Per queue, the requests submitted minus the response records that the host
   has consumed must never exceed the ring's entry count. Every response entry
   carries at least one record, so the rule keeps the unread entries within the
   ring.
#. After you clear a queue's enable bit, or after ``presetn``, enable the queue
   again only when its QUEUE_ACTIVE bit reads 0. Posting can still hold an
   entry of the queue until then, and that entry takes the old tail while the
   next one would take entry 0.

A request sent to a disabled queue is discarded and never gets a record, so
send none. To bring a queue up:

#. Wait until STATUS reads 2 (core out of reset and sweep done).
#. Write the queue's two state rows through QST_ROW, QST_WDATA_LO, QST_WDATA_HI
   and QST_WRITE, and its QVEC.
#. Set COALESCE and MODERATION if the reset values do not suit.
#. Clear the queue's ring in host memory to 0.
#. Set the queue's enable bit. Its ring then starts at entry 0 with phase 1.

To change a queue, clear its enable bit, wait until its QUEUE_ACTIVE bit reads
0, make the change and enable it again.

After ``rst_n`` alone, every request that was in flight is lost without a
response, and every ring restarts at entry 0 with phase 1 while the queue
enables stay set. Clear every ring and reset your ring state to match before
you send new requests. After ``presetn`` alone, every queue is disabled. Bring
each queue up again once its QUEUE_ACTIVE bit reads 0.

Hand-off views
--------------

``make handoff`` writes the views of the base into ``build/handoff/`` from the
flow's final database, which it builds first. ``make handoff REVISION=hrq_eco``
writes those of the ECO into ``build/handoff_eco/`` from the ECO's database,
which must exist. ``HANDOFF_ODB`` and ``HANDOFF_OUT`` name another database and
folder.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Target
     - View
   * - ``hrq.gds``
     - ``make gds``
     - Layout. The SRAM macros have no GDS views, in the kit or in the
       project, so their contents are absent.
   * - ``hrq.lef``
     - ``make lef``
     - Abstract with the pins and obstructions
   * - ``hrq_SS.lib``, ``hrq_TT.lib``, ``hrq_FF.lib``
     - ``make lib``
     - Timing model of ``func`` at each corner
   * - ``hrq.v``
     - ``make netlist``
     - Gate-level netlist without the filler and tap cells
   * - ``hrq_SS.spef``, ``hrq_TT.spef``, ``hrq_FF.spef``
     - ``make spef``
     - Extracted parasitics. The kit has one set of extraction rules, so the
       three are links to one extraction (``hrq.spef``).
   * - ``hrq_func.sdc``, ``hrq_shift.sdc``
     - ``make sdc``
     - Constraints of each mode. The ECO's copies begin with its settings.

Each timing model is written in a session of its own with one corner's Liberty
loaded, from the ``func`` constraints. Your top drives each input pin of a
model through the pin's capacitance as one lumped load, while inside the block
a long wire can lie behind the pin, which shields the driver and slows the edge
on its way to the first cell. The SDC's driving cells are therefore applied
last (``hrq_func_model.sdc`` beside the models holds the rest of the
constraints), and each wire from an input is timed twice from its driver:
through the extracted parasitics, as in flat timing, and into the lumped load.
The model keeps the difference on the wire, so a top that drives the pin with
the SDC's ``BUFx2_ASAP7_75t_R`` gets the block's flat timing there. The clock
ports then lose their driving cell, which ``write_timing_model`` would count
into every arc while your top adds its own, and keep the transition that it
gives them instead (24.8 ps rising at SS), since the model's clock-to-output
tables take no clock transition. The setup and hold values are scalars, so
with another driver the first cell's delay stays that of the SDC's edge. With
the driver swapped for ``BUFx4_ASAP7_75t_R`` or ``BUFx12_ASAP7_75t_R`` on both
sides, SS models written this way but with the clock ports' drivers left in
stayed within 5.0 and 7.8 ps of flat timing at every input (the largest on
``apb_`` both times), where rv-3's models were 24.2 and 23.4 ps off; that
trial was not repeated with the clock drivers taken off. The log of each model
prints the clock ports' wires and transitions and the range of the differences
(0.0 to 11.0 ps at SS in rv-4). Note these properties of the models, which OpenSTA's
``write_timing_model`` gives them:

* They carry no on-chip variation. The tool sets the SDC's derates aside, so
  every arc is nominal. Your top's derates then apply to the clock-to-output
  arcs, which matches the block, but not to the setup and hold values.
* Each clock-to-output arc has one table, the latest. The earliest
  clock-to-output time of the model is therefore its latest.
* The reset inputs become recovery checks against the clocks. The block bounds
  them instead by a ``set_max_delay`` of one ``clk`` period without clock
  latency.
* There is no model of ``shift``.

Reading the views at a top
--------------------------

``make read-views`` reads the views as a top level would, one corner a session,
and compares the model with the block's flat timing (``scripts/read_views.tcl``).
The model side reads the LEF and Liberty into a generated wrapper that holds the
block alone, and checks that the LEF, the Liberty and the netlist have the same
pins. The flat side reads the netlist with its SPEF. Both apply the block's
``hrq_func.sdc`` and time every port from the clock's ideal edge at its pin,
since at the top no register of the block is there to give a mean arrival. Both
are then compared without derates, because the model has none. The variation
that the derates add on the flat side is reported beside the differences.

A difference counts against a tolerance of 10 ps, the specification's hold
uncertainty: a model that is off by more can turn a hold check that passes at
the top into a miss on the layout. The setup and hold requirements of the inputs
and the latest clock-to-output times of the outputs are judged. The earliest
clock-to-output times, the resets and the scan ports (which carry data only in
``shift``, at 100 MHz) are reported only.

rv-1 read base-r2's views and failed at every corner, on the outputs alone. No
judged input requirement is more than 10 ps off. The model's latest
clock-to-output time is early at every output, by 7.0 to 17.7 ps at SS (median
7.7 ps) and by 2.9 to 16.8 ps at FF. The offset is smallest at outputs with short
wires inside the block and largest where a long wire lies behind the pin:
``xs_data[97]``, with 26.8 fF, is the worst at every corner.

The cause was found in rv-2, on r8's database after the clock tree with
placement parasitics (``estimate_parasitics -placement -spef_file``), where the
models then written missed in the same way (78 of 488 outputs over 10 ps at SS,
-12.3 to -7.2 ps, 3 at TT, none at FF). Without its driver, ``clk`` had no
transition in the model's session, against 25.3 ps rising at SS in flat timing,
and the mean register insertion fell from 547.9 to 531.2 ps. Your top's driver
puts back its own delay (9.5 ps at SS), but not the slower first stage of the
tree (7.2 ps), and that is the model's early offset. With each input given its
driver's transition, rv-2 had no output and no input over 10 ps at any corner
(outputs -5.2 to -0.1 ps at SS, -6.7 to 0.0 at FF; inputs -9.2 to +3.4 ps at
SS). The ``apb_`` data inputs, whose long wires give them transitions of 135 to
153 ps, come closest (15 hold figures at -8.2 to -9.2 ps at SS), since a
transition at the pin times them a little more optimistically than their
driver. On r8's routed views (rv-3) that hazard became real: every output is
within 10 ps at every corner, but 23 input figures at SS, 19 at TT and 12 at FF
are over the tolerance, all on ``apb_paddr`` and ``apb_pwdata``, where the
model's hold requirement is up to 20.3 ps smaller than flat timing
(``apb_pwdata[24]`` at SS).

The cause lay in how those models timed a long wire behind an input. With a
transition set at the pin, OpenSTA times such a wire as a step. At
``apb_pwdata[24]`` at SS, whose wire to its input buffer has an Elmore delay
of 32.0 ps, that gave 22.2 ps of wire delay and raised the slew at the buffer
from 169.7 to 240.1 ps, against 188.1 ps in flat timing, so the buffer took
5.8 ps longer. The top's driver saw the pin's 27.6 fF as one lumped load
(70.7 ps), so driver and wire took 92.9 ps in the model against 78.4 ps in
flat timing, 14.5 ps more. Together that is the 20.3 ps. The models are now
written with each input wire timed from its driver, as described under
Hand-off views. rv-4 read r8's routed views again with models written that
way and passed at every corner. The judged input figures are within -0.9 to
+3.5 ps at SS and -0.3 to +1.5 ps at FF (``apb_pwdata[24]``'s hold requirement
within 0.2 ps), and the outputs within -4.2 to -0.1 ps at SS and -5.9 to
-0.1 ps at FF. Written with the clock ports' drivers left in, the same models
differed from these by 1.3 ps at most, and passed too.

.. list-table:: rv-1, model minus flat, the largest difference of each group (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group
     - SS late
     - SS early
     - TT late
     - TT early
     - FF late
     - FF early
   * - ``hreq_`` inputs
     - +3.6
     - -4.1
     - +1.8
     - -2.4
     - +1.1
     - -1.9
   * - ``post_`` inputs
     - +2.8
     - -2.5
     - +2.0
     - -2.3
     - -2.3
     - -3.4
   * - ``msix_ready``
     - -0.7
     - -4.2
     - -0.1
     - -2.4
     - 0.0
     - -1.7
   * - ``xs_ready``
     - +9.2
     - +5.5
     - +4.0
     - +0.2
     - +0.4
     - -2.4
   * - ``xc_`` inputs
     - +2.2
     - -5.0
     - +1.8
     - -2.8
     - +1.1
     - -1.8
   * - ``apb_`` inputs
     - +9.8
     - +6.7
     - +5.4
     - +5.2
     - +3.2
     - +1.8
   * - ``hreq_ready``
     - -7.6
     - (+28.5)
     - -4.7
     - (+20.9)
     - -3.4
     - (+15.5)
   * - ``post_`` outputs
     - -10.3
     - (+35.6)
     - -7.3
     - (+24.0)
     - -6.5
     - (+16.9)
   * - ``msix_`` outputs
     - -7.3
     - (+20.0)
     - -4.5
     - (+14.4)
     - -3.1
     - (+10.7)
   * - ``xs_`` outputs
     - -17.7
     - (+18.1)
     - -17.0
     - (+13.1)
     - -16.8
     - (+9.8)
   * - ``xc_ready``
     - -7.3
     - (+94.0)
     - -4.6
     - (+70.4)
     - -3.2
     - (+56.1)
   * - ``apb_`` outputs
     - -10.5
     - (+61.2)
     - -7.6
     - (+41.7)
     - -6.6
     - (+30.7)
   * - Scan inputs
     - (+17.7)
     - (+9.6)
     - (+7.1)
     - (+4.6)
     - (+3.2)
     - (-1.3)
   * - Scan outputs
     - (-33.5)
     - (-11.5)
     - (-30.9)
     - (-15.4)
     - (-29.6)
     - (-18.1)
   * - Resets
     - (+158.2)
     -
     - (+114.8)
     -
     - (+91.3)
     -
   * - Outputs over 10 ps
     - 30 of 488
     -
     - 11 of 488
     -
     - 10 of 488
     -

Late is the setup requirement of an input (the latest arrival its registers
take) and the latest clock-to-output time of an output. Early is the hold
requirement and the earliest clock-to-output time. Figures in parentheses are
reported only. In the late columns a positive difference at an input and a
negative one at an output are optimistic at the top, and in the early columns
the reverse.

.. list-table:: rv-1, variation that the models leave out: flat timing with the derates minus without (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, largest over the judged ports
     - SS
     - TT
     - FF
   * - Setup requirement of an input
     - -49.6
     - -38.1
     - -31.4
   * - Hold requirement of an input
     - +42.4
     - +31.7
     - +25.6

The derates of your top apply to the model's clock-to-output arcs as they do to
the block's cells, so the outputs need no allowance for variation. When you time
the block by its models, make up for the rest of what rv-1 found:

* Add the variation to the setup and hold margins of the paths into the block:
  50 ps for setup and 43 ps for hold at SS, 39 and 32 ps at TT, 32 and 26 ps at
  FF.
* Take the latest clock-to-output time 19 ps later than the model gives, at
  every corner. The scan outputs are up to 34 ps early, which matters only at
  the shift clock.
* Time hold into the neighbours from the block's earliest clock-to-output
  times, which only flat timing gives. ``make read-views`` writes them for each
  corner, without the derates and with what the derates add
  (``build/read_views/hrq/differences_CORNER.tsv``).
* Time ``rst_n`` and ``presetn`` into the block flat, as the block bounds them.

``make read-views-bad`` writes an FF model from the constraints as they are,
so that each driving cell is counted into every arc with no wire corrected, and
reads it in the same way. It must fail on the input requirements, where the
views of ``make handoff`` have none over the tolerance. In rv-bad-1 on base-r2,
25 of the 890 judged input figures were over 10 ps (23 of ``apb_``, up to
15.7 ps, and both of ``xs_ready``, 17.1 ps), and the target passed. In
rv-bad-2 on r8's routed views, beside rv-4, 82 were over (``apb_`` up to
33.5 ps), and the target passed. The clock driver by itself moves every arc
by only about 7.5 ps at FF (the outputs of rv-bad-1 against those of rv-1), so
a model written with the clock port's driver alone left in would pass this
check.

ECO revision
------------

The ECO (``hrq_eco``) follows the next top-level floorplan, which awaits the
neighbour team's approval. It is a script on the routed base and changes
exactly this:

* The posting pins (``post_``, 337) move from the western half of the middle
  third of the north edge (205.07 to 306.44 um in base-r2) to its western
  quarter (0 to 153.25 um). The MSI-X pins stay at 156.30 to 159.47 um, just
  east of that quarter.
* The exchange-engine link budgets (``xs_``, ``xc_``) rise from 400 to 500 ps,
  because that engine's port logic grew. The ECO's hand-off constraints carry
  ``HRQ_LINK_PS`` = 500 and ``HRQ_POST_QUARTER`` = 1 at their head.

The clock tree, the RTL and every other pin stay as they are. Each posting port
gets a ``BUFx4_ASAP7_75t_R`` just inside the core below its moved pin, so that
the port sees a short stub and the 126 um to the posting logic runs between
cells inside the block: a posting input drives one ``BUFx4`` input, and a
posting output is driven by one. The 14 posting outputs that tie cells hold
constant (``post_awaddr[5:0]``, ``post_awlen``) keep their tie cell by the old
pin and no buffer. Each other posting output's wire also gets a ``BUFx4``
repeater halfway (from 8fbebc0). Within the
specification's ECO limits, at most 4% of the instances are added or resized and
at most 2% moved, and every flip-flop keeps its clock leaf. The clocks, resets,
scan chains, power grid, IR-drop share, macros and software rules above hold for
both revisions. The ECO's drop, timing and view-reading figures come from its
own runs. ``make handoff REVISION=hrq_eco`` writes the ECO's views and ``make
read-views REVISION=hrq_eco`` reads them. On eco-g3c-fix3b, the ECO with the
port buffers and the halfway repeaters built on the base's layout g3c, every one
of the 890 input and 488 output figures of the models is within 10 ps of flat
timing at SS, TT and FF (rv-eco-g3c-fix3b; without the port buffers, eco-g3c's
posting output models came out up to 13.0 ps earlier than flat timing), and the
whole sign-off run ends SIGNOFF PASS (eco-g3c-fix3b-whole, *Buffers at the moved
posting ports*): setup +25.1 ps and hold +2.8 ps at the worst corner, no pin over
the slew limit, 653 instances added and 287 resized, none moved.
