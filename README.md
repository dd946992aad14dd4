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

The picture is the routed base of run s3 (macros outlined, cells in grey, M5 and M7 wiring,
pins on the edges), written by `make layout-picture`; `runs/layout_eco.png` is the ECO of run
eco-s3, made on s3, its posting pins in the western quarter of the north edge, written by `make
layout-picture LAYOUT_ODB=build/eco/results/6_final.odb LAYOUT_IMAGE=$PWD/runs/layout_eco.png`.

## Status

The sweep after `rst_n` was mended (c7137b2, *RTL freeze*), and the base was synthesized and laid
out again from that RTL with the port buffers at their pins and the tree's trunk repeaters,
stronger tree buffers and load splits (run s1: `make final` with the flow of 52275e7). s1 missed
hold on five input paths and the slew limit on one pin, and clocked `u_post.qst_re` 252.8 ps
before the mean, each out of reach of the final stage's threshold swaps. The final stage now
mends the routed database (run s1m: delay buffers in front of `qst_re`, hold and slew buffers,
the changed nets routed again) and ends with two listed threshold swaps (`flow/final_swaps.txt`,
runs s2 and s3) of hold cells that the mend put at the `post_wready` and `hreq_valid` ports, whose
setup cost at SS only `signoff` showed: the mend reads the constraints before the routed wires,
so its port delays count from a register 15.6 ps ahead of the routed mean at SS
(`runs/sweep_repair.rst`).

`signoff run signoff/hrq.toml` on s3 ends **SIGNOFF PASS** hrq with 28 checks (run s3-whole),
setup met by 0.4 ps at SS. The timing ECO made on s3 (run eco-s3), whose edit and final sessions
now read the constraints after the wires, ends **SIGNOFF PASS** hrq_eco with 29 checks (run
eco-s3-whole), setup met by 16.1 ps at SS; its detailed route left no router marker. Both
revisions are signed off. `make report-clock` still fails on 13, 5 and 3 clock network pins inside the tree at SS, TT and FF (pending `clock_slew`), and `make
read-views` passes at every corner on both revisions. Each open item stands in `signoff/pending`
and under *Open items*.

The runs in the table (all of them in `runs/index.rst`, with a record of each):

- s1, the base's layout from the RTL of c7137b2: synthesis to the final stage by `make final`
  with the flow of 52275e7; s1m, the final stage again on s1's detailed route with the mend of
  the routed database; s2 and s3, s1m with the final stage's first and then both listed swaps,
  the stage's last steps run on the stage's own results in the recipe's order, s3's through
  `make` (`runs/sweep_repair.rst`). s3-whole is `signoff run signoff/hrq.toml --record` whole on
  s3, and s3-scripts the project's scripts beside it: `make report-clock`, `make handoff`, `make
  read-views`, `make scan-shift`, `make report-final` and the five bad cases. s1-whole, s1m-whole
  and s2-whole are the runs on s1, s1m and s2.
- fn-s1, the RTL checks of c7137b2: `signoff run --only lock,design,bench,coverage,mutants`, `make
  reset-xcheck` and `make reset-data-check` on that RTL (`runs/sweep_repair.rst`).
- eco-s3, `make eco` on s3 at 14570c1, which moves the posting pins, buffers every moved posting
  port and puts a repeater halfway along each posting output wire; eco-s3-whole, its `signoff run
  signoff/hrq_eco.toml --record` whole, and eco-s3-scripts beside it: `make eco-count`, `make
  handoff REVISION=hrq_eco`, `make read-views REVISION=hrq_eco`, `scripts/scan_shift` on the
  ECO's netlist and `scripts/report_final.tcl` on its database (`runs/sweep_repair.rst`).
- ci-ba19ccc, `.ci/run` on a clean clone of ba19ccc (the last landed commit before this table) with an empty HOME.

| Target (the specification's) | Base `hrq` (s3, RTL of c7137b2) | ECO `hrq_eco` (eco-s3, on s3) | Runs |
|---|---|---|---|
| Whole sign-off run, `signoff run` | SIGNOFF PASS, 28 checks (`record` writing its figures) | SIGNOFF PASS, 29 checks (`record` writing its figures) | s3-whole, eco-s3-whole |
| Core clock 900 MHz, setup at sign-off in both modes at SS, TT and FF | met: +0.4 ps at SS, +224.5 ps at TT, +316.6 ps at FF (`func`); `shift` +468.7 ps at SS | met: +16.1 ps at SS, +191.7 ps at TT, +256.6 ps at FF (`func`); `shift` +468.7 ps at SS | s3-whole, eco-s3-whole |
| Hold at sign-off in both modes at SS, TT and FF | met: +8.9 ps at SS, +8.1 ps at TT, +3.2 ps at FF, the same in `shift` | met: +11.2 ps at SS, +9.3 ps at TT, +3.2 ps at FF, the same in `shift` | s3-whole, eco-s3-whole |
| Clock-pin slew within 60 ps at TT | 39.4 ps at the worst register clock pin; `make report-clock` finds 5 pins inside the tree over 60 ps at TT (13 at SS, worst 70.4 ps at `clkbuf_split_6/A`; pending `clock_slew`) | 39.4 ps (s3's tree, held by the ECO) | s3-whole, s3-scripts (`make report-clock`), eco-s3-whole |
| Port registers within 5% of the period (55.6 ps) of the mean clock arrival | 33.7 ps at SS | 33.7 ps at SS | s3-whole, eco-s3-whole |
| `clk` skew within 110 ps at SS (the specification's clock budget) | met: 92.9 ps at SS in `signoff` and `make report-clock` (s1: 298.6 ps, `u_post.qst_re` 252.8 ps before the mean, 19.3 ps on the flow's timing after the mend's nine delay buffers) | met: 92.9 ps | s3-whole, s3-scripts, eco-s3-whole |
| Macros clocked 30 to 40 ps early at FF (R11) | 9 of the 24 macro clock pins in the window, 10 less early (down to -0.9 ps), 5 more (up to 47.8 ps) | s3's tree, held | s3-scripts (`make report-clock`) |
| Slew and capacitance within the Liberty and SDC limits | met: `electrical` passes 13 of 13 items (s1: `place24063/A` at 373.2 ps at SS against 320 ps) | met: `electrical` passes 13 of 13 items | s3-whole, eco-s3-whole |
| Routing without violations | `routing` and `drc` pass, no router marker in `signoff`'s check; the router's own count after the mend's route of 214 nets is 2,247 markers from its fifth pass to its thirtieth (pending `mend_route`; s1's full route ended with none) | `routing` and `drc` pass; the ECO's detailed route ended with no marker of its own | s1m, s3-whole, eco-s3, eco-s3-whole |
| Final netlist equal to the RTL (`rtl`) | passes (`rtl`, 7 of 7 items) | passes (`rtl`, 7 of 7 items) | s3-whole, eco-s3-whole |
| Completion events per cycle at least 1.0; request and response entries at least 0.5 | 1.000, 0.500, 0.500 | the same RTL: 1.000, 0.500, 0.500 | s3-whole (`bench`, `goals`), eco-s3-whole |
| Completion to the coalescer within 9 cycles | 8 cycles (14 from `xc` acceptance to `post_awvalid`) | the same | reply-intake unit bench, s3-whole |
| Planned size 108,000 synthesized cells (ceiling 216,000) | 107,543 synthesized (97,738 by `size`, buffers and ties aside), 119,809 placed in `signoff`'s count, 131,097 final | 131,738 final | s3-whole, s3-scripts, eco-s3-scripts |
| SLVT at most 28% of cells | 1.6% (2,084 of 131,097) | 1.7% (2,220 of 131,738) | s3-scripts (`make report-final`), eco-s3-scripts (`scripts/report_final.tcl`) |
| Starting utilization 50%, 4:1 strip | 54.7% final (50.4% at the floorplan); core 608.90 x 152.55 um | 54.8% final, the same outline | s3-whole, s3-scripts, eco-s3-scripts |
| Die area at most 96,200 um2 | 96,163 um2 | the same outline | s3-whole (`goals`) |
| Layers M1 to M7 | M2 to M7 carry the wires | the same | s3-whole |
| IR drop within 3% | 2.52% (15.9 mV, VSS; VDD 2.48%), at the 224 points of the M7 straps under the assumed M8 straps | 2.52% (15.9 mV, VSS; VDD 2.48%), at the same 224 points | s3-whole, eco-s3-whole |
| DRC, LVS, power | pass, pass, 157.4 mW at SS on the workload run | pass, pass, 157.5 mW | s3-whole, eco-s3-whole |
| Testbench, twelve runs; coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | all pass on the RTL and the synthesized and final netlists; coverage and mutants pass (99.9% lines, 99.6% branches; 28 of 30 and 19 of 20) | all pass; 99.9% lines, 99.6% branches; 28 of 30 and 19 of 20 | s3-whole, eco-s3-whole |
| Scan shift through every chain | 17 of 17 chains on the final netlist (26,133 flops, longest 1,620) | 17 of 17 chains on the ECO's netlist | s3-scripts (`make scan-shift`), eco-s3-scripts |
| No control output unknown after reset (four-state) | 0 unknown over 583 `clk` and 63 `pclk` samples (fn-s1); `make reset-data-check` finds no register taking an asynchronously asserted reset as data (fn-s1) | the same RTL | fn-s1 (`make reset-xcheck`, `make reset-data-check`) |
| Hand-off views read at a top within 10 ps of flat timing | every input and output figure within 10 ps at SS, TT and FF (0 of 890 and 0 of 488 over) | the same: 0 of 890 and 0 of 488 over at SS, TT and FF | s3-scripts (`make handoff`, `make read-views`), eco-s3-scripts |
| ECO: posting pins in the western quarter of the north edge; exchange-engine links at 500 ps | -- | 337 posting pins moved by -113.86 um, east end at 154.20 um against the quarter's 154.28 um; 500 ps read on every `xs_*` and `xc_*` port; a `BUFx4` at each of the 323 posting pins that no tie cell holds, and a `BUFx4` repeater halfway along each of the 318 posting output wires | eco-s3 |
| ECO: at most 4% of the instances added or resized and 2% moved | -- | 641 added and 195 resized (0.64% together), none moved, of s3's 131,121; a copy with 3.05% moved is rejected | eco-s3-scripts (`make eco-count`), s3-scripts (`make eco-count-bad`) |
| CI within about 20 minutes | 7 of 7 steps in about 940 s (its flow step 530 s) | -- | ci-ba19ccc |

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
| `make place-dp scan cts grt route final` | The stages after global placement: detailed placement, scan stitching, the clock tree with the scan chains ordered along its leaves, global routing with repair on its parasitics (after the flow's own repair, slew, capacitance, setup and hold once more with the margins that r10's routed layout called for, `flow/grt_repair.tcl`), detailed routing, and the final stage: fill, the threshold repair of the routed layout, which swaps cells between their R, L and SL flavours and leaves every cell and wire in place (`flow/route_vt.tcl`: first the clock gates and buffers whose `clk` registers arrive too far from the mean, then setup, hold and the pins near their slew limit); then the mend of the routed database for what swaps cannot reach (`flow/route_mend.tcl`: delay buffers in front of each `clk` leaf that a tap of the trunk drives without a tree below it and whose registers arrive ahead of the clock budget's band, then slew and capacitance, setup and hold repaired by resizing and buffering with the clock tree held, the changes placed with every other cell locked and their nets and their neighbours' routed again globally; `flow/route_mend_route.tcl`: the detailed route of those nets on ten threads, which starts only if a net lost its wires), the threshold repair once more, the threshold swaps listed in `flow/final_swaps.txt`, each with the `signoff` miss that it mends, the final report and the GDS. Each stage runs at the thread count of the layouts of record (g3c, then m1), since a stage repeats exactly only at the thread count that made it: the floorplan and global placement on four (`PLACE_CORES`), detailed placement, scan stitching and the clock tree on twelve pinned to cores 0 to 11 (`BACKEND_CORES`, `BACKEND_CPUS`), global routing on eight (`GRT_CORES`), detailed routing on ten (`ROUTE_CORES`) and the final stage on five (`FINAL_CORES`). `PLACED_FROM=VARIANT` takes another variant's saved placement. Each port buffer is put at its pin before the resizing (`flow/resize_port_buffers.tcl`), and the tree stage adds trunk repeaters every 40 um, strengthens tree buffers above 45 ps of sink slew at SS and halves wide tree nets (`HRQ_TRUNK_SEGMENT_UM`, `HRQ_TREE_SLEW_PS`, `HRQ_SPLIT_BUFFER_SINKS`). `HRQ_PORT_BUFFERS_AT_PINS=0` and the three tree settings at 0 give m1's stages, the flow of b66d25f. `grt` fails when overflow remains. |
| `make route-repair` | Slew, setup and hold repair on the routed database with extracted parasitics, the clock leaf nets with slow clock pins put up for routing again, placement of the changes (`flow/route_repair.tcl`, `flow/clock_reroute.tcl`), then in a second session global and detailed routing of the changed nets (`flow/route_repair_route.tcl`), and the final report and GDS again. Run in parts on a copy of base-r2 (rr-t1, `runs/route_repair_trial.rst`): the repair and the global route ran; detailed routing went over the whole die and past the machine's memory, and was stopped. Not part of `make signoff`. |
| `make route-vt-bad` | Gives one buffer of the filled database another footprint before the threshold repair's own check, which must reject it. |
| `make report-grt-timing` | Setup, hold, setup TNS, pins over their slew limit, the worst register clock-pin slew, the register clock pins over 60 ps, the `clk` insertion and skew and each macro's clock offset at both corners, of the globally routed database timed with its global routes' parasitics (`scripts/report_grt_timing.tcl`), so that a change to the tree, the layers or the repair can be judged before detailed routing. A report; it judges nothing. |
| `make grt-correlation` | Times a variant's final layout with its SPEF and its global route with the global routes' estimate, each in a session of its own, on the setup endpoints within 100 ps of failing at SS, the hold endpoints within 30 ps at FF and the pins over their slew limit in the final layout, and prints the percentiles of the differences (`scripts/grt_correlation.tcl`, `scripts/grt_correlation.py`). The repair margins at global route come from it. A report; it judges nothing. |
| `make report-clock` | Skew, insertion delay, macro clock offsets, hold buffers and clock-pin slew at SS, TT and FF, each corner in a session of its own; fails on a clock pin over 60 ps. |
| `make scan-shift`, `make scan-shift-broken`, `make scan-shift-bad` | The scan shift simulation through all 17 chains of the final netlist, the same on a copy with one chain cut, which must fail, and on a chain list with two flops of chain 3 swapped, which must fail on that chain's order. |
| `make report-final`, `make report-final-bad` | Starting and final utilization and the threshold flavours, failing over 28% SLVT, and the same on a placement with a third of its cells swapped to SLVT, which must fail. |
| `make power-sources` | Writes `signoff/power_sources.toml`, the IR-drop sources at the assumed M8 crossings. |
| `make signoff` | Rebuilds the block from the checkout to the GDS, then (`scripts/signoff_all`) runs `signoff run signoff/hrq.toml` whole beside the project's own scripts, the base's hand-off views and the ECO's edit; then the ECO's detailed route alone, since it takes most of the machine's memory, its final stage and its counts (`make eco-count`, `make eco-count-bad`); then `signoff run signoff/hrq_eco.toml` whole beside the ECO's views; and ends with the count of steps passed and failed, each step's log in `build/signoff_all/`. While `runs/signoff.csv` has no row for a revision, that revision's run is made with `--record`, which writes it, since the `record` check has nothing to compare with before that. It has not yet run as one command: the figures above come from its parts run as separate commands on s3 and eco-s3 (see *Release*). |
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

Since the freeze, the RTL has changed three times. Each context bank keeps its own sweep registers
(`(* keep *)`), since synthesis had merged the eight banks' copies into one register that started
290 of the 400 worst setup endpoints at SS on base's global route (commit 992f184, function
neutral). Three defects were then mended in one change (review findings R36 to R38): the
coalescer's read after a COALESCE decrease between two takes of one queue, the MSI-X grant, which
now comes when the output register takes the vector, and the core reset taken as data in the APB
completer and in the context banks' drain decision. Each has a test that fails on the RTL before
the change (the bench's `ring_limit` and `msix_stall` runs, `make reset-data-check`).
Then the sweep after `rst_n` was held through the reset and made to retire a row's buffered
entries at its write-back (c7137b2), since the banks' registers without a reset had let the sweep
retire row 0's entries in every reset cycle; the bench's `reset_core` run fails before that change.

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

- **The final stage times port paths against another register than `signoff`**: the port delays
  count from the register whose clock arrives nearest the mean as a session times it when it reads
  the constraints. `flow/route_mend.tcl` reads them before the extracted wires (its register
  arrives 15.6 ps ahead of the routed mean at SS on s3), and `flow/route_vt.tcl` times with the
  constraints as the tree stage wrote them, with the register chosen on the placement estimate;
  `signoff` reads its wires first. The mend's hold repair therefore put hold cells at
  `post_wready` and `hreq_valid` whose setup cost only `signoff` showed, and the two listed swaps
  of `flow/final_swaps.txt` mend those cells; with them the base meets setup at SS by 0.4 ps. The
  ECO's sessions read the constraints after the wires (14570c1); the final stage's do not yet,
  since that changes its recipe and calls for the stage to run again (about 2 h 10 min). The
  ECO's sessions load both corners, so their one register is the one nearest the mean at both,
  where `signoff` takes one for each corner; the difference was not measured.
- **The mend's router markers** (pending `mend_route`): the final stage's detailed route of the
  mend's 214 changed nets on s1m, which s2 and s3 keep, ended with 2,247 of the router's own
  markers, the same count from its fifth pass to its thirtieth, spread over the whole die, and
  stopped three times on DRT-1231 at pins of nets that the mend did not touch; `signoff`'s
  `routing` and `drc` pass on s3. The markers were not traced one by one.
- **The tap balancing of the tree** (`flow/clock.tcl`) passes over a register that hangs on a tap
  of the trunk directly (on s1, `u_post.qst_re` on `clktap_18`, 252.8 ps before the mean at SS);
  the final stage's mend delays such a leaf on the routed database (s3: `clk` skew 92.9 ps at SS
  in `make report-clock`), and the tree stage itself is left as it is, since a change there
  changes the tree of record. `u_qst0.u_macro/wr_clk` is 177.1 ps later than the `pclk`
  registers' mean at SS on s3, not traced.
- **Clock slew inside the tree** (pending `clock_slew`): `make report-clock` on s3 finds 13, 5 and
  3 clock network pins over 60 ps at SS, TT and FF, all inside the `clk` tree (worst 70.4 ps at
  `clkbuf_split_6/A` at SS), as on s1, against 73, 4 and 4 (worst 272.4 ps) on m1, whose tree had
  no trunk repeaters. The ECO holds this tree.
- **One `make signoff` has not reached its verdict.** s3 and eco-s3 came from its parts run as
  separate commands (`make final` on s1's detailed route, the final stage's last steps on its own
  results, `make eco`, and each revision's sign-off run and scripts); the whole command would take
  about 8 h 30 min on this machine (about 3 h 45 min from synthesis to s1's route and final stage,
  1 h 45 min for the mend, 52 min for the base's sign-off run, 1 h 10 min for the ECO and about
  55 min for its sign-off run, from m1, s1m, s3-whole, eco-s3 and eco-s3-whole).
- **The APB answer window** of four `pclk` edges after `rst_n` falls, in which a core register
  access can still end with the core's answer, comes from the structure; no simulation shows it.
- **The tree at global route** was 128.5 ps of `clk` skew at SS on g3 against the budget of
  110 ps; s1's tree was not timed at global route (`make report-grt-timing` not run), and routed
  and mended, on s3, it is 92.9 ps.
- **Macro clock offsets** (R11, R19): on s3, 9 of the 24 macro clock pins are in the 30 to 40 ps
  early window at FF, 10 are less early and 5 more; hold and setup are met, so the
  window stays a target of the tree (specification, *Clocking, scan and clock gating*).
- **`make route-repair`** has never given a routed database and writes its database after an
  extraction, which drops the router's patches (pending `route_repair`); the final stage's
  threshold swaps do its work without a detailed route.
- **Weaknesses**: the threshold repair times the functional mode only, so its clock swaps and
  faster cells are judged in `shift` by `signoff` alone (hold met there, +3.2 ps at FF on s3); the
  base meets setup at SS by 0.4 ps, on a path inside the block; detailed routes of a routed
  database can stop on DRT-1231 at pins of nets that the edit did not touch (three times in the
  mend's route on s1m and in eco-m1's route, none in eco-s3's), each mended by taking that net's
  wires off and starting again; `make grt-correlation` counted 212 failing setup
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
- Mutant survivors of the draw in s3-whole: 2, 10 and 98 (98 is the fault numbered 97 in fn-aim
  and g3c-whole, in `u_post.tail_busy`). Survivor 10
  loads a field of a free-list word that is never read. Survivor 98 holds one queue's tail for a
  cycle while another queue's entry is in posting's last stage; that stage is never busy two
  cycles running, and a disable and re-enable takes two APB writes, so the tail has reset before
  the queue can be enabled again. Survivor 2 lets an entry of bank 7's write buffer drain a cycle
  early; its data stays right, since reads get the newest copy, but it leaves the `xc_ready`
  admission margin one entry short for about a cycle. That this can never overflow the buffer has
  not been proved, and none of the twelve runs reaches the early-drain condition.

## Release

Release 1.0 has not been made: the clock tree misses the slew limit inside it, and no
`make signoff` on a clean checkout has reached its end (rel-eed4323, the one so far, signed off the
base of the RTL before the repairs and was ended before the ECO). The base's figures above rest on
s3, made from the RTL, constraints and flow that the landed commit holds, with its final stage's
last steps run on s1m's and s2's results in the recipe's order (`runs/sweep_repair.rst`); the
ECO's rest on eco-s3, made on s3 by `make eco` at 14570c1, whose ECO scripts the landed commit
holds unchanged.
