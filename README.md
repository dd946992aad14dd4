# Sibuyan-HRQ

Sibuyan-HRQ is the host request queue and reply posting unit of a quad-port 64GFC host bus
adapter. It takes 64-byte request entries from 64 host queue pairs, opens an FC exchange for each
one, follows every completion event of that exchange in a 2,048-entry exchange-context table, and
returns the results to the host as 64-byte response entries in submission order, with moderated
MSI-X interrupts. It is one flat ASAP7 block, clocked at 900 MHz, with 24 SRAM macros, laid out as
a 4:1 strip between the host DMA engine (north) and the FC exchange engine (south). It ships in
two revisions: the base (`hrq`) and a timing ECO (`hrq_eco`) that moves the posting pins into the
western quarter of the north edge and raises the exchange-engine link budgets from 400 to 500 ps.

![Final layout](runs/layout.png)

The picture is the routed base of run g3c (macros outlined, cells in grey, M5 and M7 wiring,
pins on the edges), written by `make layout-picture FLOW_VARIANT=g3c`.

## Status

`signoff run signoff/hrq.toml` on the base's routed layout, g3c, ends **SIGNOFF PASS** (28 checks
pass; run g3c-whole-rec, which also wrote its figures to `runs/signoff.csv`). The design is **not
signed off**: that layout was built stage by stage in several flow variants, not by one `make
signoff` on a clean checkout; `make report-clock` fails on clock pins inside the tree; and the ECO
revision, `hrq_eco`, ends SIGNOFF OPEN on two slew pins at SS and its missing record row
(eco-g3c-whole2), with its read views off flat timing on posting outputs.
Each open item stands in `signoff/pending` and under *Open items*.

The runs in the table (all of them in `runs/index.rst`, with a record of each):

- g3c, the base's layout: r10's placement and clock tree (main at 0f5c268, RTL of 992f184),
  global routing with the repair at margins in three passes (907905a, run g3), detailed routing
  (g3), and the final stage of 190d495, whose threshold swaps balance the clock tree and close
  setup, hold and slew on the routed layout (`runs/clock_balance_swaps.rst`).
- g3c-whole-rec, `signoff run signoff/hrq.toml -D layout_variant=g3c -D synth_variant=g3c
  --record` whole on 0351330; g3c-whole, the same run without `--record` on 48607af, passed 28
  checks and failed `record` on the figures recorded from so-r2; g3c-routed, the subset of slack,
  electrical, clocks, placement and routing on 190d495.
- eco-g3c, `make eco ECO_FROM=g3c` on 0351330, its final stage run again on 9f03fdd with the
  threshold repair (284 swaps); eco-g3c-whole2, `signoff run signoff/hrq_eco.toml -D
  base_variant=g3c -D eco_home=...` whole on it (eco-g3c-whole, before the threshold repair, failed
  `slack` at -19.8 ps).
- rv-g3c and rv-eco-g3c, `make read-views` on each revision's views from `make handoff`.
- fn-aim, the bench, coverage and mutant draw on the frozen RTL; ci-530a1d0, `.ci/run` on a clean
  clone of 530a1d0 with an empty HOME.

| Target (the specification's) | Base `hrq` | ECO `hrq_eco` | Runs |
|---|---|---|---|
| Whole sign-off run, `signoff run` | SIGNOFF PASS, 28 checks | SIGNOFF OPEN: 28 pass; `electrical` and `record` open (pending) | g3c-whole-rec, eco-g3c-whole2 |
| Core clock 900 MHz, setup at sign-off in both modes at SS, TT and FF | met: +0.3 ps at SS, +210.8 ps at TT, +298.5 ps at FF (`func`); `shift` +599.0 ps at SS | met: +25.1 ps at SS, +194.8 ps at TT, +266.3 ps at FF; `shift` +598.7 ps at SS | g3c-whole-rec, eco-g3c-whole2 |
| Hold at sign-off in both modes at SS, TT and FF | met: +2.4 ps at SS, +2.3 ps at TT, +0.15 ps at FF, the same in `shift` | met: +8.7 ps at SS, +5.3 ps at TT, +3.0 ps at FF, the same in `shift` | g3c-whole-rec, eco-g3c-whole2 |
| Clock-pin slew within 60 ps at TT | 37.4 ps at the worst register clock pin; `make report-clock` finds 17 pins inside the tree over 60 ps at TT (54 at SS, worst 225.7 ps at a trunk buffer input; pending `clock_slew`) | 37.4 ps (the tree is the base's) | g3c-whole-rec, g3c (`make report-clock`) |
| Port registers within 5% of the period (55.6 ps) of the mean clock arrival | 49.1 ps at SS, 38.4 ps at TT, 34.1 ps at FF | 49.1 ps at SS | g3c-whole-rec |
| `clk` skew within 110 ps at SS (the specification's clock budget) | 97.3 ps routed, after the final stage's clock swaps; 128.5 ps at global route | 97.3 ps | g3c-whole-rec, g3 |
| Macros clocked 30 to 40 ps early at FF (R11) | 9 of 24 `clk` macro pins in the window, 11 3 to 26 ps early, 4 44 to 53 ps early, none late; hold met with 3,753 cells from the hold repair | the base's tree, held | g3c (`make report-clock`) |
| Slew and capacitance within the Liberty and SDC limits | met: worst slew 309.9 ps at SS against 320 ps, worst load 14.7 fF against 23.0 fF | 2 pins over at SS (`hold25108/A` 356.6 ps, driven straight from the moved port `post_bresp[1]`; pending) | g3c-whole-rec, eco-g3c-whole2 |
| Routing without violations | none after eight iterations of the detailed route (g3); `routing` passes | `routing` passes; the router's own count is 819 markers after 30 passes (pending `eco_route`) | g3, g3c-whole-rec, eco-g3c |
| Final netlist equal to the RTL (`rtl`) | passes: 83,207 compare points, 4 of them on 20,000 random cycles | passes, the same counts | g3c-whole-rec, eco-g3c-whole2 |
| Completion events per cycle at least 1.0; request and response entries at least 0.5 | 1.000, 0.500, 0.500 | the same RTL | g3c-whole-rec (`bench`, `goals`) |
| Completion to the coalescer within 9 cycles | 8 cycles (14 from `xc` acceptance to `post_awvalid`) | the same RTL | reply-intake unit bench, g3c-whole-rec |
| Planned size 108,000 synthesized cells (ceiling 216,000) | 108,584 synthesized (98,118 by `size`, buffers and ties aside), 119,424 placed, 130,712 final | 130,724 final | g3c-whole-rec, g3c (`make report-final`) |
| SLVT at most 28% of cells | 1.2% (1,614 of 130,712) | 1.3% (1,714 of 130,724) | g3c (`make report-final`) |
| Starting utilization 50%, 4:1 strip | 50.5% at the floorplan, 54.6% final; core 608.90 x 152.55 um | 54.6% final | g3c (`make report-final`) |
| Die area at most 96,200 um2 | 96,163 um2 | the same outline | g3c-whole-rec (`goals`) |
| Layers M1 to M7 | M2 to M7 carry the wires; `make check-floorplan` holds the layers and the outline | the same | g3c-whole-rec, ci |
| IR drop within 3% | 2.52% (15.8 mV, VSS, at the free list 1 RAM) | 1.27% (8.0 mV) | g3c-whole-rec, eco-g3c-whole2 |
| DRC, LVS, power | pass (drc on 199 of 992 windows), pass, 156.7 mW at SS on the workload run | pass, pass, 156.7 mW | g3c-whole-rec, eco-g3c-whole2 |
| Testbench, twelve runs; coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | all pass on the RTL and the synthesized and final netlists; 99.9% lines, 99.6% branches; 28 of 30 and 19 of 20 | the same RTL | g3c-whole-rec |
| Scan shift through every chain | 17 of 17 chains on the final netlist | 17 of 17 chains on the ECO's netlist | g3c (`make scan-shift`), eco-g3c (`scripts/scan_shift`) |
| No control output unknown after reset (four-state) | 0 unknown over 582 `clk` and 63 `pclk` samples | the same RTL | `make reset-xcheck` on the RTL of this release |
| Hand-off views read at a top within 10 ps of flat timing | every one of 890 input and 488 output figures within 10 ps at SS, TT and FF | inputs within 10 ps; 2, 27 and 68 of 488 output figures over at SS, TT and FF, all posting outputs (pending `eco_views`) | rv-g3c, rv-eco-g3c |
| ECO: posting pins in the western quarter of the north edge; exchange-engine links at 500 ps | -- | 337 posting pins moved by -126.24 um, east end at 154.20 um against the quarter's 154.28 um; 500 ps read on every `xs_*` and `xc_*` port | eco-g3c |
| ECO: at most 4% of the instances added or resized and 2% moved | -- | 12 added and 326 resized (0.26% together), none moved; a copy with 3.04% moved is rejected | eco-g3c (`make eco-count`) |
| CI within about 20 minutes | 5 of 5 steps in about 600 s | -- | ci-530a1d0 |

Timing through the kit's fake RAMs rests on their typical-only views with a 10% derate, so those
figures are estimates. `ram_1r1w_64x64`'s SS and FF views are scaled from its typical view by the
generator, so they are estimates too. Earlier runs and their figures, from the first synthesis to
g3b, are in `runs/index.rst` and the records beside it.

## Building

You need the installed tools of the chip machine: Yosys with `read_slang`, OpenROAD and
OpenSTA, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, and the
`signoff` command, which is the project's sign-off tool. Debian's `rumur` is needed for
`make model` only.

| Target | What it does |
|---|---|
| `make ci` | The landing checks: `signoff run --only lock,design,bench,coverage,mutants` on cores of its own beside the flow through global placement (placed without the timing-driven rounds, `GPL_TIMING_DRIVEN=0`, since CI judges the placed floorplan, constraints and taps and not the placement's timing), then the flow checks and the floorplan check on the flow's cores while `signoff run --early` reads the placed database on the other cores. It prints the bench's three throughput figures from the function report, and the whole run judges their goals, because the die area goal needs a layout. This is the test command that `.ci/run` calls. |
| `make bench` | The testbench on the RTL through `signoff` (twelve runs). |
| `make synth floorplan place-gp` | The flow stages through global placement. Each stage reruns only when the content of its inputs changes. |
| `make ci-flow` | Global placement, then the flow checks in `func` and `shift` and the floorplan check, side by side. The placed timing report, `make report-placed`, judges nothing and is not part of CI. |
| `make early` | `signoff run --early` on the placed database. |
| `make place-dp scan cts grt route final` | The stages after global placement: detailed placement, scan stitching, the clock tree with the scan chains ordered along its leaves, global routing with repair on its parasitics (after the flow's own repair, slew, capacitance, setup and hold once more with the margins that r10's routed layout called for, `flow/grt_repair.tcl`), detailed routing, and the final stage: fill, the threshold repair of the routed layout, which swaps cells between their R, L and SL flavours and leaves every cell and wire in place (`flow/route_vt.tcl`: first the clock gates and buffers whose `clk` registers arrive too far from the mean, then setup, hold and the pins near their slew limit), the final report and the GDS. Each stage runs at the thread count of the layout of record, g3c, since a stage repeats exactly only at the thread count that made it: the floorplan and global placement on four (`PLACE_CORES`), detailed placement, scan stitching and the clock tree on twelve pinned to cores 0 to 11 (`BACKEND_CORES`, `BACKEND_CPUS`), global routing on eight (`GRT_CORES`), detailed routing on ten (`ROUTE_CORES`) and the final stage on five (`FINAL_CORES`). `PLACED_FROM=VARIANT` takes another variant's saved placement. `grt` fails when overflow remains. |
| `make route-repair` | Slew, setup and hold repair on the routed database with extracted parasitics, the clock leaf nets with slow clock pins put up for routing again, placement of the changes (`flow/route_repair.tcl`, `flow/clock_reroute.tcl`), then in a second session global and detailed routing of the changed nets (`flow/route_repair_route.tcl`), and the final report and GDS again. Run in parts on a copy of base-r2 (rr-t1, `runs/route_repair_trial.rst`): the repair and the global route ran; detailed routing went over the whole die and past the machine's memory, and was stopped. Not part of `make signoff`. |
| `make route-vt-bad` | Gives one buffer of the filled database another footprint before the threshold repair's own check, which must reject it. |
| `make report-grt-timing` | Setup, hold, setup TNS, pins over their slew limit, the worst register clock-pin slew, the register clock pins over 60 ps, the `clk` insertion and skew and each macro's clock offset at both corners, of the globally routed database timed with its global routes' parasitics (`scripts/report_grt_timing.tcl`), so that a change to the tree, the layers or the repair can be judged before detailed routing. A report; it judges nothing. |
| `make grt-correlation` | Times a variant's final layout with its SPEF and its global route with the global routes' estimate, each in a session of its own, on the setup endpoints within 100 ps of failing at SS, the hold endpoints within 30 ps at FF and the pins over their slew limit in the final layout, and prints the percentiles of the differences (`scripts/grt_correlation.tcl`, `scripts/grt_correlation.py`). The repair margins at global route come from it. A report; it judges nothing. |
| `make report-clock` | Skew, insertion delay, macro clock offsets, hold buffers and clock-pin slew at SS, TT and FF, each corner in a session of its own; fails on a clock pin over 60 ps. |
| `make scan-shift`, `make scan-shift-broken`, `make scan-shift-bad` | The scan shift simulation through all 17 chains of the final netlist, the same on a copy with one chain cut, which must fail, and on a chain list with two flops of chain 3 swapped, which must fail on that chain's order. |
| `make report-final`, `make report-final-bad` | Starting and final utilization and the threshold flavours, failing over 28% SLVT, and the same on a placement with a third of its cells swapped to SLVT, which must fail. |
| `make power-sources` | Writes `signoff/power_sources.toml`, the IR-drop sources at the assumed M8 crossings. |
| `make signoff` | Rebuilds the block from the checkout to the GDS, then (`scripts/signoff_all`) runs `signoff run signoff/hrq.toml` whole beside the project's own scripts, the base's hand-off views and the ECO's edit; then the ECO's detailed route alone, since it takes most of the machine's memory, its final stage and its counts (`make eco-count`, `make eco-count-bad`); then `signoff run signoff/hrq_eco.toml` whole beside the ECO's views; and ends with the count of steps passed and failed, each step's log in `build/signoff_all/`. While `runs/signoff.csv` has no `hrq_eco` row, the ECO's run is made with `--record`, which writes it, since the `record` check has nothing to compare with before that; the base's run always compares. It has not yet run as one command: the release figures come from its parts run as separate commands on g3c (see *Release*). |
| `make eco`, `make eco-edit`, `make eco-count`, `make eco-count-bad` | The timing ECO on the routed base (`flow/eco.mk`, `eco/`): the posting pins moved into the western quarter of the north edge with a buffer just inside the core at each, timing with 500 ps on the exchange-engine links, repair by resizing and buffering with the clock tree held, placement of the changes, global and detailed routing of the changed nets, the final stage's threshold repair without its clock step, on ten threads (`ECO_CORES`), extraction and GDS, in `build/eco/`; the count of added, resized and moved instances against the base, failing over 4% added or resized or 2% moved; and the count on a copy with 3% of the cells moved, which must fail. |
| `make handoff` | The hand-off views under `build/handoff/` (`REVISION=hrq_eco`: the ECO's, under `build/handoff_eco/`): GDS, LEF, Liberty at SS, TT and FF, each written in a session with that corner alone, with each input wire timed from its SDC driver and the clock ports' driving cells taken off, the netlist, SPEF for each corner and the SDC of each mode. It fails if a view is missing. |
| `make read-views`, `make read-views-bad` | Reads a revision's views as a top level would (LEF and Liberty inside a wrapper, with the block's SDC) and compares the port timing of the model with the block's flat timing at each corner, failing over 10 ps (`scripts/read_views.tcl`); and the same on an FF model written with the driving cells left in, which must fail. |
| `make model` | The Murphi models of the exchange messages and the context pipeline (outside CI). |
| `make reset-xcheck` | The four-state reset simulation in Icarus. |
| `make layout-picture` | Writes `runs/layout.png`, a picture of a stage's database (`LAYOUT_STAGE`, default `6_final`): the routed layout with its macros, cells, wires and pins, or a placed database's density. |

Build outputs go to `build/`, which is never committed.

Detailed routing of the full block, and the ECO's detailed route, which works over the whole die
too, hold about 40 to 46 GB on ten threads, nearly all of the machine's 47 GB; a swap file keeps
them running, and nothing large should run beside them (`runs/eco_on_g3c.rst`).

## RTL freeze

The RTL is frozen at commit 9a61f1b (the content of `rtl/` there), after the per-side merge of
the context banks' read words that global routing called for. From here on an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit. The frozen
floorplan has a core of 608.90 x 152.55 um inside a die of 613.01 x 156.87 um (base-r1), and the
floorplan keeps that outline whatever a later synthesis gives (`make check-floorplan` fails any
other).

Since the freeze, the RTL has changed once in function-neutral form: each context bank keeps its
own sweep registers (`(* keep *)`), since synthesis had merged the eight banks' copies into one
register that started 290 of the 400 worst setup endpoints at SS on base's global route (commit
992f184; the bench passes, events 1.000, request and response entries 0.500 per cycle).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | The SystemVerilog RTL, one module per file, top `hrq` |
| `tb/` | The self-checking testbench `hrq_tb` and its reference model |
| `macros/` | The generator and views of `ram_1r1w_64x64`, and a model of `fakeram7_64x256` |
| `constraints/` | The SDC files of the `func` and `shift` modes |
| `flow/` | The flow settings and the Tcl flow library (setup, floorplan, power grid, clock tree, routing) |
| `scripts/` | The project's own checks and reports |
| `model/` | The Murphi protocol models |
| `signoff/` | The sign-off configuration and the specification's locked limits |
| `doc/` | The specification, interface, review table, protocol models and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |

## Open items

The design is flat, so its sign-off timing is flat timing. Misses that `signoff` judges stand in
`signoff/pending`, with the project's own open items under keys without a colon.

- **The ECO does not sign off** (eco-g3c-whole2, `runs/eco_on_g3c.rst`): two hold cells driven
  straight from the moved input ports `post_bresp[1]` and `post_bresp[0]` see 356.6 and 321.0 ps
  of slew at SS over their long wires, with no cell to swap; a buffer at each port is what would
  mend it, and the ECO's repair did not insert one. `runs/signoff.csv` has no row for `hrq_eco`
  until its run passes, and its read views miss flat timing by up to 11.7 ps on posting outputs
  (pending `eco_views`, not traced). Its setup met once the final stage's threshold repair worked
  to 25 ps of slack: before that, `signoff` timed the `post_awready` paths at -19.8 ps where the
  ECO's own extraction gave +1.1 ps, a gap that was not traced. `signoff`'s routing and drc checks
  pass on it, but the router's own count ends at 819 markers along the posting nets' new path
  (pending `eco_route`): the incremental global router takes no usage from the standing wires, so
  it routes the 337 moved posting nets through a band that they fill. A trial that takes the wires
  off the 14,364 nets crossing the posting nets' span and routes them again with the posting nets
  had its edit run (14,839 nets routed globally, no overflow); its detailed route was stopped in
  its first pass to free the machine, and it is not in the flow.
- **Clock slew inside the tree** (pending `clock_slew`): `make report-clock` finds 54, 17 and 8
  clock network pins over 60 ps at SS, TT and FF, all inside the `clk` tree (the inputs of the
  trunk buffers at the ends of its two long first segments, up to 225.7 ps at SS, and the leaf
  buffers of tap 8). The clock pins of registers and macros are within 60 ps (37.4 ps at TT).
  Mending it takes a new tree, which has not been built.
- **One `make signoff` on a clean checkout has not run.** The release figures come from its parts
  run as separate commands on the layouts above, which were built stage by stage in several
  flow variants (r10's placement and tree, g3's routes, g3c's final stage). The whole command
  would take about eight hours on this machine by the stage times of r10 and g3, most of it in two
  detailed routes of about 40 GB each, which cannot run beside each other or beside the large
  checks; it needs a session of its own.
- **The tree at global route** is 128.5 ps of `clk` skew at SS (r10's tree, g3) against the
  budget of 110 ps; the final stage's clock swaps take the routed tree to 97.3 ps. Tree probe c4
  (70.9 ps at global route, `runs/routed_repair_margins.rst`) is not in the flow.
- **Macro clock offsets** (R11, R19): 9 of the 24 `clk` macro pins are in the 30 to 40 ps early
  window at FF, 11 are less early and 4 more; none is late, and hold and setup are met, so the
  window stays a target of the tree (specification, *Clocking, scan and clock gating*).
- **`make route-repair`** has never given a routed database and writes its database after an
  extraction, which drops the router's patches (pending `route_repair`); the final stage's
  threshold swaps do its work without a detailed route.
- **Weaknesses**: the threshold repair times the functional mode only, so its clock swaps and
  faster cells are judged in `shift` by `signoff` alone (hold met there, +0.15 ps at FF); the
  ECO's detailed route stops on DRT-1231 at scan enable pins twice before it runs, each attempt
  costing about six minutes; `make grt-correlation` counted 212 failing setup
  endpoints and 551 slew pins on r10 where `signoff` counted 230 and 544, not traced; the
  detailed routes ran with a memory allocator preloaded by hand in eco-g3c (the committed flow
  does not, and the router's result was bit-identical with it on a small test design).
- The pipeline Murphi model follows the RTL and finds no fault, but at the RTL's `xc_ready`
  margin of three it has one entry of slack, which alone covers dropping either the two-cycle
  no-drain rule or the late counting of dropped sources, so it does not show those rules are
  needed (only the tracked row forwards). It shows a margin of two enough where the specification
  counts three events.
- The scan order after the tree adds wire: 74,260 um of chain wire in r3 against 58,840 um in the
  stitched order.
- Mutant survivors of the draw (fn-aim, and the same in g3c-whole): 2, 10 and 97. Survivor 10
  loads a field of a free-list word that is never read. Survivor 97 holds one queue's tail for a
  cycle while another queue's entry is in posting's last stage; that stage is never busy two
  cycles running, and a disable and re-enable takes two APB writes, so the tail has reset before
  the queue can be enabled again. Survivor 2 lets an entry of bank 7's write buffer drain a cycle
  early; its data stays right, since reads get the newest copy, but it leaves the `xc_ready`
  admission margin one entry short for about a cycle. That this can never overflow the buffer has
  not been proved, and none of the twelve runs reaches the early-drain condition.

## Release

Release 1.0 has not been made, since neither revision is signed off by one `make signoff` on a
clean checkout. The figures above rest on the layouts g3c and eco-g3c and on the runs named with
them. g3c-whole-rec ran on 0351330 and eco-g3c-whole2 on 9f03fdd; the landed commit keeps their
RTL, constraints and sign-off configuration, with the pending rows taken from eco-g3c-whole and
eco-g3c-whole2.
