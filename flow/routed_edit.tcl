# Sibuyan-HRQ edits of a routed database
#
# Shared by the ECO (eco/eco.tcl, eco/eco_route.tcl) and the final stage's mend
# (flow/route_mend.tcl, flow/route_mend_route.tcl). An edit session records every instance,
# changes the netlist, places the new and resized cells with every other cell locked
# (hrq_edit_place), takes the wires off every net that a changed cell or a cell beside it touches
# (hrq_edit_unwire), routes those nets globally and writes the placed database; a routing session
# then routes the nets without wires in detail (hrq_edit_route).
# Each proc prints its lines with the prefix that it is given.

# Return a dict from each instance's name to its master, location and orientation
proc hrq_edit_record {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $before
}

# Return the master's name without its threshold flavour
proc hrq_edit_footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# Hold every clock net and every cell that drives one, so that a repair leaves the tree and every
# flop's clock leaf as they are; returns the held objects for hrq_edit_release_clocks
# The clock gates are the exception: the resizer will not buffer a net that ends on a pin of an
# untouched cell (RSZ-3006 on a gate's enable in trial eco-r10a), and it cannot resize them
# anyway, since every ICG cell is barred from use.
proc hrq_edit_hold_clocks {prefix} {
  set clock_nets {}
  set clock_cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets [sta::find_net [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend clock_cells [sta::find_instance [[$iterm getInst] getName]]
      }
    }
  }
  if {[llength $clock_nets] == 0 || [llength $clock_cells] == 0} {
    error "$prefix: found no clock net or clock cell to hold"
  }
  set_dont_touch $clock_nets
  set_dont_touch $clock_cells
  puts "$prefix: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells held"
  return [list $clock_nets $clock_cells]
}

# Release what hrq_edit_hold_clocks held
proc hrq_edit_release_clocks {held} {
  lassign $held clock_nets clock_cells
  unset_dont_touch $clock_nets
  unset_dont_touch $clock_cells
}

# Legalize the new and resized cells with every other cell locked where it stands
proc hrq_edit_place {prefix before} {
  set locked {}
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    if {[hrq_edit_footprint [lindex [dict get $before $name] 0]] ne [hrq_edit_footprint [[$inst getMaster] getName]]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "$prefix: $added cells added, $resized resized to another footprint, [llength $locked] locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Take the wires off every net of an added, resized or moved cell, and of each cell beside one
# A new or moved cell can take the access points of a standing neighbour's pins, whose wires then
# block the router, which stops with DRT-1231: in eco-r10b, 20 minutes into its first pass, at the
# scan enable pin of u_reply.bank[3].u_bank.hit_data[33]. Cells in the same row within two sites
# of a changed cell have their nets routed again too. extra is a dict of further nets (name to
# dbNet) to take the wires off. Returns the number of changed cells.
proc hrq_edit_unwire {prefix before {extra {}}} {
  set block [ord::get_db_block]
  set dirty [dict create]
  set changed_insts {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y orient
      lassign [$inst getLocation] new_x new_y
      set shifted [expr {$x != $new_x || $y != $new_y || $orient ne [$inst getOrient]}]
      incr moved $shifted
      set changed [expr {$shifted || [hrq_edit_footprint $master] ne [hrq_edit_footprint [[$inst getMaster] getName]]}]
    }
    if {!$changed} continue
    lappend changed_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set dirty [$net getName] $net
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set reach [expr {2 * $site_width}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set neighbours 0
  foreach inst $changed_insts {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$other eq $inst || $x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
      incr neighbours
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set dirty [$net getName] $net
      }
    }
  }
  puts "$prefix: [llength $changed_insts] cells changed, $neighbours neighbours beside them"
  set dirty [dict merge $dirty $extra]
  set unwired 0
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "$prefix: $moved cells moved, wires taken off $unwired of [dict size $dirty] nets"
  return [llength $changed_insts]
}

# Return the number of signal nets without wires that connect two pins or more
proc hrq_edit_unrouted {} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      incr unrouted
    }
  }
  return $unrouted
}

# Route the nets without wires in detail, repair antennas on the new wires, and fail if any net is
# left unrouted
# detailed_route keeps the wires that stand. On a routed block it can stop with DRT-1231 at a pin
# without an access point, on a net that the edit did not touch. The wires of each such net are
# then taken off, and the router runs again. Each attempt names one pin: on g3c's ECO the scan
# enable pins of u_post.hold0_data[118] and u_reply.bank[3].u_bank.hit_data[33] came in turn, the
# second of which eco-r10b had stopped on as well, so up to ten attempts are made. stem names the
# router's reports and the attempts' logs, and session_log is the session's own log.
proc hrq_edit_route {prefix stem session_log} {
  set block [ord::get_db_block]
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/${stem}_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  set attempt 1
  while {1} {
    set attempt_log $::env(LOG_DIR)/${stem}_attempt$attempt.log
    log_begin $attempt_log
    set failed [catch {detailed_route {*}$route_args} message]
    log_end
    if {!$failed} {
      break
    }
    if {![string match "*DRT-1231*" $message] || $attempt >= 10} {
      error "$prefix: detailed routing stopped: $message"
    }
    # The router's messages reach the session's log and not the attempt's, so both are read, with
    # the error itself; a pin named twice is harmless, since only wires that stand are taken off.
    set text $message
    foreach file [list $attempt_log $session_log] {
      if {[file exists $file]} {
        set source [open $file]
        append text \n [read $source]
        close $source
      }
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    set unwired 0
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$prefix: DRT-1231 names $pin, which is on no net"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
      }
    }
    if {$unwired == 0} {
      error "$prefix: DRT-1231 again, with no wire left to take off"
    }
    puts "$prefix: DRT-1231 in attempt $attempt, wires taken off $unwired nets"
    incr attempt
  }
  set rounds 1
  while {[check_antennas] && $rounds <= 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  if {![design_is_routed]} {
    error "$prefix: nets left unrouted"
  }
}
