# Coverage exclusions of the Sibuyan-HRQ bench

# COALESCE is clamped to 1 to 4 in the core registers
[[coverage.exclude]]
module = "hrq_reorder"
text = ["end else if (cfg_coalesce > 3'(COALESCE_MAX)) begin"]
reason = "the core registers clamp COALESCE to 1 to 4, so the value that reaches reorder is never above 4"

# test mode bypass of the reset synchronizers
[[coverage.exclude]]
module = "hrq_reset_sync"
text = ["assign rst = test_mode ? !arst_n : stage[1];"]
reason = "test_mode is 0 in func, where every bench run operates, and only the shift mode uses the bypass"
