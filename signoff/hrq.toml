include = ["signoff/hrq.limits.toml", "signoff/coverage.toml", "signoff/views.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The synthesized netlist and the layout may come from different flow variants, so that a
# layout pass taken from a saved placement keeps its own synthesis (-D layout_variant=NAME).
[vars]
synth_variant = "base"
layout_variant = "base"

[files]
synth = "build/flow/results/asap7/hrq/$synth_variant/1_2_yosys.v"
odb = "build/flow/results/asap7/hrq/$layout_variant/6_final.odb"
gds = "build/flow/results/asap7/hrq/$layout_variant/6_final.gds"

# operating modes
[[mode]]
name = "func"
sdc = ["constraints/hrq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrq_shift.sdc"]
