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
