include = ["signoff/hrq.limits.toml", "signoff/coverage.toml", "signoff/views.toml"]
name = "hrq_eco"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hrq/base/1_synth.v"
odb = "build/eco/results/6_final.odb"
gds = "build/eco/results/6_final.gds"

# the frozen base, which the ECO script edits
[frozen]
start = "build/flow/results/asap7/hrq/base/6_final.odb"
keep = ["logic", "clock_tree", "outline", "ports"]
reason = "the ECO moves the posting pins and resizes or buffers cells only"

# operating modes, with the exchange-engine links at 500 ps
[[mode]]
name = "func"
sdc = ["constraints/hrq_func.sdc"]
vars = { HRQ_LINK_PS = "500", HRQ_POST_QUARTER = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/hrq_shift.sdc"]
vars = { HRQ_LINK_PS = "500" }

# the revised exchange-engine budgets
[[timing.port]]
name = "xs_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "xc_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
