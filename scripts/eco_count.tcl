# Sibuyan-HRQ ECO cell count

# Read the instances of one database, fill and decap cells left out
# The fill is removed and placed again around every change, so it is no part of the count.
proc eco_instances {path} {
  puts "eco_count: reading $path"
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set instances [dict create]
  foreach inst [[[$database getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set instances [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $database
  return $instances
}

set base [eco_instances $::env(HRQ_ECO_BASE)]
set eco [eco_instances $::env(HRQ_ECO_ODB)]
set total [dict size $base]
if {$total == 0} {
  error "eco_count: the base has no instances"
}

# Match by name
set added {}
set resized {}
set moved {}
set removed 0
dict for {name now} $eco {
  if {![dict exists $base $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base $name] master x y orient
  lassign $now new_master new_x new_y new_orient
  if {$master ne $new_master} {
    lappend resized $name
  }
  if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
    lappend moved $name
  }
}
dict for {name was} $base {
  if {![dict exists $eco $name]} {
    incr removed
  }
}

# Write the moved instances for the frozen table
if {[info exists ::env(HRQ_ECO_MOVED)]} {
  set out [open $::env(HRQ_ECO_MOVED) w]
  foreach name [lsort $moved] {
    puts $out "$name [lindex [dict get $base $name] 0] [lrange [dict get $base $name] 1 3] -> [lrange [dict get $eco $name] 1 3]"
  }
  close $out
  puts "eco_count: moved instances listed in $::env(HRQ_ECO_MOVED)"
}

# Hold the counts to the specification's limits
# At most 4% of the base's instances may be added or resized together, and at most 2% moved.
set changed [expr {[llength $added] + [llength $resized]}]
set changed_pct [expr {100.0 * $changed / $total}]
set moved_pct [expr {100.0 * [llength $moved] / $total}]
puts [format "eco_count: base %d instances, ECO %d" $total [dict size $eco]]
puts [format "eco_count: added %d (%.2f%%), resized %d (%.2f%%), together %.2f%% against 4%%" \
  [llength $added] [expr {100.0 * [llength $added] / $total}] \
  [llength $resized] [expr {100.0 * [llength $resized] / $total}] $changed_pct]
puts [format "eco_count: moved %d (%.2f%%) against 2%%" [llength $moved] $moved_pct]
puts "eco_count: removed $removed"
set failed 0
if {$changed_pct > 4.0} {
  puts [format "eco_count: added and resized %.2f%% over the limit of 4%%" $changed_pct]
  set failed 1
}
if {$moved_pct > 2.0} {
  puts [format "eco_count: moved %.2f%% over the limit of 2%%" $moved_pct]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "eco_count: within the limits"
