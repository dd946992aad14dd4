# Sibuyan-HRQ timing ECO, routing session

source $::env(HRQ_ROOT)/eco/eco_report.tcl
set ::eco_start [clock seconds]

# Load the placed ECO
# Routing needs neither timing nor Liberty, so only the database is read.
read_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
source $::env(HRQ_ROOT)/flow/routed_edit.tcl
puts "eco: [hrq_edit_unrouted] nets without wires"

# Route the nets without wires in detail and repair antennas on the new wires
hrq_edit_route eco eco_route $::env(LOG_DIR)/eco_route.log
eco_step "antennas checked"

# Fill the rows again and connect the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
eco_step "routed database written"
