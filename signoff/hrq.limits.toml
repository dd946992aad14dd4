# Sibuyan-HRQ limits, from the specification's targets at SS, 0.63 V, 100 C (hold also at FF)
kind = "block"
kit = "asap7"

# planned size, as a ceiling of twice the 108,000 cells that the full RTL synthesizes to
# at NUM_VECTORS 16 (the first estimate of 50,000 was low)
cells = 216000

[limits]
ir_drop_pct = 3.0

# crossings and asynchronous inputs: one core clock period at most
[timing]
max_delay_ns = 1.111

# core clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

# APB clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# scan shift, 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# host request stream, north
[[timing.port]]
name = "hreq_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# response posting, AXI4 write, north
[[timing.port]]
name = "post_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# MSI-X requests, north
[[timing.port]]
name = "msix_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# exchange start to the FC exchange engine, south
[[timing.port]]
name = "xs_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# completion events from the FC exchange engine, south
[[timing.port]]
name = "xc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# configuration, APB, west
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# layers M1 to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# static drop at SS, each SRAM at 3 mW
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0, fakeram_256x64 = 3.0, ram_1r1w_64x64 = 3.0 }

# one completion event per cycle on a uniform exchange mix
[[goal]]
figure = "bench_events_per_cycle"
min = 1.0

# one request entry every two cycles
[[goal]]
figure = "bench_request_entries_per_cycle"
min = 0.5

# one response entry every two cycles
[[goal]]
figure = "bench_response_entries_per_cycle"
min = 0.5

# outline at RTL freeze: the 4:1 strip at 50% starting utilization, die 613.0 x 156.9 um
[[goal]]
figure = "die_area_um2"
max = 96200
