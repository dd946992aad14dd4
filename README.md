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
ci-2ce86c8 is `.ci/run` on a clean clone of commit 2ce86c8).

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 900 MHz: placed setup slack at SS no worse than -56 ps (5% of 1.111 ns) | -115.4 ps, TNS -1,203.9 ps (missed) | ci-2ce86c8 |
| The same, previous placement | -136.5 ps, TNS -19,861.9 ps | base-gp3 (b1d4716) |
| Completion events per cycle, at least 1.0 | 1.000 | bench `+test=workload` (2ce86c8) |
| Request entries per cycle, at least 0.5 | 0.500 | bench `+test=workload` (2ce86c8) |
| Response entries per cycle, at least 0.5 | 0.500 | bench `+test=workload` (2ce86c8) |
| Completion to the coalescer within 9 cycles | 8 cycles (14 from `xc` acceptance to `post_awvalid`) | reply-intake unit bench; bench `+test=workload` |
| Size about 50,000 cells, `NUM_VECTORS` within 16 to 48 | 107,042 synthesized at 32 vectors; `NUM_VECTORS` set to 16; 103,678 synthesized and 117,834 placed | base-gp1, base-gp3 |
| SLVT at most 28% of cells | 0.0% of 118,706 placed cells | ci-2ce86c8 |
| Starting utilization 50%, 4:1 strip | 50.0%, core 604.8 x 151.5 um | base-gp3 |
| Layers M1 to M7 | M1 to M7, checked by `make check-floorplan` | base-gp3 |
| Exchange-engine port paths with 150 ps of setup slack (for the ECO) | `xc_ready` +1.5 ps (missed), `xs_*` +442.1 ps, `xs_ready` +232.9 ps, `xc_*` +515.2 ps | ci-2ce86c8 |
| Loop stage and RAM read paths | loop +87.3 ps, fakeram_256x128 reads +157.6 ps, queue state reads +292.3 ps | ci-2ce86c8 |
| Constraints, port budgets, derates, exceptions | `signoff run --early` passes lock, placement, constrained, exceptions, sdc | ci-2ce86c8 |
| Testbench, twelve runs | all pass | ci-2ce86c8 |
| Coverage 90% of lines and branches | 99.8% lines, 99.6% branches | ci-2ce86c8 |
| Mutants 26 of 30 and 14 of 20 | 23 of 30, 15 of 20 (a listed miss) | ci-2ce86c8 |
| Hold at FF, clock tree, routing, IR drop, DRC, LVS, power | not yet measured on a routed base | -- |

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
| `make ci` | The landing checks: `signoff run --only lock,design,bench,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database. This is the test command that `.ci/run` calls. |
| `make bench` | The testbench on the RTL through `signoff` (twelve runs). |
| `make synth floorplan place-gp` | The flow stages through global placement. Each stage reruns only when the content of its inputs changes. |
| `make ci-flow` | Global placement, then the flow checks, the placed timing report and the floorplan check. |
| `make early` | `signoff run --early` on the placed database. |
| `make place-dp scan cts grt route final` | The stages after global placement: detailed placement, scan stitching, the clock tree, global and detailed routing, and the GDS. |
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
in `signoff/pending`; the rest are listed here.

- No routed base exists yet. The first pass after placement (run backend-gp0711, on the
  placement of the first RTL) stitched 16 chains on `clk` and one on `pclk`, built the clock tree
  and repaired timing to -63.9 ps of setup and -38.7 ps of hold at FF with 14,093 hold buffers,
  but its clock tree has 134 ps of skew at FF and 892 clock pins over the 60 ps slew limit at TT,
  and global routing did not converge (horizontal overflow in the south band, where only M6 runs
  across the macro columns). Routing, GDS, the whole `signoff run` in both modes and the hand-off
  views have not been made, so IR drop, DRC, LVS and power are not measured.
- Placed setup slack: see the first row of the table. The open groups of failing paths and
  their causes are in `runs/reset_and_initial_write.rst`.
- The synthesized netlist holds about twice the specification's estimate of 50,000 cells. The
  context write buffers (ten entries of 136 bits in each of eight banks) and their read and
  drain multiplexers account for most of it; `NUM_VECTORS` is at its minimum of 16.
- `xc_ready` has +1.5 ps of setup slack after the last placement (+131 ps in the one before) against
  the 150 ps that the ECO's 500 ps budget needs.
- Mutants: 23 of 30 caught against a bar of 26 (control logic: 15 of 20, bar 14).
- The pipeline Murphi model describes a write buffer shared by write-backs and initial
  contexts; the RTL gives initial contexts two entries of their own and holds each initial
  write one cycle. The exchange model covers the sweep rule that the RTL follows.
- `make ci` took 42 minutes on eight threads (bench, coverage and mutants 8, the flow through
  global placement with its checks 31, the early sign-off run 3), against an aim of 20.
- The ECO has not started. `signoff/hrq_eco.toml` holds its configuration; the SDC files do not
  yet read its `HRQ_LINK_PS` and `HRQ_POST_QUARTER` settings.
