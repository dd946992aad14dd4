# Macros, scan and port settings shared by the base and the ECO

# memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ram_1r1w_64x64"
lef = "macros/ram_1r1w_64x64/ram_1r1w_64x64.lef"
lib = { slow = "macros/ram_1r1w_64x64/ram_1r1w_64x64_SS.lib", typical = "macros/ram_1r1w_64x64/ram_1r1w_64x64_TT.lib", fast = "macros/ram_1r1w_64x64/ram_1r1w_64x64_FF.lib" }
model = ["macros/ram_1r1w_64x64/ram_1r1w_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and the RTL ties scan_out low"

# clock and reset pins, driven like every other input
[[timing.port]]
name = "clk"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pclk"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "presetn"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# test pins in func, held by case analysis
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan shift at 100 MHz: the functional budgets stand, and the scan pins get the same
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clock-domain crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.queue_enable_apb", "u_bridge.ack_toggle", "u_bridge.request_toggle", "u_reply.sweep_done"]
reason = "each queue enable bit is a level of its own; the bridge's request and acknowledge toggles are a four-phase handshake; sweep done is a level read in STATUS"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_reset_clk.stage", "u_core_reset.stage", "u_core_reset_pclk.stage", "u_hreq_reset.stage", "u_post_reset.stage", "u_xc_reset.stage"]
reason = "rst_n is asserted asynchronously and released through a two-stage synchronizer in each domain that it resets"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage", "u_apb_reset_clk.stage", "u_core_reset_pclk.stage"]
reason = "presetn is asserted asynchronously and released through a two-stage synchronizer in each domain that it resets"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.access_write", "u_bridge.access_word", "u_bridge.access_wdata", "u_bridge.access_qst_select", "u_bridge.access_qst_row"]
reason = "the bridge holds the access in pclk from its request toggle until the acknowledge returns, and the core takes it only on access_valid, which follows the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.done_rdata"]
reason = "the read word is held in clk from the acknowledge toggle until the next request, and APB takes it only on done, which follows the synchronized acknowledge toggle"

# ports that are constant or unread by design
[[allow]]
what = "constant_output"
names = ["post_awaddr[0]", "post_awaddr[1]", "post_awaddr[2]", "post_awaddr[3]", "post_awaddr[4]", "post_awaddr[5]"]
reason = "response entries are 64 bytes and 64-byte aligned, so every burst address has its low six bits clear"

[[allow]]
what = "constant_output"
names = ["post_awlen"]
reason = "every burst is one response entry, two beats of 256 bits (AWLEN = 1)"

[[allow]]
what = "constant_output"
names = ["msix_vector[4]", "msix_vector[5]"]
reason = "the port carries up to 48 vectors, and this build has NUM_VECTORS = 16, so vector numbers fit in four bits"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, and the byte offset within a word is not decoded"
