Routability-driven placement on the strip
=========================================

The first global placement of a stand-in top with the 24 macros ran routability-driven. It was
stopped after ten minutes in its eighth routability pass. Every pass reverted with an overflow
of 0.8 and a routing congestion of about 1.33 that never improved.

The cause is the floorplan, not the cells. The sixteen 84 um columns of the south band block M1
to M4, so only M6 carries horizontal wires across that band, and inflating cells cannot add
horizontal tracks. Placement is therefore timing-driven only (GPL_ROUTABILITY_DRIVEN = 0), and
congestion is judged at global routing instead.
