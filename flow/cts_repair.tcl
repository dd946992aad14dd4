# Sibuyan-HRQ repair after the clock tree

# Hang the macros back on the tree
source $::env(HRQ_ROOT)/flow/clock.tcl

# Order the scan chains along the tree's leaves
source $::env(HRQ_ROOT)/flow/scan_reorder.tcl

# Time the built tree
# SDC_FILE is unset by this stage, so the functional constraints come in under a name of their own.
# Sourced again with the tree built, they count the port budgets from the mean register arrival.
set ::clock_tree_built 1
source $::env(HRQ_FUNC_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Buffer the scan nets
# The chains were stitched after the resizer's pass, and a chain that starts at the west end
# takes its scan input from the east edge across the whole strip. The case analysis on the
# test inputs is lifted for this step, so that the scan enable trunk and the test mode net
# are repaired too, and put back with the constraints.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
source $::env(HRQ_FUNC_SDC)
estimate_parasitics -placement

# Repair setup within a bounded effort, then hold with the delay cells
# Bound the setup repair, because unbounded it kept cycling for over 40 minutes on a clock gate
# enable (u_reorder.queue[9].u_gate.u_icg/ENA) that no move improved.
repair_timing_helper -setup -max_iterations 150
repair_timing_helper -hold

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
