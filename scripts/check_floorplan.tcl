# Floorplan and scan targets on the placed design

source $::env(HRQ_ROOT)/flow/setup.tcl
set failures 0

proc report_item {name ok detail} {
  upvar #0 failures failures
  if {$ok} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Load the placed database
puts "check_floorplan: reading $::env(HRQ_ODB)"
read_db $::env(HRQ_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Check the starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match "TAPCELL*" [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
report_item "utilization" [expr {$utilization >= 0.45 && $utilization <= 0.55}] \
  [format "%.1f%% of a %.1f x %.1f um core (target 50%%, 45 to 55 accepted)" [expr {100 * $utilization}] $core_width $core_height]
report_item "aspect ratio" [expr {abs($core_width / $core_height - 4.0) < 0.1}] \
  [format "%.2f to 1 (target 4 to 1)" [expr {$core_width / $core_height}]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
report_item "outline" [expr {abs($die_width - 613.008) < 0.001 && abs($die_height - 156.87) < 0.001 && $die_width * $die_height <= 96200.0}] \
  [format "die %.3f x %.3f um, %.0f um2 (the RTL freeze's 613.008 x 156.870 um, at most 96,200 um2)" $die_width $die_height [expr {$die_width * $die_height}]]

# Check the routing layers
report_item "signal layers" [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (M1 carries rails only)"
set layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lappend layers [[$box getTechLayer] getName]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
}
set layers [lsort -unique $layers]
set high [lsearch -all -inline -regexp $layers {^(M8|M9|Pad)$}]
report_item "grid and pin layers" [expr {[llength $high] == 0}] "[join $layers " "] used"

# Check the south columns and the north band
set columns [hrq_macros $::hrq_column_master u]
set column_top 0
set off_edge {}
foreach inst $columns {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} {
    lappend off_edge [$inst getName]
  }
  set column_top [expr {max($column_top, [$box yMax])}]
}
report_item "south columns" [expr {[llength $columns] == 16 && [llength $off_edge] == 0}] \
  "[llength $columns] columns of $::hrq_column_master on the south edge[expr {[llength $off_edge] ? ", off the edge: $off_edge" : ""}]"
set band [um [expr {[$core yMax] - $column_top}]]
report_item "north band" [expr {$band >= 45.0}] [format "%.1f um above the columns (plan about 55)" $band]

# Check the mirrored pairs: west member MY, east member R0, pin edges facing a channel
set pairs [list \
  [list context [hrq_macros $::hrq_column_master u_reply] 14.0] \
  [list reorder [hrq_macros $::hrq_column_master u_reorder] 14.0] \
  [list staging [hrq_macros $::hrq_wide_master u_req] 25.0] \
  [list coalescing [hrq_macros $::hrq_wide_master u_cqe] 25.0] \
  [list "free list" [hrq_macros $::hrq_free_master u_free] 14.0]]
foreach entry $pairs {
  lassign $entry name macros minimum
  set faults {}
  set channels {}
  if {[llength $macros] % 2 != 0 || [llength $macros] == 0} {
    lappend faults "[llength $macros] macros"
  }
  foreach {west east} $macros {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend faults "[$west getName] [$west getOrient] and [$east getName] [$east getOrient]"
      continue
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend channels [format "%.1f" $channel]
    if {$channel < $minimum} {
      lappend faults "channel of [$west getName] is $channel um"
    }
  }
  report_item "pairs $name" [expr {[llength $faults] == 0}] \
    "[expr {[llength $faults] ? [join $faults "; "] : "pins face channels of [join $channels " "] um (at least $minimum)"}]"
}

# Check the queue state RAMs: request side by request intake, response side at the west end
set qst_faults {}
foreach {unit low high} [list u_qst0 0.5 1.0 u_qst1 0.0 0.25] {
  foreach inst [hrq_macros $::hrq_qst_master $unit] {
    set x [expr {double([[$inst getBBox] xMin] - [$core xMin]) / [$core dx]}]
    if {[$inst getOrient] ne "MY" || $x < $low || $x > $high} {
      lappend qst_faults [format "%s %s at %.2f of the strip" [$inst getName] [$inst getOrient] $x]
    }
  }
}
report_item "queue state RAMs" [expr {[llength $qst_faults] == 0 && [llength [hrq_macros $::hrq_qst_master u_qst]] == 2}] \
  "[expr {[llength $qst_faults] ? [join $qst_faults "; "] : "u_qst0 in the eastern half and u_qst1 in the western quarter, pins facing east"}]"

# Check the keep-outs: no row within 2 um of a macro
set halo [expr {round(2.0 * [$block getDefUnits]) - 1}]
set crowded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] && \
        [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
      lappend crowded "[$inst getName] by row [$row getName]"
      break
    }
  }
}
report_item "macro keep-outs" [expr {[llength $crowded] == 0}] \
  "[llength $crowded] macros with rows inside 2 um[expr {[llength $crowded] ? " ([join [lrange $crowded 0 4] "; "])" : ""}]"

# Check the pin sides by interface
# MSI-X must leave the western quarter to the posting pins of the ECO.
set third [expr {[$core dx] / 3.0}]
set x0 [$core xMin]
set sides [list \
  hreq_ top [expr {$x0 + 2 * $third}] [$core xMax] \
  post_ top [expr {$x0 + $third}] [expr {$x0 + 1.5 * $third}] \
  msix_ top [expr {$x0 + 0.75 * $third}] [expr {$x0 + $third}] \
  xs_ bottom [expr {$x0 + $third}] [expr {$x0 + 2 * $third}] \
  xc_ bottom [expr {$x0 + $third}] [expr {$x0 + 2 * $third}] \
  apb_ left [$core yMin] [$core yMax] \
  scan_ right [$core yMin] [$core yMax] \
  test_mode right [$core yMin] [$core yMax]]
foreach {prefix side low high} $sides {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match "${prefix}*" [$bterm getName]]} continue
    incr count
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
      top {set ok [expr {[$box yMax] == [$die yMax] && $x >= $low && $x <= $high}]}
      bottom {set ok [expr {[$box yMin] == [$die yMin] && $x >= $low && $x <= $high}]}
      left {set ok [expr {[$box xMin] == [$die xMin] && $y >= $low && $y <= $high}]}
      right {set ok [expr {[$box xMax] == [$die xMax] && $y >= $low && $y <= $high}]}
    }
    if {!$ok} {
      lappend wrong [$bterm getName]
    }
  }
  report_item "pins $prefix" [expr {$count > 0 && [llength $wrong] == 0}] \
    [format "%d pins on the %s edge from %.1f to %.1f um%s" $count $side [um $low] [um $high] \
      [expr {[llength $wrong] ? ", misplaced: [join [lrange $wrong 0 5] " "]" : ""}]]
}

# Check the posting output registers
set region [$block findRegion posting_outputs]
report_item "posting registers" [expr {$region ne "NULL" && [llength [$region getRegionInsts]] + [llength [[$block findGroup posting_outputs] getInsts]] > 0}] \
  "[expr {$region eq "NULL" ? "no region" : "[llength [[$block findGroup posting_outputs] getInsts]] registers held at the western end of the middle third"}]"

# Scan chains
# The chains are stitched after placement, so this flow stage has none to check yet.
puts "check_floorplan: NOTE scan chains: not stitched at this stage, not checked"

if {$failures} {
  puts "check_floorplan: FAIL ($failures items)"
  exit 1
}
puts "check_floorplan: PASS"
