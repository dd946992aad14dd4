# Sibuyan-HRQ

Sibuyan-HRQ is the host request queue and reply posting unit of a quad-port 64GFC host bus
adapter. It takes 64-byte request entries from 64 host queue pairs, opens an FC exchange for each
one, follows every completion event of that exchange in a 2,048-entry exchange-context table, and
returns the results to the host as 64-byte response entries in submission order, with moderated
MSI-X interrupts. It is one flat ASAP7 block, clocked at 900 MHz, with 24 SRAM macros, laid out as
a 4:1 strip between the host DMA engine (north) and the FC exchange engine (south).

![Placed layout](runs/layout.png)

The design is **not signed off**. The table gives each target of the specification against the
latest measured figure and the run that made it (runs are described in `runs/index.rst`;
base-gp9 is synthesis and global placement of commit be21559, ci-2c176f2 is `.ci/run` on a clean
clone of commit 2c176f2, which gave the same placed figures, and bench runs name the commit).

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 900 MHz: placed setup slack at SS no worse than -56 ps (5% of 1.111 ns) | -41.4 ps, TNS -116.1 ps | base-gp9 |
| Completion events per cycle, at least 1.0 | 1.000 | bench `+test=workload` (be21559) |
| Request entries per cycle, at least 0.5 | 0.500 | bench `+test=workload` (be21559) |
| Response entries per cycle, at least 0.5 | 0.500 | bench `+test=workload` (be21559) |
| Completion to the coalescer within 9 cycles | 8 cycles (14 from `xc` acceptance to `post_awvalid`) | reply-intake unit bench; bench `+test=workload` |
| Size about 50,000 cells, `NUM_VECTORS` within 16 to 48 | `NUM_VECTORS` 16; 107,295 synthesized and 120,121 placed (a listed miss of the estimate) | base-gp9 |
| SLVT at most 28% of cells | 0.0% of 120,121 placed cells | base-gp9 |
| Starting utilization 50%, 4:1 strip | 50.4% (cells and macros over the core), core 608.8 x 152.6 um, die 612.9 x 156.9 um | base-gp9 |
| Layers M1 to M7 | M1 to M7, checked by `make check-floorplan` | base-gp9 |
| Exchange-engine port paths with 150 ps of setup slack (for the ECO) | `xc_ready` +185.7 ps, `xs_*` +483.7 ps, `xs_ready` +255.4 ps, `xc_*` +516.9 ps | base-gp9 |
| Loop stage and RAM read paths | loop +152.7 ps, fakeram_256x128 reads +164.0 ps, queue state reads +303.4 ps | base-gp9 |
| Constraints, port budgets, derates, exceptions | `signoff run --early` passes lock, placement, constrained (60,006 timed endpoints), exceptions, sdc | ci-2c176f2 |
| Testbench, twelve runs | all pass | ci-2c176f2 |
| Coverage 90% of lines and branches | 99.9% lines, 99.6% branches | `signoff run --only coverage` on be21559 (coverage-be21559) |
| Mutants 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 | `signoff run --only mutants` on be21559 (mutants-be21559) |
| Clock tree: clock-pin slew at TT within 60 ps, macros 30 to 40 ps early (R11) | 118 pins over 60 ps at TT (missed), 13 of 24 macro pins in the window at FF (missed) | pass2 (be21559), after the tree |
| Hold at FF, routing, IR drop, DRC, LVS, power | not yet measured on a routed base | -- |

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
| `make place-dp scan cts grt route final` | The stages after global placement: detailed placement, scan stitching, the clock tree, global and detailed routing, and the GDS. `PLACED_FROM=VARIANT` takes another variant's saved placement. |
| `make report-clock` | Skew, insertion delay, macro clock offsets, hold buffers and clock-pin slew at SS, TT and FF, each corner in a session of its own; fails on a clock pin over 60 ps. |
| `make scan-shift`, `make scan-shift-broken` | The scan shift simulation through all 17 chains of the final netlist, and the same on a copy with one chain cut, which must fail. |
| `make report-final`, `make report-final-bad` | Starting and final utilization and the threshold flavours, failing over 28% SLVT, and the same on a placement with a third of its cells swapped to SLVT, which must fail. |
| `make power-sources` | Writes `signoff/power_sources.toml`, the IR-drop sources at the assumed M8 crossings. |
| `make signoff` | Rebuilds the block from the checkout to the GDS, then runs the project's own scripts and `signoff run signoff/hrq.toml` whole. |
| `make handoff` | The hand-off views under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC. |
| `make model` | The Murphi models of the exchange messages and the context pipeline (outside CI). |
| `make reset-xcheck` | The four-state reset simulation in Icarus. |

Build outputs go to `build/`, which is never committed.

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

- No routed database exists yet, so hold at sign-off, IR drop, DRC, LVS, power, the whole
  `signoff run` and the hand-off views are not measured, and the RTL is not frozen. The clock
  tree after repair (run pass2, RTL be21559) has 86.0 ps of skew and -18.3 ps of hold at FF,
  -11.7 ps of setup at SS, 13,484 hold delay cells, 13 of 24 macro clock pins in their 30 to
  40 ps window, and 113 to 278 clock pins over the 60 ps slew limit by corner
  (`runs/clock_tree_and_congestion.rst`). Global routing has not reached zero overflow on any
  placement: the column of context bank 4 is about 30 tracks short.
- The synthesized netlist holds about twice the specification's estimate of 50,000 cells. The
  context write buffers (nine write-back and two initial entries of 136 bits in each of eight
  banks) and their read and drain multiplexers account for most of it; `NUM_VECTORS` is at its
  minimum of 16.
- `make ci` took 29 minutes (ci-2c176f2), against an aim of about 20. The flow through global
  placement with its checks took 27 of them, and the function checks ran beside it.
- The pipeline Murphi model describes a write buffer shared by write-backs and initial
  contexts with an `xc_ready` margin of two; the RTL gives initial contexts two entries of their
  own, holds each initial write one cycle, and registers the room check twice with a margin of
  three. The exchange model covers the sweep rule that the RTL follows.
- Mutants 2 and 10 of the default draw change nothing that the ports show (an entry that may
  drain a cycle early, and a field of a free-list word that is never read), so no test at the
  ports can catch them. Survivors 11 (the coalescer's output register left out of
  QUEUE_ACTIVE) and 27 (one queue's tail hold) have no test aimed at them yet.
- The ECO has not started. `signoff/hrq_eco.toml` holds its configuration; the SDC files do not
  yet read its `HRQ_LINK_PS` and `HRQ_POST_QUARTER` settings.
