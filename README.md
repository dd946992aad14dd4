# Sibuyan-HRQ

Sibuyan-HRQ is the host request queue and reply posting unit of a quad-port 64GFC host bus
adapter. It takes 64-byte request entries from 64 host queue pairs, opens an FC exchange for each
one, follows every completion event of that exchange in a 2,048-entry exchange-context table, and
returns the results to the host as 64-byte response entries in submission order, with moderated
MSI-X interrupts. It is one flat ASAP7 block, clocked at 900 MHz, with 24 SRAM macros, laid out as
a 4:1 strip between the host DMA engine (north) and the FC exchange engine (south).

![Layout after the clock tree](runs/layout.png)

The picture is the placement density of run base-r1 after the clock tree and its repair,
written by `make layout-picture` (`scripts/layout_picture.tcl`).

The design is **not signed off**. The table gives each target of the specification against the
latest measured figure and the run that made it (runs are described in `runs/index.rst`:
base-r1 is commit 9a61f1b from synthesis to detailed routing, recorded in
`runs/first_routed_pass.rst`; ci-9a61f1b is `.ci/run` on a clean clone of the same commit,
which gave the same placed figures; fn-merge is `signoff run --only
lock,design,bench,goals,coverage,mutants` on that RTL, and fn-aim the same after the bench's
checks aimed at the mutant survivors). No routed database exists yet, so the
whole `signoff run` has not been made.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 900 MHz: placed setup slack at SS no worse than -56 ps (5% of 1.111 ns) | -110.1 ps, TNS -1,927.6 ps (missed; `u_req.entry_queue` to `u_req.lookup_enable`) | base-r1, ci-9a61f1b |
| Setup at SS after the clock tree and its repair | -23.4 ps, TNS -62.6 ps (placement parasitics) | base-r1 |
| Hold at FF after the clock tree and its repair | -45.1 ps, TNS -1,439.2 ps, 227 endpoints (placement parasitics) | base-r1 |
| Completion events per cycle, at least 1.0 | 1.000 | fn-merge |
| Request entries per cycle, at least 0.5 | 0.500 | fn-merge |
| Response entries per cycle, at least 0.5 | 0.500 | fn-merge |
| Completion to the coalescer within 9 cycles | 8 cycles (14 from `xc` acceptance to `post_awvalid`) | reply-intake unit bench; fn-merge |
| Size about 50,000 cells, `NUM_VECTORS` within 16 to 48 | `NUM_VECTORS` 16; 107,710 synthesized, 119,501 placed (a listed miss of the estimate; `signoff`'s size check passes at 1.5 times its planned 100,000) | base-r1 |
| SLVT at most 28% of cells | 0.0% of 119,501 placed cells | base-r1 |
| Starting utilization 50%, 4:1 strip | 50.0% (cells and macros over the core), core 608.90 x 152.55 um, die 613.01 x 156.87 um | base-r1 |
| Layers M1 to M7 | M1 to M7, checked by `make check-floorplan` | ci-9a61f1b |
| Exchange-engine port paths with 150 ps of setup slack (for the ECO) | `xc` in +567.5 ps, `xc_ready` out +357.0 ps, `xs` out +438.4 ps, `xs_ready` in +277.7 ps (placed) | base-r1 |
| Loop stage and RAM read paths | loop +150.0 ps, fakeram_256x128 reads +106.9 ps, queue state reads +290.3 ps (placed) | base-r1 |
| `post_wready` paths at SS (review finding R7) | +54.8 ps placed, +82.2 ps after the tree; routed not measured | base-r1 |
| Constraints, port budgets, derates, exceptions | `signoff run --early` passes lock, placement, constrained, exceptions, sdc | ci-9a61f1b |
| Testbench, twelve runs | all pass; on the synthesized netlist all twelve pass from three random starts and from all ones (`gatesim`'s item for the final netlist failed for want of it) | fn-merge; gs-synth |
| Coverage 90% of lines and branches | 99.9% lines, 99.6% branches, one exclusion (the COALESCE clamp) | fn-merge, ci-9a61f1b |
| Mutants 26 of 30 and 14 of 20 | 28 of 30, 19 of 20 | fn-aim |
| Clock-pin slew at TT within 60 ps | 48.0 ps worst, no pin over 60 ps at SS, TT or FF (placement parasitics) | base-r1, after the tree |
| Macros clocked 30 to 40 ps early (R11) | 7 of 24 `clk` macro pins in the window at FF; hold buffers 12,442 | base-r1, after the tree |
| Scan shift through every chain | 17 of 17 chains, none of 64 bits wrong, on the netlist of the tree database; with chain 3 cut, 33 of 64 bits wrong and a failure, as it must (final netlist not simulated) | base-r1 |
| No control output unknown after reset (four-state, Icarus) | 0 unknown control outputs over 582 `clk` and 63 `pclk` samples; `hreq_ready` and `xc_ready` high after 520 cycles | `make reset-xcheck` on 9a61f1b |
| Global routing without overflow | 0 overflow | base-r1 |
| Detailed routing without violations | 4 violations after iteration 26, still routing when the session ended (66,173 after iteration 0) | base-r1 |
| Hold at sign-off, IR drop, DRC, LVS, power | not measured: no routed database | -- |

Timing through the kit's fake RAMs rests on their typical-only views with a 10% derate, so
those figures are estimates. `ram_1r1w_64x64`'s SS and FF views are scaled from its typical
view by the generator, so they are estimates too.

## Building

You need the installed tools of the chip machine: Yosys with `read_slang`, OpenROAD and
OpenSTA, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, and the
`signoff` command, which is the project's sign-off tool. Debian's `rumur` is needed for
`make model` only.

| Target | What it does |
|---|---|
| `make ci` | The landing checks: `signoff run --only lock,design,bench,goals,coverage,mutants` on cores of its own beside the flow through global placement with its checks, then `signoff run --early` on the placed database. This is the test command that `.ci/run` calls. |
| `make bench` | The testbench on the RTL through `signoff` (twelve runs). |
| `make synth floorplan place-gp` | The flow stages through global placement. Each stage reruns only when the content of its inputs changes. |
| `make ci-flow` | Global placement, then the flow checks, the placed timing report and the floorplan check. |
| `make early` | `signoff run --early` on the placed database. |
| `make place-dp scan cts grt route final` | The stages after global placement: detailed placement, scan stitching, the clock tree, global and detailed routing, and the GDS, on twelve threads pinned to cores 0 to 11 (`BACKEND_CORES`, `BACKEND_CPUS`). `PLACED_FROM=VARIANT` takes another variant's saved placement. `grt` fails when overflow remains. |
| `make route-repair` | Setup and hold repair on the routed database with extracted parasitics, rerouting only the changed nets, then the final report and GDS again (`flow/route_repair.tcl`). Written and run through legalization on the tree database only; not yet run on a routed one, and not yet part of `make signoff`. |
| `make report-clock` | Skew, insertion delay, macro clock offsets, hold buffers and clock-pin slew at SS, TT and FF, each corner in a session of its own; fails on a clock pin over 60 ps. |
| `make scan-shift`, `make scan-shift-broken` | The scan shift simulation through all 17 chains of the final netlist, and the same on a copy with one chain cut, which must fail. |
| `make report-final`, `make report-final-bad` | Starting and final utilization and the threshold flavours, failing over 28% SLVT, and the same on a placement with a third of its cells swapped to SLVT, which must fail. |
| `make power-sources` | Writes `signoff/power_sources.toml`, the IR-drop sources at the assumed M8 crossings. |
| `make signoff` | Rebuilds the block from the checkout to the GDS, then runs the project's own scripts and `signoff run signoff/hrq.toml` whole. It has not yet run to its end: no routed database has been finished. |
| `make handoff` | The hand-off views under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC. |
| `make model` | The Murphi models of the exchange messages and the context pipeline (outside CI). |
| `make reset-xcheck` | The four-state reset simulation in Icarus. |
| `make layout-picture` | Writes `runs/layout.png`, the placement density of a stage's database (`LAYOUT_STAGE`, default `4_cts`). |

Build outputs go to `build/`, which is never committed.

Detailed routing of the full block on twelve threads held 46 GB in run base-r1, nearly all of
the machine's 47 GB; a swap file kept it running.

## RTL freeze

The RTL is frozen at commit 9a61f1b (the content of `rtl/` there), after the per-side merge of
the context banks' read words that global routing called for. From here on an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit. The frozen
floorplan has a core of 608.90 x 152.55 um inside a die of 613.01 x 156.87 um (base-r1).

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

The design is flat, so its sign-off timing is flat timing. Misses that `signoff` judges stand
in `signoff/pending`, with the project's own open items.

- No routed database exists yet. Detailed routing of base-r1 went from 66,173 violations after
  its first iteration to 4 after its twenty-sixth, and was stopped with the session, so hold and setup at sign-off, IR
  drop, DRC, LVS, power, the whole `signoff run`, the scan shift and clock reports on the final
  netlist and the hand-off views are not measured. Nearly all the violations left after its
  fifth iteration sit in the 21.7 um slice between the top of context bank 4 and the
  coalescing RAMs, under their pin channel; the next floorplan moves the coalescing pair off
  that column.
- Placed setup slack of 9a61f1b is -110.1 ps, against the placed target of -56 ps: the worst path runs
  from `u_req.entry_queue` through six placement buffers, about 500 ps, to `u_req.lookup_enable`. The repair after
  the tree reached -23.4 ps at SS with placement parasitics.
- The clock tree has 161.5 ps of skew at SS and 112.0 at FF, against 121.5 and 86.0 in pass2,
  since the slew buffers that took every clock pin under 60 ps sit on some branches only. Only
  7 of the 24 `clk` macro pins are in their 30 to 40 ps window at FF (R11), and queue state 0's
  `pclk` write port is 147.8 ps late. Hold at FF is -45.1 ps after repair, on scan inputs behind
  a branch about 100 ps late.
- The M6 straps now run at 10.8 um; the IR drop of this grid is not measured.
- `make route-repair` has not run on a routed database.
- The synthesized netlist holds about twice the specification's estimate of 50,000 cells. The
  context write buffers (nine write-back and two initial entries of 136 bits in each of eight
  banks) and their read and drain multiplexers account for most of it; `NUM_VECTORS` is at its
  minimum of 16.
- `make ci` took 29 minutes (ci-9a61f1b), against an aim of about 20. The flow through global
  placement with its checks took 27 of them, and the function checks ran beside it.
- The pipeline Murphi model describes a write buffer shared by write-backs and initial
  contexts with an `xc_ready` margin of two; the RTL gives initial contexts two entries of their
  own, holds each initial write one cycle, and registers the room check twice with a margin of
  three. The exchange model covers the sweep rule that the RTL follows.
- Mutant survivors of the draw on 9a61f1b, after the checks aimed at the earlier survivors
  (fn-aim): 2, 10 and 97. Survivor 10 loads a field of a free-list word that is never read.
  Survivor 97 holds one queue's tail for a cycle while another queue's entry is in posting's
  last stage; that stage is never busy two cycles running, and a disable and re-enable takes two
  APB writes, so the tail has reset before the queue can be enabled again. Survivor 2 lets an
  entry of bank 7's write buffer drain a cycle early; its data stays right, since reads get the
  newest copy, but it leaves the `xc_ready` admission margin one entry short for about a cycle.
  That this can never overflow the buffer has not been proved, and none of the twelve runs
  reaches the early-drain condition (a probe in a scratch copy of the mutant saw none).
- The ECO has not started. `signoff/hrq_eco.toml` holds its configuration; the SDC files do not
  yet read its `HRQ_LINK_PS` and `HRQ_POST_QUARTER` settings.
