Placed timing of the second and third synthesis
===============================================

Runs base-gp2 and base-gp3 placed the RTL after the response-rate and reset changes. Slack is
at SS with placement wiring, from ``scripts/report_placed.tcl``; the groups of failing endpoints
come from a list of the 400 worst endpoints of base-gp3.

.. list-table::
   :header-rows: 1

   * - Figure
     - base-gp1 (3cf6620)
     - base-gp2 (f7d1f49)
     - base-gp3 (b1d4716)
   * - Synthesized cells
     - 107,042
     - 103,409
     - 103,678
   * - Placed cells, taps and placement buffers included
     - 119,438
     - 116,773
     - 117,834
   * - Worst setup slack (ps)
     - -84.5
     - -424.4
     - -136.5
   * - TNS (ps)
     - -1,386.2
     - -46,480.7
     - -19,861.9
   * - Loop stage (ps)
     - +218.8
     - +145.4
     - +119.4
   * - fakeram_256x128 reads (ps)
     - +206.6
     - +151.6
     - +166.2
   * - ``xc_ready`` out (ps)
     - +87.0
     - +129.2
     - +131.1
   * - ``xs_*`` out (ps)
     - +491.9
     - +520.1
     - +385.4
   * - SLVT share
     - 0.1%
     - 0.0%
     - 0.0%

In base-gp2 the 400 worst paths had two causes. The first was the initial context write, whose
address ran from the free list's pop register through request intake and the write buffer's
row compare into the drain choice and the bank's address register (-424 ps). The second was the
core reset, which one synchronizer at the south centre drove into every register of the strip
(-255 ps into the queue-enable synchronizers, -142 ps into moderation). The initial write is now
held one cycle at reply intake, the drain choice uses registered state only, request intake
keeps two start slots, the free list registers its pop, and the ready outputs, moderation and
the queue-enable synchronizers take their reset through copies of their own.

Base-gp3 then failed on these groups.

.. list-table::
   :header-rows: 1

   * - Endpoints (of the 400 worst)
     - Worst slack (ps)
     - Path
     - Fix
   * - 9
     - -136.5
     - posting's decision register through the 64-way enable select into its load enables
     - enable sampled into a register (2ce86c8)
   * - 7
     - -111.0
     - core reset into the context banks' free-entry counters
     - a reset register in each bank (2ce86c8)
   * - 10
     - -78.8
     - the coalescer's chosen queue into the reorder take logic
     - open
   * - 362
     - -65.5
     - posting's read request through ``cqe_ready`` into the coalescer's take and the 2,048 ready bits
     - open
   * - 1
     - -40.0
     - core reset into ``hreq_ready``
     - open
   * - 6
     - -32.2
     - the dropped-event flag into the dropped-event counter
     - open

The largest open group needs ``cqe_ready`` to depend on registered state only, for example a
one-entry write register in the coalescing buffer. That change touches the response rate, which
measures exactly 0.5 and has no margin, so it was not made without a full bench run and a new
placement. The run that places 2ce86c8 is the landing run of ``make ci``.
