# Bad input for report_final: a placed database with every third cell swapped to SLVT

read_db $::env(HRQ_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} continue
  incr index
  if {$index % 3 != 0} continue
  set master [$db findMaster "${base}_ASAP7_75t_SL"]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
puts "slvt_heavy: swapped $swapped cells to SLVT"
write_db $::env(HRQ_BAD_ODB)
