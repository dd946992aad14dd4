# Sibuyan-HRQ clock tree

# ORFS sources this file twice, before clock_tree_synthesis to take the macros off the tree, and
# from the repair hook after it to hang them back at their offset.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Return the clock port that drives a net through buffers
proc hrq_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

if {![info exists ::hrq_macro_clocks]} {
  # Estimate clock wires on M5
  # The platform's clock wire estimate is 51 ohm/um, while the tree is routed on M5 and above at 19.
  set_wire_rc -clock -layer M5

  # Take the macro clock pins off the tree
  # Left on, the tree builder gives the macros a tree of their own, clocked well apart from the flops.
  set ::hrq_macro_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match *clk $pin] || [$iterm getNet] eq "NULL"} continue
      set port [hrq_clock_port [$iterm getNet]]
      if {$port eq ""} {
        error "clock: [$inst getName]/$pin is not driven from a clock port"
      }
      lappend ::hrq_macro_clocks [list [$inst getName] $pin $port]
      $iterm disconnect
    }
  }
  puts "clock: took [llength $::hrq_macro_clocks] macro clock pins off the tree"
  return
}

# Propagate the built tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the mean register arrival of a clock at a corner, in ps
proc hrq_mean_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

# Return the rising arrival of a clock at a pin and corner, in ps, midway between early and late
proc hrq_pin_arrival {iterm clock corner} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

# Return the centre of a pin in um
proc hrq_pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Collect the taps of each clock
# A tap is a pin on a tree net ahead of every clock gate, so a macro never hangs from a gated branch.
set taps [dict create]
foreach port [lsort -unique [lmap entry $::hrq_macro_clocks {lindex $entry 2}]] {
  set pending [list [[$block findBTerm $port] getNet]]
  set found {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[$iterm isInputSignal] && [$net getName] ne [[[$block findBTerm $port] getNet] getName]} {
        lappend found [list $iterm {*}[hrq_pin_centre $iterm]]
      }
      if {[$iterm isOutputSignal] || [[$inst findITerm Y] getNet] eq "NULL"} continue
      set output [$inst findITerm Y]
      lappend found [list $output {*}[hrq_pin_centre $output]]
      lappend pending [$output getNet]
    }
  }
  dict set taps $port $found
  puts "clock: $port has [llength $found] tap points ahead of its clock gates"
}

# Drivers for the macro clock pins, fastest first, with their delay relative to BUFx4 LVT
# The wire from a driver to its macro adds about 0.3 ps/um at the fast corner.
set drivers {BUFx12_ASAP7_75t_SL 0.7 BUFx8_ASAP7_75t_L 0.85 BUFx4_ASAP7_75t_L 1.0 BUFx4_ASAP7_75t_R 1.25 BUFx2_ASAP7_75t_R 1.45}
set reach_um 80.0
set wire_ps_per_um 0.3

# Return the tap points of a clock within reach of a pin, one for each tree net, the nearest
proc hrq_reachable {points x y reach} {
  set nearest [dict create]
  foreach point $points {
    lassign $point iterm tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $reach} continue
    set net [[$iterm getNet] getName]
    if {![dict exists $nearest $net] || [lindex [dict get $nearest $net] 1] > $distance} {
      dict set nearest $net [list $iterm $distance $tap_x $tap_y]
    }
  }
  return [dict values $nearest]
}

# Hang each macro clock pin from a driver of its own at a tap point
# The driver sits on the tree net and carries the wire to the macro itself, so that no tree net is
# stretched across the strip.
set hangers {}
set index 0
foreach entry $::hrq_macro_clocks {
  lassign $entry name pin port
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [hrq_pin_centre $iterm] x y
  set reach $reach_um
  set reachable [hrq_reachable [dict get $taps $port] $x $y $reach]
  while {[llength $reachable] == 0 && $reach < 800.0} {
    set reach [expr {2 * $reach}]
    set reachable [hrq_reachable [dict get $taps $port] $x $y $reach]
  }
  if {[llength $reachable] == 0} {
    error "clock: no tap of $port reaches $name/$pin"
  }
  if {$reach > $reach_um} {
    puts "clock: $name/$pin has its nearest tap within $reach um"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $drivers 2]] "macro_clock_driver_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend hangers [list $iterm $buffer $port $x $y $reachable]
  incr index
}

# Return the rising arrival at the fast corner of every reachable tap point of a hanger
proc hrq_tap_arrivals {hanger} {
  lassign $hanger iterm buffer port x y reachable
  return [lmap point $reachable {hrq_pin_arrival [lindex $point 0] $port fast}]
}

# Aim each macro at its offset
# The offset is set at the fast corner, where the RAMs' hold binds. Each round takes the tap point
# and driver whose predicted arrival is nearest the aim, from the tap's own arrival and the driver
# delay measured in the round before, then moves the driver there.
lassign $::env(HRQ_MACRO_OFFSET_PS) offset_low offset_high
set aim [expr {($offset_low + $offset_high) / 2.0}]
set measured [dict create]
for {set round 1} {$round <= 6} {incr round} {
  set mean [dict create]
  foreach port [dict keys $taps] {
    dict set mean $port [hrq_mean_arrival $port fast]
  }
  set moved 0
  foreach hanger $hangers {
    lassign $hanger iterm buffer port x y reachable
    set name [$buffer getName]
    set target [expr {[dict get $mean $port] - $aim}]
    set master [[$buffer getMaster] getName]
    if {[dict exists $measured $name]} {
      lassign [dict get $measured $name] at_pin delay distance
      set offset [expr {[dict get $mean $port] - $at_pin}]
      if {$offset >= $offset_low && $offset <= $offset_high} continue
    } else {
      set delay 20.0
      set distance 0.0
    }
    set scale [dict get $drivers $master]
    set best ""
    set best_miss 1e30
    foreach point $reachable at_tap [hrq_tap_arrivals $hanger] {
      foreach {candidate ratio} $drivers {
        set predicted [expr {$at_tap + ($delay - $wire_ps_per_um * $distance) * $ratio / $scale + $wire_ps_per_um * [lindex $point 1]}]
        if {abs($predicted - $target) < $best_miss} {
          set best_miss [expr {abs($predicted - $target)}]
          set best [list [lindex $point 0] $candidate [lindex $point 2] [lindex $point 3]]
        }
      }
    }
    lassign $best tap candidate tap_x tap_y
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL" && [$input getNet] eq [$tap getNet] && $candidate eq $master} continue
    if {$candidate ne $master} {
      $buffer swapMaster [[ord::get_db] findMaster $candidate]
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$tap getNet]
    $buffer setLocation [expr {round($tap_x * $dbu)}] [expr {round($tap_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr moved
  }
  if {$moved == 0} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
  dict for {port value} $mean {
    dict set mean $port [hrq_mean_arrival $port fast]
  }

  # Measure each driver
  set misses 0
  foreach hanger $hangers {
    lassign $hanger iterm buffer port x y reachable
    set at_input [hrq_pin_arrival [$buffer findITerm A] $port fast]
    set at_pin [hrq_pin_arrival $iterm $port fast]
    lassign [hrq_pin_centre [$buffer findITerm A]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    dict set measured [$buffer getName] [list $at_pin [expr {$at_pin - $at_input}] $distance]
    set offset [expr {[dict get $mean $port] - $at_pin}]
    if {$offset < $offset_low || $offset > $offset_high} {
      incr misses
    }
  }
  puts "clock: round $round, $moved drivers moved, $misses macros outside $offset_low to $offset_high ps at the fast corner"
  if {$misses == 0} break
}

# Report the macro offsets
foreach port [dict keys $taps] {
  foreach corner {slow fast} {
    dict set mean $port,$corner [hrq_mean_arrival $port $corner]
  }
}
foreach hanger $hangers {
  lassign $hanger iterm buffer port x y reachable
  set line "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $port from [[$buffer getMaster] getName]"
  foreach corner {slow fast} {
    set offset [expr {[dict get $mean $port,$corner] - [hrq_pin_arrival $iterm $port $corner]}]
    append line [format ", %s %.1f ps early" $corner $offset]
  }
  puts $line
}
