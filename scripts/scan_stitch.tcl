# Scan replacement and stitching

foreach name {SCAN_INPUT_ODB SCAN_OUTPUT_ODB SCAN_CHAIN_FILE} {
  if {![info exists ::env($name)]} {
    error "scan_stitch: $name is not set"
  }
}

# Chains per clock, in scan_in order
set chain_plan {clk 16 pclk 1}

read_db $::env(SCAN_INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
puts "scan_stitch: read $::env(SCAN_INPUT_ODB), [llength [$block getInsts]] instances"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_input_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [signal_input_of $inst]] == 1} {
      set net [[lindex [signal_input_of $inst] 0] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Follow a port net through its port buffer to the net that feeds the logic
proc logic_net_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc center_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Order flops by columns of column_um, going up one column and down the next
proc serpentine {flops column_um} {
  if {[llength $flops] == 0} {
    return {}
  }
  set x_min 1e30
  foreach flop $flops {
    set x_min [expr {min($x_min, [lindex [center_um $flop] 0])}]
  }
  set keyed {}
  foreach flop $flops {
    lassign [center_um $flop] x y
    set column [expr {int(floor(($x - $x_min) / $column_um))}]
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $key $x $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $keyed]]]
  return [lmap entry $ordered {lindex $entry 3}]
}

# Return the net that a scan input port feeds
proc input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return [logic_net_of $net]
}

# Hand a tied output port, or its port buffer, to the chain end and drop the tie
proc drive_output {port net} {
  set load [[ord::get_db_block] findBTerm $port]
  set old [$load getNet]
  while {$old ne "NULL"} {
    set driver [driver_of $old]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set loads [expr {[llength [$old getBTerms]] + [llength [$old getITerms]] - 1}]
    if {[string match BUF* $master] && $loads == 1} {
      set load [lindex [signal_input_of $inst] 0]
      set old [$load getNet]
      continue
    }
    if {![string match TIE* $master]} {
      error "scan_stitch: $port is driven by [$inst getName] ($master), not by a tie cell"
    }
    $load disconnect
    if {$loads == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
    }
    break
  }
  $load connect $net
}

# Name the output port that a chain end reaches, directly or through a port buffer
proc output_ports_of {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ports {*}[lmap bterm [[$output getNet] getBTerms] {$bterm getName}]
        }
      }
    }
  }
  return $ports
}

# Collect the flops
# Synchronizer flops stay out of the chains. The asynchronous flops are those of
# hrq_reset_sync, the one module that may use an asynchronous reset. The stages of
# hrq_sync are found by instance name, which the RTL gives as u_*_sync.
set exclude_patterns {{(^|[./])u_\w*sync\w*(\\\[\d+\\\])?[./]}}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude_patterns $::env(SCAN_EXCLUDE)
}

set flops_by_clock [dict create]
foreach {clock count} $chain_plan {
  dict set flops_by_clock $clock {}
}
set excluded 0
set reset_flops 0
set unscannable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    error "scan_stitch: [$inst getName] is already a scan flop ($master)"
  }
  if {![string match DFF* $master] && ![string match DHL* $master] && ![string match DLL* $master]} {
    continue
  }
  if {[string match DFFASRHQN* $master]} {
    incr reset_flops
    continue
  }
  set skip 0
  foreach pattern $exclude_patterns {
    if {[regexp $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> strength flavour]} {
    lappend unscannable "[$inst getName] ($master)"
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops_by_clock $clock]} {
    lappend unscannable "[$inst getName] (clock '$clock')"
    continue
  }
  dict lappend flops_by_clock $clock $inst
}
puts "scan_stitch: $reset_flops reset synchronizer and $excluded synchronizer flops left out"
if {[llength $unscannable] > 0} {
  foreach entry [lrange $unscannable 0 19] {
    puts "scan_stitch: cannot scan $entry"
  }
  error "scan_stitch: [llength $unscannable] flops have no scan twin or no known clock"
}

# Swap each flop for its scan twin
# dbInst swapMaster refuses masters with more terminals, so each flop is
# recreated in place with the same name, orientation and connections.
set swapped 0
foreach {clock count} $chain_plan {
  set replaced {}
  foreach flop [dict get $flops_by_clock $clock] {
    set name [$flop getName]
    regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$flop getMaster] getName] -> strength flavour
    set twin [$db findMaster SDFHx${strength}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan_stitch: SDFHx${strength}_ASAP7_75t_$flavour is not in the loaded libraries"
    }
    set location [$flop getLocation]
    set orient [$flop getOrient]
    set status [$flop getPlacementStatus]
    set connections {}
    foreach iterm [$flop getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
    $scan_flop setOrient $orient
    $scan_flop setLocation [lindex $location 0] [lindex $location 1]
    $scan_flop setPlacementStatus $status
    odb::dbInst_destroy $flop
    $scan_flop rename $name
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    lappend replaced $scan_flop
    incr swapped
  }
  dict set flops_by_clock $clock $replaced
  puts "scan_stitch: $clock: [llength $replaced] flops swapped"
}

# Find the scan ports
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
  error "scan_stitch: port scan_en is missing"
}
set scan_en_net [logic_net_of [$scan_en getNet]]
set total_chains 0
foreach {clock count} $chain_plan {
  incr total_chains $count
}
for {set index 0} {$index < $total_chains} {incr index} {
  foreach port [list scan_in\[$index\] scan_out\[$index\]] {
    if {[$block findBTerm $port] eq "NULL"} {
      error "scan_stitch: port $port is missing"
    }
  }
}

# Split each clock's flops into regions along x
set column_um 5.0
set chains {}
set index 0
foreach {clock count} $chain_plan {
  set flops [dict get $flops_by_clock $clock]
  set keyed [lmap flop $flops {list {*}[center_um $flop] $flop}]
  set sorted [lmap entry [lsort -real -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
  set total [llength $sorted]
  if {$total < $count} {
    error "scan_stitch: $clock has $total flops for $count chains"
  }
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {($part + 1) * $total / $count}]
    lappend chains [list $index $clock [serpentine [lrange $sorted $start [expr {$end - 1}]] $column_um]]
    set start $end
    incr index
  }
}

# Stitch the chains
# SDFH has only QN, which drives both the functional loads and the next SI, so
# every stage inverts. The flop at position k holds the bit shifted in inverted
# k - 1 times, and scan_out is the complement of scan_in on an odd-length chain.
foreach chain $chains {
  lassign $chain index clock flops
  set previous [input_net scan_in\[$index\]]
  foreach flop $flops {
    [$flop findITerm SE] connect $scan_en_net
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]__qn"]
      [$flop findITerm QN] connect $previous
    }
  }
  drive_output scan_out\[$index\] $previous
  puts "scan_stitch: chain $index on $clock, [llength $flops] flops"
}

# Build the scan enable tree
# The functional constraints hold scan_en at 0, so no repair step buffers its 25,000 loads.
# The chains run in placement order, so each run of flops along a chain shares a leaf buffer
# at its centre, and the leaves are gathered the same way into branches and trunks.
set tree_levels {24 BUFx4_ASAP7_75t_R 10 BUFx8_ASAP7_75t_R 10 BUFx12_ASAP7_75t_R}
set dbu [$block getDefUnits]
set loads {}
foreach chain $chains {
  foreach flop [lindex $chain 2] {
    lappend loads [$flop findITerm SE]
  }
}
set level 0
foreach {group_size master_name} $tree_levels {
  set master [$db findMaster $master_name]
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_[llength $inputs]"]
    set net [odb::dbNet_create $block "scan_en_${level}_[llength $inputs]"]
    [$buffer findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    set group [lrange $loads $first [expr {$first + $group_size - 1}]]
    foreach load $group {
      $load disconnect
      $load connect $net
      lassign [center_um [$load getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $group] * $dbu)}]
    set y [expr {round($sum_y / [llength $group] * $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  puts "scan_stitch: scan enable level $level, [llength $inputs] $master_name"
  set loads $inputs
  incr level
}
foreach load $loads {
  $load connect $scan_en_net
}
global_connect

# Legalize the scan flops and the scan enable tree
detailed_placement
check_placement

# Walk every chain from scan_in to scan_out
foreach chain $chains {
  lassign $chain index clock flops
  set net [input_net scan_in\[$index\]]
  set length 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    if {[$next getName] ne [[lindex $flops $length] getName]} {
      error "scan_stitch: chain $index position [expr {$length + 1}] is [$next getName]"
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set ends [output_ports_of $net]
  if {$length != [llength $flops] || [lsearch -exact $ends scan_out\[$index\]] < 0} {
    error "scan_stitch: chain $index walks $length of [llength $flops] flops and ends at '$ends'"
  }
}
puts "scan_stitch: every chain walks from scan_in to scan_out"

# Write the chain list
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# Scan chains written by scripts/scan_stitch.tcl from $::env(SCAN_INPUT_ODB)"
puts $file "# chain clock length scan_out_inverted"
foreach chain $chains {
  lassign $chain index clock flops
  set length [llength $flops]
  puts $file "chain $index $clock $length [expr {$length % 2 ? "yes" : "no"}]"
}
puts $file "# chain position instance x_um y_um stored_inverted"
foreach chain $chains {
  lassign $chain index clock flops
  set position 0
  foreach flop $flops {
    incr position
    lassign [center_um $flop] x y
    puts $file [format "%d %d %s %.3f %.3f %s" $index $position [$flop getName] $x $y [expr {($position - 1) % 2 ? "yes" : "no"}]]
  }
}
close $file
puts "scan_stitch: wrote $::env(SCAN_CHAIN_FILE)"

write_db $::env(SCAN_OUTPUT_ODB)
puts "scan_stitch: $swapped flops in [llength $chains] chains, wrote $::env(SCAN_OUTPUT_ODB)"
