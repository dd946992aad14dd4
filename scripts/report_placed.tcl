# Placed timing report

source $::env(HRQ_ROOT)/flow/setup.tcl

# Load the placed design with the functional constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "report_placed: reading $::env(HRQ_ODB)"
read_db $::env(HRQ_ODB)
source $::env(HRQ_ROOT)/constraints/hrq_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Return the worst setup slack in ps of the paths that the arguments select
proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Summarize the slow corner
puts "report_placed: slow corner, functional mode, placement parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
puts [format "report_placed: worst setup slack %s ps" [worst_slack]]

# Show the worst paths of the whole block, one for each endpoint
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 1

# Report the loop stage, first over all paths and then over those that start inside reply intake
set loop_result [get_cells {*u_reply.loop_result*}]
set reply [get_cells {u_reply.*}]
puts "report_placed: loop stage, [llength $loop_result] result registers, worst slack [worst_slack -to $loop_result] ps, from reply intake [worst_slack -from $reply -to $loop_result] ps"
report_checks -path_delay max -corner slow -from $reply -to $loop_result -digits 1 -fields {fanout cap slew}

# Report the macro read paths by macro
foreach master [list $::hrq_column_master $::hrq_wide_master $::hrq_free_master $::hrq_qst_master] {
  set reads [get_cells -filter "ref_name == $master" *]
  puts "report_placed: $master read paths, [llength $reads] macros, worst slack [worst_slack -from $reads] ps"
  report_checks -path_delay max -corner slow -from $reads -digits 1
}

# Report the exchange-engine port paths against their margin of 150 ps
set xc_slack [worst_slack -from [get_ports {xc_valid xc_data[*]}]]
set xs_slack [worst_slack -to [get_ports {xs_valid xs_data[*]}]]
set ready_slack [worst_slack -from [get_ports xs_ready]]
set xc_ready_slack [worst_slack -to [get_ports xc_ready]]
puts "report_placed: exchange-engine ports, slack xc in $xc_slack, xc_ready out $xc_ready_slack, xs out $xs_slack, xs_ready in $ready_slack ps (margin 150)"

# Report the paths from post_wready, which drives the posting write-data load enables (review finding R7)
puts "report_placed: post_wready, worst setup slack [worst_slack -from [get_ports post_wready]] ps"
report_checks -path_delay max -corner slow -from [get_ports post_wready] -digits 1

# Count the threshold flavours
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
puts [format "report_placed: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (limit 28%%)" $total \
  [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
  [expr {100.0 * [dict get $counts SL] / $total}]]
