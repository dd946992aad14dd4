include = ["signoff/hrq.limits.toml", "signoff/coverage.toml", "signoff/views.toml", "signoff/power_sources.toml"]
name = "hrq_eco"
design = "design.json"
patience = 4

# The ECO's build tree (make eco) and the flow variant of its routed base, which a trial can give
# elsewhere with -D eco_home=PATH and -D base_variant=NAME
[vars]
eco_home = "build/eco"
base_variant = "base"

[files]
synth = "build/flow/results/asap7/hrq/$base_variant/1_2_yosys.v"
odb = "$eco_home/results/6_final.odb"
gds = "$eco_home/results/6_final.gds"

# the routed base, which the ECO script edits
[frozen]
start = "build/flow/results/asap7/hrq/$base_variant/6_final.odb"
keep = ["logic", "clock_tree", "outline", "ports", "pins", "pin_order", "placement"]
except = [
  # The posting pins move into the western quarter of the north edge, the next top-level floorplan.
  "post_*",
  # These two stay in place, but the posting pins now come ahead of MSI-X on the edge, so each
  # has another neighbour to its west.
  "hreq_ready", "msix_valid",
  # The legalizer may move a few cells to seat the added and resized ones; on g3c's routed base it
  # moved none (make eco-count). A name that matches no change fails, so a moved cell is listed
  # here from make eco-count on the routed base that the ECO edits.
]
reason = "the posting pins move into the western quarter of the north edge, which reorders their neighbours"

# operating modes, with the exchange-engine links at 500 ps
[[mode]]
name = "func"
sdc = ["constraints/hrq_func.sdc"]
vars = { HRQ_LINK_PS = "500", HRQ_POST_QUARTER = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/hrq_shift.sdc"]
vars = { HRQ_LINK_PS = "500", HRQ_POST_QUARTER = "1" }

# exchange-engine budgets
# The revised 500 ps reaches the constraints through HRQ_LINK_PS in both modes, and the ECO's
# timing report prints the xs_ and xc_ delays as read (500 ps at every port, maximum, and 0 ps
# minimum). The included limits give xs_* and xc_* 400 ps, and the first entry that matches a
# port binds, so a 500 ps entry here would never be checked. None is kept, and the 400 ps
# entries hold the delays to no less than the base's budget.
