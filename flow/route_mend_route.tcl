# Sibuyan-HRQ mend of the routed database, routing session
#
# Reads 6_0_mend_placed.odb, which route_mend.tcl writes, routes the nets without wires in detail
# (flow/routed_edit.tcl), fills the rows again and writes 6_1_fill.odb, which the final stage's
# threshold repair and report then read. With nothing changed, the router does not run.

source $::env(HRQ_ROOT)/flow/routed_edit.tcl
set start [clock seconds]

# Routing needs neither timing nor Liberty, so only the database is read.
read_db $::env(RESULTS_DIR)/6_0_mend_placed.odb
set unrouted [hrq_edit_unrouted]
puts "route_mend: $unrouted nets without wires"
if {$unrouted > 0} {
  hrq_edit_route route_mend 6_0_mend_route $::env(LOG_DIR)/6_0_route_mend_route.log
}
puts [format "route_mend: routed at %d s" [expr {[clock seconds] - $start}]]

# Fill the rows again and connect the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts [format "route_mend: routed database written at %d s" [expr {[clock seconds] - $start}]]
