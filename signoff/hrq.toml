include = ["signoff/hrq.limits.toml", "signoff/coverage.toml", "signoff/views.toml"]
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
