# Bad input for eco_count: a copy of the routed base with 3% of its cells moved one site east

read_db $::env(HRQ_ODB)
set block [ord::get_db_block]
set step [[[lindex [$block getRows] 0] getSite] getWidth]

# Move every 30th placed cell
# Taps and edge cells are locked, and about 127,000 of the 138,000 cells are placed, so this
# moves about 3% of the base's instances.
set index 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [$inst getPlacementStatus] ne "PLACED"} continue
  incr index
  if {$index % 30 != 0} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $step}] $y
  incr moved
}
puts "eco_moved_cells: moved $moved of $index placed cells one site east"
write_db $::env(HRQ_BAD_ODB)
