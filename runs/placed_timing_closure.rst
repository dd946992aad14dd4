Placed timing closure in the RTL
================================

Runs base-gp5 to base-gp9 took the RTL from the landing placement of 2ce86c8 (WNS -115.4 ps)
toward the specification's placed target of -56 ps at SS. Each run is synthesis and global
placement of the whole design on eight threads (about 25 minutes), timed with placement
parasitics by ``make report-placed``. Every fix is in the RTL. The bench passed after each
change with events 1.000, request entries 0.500 and response entries 0.500 per cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL change
     - WNS (ps)
     - Worst endpoints
     - xc_ready out (ps)
   * - ci-2ce86c8
     - landing state
     - -115.4
     - posting ``l_vector`` and ``l_enabled``, coalescer take into the ready bits
     - +1.5
   * - base-gp5
     - registered coalescing-buffer head, coalescer pick tree and registered take rule,
       kept reset copies, registered statistics pulses, two-register ``xc_ready`` with a
       ninth write-back entry
     - -110.4
     - ``u_cqe.head_queue`` (-110.4), ``u_reorder.slot_ce`` (-55.0)
     - +380.6
   * - base-gp6
     - registered head flag, a kept copy of the pick for the head select
     - -85.3
     - ``u_cqe.head_queue`` (-85.3), ``u_reorder.slot_ce`` (-83.2)
     - +392.5
   * - base-gp7
     - posting takes the head only into an empty decision register, one-hot head select
     - -73.0
     - ``u_req.u_pending.count`` (-73.0), ``u_cqe.head_queue`` (-42.3)
     - +371.1
   * - base-gp8
     - head register loads the coalescer's offer without the buffer's ready, registered slot
       flag in request intake
     - -58.1
     - ``u_reply.bank[7].u_bank.wb_free`` (-58.1, -39.9, -33.9), ``u_reply.init_ready`` (-4.5)
     - +337.2
   * - base-gp9
     - posting tail held from the decision register, round robin moved on takes, spare register
       counted as queue activity (be21559)
     - -41.4 (TNS -116.1)
     - ``u_reply.bank[*].u_bank.wb_free``
     - +185.7

Most of the remaining slack was lost on wire, not logic. Each worst path ran out of one unit and
back into it, such as the head register of the coalescing buffer through posting's take decision,
or request intake's pending entry through the slot state beside the exchange-start registers.
Each fix makes the returning signal a register of its own, so the path crosses the block once.

Synthesis had merged the per-port reset copies of 2ce86c8 and the eight context banks' reset
copies into one register each, because their inputs are equal. The copies now carry the keep
attribute, and the synthesized netlist of base-gp5 holds all fourteen synchronizer flops and
eight bank copies.

Moving ``xc_ready`` behind a second register costs one more event of margin. With eight
write-back entries the ``workload`` bench run then accepted 2,992 events in its 3,000-cycle
window, so each bank now has nine. The ninth entry and the other changes raised the synthesized
count from 103,678 (base-gp3) to 105,272 cells (base-gp5).

Run base-gp9 meets the placed target with -41.4 ps. Its synthesized netlist holds 107,295
cells, and 120,121 cells are placed with the taps. The changes of base-gp9 were functional
fixes found by the bench (see the commit), and they did not add to the worst path. Placed
timing moves by about 20 ps between runs with small RTL changes, as base-gp6 and base-gp7 show
for ``u_reorder.slot_ce``, so a margin of 15 ps against -56 ps is not large.
