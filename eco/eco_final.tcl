# Sibuyan-HRQ timing ECO, final session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HRQ_ROOT)/eco/eco_report.tcl
set ::eco_start [clock seconds]

# Load the routed ECO
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the final views
# They are written ahead of the extraction, which drops the router's patches from the wires
# (signoff's routing check failed on a database written after one, run r10vt-a).
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
eco_step "final views written"

# Extract the routed wires and annotate both corners from the one extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
eco_step "extracted"

# Read the functional constraints after the extracted wires (see eco.tcl), and write them with the
# port delays' reference register that they chose as 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(HRQ_FUNC_SDC)
eco_link_delays $::env(RESULTS_DIR)/6_final.sdc
eco_report "routed"
