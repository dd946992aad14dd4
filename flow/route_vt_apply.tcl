# Sibuyan-HRQ threshold swaps on the routed database
#
# Makes the swaps that route_vt.tcl listed on 6_1_fill.odb as the router left it, and rewrites
# it. Each swap must keep the cell's footprint, and every listed cell and master must exist.
# HRQ_VT_SWAPS names another list (lines starting with # are comments).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Return the master's name without its threshold flavour
proc hrq_footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# Make each listed swap
set path [expr {[info exists ::env(HRQ_VT_SWAPS)] && $::env(HRQ_VT_SWAPS) ne "" ? $::env(HRQ_VT_SWAPS) : "$::env(RESULTS_DIR)/6_0_vt_swaps.txt"}]
set list [open $path]
set count 0
while {[gets $list line] >= 0} {
  if {[string match "#*" [string trim $line]]} continue
  if {[llength $line] != 2} {
    error "route_vt_apply: cannot read the line '$line'"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route_vt_apply: no instance $name"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "route_vt_apply: no master $master_name"
  }
  if {[hrq_footprint [[$inst getMaster] getName]] ne [hrq_footprint $master_name]} {
    error "route_vt_apply: $name is [[$inst getMaster] getName], not a flavour of $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "route_vt_apply: $name could not take $master_name"
  }
  incr count
}
close $list
puts "route_vt_apply: $count cells given another threshold"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
