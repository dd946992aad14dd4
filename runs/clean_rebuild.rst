Clean rebuild of the base by make signoff
=========================================

This record covers rel-eed4323, the first ``make signoff`` run as one command on
a clean checkout: a clone of eed4323 with ``build/`` a link to an empty folder
under ``/var/cache``, started with ``env -i`` and an empty HOME at 02:00:41 UTC
on 2026-12-28 (``runs/excerpts/rel_eed4323.txt``).

What made it repeat
-------------------

Before the run (a181fd4), each stage after synthesis was given the thread count
that the layout of record, g3c, was built with, as its logs show: the floorplan
and global placement four (``PLACE_CORES``), detailed placement, scan stitching
and the tree twelve, global routing eight (``GRT_CORES``), detailed routing ten
and the final stage five (``FINAL_CORES``). The floorplan's posting group was
listed in the order of the registers' object handles, which differ from run to
run (the floorplans of base and of a CI run listed it in different orders); it
is now sorted by name. The synthesized netlists of base and of CI run
ci-31d5c0e differ only in the source paths of their attributes.

The base
--------

The stages from synthesis to the final database ran in 3 h 23 min, 17 minutes
of it with the detailed route held while an ECO trial routed beside it. Each
stage came out as g3c's:

* ``3_place.odb`` equal byte for byte to g3's; the later databases are not
  (460 bytes differ in the tree stage's, not traced), but every figure read
  is the same: global route with
  the repair at margins ended at setup +45.8 ps and hold +7.0 ps, as g3's;
  the detailed route's marker count after each pass was 46,619, 6,916, 4,996,
  170, 8, 3, 3 and 0, as g3's; the final stage's threshold repair made the
  same 167 swaps (118 in the clock tree, 44 for setup, 3 for hold, 5 for slew).
* ``signoff run signoff/hrq.toml`` whole (2,023 s at eight jobs): **SIGNOFF
  PASS hrq, 28 passed**; ``record`` passed 20 of 20 figures against the row
  that g3c-whole-rec wrote; setup +0.31, +210.8 and +298.5 ps and hold +2.4,
  +2.3 and +0.15 ps at SS, TT and FF, the same as g3c-whole-rec. ``lock`` had
  nothing to judge (N/A): the clone was not beside the specification's lock
  folder, which CI's clone is.
* The project's scripts beside it: ``make scan-shift`` 17 of 17 chains
  (422 s) and ``scan-shift-broken`` failed as it must; ``make reset-xcheck``
  passed; ``make report-final`` passed (54.6% final utilization, SLVT 1.2%) and
  ``report-final-bad`` failed as it must; ``make handoff`` and ``make
  read-views`` passed (0 of 890 input and 488 output figures over 10 ps at SS,
  TT and FF); ``make report-clock`` FAILED, as on g3c, on 54, 17 and 8 clock
  network pins over 60 ps (worst 225.7 ps at ``clktrunk_10/A`` at SS);
  ``make eco-edit`` and ``make eco-count-bad`` passed.

The ECO
-------

``scripts/signoff_all`` started ``make eco`` at 05:56, and the run was ended
there by hand: its ECO is eed4323's, the same as eco-g3c-fix2's on the same base
(*Buffers at the moved posting ports*), and the ECO's detailed route, final
stage and sign-off run would have ended after the session's landing time.
``hrq_eco`` was therefore not judged in this run, and ``make signoff`` did not
reach its verdict. The whole command would take about 5 h 20 min on this
machine by these stage times: 3 h 6 min for the base, 33 min for the first
phase of ``signoff_all``, about an hour for the ECO and 40 minutes for its
sign-off run.
