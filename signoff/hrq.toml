include = "signoff/hrq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hrq/base/1_synth.v"
odb = "build/flow/results/asap7/hrq/base/6_final.odb"
gds = "build/flow/results/asap7/hrq/base/6_final.gds"

# operating modes
[[mode]]
name = "func"
sdc = ["constraints/hrq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrq_shift.sdc"]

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
