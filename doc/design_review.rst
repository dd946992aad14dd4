Sibuyan-HRQ design review
=========================

Each row is a fault found in the plan of Sibuyan-HRQ, shown with a failing
case, together with its fix and the run that shows the fix works. R1 to R11
come from the review of the plan before design work began, and R12 to R17 from
a second reading of the fixed plan. None of the fixes eases a requirement.

The last column names the testbench run (``+test=NAME``) or the flow run that
shows the fix works.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back events to one exchange fill its bank's write buffer.
       Events to exchange 5 in cycles 1 to 8 read bank 5 in every cycle from
       cycle 3. Reads win, nothing drains, and a four-entry buffer is full in
       cycle 9. A registered ``xc_ready`` falls too late for the seven events
       already accepted.
     - Serious
     - An event that matches one in flight skips its read. A write-back to a
       buffered row replaces its entry. Each buffer holds nine entries.
       ``xc_ready`` falls when the free entries come down to the events that
       can still arrive.
     - ``workload`` (runs of 16 or more events to one exchange, and two
       exchanges alternating on one bank), ``back_to_back``, pipeline model
   * - R2
     - Forwarding chosen by where a context sits loses an update. Event A is
       captured in cycle 1 and event B, to the same exchange, in cycle 4. B
       reads in cycle 6, ahead of A's write-back, and gets the old word. A
       drains in cycle 7, so in cycle 8 B's loop finds A neither in the
       pipeline nor in the buffer. A's SEQ_CNT update is lost, and if A ended
       the exchange, the number is freed twice.
     - Serious
     - History registers at the centre keep the loop results of the last
       cycles with their OX_IDs. Flags set at capture select the youngest
       match by age.
     - ``back_to_back`` (spacing 1 to 8 cycles under bank contention, every
       SEQ_CNT checked), pipeline model
   * - R3
     - A reset of one domain alone breaks the toggle bridge. With ``rst_n``
       alone during a pending APB write, the core's acknowledge toggle resets
       to the request's value, so the write is lost but ends without an error.
       Other cases replay the last transfer, or, with ``presetn`` alone, run a
       transfer to address 0 that was never issued.
     - Serious
     - Each reset is also synchronized into the other domain. Both toggles are
       held clear while either domain is in reset, and a core register access
       ends with ``apb_pslverr`` meanwhile. The minimum reset length covers the
       synchronizers of both domains.
     - ``reset_core``, ``reset_apb``, ``reset_both`` (an access pending after
       an odd and an even number of transfers, and an access in the first
       cycle after release)
   * - R4
     - ``rst_n`` alone in mid-traffic leaves the neighbours' handshakes half
       done. An AXI burst whose beat 0 was taken never sends beat 1, so the
       next entry's beat 0 completes it. A registered ``xc_ready`` is still
       high at the first edge after the asynchronous assertion, so one event is
       taken and then lost.
     - Serious
     - ``rst_n`` resets the whole core clock domain and is shared with the
       core-clock port logic of both neighbours. The ready outputs are gated by
       the asynchronously asserted reset.
     - ``reset_core`` (in mid-burst and mid-event-stream, with the neighbour
       models reset too, and no transfer accepted during reset)
   * - R5
     - Contexts stay open across ``rst_n``. Exchange 5 is open when ``rst_n``
       pulses, and the free list restarts with every number. A late frame for
       exchange 5 passes the ID compare, ends the exchange and pushes 5 onto a
       list that already holds it, so two requests share exchange 5.
     - Serious
     - After release the context banks are swept free and the free list is
       rebuilt, with ``hreq_ready`` and ``xc_ready`` low until the sweep ends.
       Only a transition from OPEN to FINISHED frees a number. An event to a
       free context is dropped and counted. OX_ID carries a 5-bit reuse count.
     - ``reset_core`` (late events to exchanges that were open at the reset,
       then more than 2,048 allocations with no number held twice)
   * - R6
     - A request rejected for a reserved field has no path into the reorder
       slots. If it takes submission 1, queue 3's head waits at slot 1 for
       ever, and the shared request stream stalls every queue. If it takes
       none, its error response overtakes earlier completions.
     - Serious
     - Every request that takes a submission number completes through its
       slot. Request intake writes the error record into the slot through the
       write port that it shares with the reply path, with a one-entry holding
       register for a clash on one bank.
     - ``rejects`` (rejected requests among good ones on one queue,
       response order checked)
   * - R7
     - Registering every input halves the posting rate. With ``post_wready``
       only in a flip-flop, the block cannot know at the next edge whether its
       beat was taken. ``post_wvalid`` then drops every other cycle and
       response entries move at one every four cycles.
     - Serious
     - The ready inputs of the outgoing streams (``xs_ready``,
       ``post_awready``, ``post_wready``, ``msix_ready``) drive the load
       enables of their output registers directly.
     - ``workload`` (``response_entries_per_cycle`` at least 0.5), placed
       timing report (``post_wready`` at SS, in the base and after the ECO)
   * - R8
     - Registers behind a clock gate miss their synchronous reset. A moderation
       vector that is idle when ``rst_n`` arrives keeps its gate closed, so its
       rate estimate survives the reset and holds off its first interrupt.
     - Moderate
     - The clock gate wrapper ORs the synchronized reset into the enable, and
       the minimum reset length includes the gate latch.
     - ``interrupts`` (an idle vector with a high estimate at the reset, then
       its first interrupt)
   * - R9
     - If posting reads the two halves of an entry in alternate cycles, the
       coalescing RAMs have no free cycle for a whole-entry write at full
       rate.
     - Moderate
     - Posting reads both halves in one cycle and holds beat 1 in a register.
     - ``workload`` (``response_entries_per_cycle`` at least 0.5)
   * - R10
     - Once all of OX_ID is stored, the 128-bit context word has no room for a
       16-bit host tag.
     - Moderate
     - Only the 5-bit reuse count of OX_ID is stored, because the rest is the
       bank and row.
     - Context word table of the specification, ``random_order`` (full 16-bit
       host tags checked in every response)
   * - R11
     - About 3,600 kit RAM inputs need 50 ps of hold at every corner. At about
       five buffers each, hold fixing adds about 18,000 cells to the 50,000
       planned.
     - Moderate
     - The macros are clocked 30 to 40 ps early from the register tree, and the
       rest of the hold is fixed with delay cells. Synthesized and placed cell
       counts are reported apart.
     - Clock tree record (macro clock offsets, hold buffer count, hold slack at
       FF)
   * - R12
     - A request to a disabled queue was answered with an error response,
       which posting then wrote into the queue's ring. While software sets up
       or changes the ring, its base in queue state 1 is unset or half written,
       so the entry lands at an arbitrary host address.
     - Serious
     - The enable is checked before queue state is read. A request to a
       disabled queue is discarded with no submission number and no response,
       and is counted in DISCARDED_REQUESTS and ERRORS. Posting discards an
       entry of a disabled queue.
     - ``queues``
   * - R13
     - Nothing tied an interrupt to the write responses of the entries that it
       announces. If moderation counts an entry when its burst is sent and the
       write response is slow, the MSI-X message can reach the host before the
       entry is in memory. The host finds no new record, and no later interrupt
       announces it.
     - Serious
     - An entry counts toward its vector only after its write response.
     - ``interrupts`` (with write responses 150 to 300 cycles late)
   * - R14
     - After ``rst_n``, events of old exchanges can complete new requests. The
       exchange engine and the remote port keep their exchanges across the
       reset. If the next use of exchange 5 was started while its initial
       context was still in a write buffer, the RAM holds the previous count.
       A free list rebuilt without regard to that count, or with it advanced by
       one, hands out again the OX_ID that the engine still holds, and a late
       event of the old exchange passes every check of the new request.
     - Serious
     - The sweep reads each context's reuse count and rebuilds the free list
       with the count advanced by two.
     - ``reset_core`` (late events after the reset, also with the new request
       on the same exchange number and target; a reset while the newest
       initial context of exchange 0 waits in its bank's write buffer, and
       resets between the sweep's read and write of that row, each followed by
       a check of the next start's reuse count)
   * - R15
     - Forwarding by the 11-bit exchange number hides the initial context of a
       reused exchange. A late frame of the previous use of exchange 9 arrives
       just before the first event of the new use. The new event then takes the
       context that the late frame read, and a dropped late frame that writes
       its word back replaces the new initial context in the write buffer.
       Either way the new event finds the old FINISHED context and is dropped,
       and its request never completes.
     - Serious
     - The forwarding flags compare all 16 OX_ID bits. A dropped event writes
       nothing back.
     - ``errors`` (the engine rejects the new exchange at once), pipeline
       model
   * - R16
     - Initial context writes share the write buffers, but the reserve behind
       ``xc_ready`` counts only events. With a bank's free entries at the
       reserve plus two, an initial write taken in that cycle leaves one entry
       too few, and the last write-back of the events already accepted
       overflows the buffer.
     - Serious
     - An initial write is admitted only if the entries left after it still
       cover every event in flight to that buffer.
     - ``back_to_back``, RTL assertion that no write meets a full buffer
   * - R17
     - Nothing prevents posting from overwriting response entries that the host
       has not read. A queue with a 4-entry ring has 32 requests outstanding
       and its host reads late. Posting writes entries 0 to 3, wraps, and
       overwrites entry 0 before the host has read it.
     - Serious
     - A rule for software: per queue, the requests submitted minus the
       response records consumed never exceed the ring's entry count.
     - ``ring_limit``

Findings from the first routed sign-off run
-------------------------------------------

R18 to R28 come from reading the first whole sign-off run on the routed block
(so-r2, on base-r2's layout) and the flow that built it. Each fix went into the
flow runs named in the last column, which are judged at global route
(``make report-grt-timing``) before any detailed route.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The clock tree misses its slew limit and port-register budget once
       routed: ``clk`` skew 226.3 ps at SS, 447 clock pins over 60 ps at TT,
       370 of 1,541 port registers off the mean arrival. At global route,
       73 of the 74 nets with slow clock pins have sinks on both sides of a
       macro column, and their leaf nets route round the column's top.
     - Serious
     - Leaf nets are kept on one side of the macros, the leaf clusters and the
       builder's wire estimate follow the leaf layers (M2 and M3), and the
       budget is derived in the specification's clock tree section.
     - r3 at global route: one register clock pin over 60 ps against 490;
       skew 385.3 ps at SS; r5 at global route: none over 60 ps, skew
       259.1 ps at SS (R29), not yet within the budget of 110 ps; r8
       routed (r8-routed): one register clock pin over 60 ps at TT against
       447, 91 of 1,546 port registers off the mean against 370, skew
       227.1 ps at SS; r10 at global route (the trunk
       along the band, R30): none over 60 ps (worst 55.3 ps), skew
       128.5 ps at SS, not yet within budget; routed with the clock
       cells' threshold balance (R33, g3c-routed): skew 97.3 ps at SS, no
       port register off the mean by more than 49.1 ps, worst clock-pin
       slew 37.4 ps at TT
   * - R19
     - None of the 24 ``clk`` macro pins is in the 30 to 40 ps early window
       (R11); the reorder slots are up to 143 ps early at SS at global route,
       which takes that much setup from their address paths.
     - Moderate
     - The early clock is kept, since it costs one delay cell on 3,568 macro
       inputs (base-r2), and the pins are aimed again after the tree's slew
       buffers.
     - r3 at global route: 5 of 22 in the window at FF; r4 after the tree:
       15 of 24 (placement parasitics); r8, aimed 14 ps later: 9 of 22 at
       global route; not yet met; r10: 7 of 22 at global route, 13
       later and 2 earlier, with hold met (+3.0 ps); g3c routed (``make
       report-clock``): 9 of 24 in the window at FF, 11 of them 3 to 26 ps
       early and 4 44 to 53 ps early, none late, with hold met at every
       corner (g3c-routed) and 3,753 cells from the hold repair; the early clock stays and
       the window is kept as the tree's target (specification, *Clocking,
       scan and clock gating*)
   * - R20
     - No repair ran on routed or global-route parasitics: 3,400 slew pins at
       SS, setup -394.7 ps and hold -133.0 ps in so-r2.
     - Serious
     - Slew, capacitance, setup and hold are repaired on global-route
       parasitics before the one detailed route.
     - r3 at global route: 275 slew pins, setup -111.3 ps, hold -52.3 ps,
       against 1,911, -266.5 and -128.0 unrepaired; r5: 254 slew pins, 197
       setup endpoints (-272.9 ps, on a path through a hold cell that drives
       28 fF) and 151 hold endpoints (-33.6 ps); r6g, slew repaired again
       after the hold repair: no slew pin, setup -92.9 ps; r8: no slew pin,
       setup -154.7 ps, hold -3.7 ps; r10: no slew pin, setup
       -42.9 ps, hold +3.0 ps; r10 routed (r10-routed): 544 slew pins at SS, setup
       -94.1 ps, hold -11.7 ps at FF, with no repair on the routed layout
   * - R21
     - Hold misses on up to 2,850 scan inputs at FF, between neighbours on
       different leaf branches.
     - Serious
     - The chains are ordered after the tree so that neighbours share a leaf
       (22,683 of 26,091 pairs on base's tree, against 7,353).
     - Scan-order trial on base's tree; r3: 21,777 of 26,076 pairs, and
       5,861 hold endpoints after the tree against 15,054 in ct1; r5: 21,666
       of 26,098 pairs, 3,016 hold endpoints after the tree, 151 at global
       route; r8 routed: hold -18.9 ps at FF on 239 endpoints against 2,850;
       r10: 21,772 of 26,098 pairs, hold met after the tree and at global
       route
   * - R22
     - Placed setup of -110.1 ps on ``u_req.entry_queue`` to
       ``u_req.lookup_enable``, and routed -394.7 ps on
       ``u_reply.free_push_valid`` to ``u_reorder.slot_addr``.
     - Moderate
     - Timing base's global route by start and end register groups found
       that synthesis had merged the eight banks' sweep registers into one,
       which started 290 of the 400 worst endpoints (-266.5 ps). Each bank now
       keeps its own (``(* keep *)``, function unchanged). The two paths of
       the report are placement and clock cures, not registers: request
       intake's lookup reached +37.8 ps placed with its RTL unchanged, and a
       register on the reorder crossing would stand at the centre and add a
       cycle on the slot RAMs.
     - ``bench`` (fn-sweep); placed in ws-p4, the sweep path +185.1 ps
       against +114.0 ps in base-r1; r5 at global route: 197 setup
       endpoints at SS, 171 of them in the context banks
   * - R23
     - The posting region keeps about 100 by 66 um of the north band nearly
       empty.
     - Minor
     - The region is sized to its registers at half density, 50 um along the
       north edge at the western end of the middle third.
     - r3, r4 (floorplan)
   * - R24
     - The router's last violation is an M4 wire on the first track above the
       top edge of context bank 7, where the request staging RAM 0 stands on
       the column and its lowest pins lie within M4 spacing of the bank's
       edge.
     - Moderate
     - The staging RAMs stand 2.16 um (eight rows, 45 M4 tracks) above the
       column band. A first fix, 0.2 um M4 strips along every macro's top and
       bottom edge, is withdrawn: in r8 it left 18 violations, 7 of them
       between a strip and the lowest pin of seven macros and 11 at the
       staging RAM's pins over bank 7.
     - r8 (the strips); r10 with the gap: no router violation after seven
       iterations, and ``signoff``'s routing check passes (r10-routed)
   * - R25
     - The ``rtl`` check finds 7,063 of 26,723 registers unproved, with final
       registers under synthesis's own names.
     - Moderate
     - Register arrays are mapped to flip-flops before synthesis, so every
       synthesized flip-flop keeps an RTL name (26,241 of 26,241, wt-rtl).
     - wt-rtl (names); rtl-r5cts: the check passes on r5's netlist after
       the clock tree (83,207 points, 4 on random cycles); rtl-r8grt: it
       passes on r8's netlist after global routing and its repair (83,207
       points, 4 on random cycles); not yet on a routed layout
   * - R26
     - The pipeline Murphi model describes the plan's shared write buffer,
       not the RTL's initial-context entries and the two-register
       ``xc_ready`` with a margin of three.
     - Moderate
     - The model follows the RTL: five stages, nine write-back and two
       initial-context entries, the initial write's hold register and the
       two-register ``xc_ready``. It found no RTL fault.
     - ``make model`` and ``make model-broken`` (15 broken variants fail)
   * - R27
     - CI takes about 27 minutes against an aim of 20.
     - Minor
     - ``goals`` leaves CI, the placed checks run side by side, and CI
       places without the timing-driven rounds, whose timing it does not
       judge.
     - ci-7e4c304: 1,757 s; with CI's placement left without the
       timing-driven rounds, ci-d7eda99: 1,139 s
   * - R28
     - The layout picture is a placement density map.
     - Minor
     - ``make layout-picture`` draws the routed layout.
     - ``runs/layout.png`` (base-r2, and r8 since)

R29 comes from tracing r3's skew at global route (*Clock gates copied to the
leaves*, in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - r3's ``clk`` skew is 385.3 ps at SS at global route. Each of the 187
       clock gates has a tree of its own, whose delay from the gate to its
       registers runs from 87 to 310 ps at SS; the gates, aimed at FF, leave
       SS skewed; the slew mending on trunk nets adds up to seven stages to
       some branches; and branch points that fell on the macros stand up to
       160 um from their sinks.
     - Serious
     - Each gate is copied down to leaf clusters of ten within 20 um, the
       tree is built from the port nets only, gated and free registers are
       balanced where the tree parts, trunk slew is mended only beyond
       100 um, and the builder's buffers far from their sinks move back to
       them.
     - r5 at global route: skew 259.1 ps at SS and 216.9 ps at FF, 151 hold
       endpoints at FF; r6, with the branch points: 160.8 and 139.5 ps, hold
       -5.8 ps; r8: 148.2 ps at SS after the tree and 227.0 ps at global
       route, where trunk nets carry two to three times their estimated
       wire; not yet within budget; r10, with the trunk (R30): 128.5 ps
       at SS and 85.1 ps at FF at global route

R30 comes from tracing r8's skew at global route (*Rebuild with the aimed
macro offsets and the held-back signal layers*, in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - r8's ``clk`` skew rises from 148.2 ps at SS after the tree to
       227.0 ps at global route. 19 trunk nets with all their pins in the
       channels on both sides of a RAM wall route over the column tops at
       2.4 times their estimated wire, since M6, the one horizontal clock
       layer over the walls, is nearly full.
     - Serious
     - The trunk runs along the north band: a tap for each channel and each
       60 um of the band, a binary tree of buffers on one line above the
       columns, the builder's trees below the taps only, and the taps'
       branches balanced by delay buffers (the specification's clock tree
       section). Parting each crossing trunk net at the wall instead
       (t-wall) ended on the root below the walls and spread the registers
       over 361.5 ps; it is not kept.
     - r10 at global route: skew 128.5 ps at SS and 85.1 ps at FF against
       227.0 and 189.1 (r8) and 221.7 and 176.5 (r9, r8's tree on the same
       placement); setup -42.9 ps, hold +3.0 ps; not yet within the budget
       of 110 ps

R31 and R32 come from comparing r10's global route with its routed sign-off
(*Repair margins at global route (g2), threshold repair of the routed layout
(r10vt), the ECO's edit on r10 and tree probes c0 to c4*, in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - r10 met slew and hold and missed setup by 42.9 ps at global route, and
       routed it missed setup by 94.1 ps (230 endpoints), hold by 11.7 ps
       (16) and had 544 pins over the slew limit at SS: the routed wires load
       more than the global routes (slew 1.17 times at the median, setup
       22.7 ps worse at the median), and the repair at global route worked to
       no margin and to 5% of the failing endpoints.
     - Serious
     - The repair at global route works to the measured margins (30% slew,
       20% capacitance, 50 ps setup on every failing endpoint, 7 ps hold and
       25 ps more on ``pclk``), in the incremental router, before the one
       detailed route.
     - g2 at global route, one pass: setup -30.9 ps, hold +4.8 ps, 77 slew
       pins once its changes were legalized and routed; g3, up to three
       passes: setup +45.8 ps, hold +7.0 ps, no slew pin at global route;
       routed and finished with the threshold repair (g3-routed): setup met
       at every corner, hold -1.0 ps at FF on 2 endpoints, 2 slew pins at SS
       (worst 0.3244 ns); with the final stage's slew swaps (g3c-routed):
       no slew pin at any corner (worst 0.3157 ns at FF)
   * - R32
     - A repair of the routed layout that adds or resizes cells needs another
       detailed route of the whole die (r8rr: 39.6 GB a tenth of the way
       through), so the last misses stayed in the layout.
     - Moderate
     - The final stage swaps cells between their R, L and SL flavours, which
       share footprint and pin shapes, on the routed layout's extracted
       timing, and makes the swaps on the database as the router left it
       (an extraction drops the router's patches, which a first form wrote
       out and ``signoff``'s routing check failed on).
     - r10vt: setup -94.1 to -16.6 ps at SS, hold -11.7 to -1.6 ps at FF
       (441 swaps, r10vt-routed); in the corrected form (r10vt-b) the DEF
       differs from r10's in the swapped cells alone; g3-routed: the routing
       check passes after 39 swaps (setup -44.3 to +0.3 ps); with the
       launching flops counted (vt3), hold -1.0 to +0.2 ps; g3c-routed:
       ``signoff``'s slack, electrical, clocks, placement and routing
       checks pass after 167 swaps

R33 comes from reading g3-routed's and g3b-routed's clocks check (*Clock
balance by threshold swaps*, in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R33
     - 103 of 1,546 port registers arrive at SS more than 5% of the period
       after the mean register arrival (worst ``u_post.hold0_data[91]``,
       58.2 ps), all behind 15 copies of the posting hold gates and one
       reorder queue gate, and the ``clk`` skew is 130.0 ps against the
       specification's 110 ps (g3b-routed); the tree's skew at global route
       is 128.5 ps (r10's tree).
     - Serious
     - Before the setup rounds, the final stage swaps the gates and buffers
       that drive the ``clk`` registers between R, L and SL on the routed
       layout's extracted timing: faster where their registers are late,
       slower where they are early, each only where its other registers keep
       15 ps of room (``flow/route_vt.tcl``).
     - g3c: 118 clock cells swapped (111 of them clock gates), registers
       from -66.2 to +63.8 ps of the mean to -47.2 to +50.1 ps; g3c-routed:
       ``signoff``'s clocks check passes (port registers within 49.1 ps at
       SS, skew 97.3 ps), with slack met in both modes at every corner

R34 comes from reading ``make report-clock`` on g3c and R35 from reading
eco-g3c-whole2 and the ECO's read views (*Clock tree with trunk repeaters* and
*Buffers at the moved posting ports*, in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R34
     - Clock network pins inside the ``clk`` tree exceed the 60 ps slew limit
       at every corner on the routed base (54, 17 and 8 at SS, TT and FF on
       g3c): the trunk's root net is one 310 um wire with its loads 163 and
       147 um away (225.7 ps at SS), and tap 8's ``BUFx8`` level buffer
       drives 16 leaf buffers (up to 88.1 ps). The requirements ask for the
       limit at every pin of the tree, built to hold at the slow corner.
     - Serious
     - Repeaters keep every stretch of trunk wire, the riser too, within a
       set length (``HRQ_TRUNK_SEGMENT_UM``), and tree buffers whose sinks
       see more than a set slew on the placement estimate take a stronger
       cell before and after balancing (``HRQ_TREE_SLEW_PS``); both are off
       in the flow's settings until a tree with them is routed and signed off.
     - c5 at global route (50 um, one pass): 20 ``clk`` pins over 60 ps, worst
       88.0 ps, against g3's 41 and 172.7 ps; ``pclk`` none over; skew
       87.7 ps at SS. c5b (40 um, 45 ps, strengthening before and after
       balancing): 5 ``clk`` pins over, worst 66.2 ps at tap 8's leaves;
       skew 97.9 ps at SS. Not yet routed.
   * - R35
     - After the ECO moves the posting pins 126 um west, each posting port
       drives or is driven through that wire directly: two hold cells behind
       ``post_bresp[1:0]`` see 356.6 and 321.0 ps at SS against 320 ps, with
       no cell on the port's side to repair (eco-g3c-whole2), and the posting
       outputs' Liberty models come out up to 13.0 ps earlier than flat
       timing (rv-eco-g3c).
     - Serious
     - The ECO puts a ``BUFx4`` just inside the core below every posting pin
       that a tie cell does not hold constant, and a second halfway along each
       posting output's wire.
     - eco-g3c-fix2 (port buffers only): views within 10 ps at every corner
       (rv-eco-g3c-fix2), 28 sign-off checks pass, one pin at 324.5 ps at SS
       left; eco-g3c-fix3b (the halfway repeaters): 653 added, none moved, no
       slew pin on the ECO's own extraction after routing; eco-g3c-fix3b-whole:
       SIGNOFF PASS hrq_eco, 30 checks, views within 10 ps at every corner
       (rv-eco-g3c-fix3b).
   * - R36
     - COALESCE lowered between two takes of one queue (4 to 3, the second
       pick made while the first take, of four, is in flight): the read for
       the second pick covers twice the new setting from the old head, six
       banks, while the take moves the head by four, so the second entry
       carries an unread bank's stale word and the last submission is retired
       without a record.
     - Serious
     - A pick that follows a take of its own queue reads ``window_limit`` plus
       the current limit in banks, the limit of the take in flight plus its
       own.
     - Bench run ``ring_limit`` (seed 11), which goes on to lower COALESCE
       4 to 3, 3 to 2, 2 to 1 and 4 to 1 in every cycle around two takes:
       fails on the RTL before the mend (queue 44, record 2 stale at 4 to 3)
       and passes after it.
   * - R37
     - ``msix_ready`` held low while a second vector waits in the arbiter's
       candidate register: the vector was granted at the pick, so records
       acknowledged during the stall count as pending again and its timer
       runs out, and it is announced a second time 16 cycles after its first
       interrupt, for records that the first already covered.
     - Serious
     - The arbiter grants a vector when the output register takes it, and
       masks its request while it waits as the candidate.
     - Bench run ``msix_stall`` (seed 13) and the reference model's check
       that every interrupt follows a write response of its vector: fail on
       the arbiter before the mend, pass after it.
   * - R38
     - ``rst_n`` falling just before a ``pclk`` edge while a core register
       access waits: the APB completer took the asynchronously asserted core
       reset as data into ``pready_reg``, ``apb_pslverr`` and ``apb_prdata``,
       so the access could end OKAY with the previous access's word, and
       ``apb_pready`` could come from a metastable flop. The context banks
       read the core reset in their drain decision for the write buffers,
       which they keep through a reset.
     - Serious
     - STATUS[0], the start of a core access and its answer read a two-flop
       ``pclk`` copy of the core reset, and the bridge's answer is read two
       cycles late, once that copy has settled. The banks' drain decision
       reads only the sweep, and their RAM port and sweep registers take no
       reset, so a drain launched as the reset arrives completes.
     - ``make reset-data-check``: no register or macro input outside the
       reset synchronizers takes an asynchronously asserted reset as data,
       except as its own synchronous reset. It finds 41 such inputs on the
       RTL before the mend and none after; ``make reset-data-check-bad``
       fails on a copy that answers from the raw core reset.
