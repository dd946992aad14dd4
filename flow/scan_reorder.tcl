# Scan chain order along the clock tree

# Find the chain list
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set scan_chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set scan_chain_file $::env(RESULTS_DIR)/scan_chains.txt
}

# Return the driving pin of a net, or an empty string
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the centre of an instance, pin or port in um
proc scan_centre {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return the net that a scan input port feeds, after its port buffer
proc scan_input_net {index} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$index\]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return $net
}

# Return the port buffer output or port that starts a chain
proc scan_source {index} {
  set driver [scan_driver [scan_input_net $index]]
  if {$driver eq ""} {
    return [[ord::get_db_block] findBTerm scan_in\[$index\]]
  }
  return $driver
}

# Return the pin or port that leads from a chain's last flop to its scan output port
# The walk goes back from the port through the port buffer and any other buffers.
proc scan_end_load {index} {
  set load [[ord::get_db_block] findBTerm scan_out\[$index\]]
  set net [$load getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || [scan_driver $net] eq ""} {
      error "scan_reorder: scan_out\[$index\] has no driver"
    }
    set inst [[scan_driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $load
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      error "scan_reorder: scan_out\[$index\] is driven through [$inst getName] ($master)"
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  error "scan_reorder: scan_out\[$index\] is more than 64 buffers from a flop"
}

# Walk a chain from its scan input to its scan output and return its flops
proc scan_walk {index} {
  set net [scan_input_net $index]
  set flops {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1 || [llength $flops] > 100000} {
      error "scan_reorder: chain $index branches or loops at [$net getName]"
    }
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan_reorder: chain $index stops at [$flop getName], whose QN is open"
    }
  }
  set end [scan_end_load $index]
  if {[llength $flops] == 0 || [[$end getNet] getName] ne [$net getName]} {
    error "scan_reorder: chain $index walks [llength $flops] flops from scan_in\[$index\] without reaching scan_out\[$index\]"
  }
  return $flops
}

# Read a chain list as written by scripts/scan_stitch.tcl
# The instance names keep their backslashes, so lines are split as text and not as Tcl lists.
proc scan_read_chains {path} {
  set heads [dict create]
  set entries [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^chain (\d+) (\S+) (\d+) (yes|no)$} $line -> index clock length inverted]} {
      dict set heads $index [list $clock $length $inverted]
    } elseif {[regexp {^(\d+) (\d+) (\S+) \S+ \S+ (yes|no)$} $line -> index position name inverted]} {
      dict lappend entries $index [list $position $name $inverted]
    } else {
      close $file
      error "scan_reorder: cannot read '$line' in $path"
    }
  }
  close $file
  set chains [dict create]
  dict for {index head} $heads {
    lassign $head clock length inverted
    set listed {}
    if {[dict exists $entries $index]} {
      set listed [dict get $entries $index]
    }
    dict set chains $index [list $clock $length $inverted $listed]
  }
  if {[dict size $entries] != [dict size $heads]} {
    error "scan_reorder: $path lists flops of chains that it does not name"
  }
  return $chains
}

# Compare a chain list with the chains in the netlist, by order or only by their sets of flops
proc scan_check_chains {path walked ordered} {
  set listed [scan_read_chains $path]
  if {[lsort -integer [dict keys $listed]] ne [lsort -integer [dict keys $walked]]} {
    error "scan_reorder: $path lists chains [dict keys $listed], the netlist has [dict keys $walked]"
  }
  dict for {index names} $walked {
    lassign [dict get $listed $index] clock length inverted entries
    if {$length != [llength $names] || [llength $entries] != [llength $names]} {
      error "scan_reorder: $path gives chain $index $length flops and lists [llength $entries], the netlist has [llength $names]"
    }
    if {!$ordered} {
      if {[lsort [lmap entry $entries {lindex $entry 1}]] ne [lsort $names]} {
        error "scan_reorder: $path lists other flops in chain $index than the netlist"
      }
      continue
    }
    if {$inverted ne [expr {$length % 2 ? "yes" : "no"}]} {
      error "scan_reorder: $path marks the inversion of chain $index wrongly"
    }
    set expected 1
    foreach entry $entries name $names {
      lassign $entry position listed_name stored_inverted
      if {$position != $expected || $listed_name ne $name} {
        error "scan_reorder: $path has $listed_name at chain $index position $position, the netlist $name at position $expected"
      }
      if {$stored_inverted ne [expr {($position - 1) % 2 ? "yes" : "no"}]} {
        error "scan_reorder: $path marks the inversion of chain $index position $position wrongly"
      }
      incr expected
    }
  }
}

# Return the name of the net driving the clock pin of a flop
proc scan_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan_reorder: [$flop getName] has no clock"
  }
  return [$net getName]
}

# Return a chain's pairs on a shared leaf, its QN to SI wire and its wire at the two ports
proc scan_measure {index flops} {
  set shared 0
  set inner 0.0
  lassign [scan_centre [scan_source $index]] x y
  lassign [scan_centre [[lindex $flops 0] findITerm SI]] next_x next_y
  set ends [expr {abs($next_x - $x) + abs($next_y - $y)}]
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    if {[scan_leaf $previous] eq [scan_leaf $flop]} {
      incr shared
    }
    lassign [scan_centre [$previous findITerm QN]] x y
    lassign [scan_centre [$flop findITerm SI]] next_x next_y
    set inner [expr {$inner + abs($next_x - $x) + abs($next_y - $y)}]
  }
  lassign [scan_centre [[lindex $flops end] findITerm QN]] x y
  lassign [scan_centre [scan_end_load $index]] next_x next_y
  set ends [expr {$ends + abs($next_x - $x) + abs($next_y - $y)}]
  return [list $shared $inner $ends]
}

# Order points into a short path between two fixed ends
# A nearest-neighbour walk from the start is shortened by reversing segments (2-opt) until no
# reversal gains. Each point is {x y item}, and the items come back in path order.
proc scan_path {points start finish} {
  set xs [list [lindex $start 0]]
  set ys [list [lindex $start 1]]
  set items {}
  set left {}
  foreach point $points {
    lassign $point x y item
    lappend left [llength $xs]
    lappend xs $x
    lappend ys $y
    lappend items $item
  }
  set end [llength $xs]
  lappend xs [lindex $finish 0]
  lappend ys [lindex $finish 1]

  # Walk to the nearest point left
  set path {0}
  set here 0
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e30
    set here_x [lindex $xs $here]
    set here_y [lindex $ys $here]
    set position 0
    foreach id $left {
      set distance [expr {abs([lindex $xs $id] - $here_x) + abs([lindex $ys $id] - $here_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $position
      }
      incr position
    }
    set here [lindex $left $best]
    lappend path $here
    set left [lreplace $left $best $best]
  }
  lappend path $end

  # Reverse segments while that shortens the path
  set last [expr {[llength $path] - 2}]
  for {set pass 0} {$pass < 100} {incr pass} {
    set improved 0
    for {set first 1} {$first < $last} {incr first} {
      set a [lindex $path [expr {$first - 1}]]
      set a_x [lindex $xs $a]
      set a_y [lindex $ys $a]
      set b [lindex $path $first]
      set b_x [lindex $xs $b]
      set b_y [lindex $ys $b]
      set a_b [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
      for {set second [expr {$first + 1}]} {$second <= $last} {incr second} {
        set c [lindex $path $second]
        set d [lindex $path [expr {$second + 1}]]
        set c_x [lindex $xs $c]
        set c_y [lindex $ys $c]
        set d_x [lindex $xs $d]
        set d_y [lindex $ys $d]
        set gain [expr {$a_b + abs($c_x - $d_x) + abs($c_y - $d_y) - abs($a_x - $c_x) - abs($a_y - $c_y) - abs($b_x - $d_x) - abs($b_y - $d_y)}]
        if {$gain > 1e-6} {
          set path [lreplace $path $first $second {*}[lreverse [lrange $path $first $second]]]
          set b_x $c_x
          set b_y $c_y
          set a_b [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return [lmap id [lrange $path 1 end-1] {lindex $items [expr {$id - 1}]}]
}

# Walk the stitched chains
set scan_block [ord::get_db_block]
set scan_chains [dict create]
for {set index 0} {[$scan_block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
  dict set scan_chains $index [scan_walk $index]
}
if {[dict size $scan_chains] == 0} {
  error "scan_reorder: the block has no scan_in\[0\]"
}
set scan_flop_count [tcl::mathop::+ {*}[lmap flops [dict values $scan_chains] {llength $flops}]]
puts "scan_reorder: [dict size $scan_chains] chains, $scan_flop_count flops"

# Check the chain list against the netlist
# The list may already be in the order of an earlier run of this stage, so only the sets of flops
# are compared.
set scan_names [dict map {index flops} $scan_chains {lmap flop $flops {$flop getName}}]
scan_check_chains $scan_chain_file $scan_names 0
set scan_listed [scan_read_chains $scan_chain_file]

# Check that no synchronizer stage is in a chain
# scan_stitch.tcl leaves every synchronizer flop out by this pattern, and each chain keeps its own
# flops below.
set scan_exclude {{(^|[./])u_\w*sync\w*(\\\[\d+\\\])?[./]}}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set scan_exclude $::env(SCAN_EXCLUDE)
}
dict for {index names} $scan_names {
  foreach name $names {
    foreach pattern $scan_exclude {
      if {[regexp $pattern $name]} {
        error "scan_reorder: chain $index holds the synchronizer flop $name"
      }
    }
  }
}

# Order each chain leaf by leaf
# Neighbours on different leaf branches see the skew between them, which breaks hold on the scan
# inputs. The leaf groups are walked by their centres from the scan input to the scan output, and
# each group from the flop before it towards the centre of the next group.
set scan_ordered [dict create]
dict for {index flops} $scan_chains {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [scan_leaf $flop] [list {*}[scan_centre $flop] $flop]
  }
  set centres [dict create]
  set points {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    dict set centres $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lappend points [list {*}[dict get $centres $leaf] $leaf]
  }
  set start [scan_centre [scan_source $index]]
  set finish [scan_centre [scan_end_load $index]]
  set leaves [scan_path $points $start $finish]
  set order {}
  set here $start
  for {set group 0} {$group < [llength $leaves]} {incr group} {
    set towards $finish
    if {$group + 1 < [llength $leaves]} {
      set towards [dict get $centres [lindex $leaves [expr {$group + 1}]]]
    }
    lappend order {*}[scan_path [dict get $groups [lindex $leaves $group]] $here $towards]
    set here [scan_centre [lindex $order end]]
  }
  dict set scan_ordered $index $order
}

# Stitch the chains again
# SDFH has only QN, so every stage inverts as before. A chain keeps its length, so its scan
# output keeps its inversion.
dict for {index flops} $scan_ordered {
  set previous [scan_input_net $index]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set end [scan_end_load $index]
  $end disconnect
  $end connect $previous

  # Give a scan output port that the last flop drives directly a buffer of its own
  # The chain's last flop also drives functional logic, and the placement's port buffers were
  # taken off when the chains were stitched. In r8 the resizer buffered the long ones but left
  # scan_out[15] on its flop's QN net beside an INVx1 to the end, where the electrical sign-off
  # found a port meeting logic with no buffer between.
  if {[string match *dbBTerm $end]} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_net_$index"]
    $end disconnect
    $end connect $port_net
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [scan_centre $end] x y
    set dbu [$block getDefUnits]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts "scan_reorder: scan_out\[$index\] gets a port buffer of its own"
  }
}
global_connect

# Walk the new chains and report them
foreach name {pairs shared_before inner_before ends_before shared_after inner_after ends_after} {
  set scan_total($name) 0
}
dict for {index flops} $scan_ordered {
  if {[lmap flop [scan_walk $index] {$flop getName}] ne [lmap flop $flops {$flop getName}]} {
    error "scan_reorder: chain $index does not walk in the new order"
  }
  set leaves [llength [lsort -unique [lmap flop $flops {scan_leaf $flop}]]]
  lassign [scan_measure $index [dict get $scan_chains $index]] shared_before inner_before ends_before
  lassign [scan_measure $index $flops] shared_after inner_after ends_after
  set pairs [expr {[llength $flops] - 1}]
  foreach name [array names scan_total] {
    set scan_total($name) [expr {$scan_total($name) + [set $name]}]
  }
  puts [format "scan_reorder: chain %d, %d flops on %d leaf nets, %d pairs share a leaf (%d before), QN to SI %.0f um (%.0f before)" \
    $index [llength $flops] $leaves $shared_after $shared_before $inner_after $inner_before]
}
foreach stage {before after} {
  puts [format "scan_reorder: %s, %d of %d pairs share a leaf net, QN to SI %.0f um, and %.0f um at the ports" \
    $stage $scan_total(shared_$stage) $scan_total(pairs) $scan_total(inner_$stage) $scan_total(ends_$stage)]
}

# Write the chain list
# The list goes to a new file that then replaces the old one, so that a failed run leaves no half
# list.
set file [open $scan_chain_file.new w]
puts $file "# Scan chains reordered along the clock tree leaves by flow/scan_reorder.tcl"
puts $file "# chain clock length scan_out_inverted"
dict for {index flops} $scan_ordered {
  set length [llength $flops]
  puts $file "chain $index [lindex [dict get $scan_listed $index] 0] $length [expr {$length % 2 ? "yes" : "no"}]"
}
puts $file "# chain position instance x_um y_um stored_inverted"
dict for {index flops} $scan_ordered {
  set position 0
  foreach flop $flops {
    incr position
    lassign [scan_centre $flop] x y
    puts $file [format "%d %d %s %.3f %.3f %s" $index $position [$flop getName] $x $y [expr {($position - 1) % 2 ? "yes" : "no"}]]
  }
}
close $file
file rename -force $scan_chain_file.new $scan_chain_file

# Check the written list against the netlist, in order
scan_check_chains $scan_chain_file [dict map {index flops} $scan_ordered {lmap flop $flops {$flop getName}}] 1
puts "scan_reorder: wrote $scan_chain_file"
