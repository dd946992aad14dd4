# Sibuyan-HRQ settings after global placement

# cells
# Hold is fixed with the HB delay cells, which the platform bars along with every other *xp* cell.
# This list bars the other *xp* cells by initial letter and leaves HB free.
BACKEND_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# resizing
# Each port buffer is put at its pin before the resizing (flow/resize_port_buffers.tcl), since a
# buffer left 61 um from its output port in m1 made the FF view of that port 10.2 ps short.
# HRQ_PORT_BUFFERS_AT_PINS = 0 leaves them where global placement put them, as in m1.
export HRQ_PORT_BUFFERS_AT_PINS ?= 1
RESIZE_HOOK = flow/$(if $(filter 1,$(HRQ_PORT_BUFFERS_AT_PINS)),resize_port_buffers.tcl,resize.tcl)
export PRE_RESIZE_TCL = $(HRQ_ROOT)/$(RESIZE_HOOK)

# clock tree
export PRE_CTS_TCL = $(HRQ_ROOT)/flow/clock.tcl
export POST_CTS_TCL = $(HRQ_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HRQ_FUNC_SDC = $(HRQ_ROOT)/constraints/hrq_func.sdc
# Leaf clusters of ten sinks within 20 um suit the leaf wires on M2 and M3 (see clock.tcl): with
# about 60 um of wire at 41 ohm/um, the farthest sink sees about 7 ps of wire delay at SS.
# The gate copies (see clock.tcl) are the builder's macro sinks and get the same clusters. Only the
# nets named grow a tree, so that the gated nets, each a leaf cluster driven by its gate, get none;
# clock.tcl puts the taps of its trunk in place of clk before the builder runs.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -obstruction_aware -sink_clustering_size 10 \
  -sink_clustering_max_diameter 20 -macro_clustering_size 10 -macro_clustering_max_diameter 20 \
  -clk_nets {clk pclk} -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export HRQ_MACRO_OFFSET_PS = 30 40
# Trunk repeaters every 40 um and tree buffers strengthened above 45 ps of sink slew at SS, for
# the clock slew limit inside the tree, which m1's trunk missed up to 272.4 ps (see clock.tcl);
# 0 leaves either out, as in m1.
export HRQ_TRUNK_SEGMENT_UM ?= 40
export HRQ_TREE_SLEW_PS ?= 45
# Halve a tree net that drives more tree buffers than this (see clock.tcl); 0 leaves it out, as in m1
export HRQ_SPLIT_BUFFER_SINKS ?= 8
# The aim on placement parasitics is made this much later than the window (see clock.tcl)
export HRQ_MACRO_AIM_SHIFT_PS = 14
# Keep the flow's own hold margin small. The constraints already carry 10 ps of hold uncertainty,
# and a further 10 ps put a delay cell in front of about half of the 24,800 scan inputs.
export HOLD_SLACK_MARGIN = 3
# Repair the worst 5% of the failing endpoints. With all of them, the repair after the tree
# managed about 12 endpoints a minute against 3,037 failing ones.
export TNS_END_PERCENT = 5

# global routing
# Slew, capacitance, setup and hold are repaired again on the global routes' parasitics, since
# base's global routes already loaded far more than the placement estimate that the repair after
# the tree used (1,911 slew pins and -266.5 ps of setup at global route, grt-timing).
export PRE_GLOBAL_ROUTE_TCL = $(HRQ_ROOT)/flow/route.tcl
# Slew and capacitance repaired again after the flow's hold repair (see grt_repair.tcl)
export POST_GLOBAL_ROUTE_TCL = $(HRQ_ROOT)/flow/grt_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_INCREMENTAL_REPAIR = 0
# The router keeps its result when overflow remains, so that the congestion can be read from the
# database, and the grt target fails on it instead.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 5 -allow_congestion -verbose

# detailed routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# base-r1 (12 threads) reached 4 violations at iteration 23 and kept them through iteration 26;
# the stage ends after iteration 30, so that it ends within a working session (about 4 hours), and
# what is left is read from 5_route_drc.rpt.
export DETAILED_ROUTE_END_ITERATION = 30

# timing repair on the routed database
# Clock pins over this slew at the slow corner put their nets up for routing again
# (clock_reroute.tcl); the specification's limit is 60 ps at TT.
export HRQ_CLOCK_SLEW_PS = 55

# GDS
# ram_1r1w_64x64 has a LEF abstract and no layout, like the kit's fake RAMs, so the merge keeps
# its cell empty as well.
export GDS_ALLOW_EMPTY = (fakeram.*|ram_1r1w_64x64)
