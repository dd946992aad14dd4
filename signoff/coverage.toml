# Coverage exclusions of the Sibuyan-HRQ bench

# COALESCE is clamped to 1 to 4 in the core registers
[[coverage.exclude]]
module = "hrq_reorder"
text = ["end else if (cfg_coalesce > 3'(COALESCE_MAX)) begin"]
reason = "the core registers clamp COALESCE to 1 to 4, so the value that reaches reorder is never above 4"
