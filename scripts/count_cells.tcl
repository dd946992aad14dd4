# Cell count by kind

puts "count_cells: reading $::env(HRQ_ODB)"
read_db $::env(HRQ_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sort every instance by kind and flavour
set kinds [dict create macro 0 tap 0 tie 0 buffer 0 inverter 0 flop 0 gate 0 logic 0]
set flavours [dict create L 0 R 0 SL 0]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr kinds macro
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
  switch -glob $name {
    TAPCELL* {set kind tap}
    TIE* {set kind tie}
    BUF* - HB* {set kind buffer}
    INV* {set kind inverter}
    *DFF* - SDF* {set kind flop}
    ICG* {set kind gate}
    default {set kind logic}
  }
  dict incr kinds $kind
  if {$kind ni {tap tie buffer}} {
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}

# Report the counts
set cells [expr {[tcl::mathop::+ {*}[dict values $kinds]] - [dict get $kinds macro]}]
set core_cells [expr {$cells - [dict get $kinds tap] - [dict get $kinds tie] - [dict get $kinds buffer]}]
puts "count_cells: [dict get $kinds macro] macros, $cells standard cells"
dict for {kind count} $kinds {
  if {$kind ne "macro"} {
    puts [format "count_cells:   %-9s %7d" $kind $count]
  }
}
puts [format "count_cells: %d cells without buffers, ties and taps (%.0f um2)" $core_cells $logic_area]
set total [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "count_cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of %d cells (SLVT limit 28%%)" \
  [expr {100.0 * [dict get $flavours L] / $total}] [expr {100.0 * [dict get $flavours R] / $total}] \
  [expr {100.0 * [dict get $flavours SL] / $total}] $total]
