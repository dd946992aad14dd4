# Utilization and threshold flavours

set path $::env(HRQ_ODB)
set stage $::env(HRQ_STAGE)
if {![file exists $path]} {
  error "report_final: $path is missing"
}
read_db $path
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the areas and count the flavours
# Filler and decap cells only fill the rows, so they are left out.
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create L 0 R 0 SL 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    dict incr counts fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    error "report_final: [$master getName] has no threshold flavour"
  }
  dict incr counts $flavour
}

# Report
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "report_final: %s (%s): core %.1f um2, %d cells of %.1f um2, macros %.1f um2, utilization %.1f%% (cells and macros over the core)" \
  $stage [file tail $path] $core_area $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "report_final: %s flavours: LVT %d, RVT %d, SLVT %d (%.1f%%, limit 28%%), %d filler and decap cells left out" \
  $stage [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt [dict get $counts fill]]
if {$slvt > 28.0} {
  puts "report_final: FAIL, SLVT share over 28%"
  exit 1
}
puts "report_final: pass"
