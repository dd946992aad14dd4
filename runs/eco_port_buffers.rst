Buffers at the moved posting ports
==================================

This record covers three trials of the timing ECO on g3c, the base's routed
layout, after eco-g3c (*Timing ECO on the closed base*): eco-g3c-fix2, which
buffers every moved posting port at its pin, and its sign-off run;
eco-g3c-fix3, which also gave the long output wires stronger drivers and was
stopped at its edit; and eco-g3c-fix3b, which gives them a repeater halfway
instead. Each ran ``make eco ECO_FROM=g3c`` with an ``ECO_HOME`` of its own.

What eco-g3c left
-----------------

eco-g3c-whole2 ended SIGNOFF OPEN with two pins over the Liberty slew limit of
320 ps at SS, ``hold25108/A`` (356.6 ps) and ``hold25174/A`` (321.0 ps), hold
cells that the base had put behind the input ports ``post_bresp[1]`` and
``post_bresp[0]``. After the move, each port drove about 126 um of wire through
the constraints' ``BUFx2`` driving cell, and neither the ECO's repair nor the
final stage's threshold repair has a cell to change on the port's side. A probe
that made the ECO's pin move on g3c and timed the posting inputs on the
placement estimate gave 227.2 and 225.8 ps at those pins, and 296.3 ps at
``input874/A`` behind ``post_wready``: the routed wires came out 1.4 to 1.6
times slower than the estimate that the repair works from, and the repair had
inserted nothing on them (``repair_design``: 0 nets repaired).

The read views (rv-eco-g3c) missed flat timing by up to 10.4, 11.7 and 13.0 ps
at SS, TT and FF on the posting outputs, the model earlier than flat timing:
each posting output drove its 126 um wire straight into its port, and the
Liberty model sees that wire only through the port's load.

eco-g3c-fix2: a buffer at every posting port
--------------------------------------------

The edit (eed4323) inserts a ``BUFx4_ASAP7_75t_R`` just inside the core below
each moved posting pin, on the port's net, so that the long wire runs between
cells inside the block and each port sees a short stub
(``runs/excerpts/eco_g3c_fix2.txt``):

* 349 cells added, 1 resized, placed within 1.4 um, none moved; 697 nets routed
  globally without overflow; every posting net routed to its moved port.
* ``post_in`` setup +6.6 ps at SS on the placement estimate after the repair,
  ``post_out`` setup +232.2 ps.
* Detailed route: two attempts stopped on DRT-1231 at scan enable pins, then
  35 minutes; the router's own count fell from 2,620 to 663 and held at 663 from
  the twelfth pass to the thirtieth (819 in eco-g3c).
* Final stage: 368 threshold swaps (351 for setup, 17 for slew), setup +25.1 ps
  at SS on the ECO's extraction, hold +2.8 ps at FF. Its slew round left nine
  pins near the limit, six of them the inputs of the new output buffers
  (``eco_post_58/A`` and others), whose drivers, the base's ``BUFx2`` output
  buffers by the old pins, were already at SL.
* ``scripts/eco_count.tcl`` on g3c and eco-g3c-fix2: 349 added and 382 resized
  (0.56% together against 4%), none moved.

``make handoff REVISION=hrq_eco`` and ``make read-views REVISION=hrq_eco`` on
its views (rv-eco-g3c-fix2, ``runs/excerpts/eco_g3c_fix2_read_views.txt``):
PASS at SS, TT and FF, 0 of 890 input and 0 of 488 output figures over 10 ps;
the worst posting output is -0.4 ps at SS.

eco-g3c-fix2-whole (``signoff run signoff/hrq_eco.toml -D base_variant=g3c -D
eco_home=... --record``, ``runs/excerpts/eco_g3c_fix2_whole_signoff.txt``):
SIGNOFF FAIL, 28 checks pass. ``electrical`` is open on one pin,
``eco_post_58``'s input at 324.5 ps at SS in both modes against 320 ps, at the
end of a posting output's wire from its ``BUFx2`` output buffer; TT and FF are
within. ``record`` failed only because the pending row ``hrq_eco:record`` had
nothing left under it; the run wrote the 18 figures that are now the
``hrq_eco`` rows of ``runs/signoff.csv`` (setup +25.1 ps, hold +2.8 ps, cell
area 19,597 um2, wire 1,618,500 um). ``slack``, ``frozen``, ``routing``,
``drc``, ``rtl``, ``lvs``, ``clocks`` and ``ir`` pass.

eco-g3c-fix3: stronger drivers moved their neighbours
-----------------------------------------------------

The first mend gave each of those drivers a ``BUFx4`` of its own flavour. Its
edit stopped at once: 14 posting outputs are held constant by tie cells
(``post_awaddr[5:0]`` and ``post_awlen``), whose wire has no driver to change.
These are now left unbuffered, since a constant carries no timing. With that,
the edit resized 319 drivers and the legalizer then moved 262 cells to seat the
wider footprints. ``[frozen]`` keeps ``placement``, and a moved cell has to be
named under ``except`` from the count of the routed base, so this was stopped
before its detailed route.

eco-g3c-fix3b: a repeater halfway
---------------------------------

Each of the 318 posting output wires now gets a second ``BUFx4_ASAP7_75t_R`` at
the midpoint between its driver and the port's buffer (8fbebc0). The edit adds
653 cells, resizes 1 to another footprint and moves none; ``post_out`` setup
+217.9 ps at SS on the placement estimate; 1,077 nets put up for the global
router, 1,123 without wires before the detailed route. Its first detailed route
was held while eco-g3c-fix2's sign-off run finished and was then stopped by the
kernel for memory, beside the release run's detailed route (about 42 GB each on
a machine of 47 GB). The second ran alone (``runs/excerpts/eco_g3c_fix3b.txt``):

* two attempts stopped on DRT-1231 at the same scan enable pins as before, then
  the route; the router's count fell from 3,262 to 926 by the fifth pass and
  held there to the thirtieth (663 in eco-g3c-fix2);
* the final stage's threshold repair found no pin over the slew limit on the
  ECO's own extraction (eco-g3c-fix2's left nine, six of them at the posting
  output buffers) and made 273 cells faster for setup: setup +25.1 ps at SS,
  hold +8.5 ps at SS and +2.8 ps at FF.

Its sign-off run, eco-g3c-fix3b-whole (``signoff run signoff/hrq_eco.toml -D
base_variant=g3c -D eco_home=...``, without ``--record``), was started at the end
of the previous session on 793b2b6's files: ``electrical`` passed every item,
with no pin over the slew limit in either mode at any corner, and failed only on
the pending row ``hrq_eco:electrical``, which had nothing left under it and is
removed; the run ended with that session. It was run again whole, from the
checkout at 5dc7aa4 with ``-j 10`` (``runs/excerpts/eco_g3c_fix3b_whole_signoff.txt``),
and ends **SIGNOFF PASS hrq_eco**: 30 checks pass, and ``rebuilt``, ``antenna``,
``levels`` and ``faults`` do not apply. Its figures: setup +25.1 ps and hold
+2.8 ps (the worst over the corners), cell area 19,628 um2 (eco-g3c-fix2:
19,597), wire length 1,619,700 um, power 156.74 mW; ``record`` passes 20 of 20
against the ``hrq_eco`` row that eco-g3c-fix2-whole wrote to
``runs/signoff.csv``, which is left as it is, since every figure lies within 2%
of it. The run took 1,678 s.

Beside it (``runs/excerpts/eco_g3c_fix3b_checks.txt``): ``make handoff
REVISION=hrq_eco`` on eco-g3c-fix3b's final database and ``make read-views
REVISION=hrq_eco`` (rv-eco-g3c-fix3b) pass at SS, TT and FF, with none of the 890
input and 488 output figures over 10 ps; ``scripts/scan_shift`` on its netlist
(scan-eco-g3c-fix3b) shifts 17 of 17 chains; and ``scripts/eco_count.tcl``
against g3c's final database (count-eco-g3c-fix3b) counts 653 added and 287
resized (0.72% of the base's 130,736 instances, the final stage's swaps
included), none moved and none removed.

What stays open
---------------

* ``eco_route``: the router's 663 markers (926 in eco-g3c-fix3b) along the
  posting nets' new path, while ``signoff``'s ``routing`` and ``drc`` checks
  pass on eco-g3c-fix2 and on eco-g3c-fix3b.
* ``make eco-count`` depends on the ECO's final stage, whose key follows
  ``eco/eco.tcl``: run on eco-g3c-fix2's tree after the script had changed, it
  started that ECO's edit and route again, which overwrote its edit and route
  logs (the excerpt copies their lines from the run's terminal output). The count
  above comes from ``scripts/eco_count.tcl`` run by hand on the two final
  databases.
