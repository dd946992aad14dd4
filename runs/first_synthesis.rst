First synthesis and placement of the full RTL
=============================================

Run base-gp1 took the full RTL at commit 3cf6620 (NUM_VECTORS 32) through synthesis at SS and
global placement on the 4:1 strip. The synthesized netlist holds 107,042 cells, twice the
specification's estimate of 50,000. The flops are the cause.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (synthesis statistics)
     - 107,042
   * - Flops, clock gates, buffers, inverters
     - 24,925, 192, 9,267, 8,005
   * - Cell area
     - 15,464 um2 (the plan's estimate was 8,000)
   * - Core
     - 607.9 x 152.3 um at 50.0% starting utilization
   * - Placed cells, taps included
     - 119,438

A count of flop bits by unit, taken after Yosys's proc pass, shows where the flops are.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flop bits
   * - Context write buffers (8 banks, 10 entries of 136 bits)
     - 10,880
   * - Other context bank registers
     - 1,565
   * - Reorder ready bits
     - 2,048
   * - Moderation vectors (32)
     - 1,568
   * - Everything else
     - 6,179

Every write-buffer flop loads on an enable, and ASAP7 has no enable flop, so each also costs a
multiplexer. Moderation vectors cost about 49 flops each, so NUM_VECTORS alone can move the
count by about 3,000 cells over its whole range of 16 to 48. NUM_VECTORS is therefore set to 16,
the setting nearest 50,000, and the write-buffer entries get a clock gate each so that their
data flops need no recirculation multiplexer.

The first timing report gave a worst setup slack of -177.0 ps. It came from a constraint that
matched nothing: synthesis names the bridge's held read data ``u_bridge.done_rdata``, so the
clk to pclk read data were timed as a crossing of 1 ps. With the constraint named correctly the
same placement gives these figures.

.. list-table::
   :header-rows: 1

   * - Path group at SS
     - Worst slack (ps)
   * - All (worst path ``u_free.pop_oxid`` to ``u_reply.bank[0].ram_addr``)
     - -84.5
   * - Loop stage
     - +218.8
   * - fakeram_256x128 read paths
     - +206.6
   * - fakeram7_64x256 read paths
     - +683.2
   * - fakeram_256x64 read paths
     - +674.1
   * - Queue state read paths
     - +442.7
   * - Exchange-engine ports (``xc_ready`` out)
     - +87.0

The worst path is the initial context write, whose address crosses the strip from the free list
to the context bank with no register in between. ``xc_ready`` misses the 150 ps of margin that
the ECO needs. Both are RTL fixes. The run to global placement took 26 minutes on eight threads,
of which global placement took 14 minutes.
