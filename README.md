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

The picture is the routed base of run m1 (macros outlined, cells in grey, M5 and M7 wiring,
pins on the edges), written by `make layout-picture`; `runs/layout_eco.png` is the ECO of run
eco-m1, its posting pins in the western quarter of the north edge, written by `make
layout-picture LAYOUT_ODB=build/eco/results/6_final.odb LAYOUT_IMAGE=$PWD/runs/layout_eco.png`.

## Status

The RTL was repaired (review findings R36 to R38, *RTL freeze*), and the base was synthesized and
laid out again from it (run m1: `make final`, then `scripts/signoff_all`, on the RTL of 6a5e1d2).
`signoff run signoff/hrq.toml --record` on that layout ends **SIGNOFF PASS** (28 checks, run
m1-whole), and it wrote the base's figures to `runs/signoff.csv`. The project's scripts passed
beside it but for `make report-clock`, which fails on clock pins inside the tree (pending
`clock_slew`), and `make read-views`, with one output figure 10.2 ps off at FF (pending `views`).
The timing ECO was then made on m1 (run eco-m1: `make eco`), and `signoff run
signoff/hrq_eco.toml --record` on it ends **SIGNOFF PASS** (29 checks, run eco-m1-whole), with
the base's 224 supply points in its `ir` check; it wrote the ECO's figures to `runs/signoff.csv`.
Beside it the ECO's netlist shifts every scan chain, and `make read-views REVISION=hrq_eco`
fails at FF on the same output figure as the base's. The design is **not signed off**: the clock
tree's inner pins miss the slew limit, which the requirements ask `make signoff` to fail on, and
`make signoff` has not yet run to its end as one command (m1 and eco-m1 ran its parts as separate
commands). Each open item stands in `signoff/pending` and under *Open items*.

The runs in the table (all of them in `runs/index.rst`, with a record of each):

- m1, the base's layout from the repaired RTL: synthesis to the final stage by `make final` in the
  flow's settings (`runs/rtl_repair.rst`); m1-whole, its `signoff run signoff/hrq.toml --record`
  whole, and m1-scripts, the project's scripts beside it, both from `scripts/signoff_all`.
- fn-r2, `signoff run --only lock,design,bench,coverage,mutants` on the repaired RTL.
- eco-m1, `make eco` on m1 at b66d25f, which moves the posting pins, buffers every moved posting
  port and puts a repeater halfway along each posting output wire; eco-m1-whole, its `signoff run
  signoff/hrq_eco.toml --record` whole, and eco-m1-scripts beside it: `make eco-count`, `make
  handoff REVISION=hrq_eco`, `make read-views REVISION=hrq_eco`, `scripts/scan_shift` on the
  ECO's netlist and `scripts/report_final.tcl` on its final database (`runs/rtl_repair.rst`).
- ci-f93e2eb, `.ci/run` on a clean clone of f93e2eb with an empty HOME.

| Target (the specification's) | Base `hrq` (m1, repaired RTL) | ECO `hrq_eco` (eco-m1, on m1) | Runs |
|---|---|---|---|
| Whole sign-off run, `signoff run` | SIGNOFF PASS, 28 checks, on m1 (`record` writing its figures) | SIGNOFF PASS, 29 checks, on eco-m1 (`record` writing its figures) | m1-whole, eco-m1-whole |
| Core clock 900 MHz, setup at sign-off in both modes at SS, TT and FF | met: +1.1 ps at SS, +222.0 ps at TT, +316.3 ps at FF (`func`); `shift` +444.8 ps at SS | met: +25.7 ps at SS, +178.3 ps at TT, +236.3 ps at FF (`func`); `shift` +444.8 ps at SS | m1-whole, eco-m1-whole |
| Hold at sign-off in both modes at SS, TT and FF | met: +16.7 ps at SS, +8.1 ps at TT, +0.14 ps at FF, the same in `shift` | met: +16.7 ps at SS, +10.2 ps at TT, +2.5 ps at FF, the same in `shift` | m1-whole, eco-m1-whole |
| Clock-pin slew within 60 ps at TT | 38.4 ps at the worst register clock pin; `make report-clock` finds 4 pins inside the tree over 60 ps at TT (73 at SS, worst 272.4 ps at the trunk buffer `clktrunk_1/A`; pending `clock_slew`) | 38.4 ps (the tree is the base's, held by the ECO) | m1-whole, m1-scripts (`make report-clock`), eco-m1-whole |
| Port registers within 5% of the period (55.6 ps) of the mean clock arrival | 38.8 ps at SS | 38.6 ps at SS | m1-whole, eco-m1-whole |
| `clk` skew within 110 ps at SS (the specification's clock budget) | 89.3 ps routed, after the final stage's clock swaps (68.2 ps at TT, 57.2 ps at FF) | 89.3 ps | m1-whole, m1-scripts, eco-m1-whole |
| Macros clocked 30 to 40 ps early at FF (R11) | 9 of 24 macro clock pins in the window at FF, 10 less early, 5 more; hold and setup met | the base's tree, held | m1-scripts (`make report-clock`) |
| Slew and capacitance within the Liberty and SDC limits | met: `electrical` passes 13 of 13 items | met: `electrical` passes 13 of 13 items | m1-whole, eco-m1-whole |
| Routing without violations | none after ten iterations of the detailed route (m1); `routing` passes | `routing` and `drc` pass; the router's own count is 3,616 markers from its sixth pass to its thirty-first (pending `eco_route`) | m1, m1-whole, eco-m1, eco-m1-whole |
| Final netlist equal to the RTL (`rtl`) | passes (`rtl`, 7 of 7 items) | passes (`rtl`, 7 of 7 items) | m1-whole, eco-m1-whole |
| Completion events per cycle at least 1.0; request and response entries at least 0.5 | 1.000, 0.500, 0.500 | the same RTL | m1-whole (`bench`, `goals`) |
| Completion to the coalescer within 9 cycles | 8 cycles (14 from `xc` acceptance to `post_awvalid`) | the same RTL | reply-intake unit bench, m1-whole |
| Planned size 108,000 synthesized cells (ceiling 216,000) | 107,468 synthesized (97,741 by `size`, buffers and ties aside), 119,075 placed, 130,363 final | 131,100 final | m1-whole, m1-scripts (`make report-final`), eco-m1-scripts |
| SLVT at most 28% of cells | 1.1% (1,438 of 130,363) | 1.3% (1,651 of 131,100) | m1-scripts (`make report-final`), eco-m1-scripts |
| Starting utilization 50%, 4:1 strip | 54.6% final; core 608.90 x 152.55 um | 54.7% final, the same outline | m1-scripts (`make report-final`), eco-m1-scripts |
| Die area at most 96,200 um2 | 96,163 um2 | the same outline | m1-whole (`goals`) |
| Layers M1 to M7 | M2 to M7 carry the wires | the same | m1-whole |
| IR drop within 3% | 2.52% (15.9 mV, VSS; VDD 2.49%), at the 224 points of the M7 straps under the assumed M8 straps | 2.52% (15.9 mV, VSS; VDD 2.49%), at the same 224 points | m1-whole, eco-m1-whole |
| DRC, LVS, power | pass, pass, 156.7 mW at SS on the workload run | pass, pass, 156.8 mW | m1-whole, eco-m1-whole |
| Testbench, twelve runs; coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | all pass on the RTL and the synthesized and final netlists; 99.9% lines, 99.6% branches; 28 of 30 and 19 of 20 | the same RTL | m1-whole, fn-r2 |
| Scan shift through every chain | 17 of 17 chains on the final netlist | 17 of 17 chains on the ECO's netlist | m1-scripts (`make scan-shift`), eco-m1-scripts |
| No control output unknown after reset (four-state) | 0 unknown over 582 `clk` and 63 `pclk` samples; `make reset-data-check` finds no register taking an asynchronously asserted reset as data | the same RTL | m1-scripts (`make reset-xcheck`, `make reset-data-check`) |
| Hand-off views read at a top within 10 ps of flat timing | every input and output figure within 10 ps at SS and TT; at FF 1 of 488 output figures over (`xs_data[100]`, 10.2 ps; pending `views`) | the same: at FF 1 of 488 output figures over (`xs_data[100]`, 10.3 ps; pending `views`), every other figure within 10 ps | m1-scripts, eco-m1-scripts |
| ECO: posting pins in the western quarter of the north edge; exchange-engine links at 500 ps | -- | 337 posting pins moved by -144.38 um, east end at 154.20 um against the quarter's 154.28 um; 500 ps read on every `xs_*` and `xc_*` port; a `BUFx4` at each of the 323 posting pins that no tie cell holds, and a `BUFx4` repeater halfway along each of the 318 posting output wires | eco-m1 |
| ECO: at most 4% of the instances added or resized and 2% moved | -- | 737 added and 341 resized (0.83% together), none moved, of the base's 130,387; a copy with 3.04% moved is rejected | eco-m1-scripts (`make eco-count`), m1-scripts (`make eco-count-bad`) |
| CI within about 20 minutes | 7 of 7 steps in 757 s | -- | ci-f93e2eb |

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
| `make place-dp scan cts grt route final` | The stages after global placement: detailed placement, scan stitching, the clock tree with the scan chains ordered along its leaves, global routing with repair on its parasitics (after the flow's own repair, slew, capacitance, setup and hold once more with the margins that r10's routed layout called for, `flow/grt_repair.tcl`), detailed routing, and the final stage: fill, the threshold repair of the routed layout, which swaps cells between their R, L and SL flavours and leaves every cell and wire in place (`flow/route_vt.tcl`: first the clock gates and buffers whose `clk` registers arrive too far from the mean, then setup, hold and the pins near their slew limit), the final report and the GDS. Each stage runs at the thread count of the layouts of record (g3c, then m1), since a stage repeats exactly only at the thread count that made it: the floorplan and global placement on four (`PLACE_CORES`), detailed placement, scan stitching and the clock tree on twelve pinned to cores 0 to 11 (`BACKEND_CORES`, `BACKEND_CPUS`), global routing on eight (`GRT_CORES`), detailed routing on ten (`ROUTE_CORES`) and the final stage on five (`FINAL_CORES`). `PLACED_FROM=VARIANT` takes another variant's saved placement. `HRQ_PORT_BUFFERS_AT_PINS=1` puts each port buffer at its pin before the resizing (`flow/resize_port_buffers.tcl`, a trial setting, off as in m1). `grt` fails when overflow remains. |
| `make route-repair` | Slew, setup and hold repair on the routed database with extracted parasitics, the clock leaf nets with slow clock pins put up for routing again, placement of the changes (`flow/route_repair.tcl`, `flow/clock_reroute.tcl`), then in a second session global and detailed routing of the changed nets (`flow/route_repair_route.tcl`), and the final report and GDS again. Run in parts on a copy of base-r2 (rr-t1, `runs/route_repair_trial.rst`): the repair and the global route ran; detailed routing went over the whole die and past the machine's memory, and was stopped. Not part of `make signoff`. |
| `make route-vt-bad` | Gives one buffer of the filled database another footprint before the threshold repair's own check, which must reject it. |
| `make report-grt-timing` | Setup, hold, setup TNS, pins over their slew limit, the worst register clock-pin slew, the register clock pins over 60 ps, the `clk` insertion and skew and each macro's clock offset at both corners, of the globally routed database timed with its global routes' parasitics (`scripts/report_grt_timing.tcl`), so that a change to the tree, the layers or the repair can be judged before detailed routing. A report; it judges nothing. |
| `make grt-correlation` | Times a variant's final layout with its SPEF and its global route with the global routes' estimate, each in a session of its own, on the setup endpoints within 100 ps of failing at SS, the hold endpoints within 30 ps at FF and the pins over their slew limit in the final layout, and prints the percentiles of the differences (`scripts/grt_correlation.tcl`, `scripts/grt_correlation.py`). The repair margins at global route come from it. A report; it judges nothing. |
| `make report-clock` | Skew, insertion delay, macro clock offsets, hold buffers and clock-pin slew at SS, TT and FF, each corner in a session of its own; fails on a clock pin over 60 ps. |
| `make scan-shift`, `make scan-shift-broken`, `make scan-shift-bad` | The scan shift simulation through all 17 chains of the final netlist, the same on a copy with one chain cut, which must fail, and on a chain list with two flops of chain 3 swapped, which must fail on that chain's order. |
| `make report-final`, `make report-final-bad` | Starting and final utilization and the threshold flavours, failing over 28% SLVT, and the same on a placement with a third of its cells swapped to SLVT, which must fail. |
| `make power-sources` | Writes `signoff/power_sources.toml`, the IR-drop sources at the assumed M8 crossings. |
| `make signoff` | Rebuilds the block from the checkout to the GDS, then (`scripts/signoff_all`) runs `signoff run signoff/hrq.toml` whole beside the project's own scripts, the base's hand-off views and the ECO's edit; then the ECO's detailed route alone, since it takes most of the machine's memory, its final stage and its counts (`make eco-count`, `make eco-count-bad`); then `signoff run signoff/hrq_eco.toml` whole beside the ECO's views; and ends with the count of steps passed and failed, each step's log in `build/signoff_all/`. While `runs/signoff.csv` has no row for a revision, that revision's run is made with `--record`, which writes it, since the `record` check has nothing to compare with before that. It has not yet run as one command: the figures above come from its parts run as separate commands on m1 and eco-m1 (see *Release*). |
| `make eco`, `make eco-edit`, `make eco-count`, `make eco-count-bad` | The timing ECO on the routed base (`flow/eco.mk`, `eco/`): the posting pins moved into the western quarter of the north edge with a buffer just inside the core at each, timing with 500 ps on the exchange-engine links, repair by resizing and buffering with the clock tree held, placement of the changes, global and detailed routing of the changed nets, the final stage's threshold repair without its clock step, on ten threads (`ECO_CORES`), extraction and GDS, in `build/eco/`; the count of added, resized and moved instances against the base, failing over 4% added or resized or 2% moved; and the count on a copy with 3% of the cells moved, which must fail. |
| `make handoff` | The hand-off views under `build/handoff/` (`REVISION=hrq_eco`: the ECO's, under `build/handoff_eco/`): GDS, LEF, Liberty at SS, TT and FF, each written in a session with that corner alone, with each input wire timed from its SDC driver and the clock ports' driving cells taken off, the netlist, SPEF for each corner and the SDC of each mode. It fails if a view is missing. |
| `make read-views`, `make read-views-bad` | Reads a revision's views as a top level would (LEF and Liberty inside a wrapper, with the block's SDC) and compares the port timing of the model with the block's flat timing at each corner, failing over 10 ps (`scripts/read_views.tcl`); and the same on an FF model written with the driving cells left in, which must fail. |
| `make model` | The Murphi models of the exchange messages and the context pipeline (outside CI). |
| `make reset-xcheck` | The four-state reset simulation in Icarus. |
| `make reset-data-check`, `make reset-data-check-bad` | Elaborates the RTL as synthesis does, lowers it to single-bit gates in Yosys and fails on any register or macro input outside the reset synchronizers that an asynchronously asserted reset (an `hrq_reset_sync` output, `rst_n` or `presetn`) reaches as data, other than as that register's own synchronous reset or set: with the reset asserted, `test_mode` at 0 and every other source unknown, the register's next state must be constant (`scripts/reset_data_check`, `scripts/reset_data_check.py`); and the same on a copy whose APB completer answers from the raw core reset, which must fail. Clock gate enables are judged like macro inputs. |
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

Since the freeze, the RTL has changed twice. Each context bank keeps its own sweep registers
(`(* keep *)`), since synthesis had merged the eight banks' copies into one register that started
290 of the 400 worst setup endpoints at SS on base's global route (commit 992f184, function
neutral). Three defects were then mended in one change (review findings R36 to R38): the
coalescer's read after a COALESCE decrease between two takes of one queue, the MSI-X grant, which
now comes when the output register takes the vector, and the core reset taken as data in the APB
completer and in the context banks' drain decision. Each has a test that fails on the RTL before
the change (the bench's `ring_limit` and `msix_stall` runs, `make reset-data-check`).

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

- **The ECO's router markers** (pending `eco_route`): eco-m1's detailed route ended with 3,616 of
  the router's own markers, the same count from its sixth pass to its thirty-first, about half
  of them in the top 17 um of the die along the posting nets' new path and a third east of
  x = 425 um; `signoff`'s `routing` and `drc` pass on that layout. The markers were not traced one
  by one.
- **Clock slew inside the tree** (pending `clock_slew`): `make report-clock` on m1 finds 73, 4 and
  4 clock network pins over 60 ps at SS, TT and FF, all inside the `clk` tree (the trunk's first
  segments, up to 272.4 ps at SS, and split and leaf buffers up to 77.5 ps). The trunk repeaters,
  stronger tree buffers and load splits are settings of the tree stage, off in the flow; c5d, with
  all three on g3's placement, left no `clk` network pin over 60 ps at global route (worst
  59.5 ps) and 125.7 ps of skew at SS, and was not routed
  (`runs/clock_tree_trunk_repeaters.rst`). m2, those settings with the port buffers at their pins
  on m1's placement, ran through the tree stage (`runs/base_trial_m2.rst`); its global route was
  ended unfinished with the session, so it has no slew or skew figure yet.
- **One view at FF** (pending `views`): `make read-views` finds `xs_data[100]`'s output figure
  off flat timing at FF by 10.2 ps on m1 and 10.3 ps on eco-m1; every other figure is within
  10 ps. Traced on m1 (a `report_checks` probe on both sides, not a committed script): the
  port's output buffer stands 61 um east of the port on the south edge and drives it through a
  wire of 68.4 ps, and the model's arc at that load comes out 10.2 ps shorter than the flat path;
  placing the output buffers at their ports needs a new layout, which m2 tries
  (`HRQ_PORT_BUFFERS_AT_PINS=1`, not yet routed).
- **One `make signoff` has not reached its verdict.** m1 and eco-m1 ran its parts as separate
  commands (`make final` and `scripts/signoff_all`, ended at the ECO's detailed route; then `make
  eco`, the ECO's sign-off run with `--record` and the ECO's scripts, in another session); the
  whole command would take about 7 h 15 min on this machine (about 3 h 45 min for the base, 36 min
  for its sign-off run, 2 h for the ECO and 53 min for its sign-off run, from m1 and eco-m1).
- **The APB answer window** of four `pclk` edges after `rst_n` falls, in which a core register
  access can still end with the core's answer, comes from the structure; no simulation shows it.
- **The tree at global route** was 128.5 ps of `clk` skew at SS on g3 against the budget of
  110 ps; m1's tree was not timed at global route (`make report-grt-timing` not run), and routed,
  after the final stage's clock swaps, it is 89.3 ps.
- **Macro clock offsets** (R11, R19): on m1, 9 of the 24 macro clock pins are in the 30 to 40 ps
  early window at FF, 10 are less early and 5 more; hold and setup are met, so the
  window stays a target of the tree (specification, *Clocking, scan and clock gating*).
- **`make route-repair`** has never given a routed database and writes its database after an
  extraction, which drops the router's patches (pending `route_repair`); the final stage's
  threshold swaps do its work without a detailed route.
- **Weaknesses**: the threshold repair times the functional mode only, so its clock swaps and
  faster cells are judged in `shift` by `signoff` alone (hold met there, +0.15 ps at FF); the
  ECO's detailed route stops on DRT-1231 at pins of nets that the ECO did not touch (three times
  on eco-m1, about an hour of its 6,193 s, the third in its third pass), each mended by taking that
  net's wires off and starting again; `make grt-correlation` counted 212 failing setup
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

Release 1.0 has not been made: the clock tree misses the slew limit inside it, and no `make
signoff` on a clean checkout has reached its end (rel-eed4323, the one so far, signed off the base
of the RTL before the repairs and was ended before the ECO). The figures above rest on m1 and
eco-m1, made from the RTL, constraints, flow and ECO scripts that the landed commit holds, on one
build folder that was not emptied between them.
