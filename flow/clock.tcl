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

# The macros' boxes, in um
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Return the region of a point: the macros to its west among those level with it
proc hrq_macro_region {x y boxes} {
  set west {}
  set index 0
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$y >= $ly && $y <= $uy && $ux <= $x} {
      lappend west $index
    }
    incr index
  }
  set level 0
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$y >= $ly && $y <= $uy} {
      incr level
    }
  }
  return "$level:[join $west ,]"
}

# Return the centre of a pin in um
proc hrq_pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return the centre of a list of pins in um
proc hrq_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [hrq_pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

if {![info exists ::hrq_macro_clocks]} {
  # Estimate clock wires on M2 and M3
  # The global router keeps only the trunk nets on the clock layers, M4 to M7. Leaf nets, which
  # carry most of the tree's wire, route on the signal layers, and base's routed leaves ran mostly
  # on M3 and M2. The estimate is the mean of the two layers' figures in the platform's setRC.tcl.
  set_wire_rc -clock -resistance 4.13e-02 -capacitance 1.69e-01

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

  # Clone each clock gate down to its leaf clusters
  # The RTL gives each gated register group one gate, and a group such as a reply bank's entry
  # holds 136 registers spread over the bank's channel. The tree builder gave each gated net a
  # tree of its own, whose delay from the gate to its registers ran from 87 to 310 ps at SS in r3,
  # against 520 to 760 ps of insertion at the free registers, and no aim of the gate's own clock pin
  # balances that at both corners. Each gate's registers are therefore split, on each side of the
  # macros, into clusters of at most the builder's leaf size and span, and each cluster gets a
  # copy of the gate at its centre, with the gate's own clock, enable and test inputs. Every gated
  # register then hangs one gate from a tree sink, as every free register hangs one leaf buffer.
  set gate_cluster_size 10
  set gate_cluster_span_um 20.0
  proc hrq_bisect {items size span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($width, $height) <= $span} {
      return [list $items]
    }
    set ordered [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $ordered] / 2}]
    return [concat [hrq_bisect [lrange $ordered 0 [expr {$half - 1}]] $size $span] \
      [hrq_bisect [lrange $ordered $half end] $size $span]]
  }
  set gates 0
  set gate_copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set regions [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [hrq_pin_centre $iterm] x y
      dict lappend regions [hrq_macro_region $x $y $macro_boxes] [list $iterm $x $y]
    }
    set clusters {}
    dict for {region items} $regions {
      lappend clusters {*}[hrq_bisect $items $gate_cluster_size $gate_cluster_span_um]
    }
    incr gates
    set first 1
    foreach cluster $clusters {
      set sum_x 0.0
      set sum_y 0.0
      foreach item $cluster {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      set x [expr {round($sum_x / [llength $cluster] * $dbu)}]
      set y [expr {round($sum_y / [llength $cluster] * $dbu)}]
      if {$first} {
        $inst setLocation $x $y
        set first 0
        continue
      }
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$gate_copies"]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_copy_$gate_copies"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach item $cluster {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr gate_copies
    }
  }
  global_connect
  detailed_placement
  puts "clock: $gates clock gates, $gate_copies copies for their leaf clusters"

  # Build the trunk of clk along the north band
  # The RAM columns stand as walls from the south edge to the band, and a tree net between two
  # channels can cross a wall only on M6 or round its top. The builder clusters sinks without
  # regard to the walls, and in r8 the trunk nets that crossed a wall routed over the column tops
  # at 2.4 times their estimated wire, which gave most of the skew at global route. Here the
  # sinks of clk are parted by region, one group for each channel and one for each stretch of the
  # band, and each group gets a tap buffer at the channel's mouth or on the band's trunk line.
  # A binary tree of buffers on that line, fed from the port by a riser up the centre channel,
  # drives the taps, and the builder then grows a tree below each tap only (CTS_ARGS -clk_nets).
  set wall_top 0.0
  foreach box $macro_boxes {
    lassign $box lx ly ux uy
    # The RAM columns stand on the south edge; the staging RAMs above them are not walls
    if {$ly < 10.0 && $uy > $wall_top} {
      set wall_top $uy
    }
  }
  set ::hrq_trunk_y [expr {$wall_top + 3.0}]
  set band_bin_um 60.0
  set port_net [[$block findBTerm clk] getNet]
  set tap_groups [dict create]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [hrq_pin_centre $iterm] x y
    if {$y < $wall_top} {
      set key "channel [hrq_macro_region $x $y $macro_boxes]"
    } else {
      set key "band [expr {int($x / $band_bin_um)}]"
    }
    dict lappend tap_groups $key $iterm
  }
  set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set taps {}
  set tap_nets {}
  set index 0
  dict for {key group} $tap_groups {
    lassign [hrq_centre $group] x y
    set tap [odb::dbInst_create $block $tap_master "clktap_$index"]
    set tap_net [odb::dbNet_create $block "clktapnet_$index"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $tap_net
    }
    $tap setLocation [expr {round($x * $dbu)}] [expr {round($::hrq_trunk_y * $dbu)}]
    $tap setPlacementStatus PLACED
    lappend taps [list $x $tap]
    lappend tap_nets [$tap_net getName]
    puts [format "clock: tap %d for %s, %d sinks, at x %.1f um" $index $key [llength $group] $x]
    incr index
  }

  # Return a new trunk buffer at x on the trunk line (or at y, for the riser), fed from a net
  set ::hrq_trunk_count 0
  proc hrq_trunk_buffer {master net x {y ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    if {$y eq ""} {
      set y $::hrq_trunk_y
    }
    set buffer [odb::dbInst_create $block $master "clktrunk_$::hrq_trunk_count"]
    set out [odb::dbNet_create $block "clktrunknet_$::hrq_trunk_count"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr ::hrq_trunk_count
    return $out
  }

  # Return the net that reaches x on the trunk line from a net driven at x0, through repeaters
  # Each stretch of trunk wire is kept within ::hrq_trunk_segment_um. In g3c every trunk net was a
  # single wire between two branch points: the root's, 310 um across with its two loads 163 and
  # 147 um away, gave 225.7 ps of clock slew at SS at its far end, and those of 165 and 136 um gave
  # 88.1 ps and over 60 ps (make report-clock on g3c), against the limit of 60 ps at every corner.
  proc hrq_trunk_reach {master net x0 x} {
    if {$::hrq_trunk_segment_um <= 0} {
      return $net
    }
    set stages [expr {int(ceil(abs($x - $x0) / $::hrq_trunk_segment_um))}]
    for {set stage 1} {$stage < $stages} {incr stage} {
      set net [hrq_trunk_buffer $master $net [expr {$x0 + ($x - $x0) * $stage / double($stages)}]]
      incr ::hrq_trunk_repeaters
    }
    return $net
  }

  # Drive a list of taps ({x inst}, sorted by x) from a net driven at x0 by halving it
  proc hrq_trunk_split {master net x0 taps} {
    if {[llength $taps] <= 2} {
      foreach tap $taps {
        [[lindex $tap 1] findITerm A] connect [hrq_trunk_reach $master $net $x0 [lindex $tap 0]]
      }
      return
    }
    set half [expr {[llength $taps] / 2}]
    foreach part [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] {
      set sum 0.0
      foreach tap $part {
        set sum [expr {$sum + [lindex $tap 0]}]
      }
      set x [expr {$sum / [llength $part]}]
      set branch [hrq_trunk_buffer $master [hrq_trunk_reach $master $net $x0 $x] $x]
      hrq_trunk_split $master $branch $x $part
    }
  }

  # Feed the trunk from the port by a riser at the port's x
  # The riser is parted into stretches of at most ::hrq_trunk_segment_um as well.
  # HRQ_TRUNK_SEGMENT_UM sets the stretch; 0, the flow's setting, leaves the trunk without
  # repeaters, as in g3c. A two-load trunk net of 83 um a side gave 88.1 ps at SS and one of 60 to
  # 75 um a side under 72 ps (g3c); with stretches of 50 um the global route still gave 65.6 ps at
  # clktrunk_17's input (trial c5), and trial c5b takes 40 um.
  set ::hrq_trunk_segment_um [expr {[env_var_exists_and_non_empty HRQ_TRUNK_SEGMENT_UM] ? double($::env(HRQ_TRUNK_SEGMENT_UM)) : 0.0}]
  set ::hrq_trunk_repeaters 0
  set port_box [[$block findBTerm clk] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  set riser_net $port_net
  set stages 1
  if {$::hrq_trunk_segment_um > 0} {
    set stages [expr {int(ceil(abs($::hrq_trunk_y - $port_y) / $::hrq_trunk_segment_um))}]
  }
  for {set stage 1} {$stage < $stages} {incr stage} {
    set riser_net [hrq_trunk_buffer $trunk_master $riser_net $port_x \
      [expr {$port_y + ($::hrq_trunk_y - $port_y) * $stage / double($stages)}]]
    incr ::hrq_trunk_repeaters
  }
  set root_net [hrq_trunk_buffer $trunk_master $riser_net $port_x]
  hrq_trunk_split $trunk_master $root_net $port_x [lsort -real -index 0 $taps]
  global_connect
  detailed_placement
  regsub {\{clk pclk\}} $::env(CTS_ARGS) "\{$tap_nets pclk\}" ::env(CTS_ARGS)
  puts "clock: [llength $taps] taps of clk on a trunk of $::hrq_trunk_count buffers at y [format %.2f $::hrq_trunk_y] um, $::hrq_trunk_repeaters of them repeaters for stretches of at most $::hrq_trunk_segment_um um"
  puts "clock: the builder grows trees below: $::env(CTS_ARGS)"
  return
}

# Drive each clock port from a buffer at its pin
# The constraints give every input a BUFx2 driver, which cannot carry the wire from the pin to the
# root of the tree within the clock slew limit, and the tree builder leaves that wire unbuffered.
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name ${port}_port_buffer
}
detailed_placement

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

# Strengthen the clock gates
# The wrappers instantiate ICGx1, which cannot drive the wire to the root of its own branch within
# the clock slew limit. ICGx4 has the same pins and function.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICGx1_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavour]
  }
}
detailed_placement
estimate_parasitics -placement

# Return the input pins on a net
proc hrq_net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}


# Return the nets of each clock's trees, from the port through buffers and clock gates
proc hrq_clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pending {}
  foreach port {clk pclk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $nets
}

# Bring the branch points back to their sinks
# The builder puts each branch point at the centre of its sinks, and where that centre falls on a
# macro the legaliser moves the buffer off to a free site on the near side, which can be far from
# its sinks. In r5 the level-6 buffer clkbuf_6_61__f_clk_regs stood at x = 464 um, west of the
# request staging RAMs, and fed nine leaf buffers at x = 578 to 587 um over about 160 um: the 302
# registers east of x = 560 um came 100 ps after the median at SS. Each tree buffer of the builder
# more than 40 um from the centre of its sinks moves to that centre, and detailed placement puts
# it on the nearest free site, which for sinks in a channel lies in that channel. The wire then
# runs ahead of the buffer with one load at its end. Three passes let parents follow their moved
# children.
set rehome_um 40.0
set rehomed 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set moved 0
  foreach net [hrq_clock_tree_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    set sinks [hrq_net_sinks $net]
    if {[llength $sinks] == 0} continue
    lassign [hrq_centre $sinks] x y
    lassign [hrq_pin_centre $driver] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $rehome_um} continue
    [$driver getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr moved
  }
  if {$moved == 0} break
  incr rehomed $moved
  detailed_placement
  puts "clock: branch pass $pass, $moved tree buffers moved to the centre of their sinks"
}
estimate_parasitics -placement

# Split the tree's wide nets
# The tree builder leaves some nets with sinks spread over 60 to 150 um, whose far sinks see
# 70 to 140 ps of clock slew at SS. Each such net is halved along its long side, and the second
# half gets a copy of the driver at its centre, fed from the driver's own input.
# A net is also halved when it drives more tree buffers than HRQ_SPLIT_BUFFER_SINKS, whatever its
# span: in c5b, tap 8's level buffer, already the strongest cell, drove its 16 leaf buffers over
# 24 x 39 um, under the span, at 66.2 ps on the global route. 0, the flow's setting, leaves the
# rule out, as in g3c; trial c5c takes 8.
set split_span_um 40.0
set split_slew_ps 50.0
set split_buffer_sinks [expr {[env_var_exists_and_non_empty HRQ_SPLIT_BUFFER_SINKS] ? int($::env(HRQ_SPLIT_BUFFER_SINKS)) : 0}]

# Return the worst slew at the input pins of a net, in ps
proc hrq_worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [hrq_net_sinks $net] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
set split 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set wide {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set sinks [hrq_net_sinks $net]
    if {[llength $sinks] < 2} continue
    set xs [lmap iterm $sinks {lindex [hrq_pin_centre $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [hrq_pin_centre $iterm] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set buffers [llength [lsearch -all -inline [lmap iterm $sinks {[[$iterm getInst] getMaster] getName}] BUF*]]
    if {max($width, $height) < $split_span_um
        && ($split_buffer_sinks <= 0 || $buffers <= $split_buffer_sinks)} continue
    if {[hrq_worst_sink_slew $net] < $split_slew_ps} continue
    lappend wide [list $inst $net [expr {$width >= $height ? 0 : 1}]]
  }
  if {[llength $wide] == 0} break
  foreach entry $wide {
    lassign $entry driver net axis
    set keyed [lmap iterm [hrq_net_sinks $net] {list [lindex [hrq_pin_centre $iterm] $axis] $iterm}]
    set ordered [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $ordered] / 2}]
    set groups [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]]
    set centres [lmap group $groups {hrq_centre $group}]
    set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_$split"]
    set copy_net [odb::dbNet_create $block "clknet_split_$split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm [lindex $groups 1] {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [lindex $centres 0] x y
    $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    lassign [lindex $centres 1] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr split
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "clock: split pass $pass, [llength $wide] wide tree nets halved"
}

# Keep each tree net on one side of the macros
# The tree builder clusters sinks without regard to the macros, so a gated branch whose registers
# sit in channels on both sides of a column gets one leaf net across it. Leaf nets route on the
# signal layers, and such a net went round the column's top on M3, at about twice its placed length
# (77 ps of wire delay on u_reorder.queue[20]'s leaf at SS). Each group of sinks on the far side
# of a macro gets a copy of the net's driver at its centre, fed from the driver's own input, whose
# net is a trunk net on M4 and above and crosses the column on M6. Trunk nets, which drive only
# buffers, route on M4 to M7 and cross the columns on M6, so they are left as built.
set side_copies 0
set side_nets 0

# Return 1 if a net drives a tree buffer
proc hrq_trunk_net {net} {
  foreach iterm [hrq_net_sinks $net] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [hrq_trunk_net $net]} continue
  set groups [dict create]
  lassign [hrq_pin_centre [$inst findITerm Y]] driver_x driver_y
  set xs [list $driver_x]
  set ys [list $driver_y]
  foreach iterm [hrq_net_sinks $net] {
    lassign [hrq_pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    dict lappend groups [hrq_macro_region $x $y $macro_boxes] $iterm
  }
  if {[dict size $groups] == 0} continue

  # Leave a net whose pins' box overlaps no macro
  set net_lx [tcl::mathfunc::min {*}$xs]
  set net_ux [tcl::mathfunc::max {*}$xs]
  set net_ly [tcl::mathfunc::min {*}$ys]
  set net_uy [tcl::mathfunc::max {*}$ys]
  set across 0
  foreach box $macro_boxes {
    lassign $box lx ly ux uy
    if {$lx < $net_ux && $ux > $net_lx && $ly < $net_uy && $uy > $net_ly} {
      set across 1
    }
  }
  if {!$across} continue

  # The largest group keeps the driver, which moves to its centre
  set largest ""
  dict for {region group} $groups {
    if {$largest eq "" || [llength $group] > [llength [dict get $groups $largest]]} {
      set largest $region
    }
  }
  incr side_nets
  dict for {region group} $groups {
    lassign [hrq_centre $group] x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    if {$region eq $largest} {
      $inst setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "clkbuf_side_$side_copies"]
    set copy_net [odb::dbNet_create $block "clknet_side_$side_copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr side_copies
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "clock: $side_nets tree nets across a macro, $side_copies driver copies for their far sides"

# Strengthen the tree buffers whose sinks see slow edges
# The builder drives up to 16 leaf buffers from one BUFx8, and on g3's global routes the inputs of
# leaf buffers under several taps and under pclk saw 60 to 83 ps of clock slew at SS, where the
# placement estimate gave 55 to 76 ps; the routed layout g3c reached 88.1 ps at tap 8's leaves.
# The limit of 60 ps holds at every corner, and the global route's estimate comes out about a
# fifth above the placement estimate on these nets, so each tree buffer whose sinks see more than
# 45 ps at SS on the placement estimate takes the next stronger buffer, in passes until none is
# left. This runs before the branches are balanced, and again after the last step that adds load
# to the tree: in c5, with the first run only, tap 8's level buffer still drove its 16 leaf
# buffers at 86.4 ps on the estimate at the end of the stage. The trunk (already BUFx16f) and the
# delay buffers that balance the taps are left as they are.
# HRQ_TREE_SLEW_PS sets the limit; 0, the flow's setting, leaves the tree as built, as in g3c, and
# trial c5b takes 45 ps.
# The file is sourced inside the flow's procedures, so the two are set in the global namespace.
set ::strong_limit_ps [expr {[env_var_exists_and_non_empty HRQ_TREE_SLEW_PS] ? double($::env(HRQ_TREE_SLEW_PS)) : 0.0}]
set ::stronger [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
proc hrq_strengthen_tree {label} {
  if {$::strong_limit_ps <= 0} {
    return
  }
  set block [ord::get_db_block]
  set strengthened 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set swapped 0
    foreach net [hrq_clock_tree_nets] {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [string match clock_tap_delay* [$driver getName]]
          || [string match clktrunk_* [$driver getName]]} continue
      set master [[$driver getMaster] getName]
      if {![dict exists $::stronger $master] || [hrq_worst_sink_slew $net] <= $::strong_limit_ps} continue
      $driver swapMaster [[ord::get_db] findMaster [dict get $::stronger $master]]
      incr swapped
    }
    if {$swapped == 0} break
    incr strengthened $swapped
    global_connect
    detailed_placement
    estimate_parasitics -placement
    puts "clock: strengthen ($label) pass $pass, $swapped tree buffers given a stronger cell"
  }
  puts "clock: $strengthened tree buffers strengthened ($label) for sinks over $::strong_limit_ps ps"
}
hrq_strengthen_tree "before balancing"

# Balance the branches of the taps
# The builder balances the tree below each tap on its own, and parts it into a tree for the
# registers and one for the clock gate copies, which it does not balance against each other
# (up to 97 ps apart at SS in the first trial). The taps' trees also differ in size and depth, as
# the trunk's branches differ in length. Each branch that a tap drives is balanced against the
# latest: each round gives every branch whose registers come earlier on average, at SS and at FF,
# one more delay buffer in front of it.
proc hrq_clock_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}
proc hrq_tap_means {} {
  # Return a dict from each tap branch's first instance to its registers' mean arrival at SS and FF, in ps
  lassign [::clock_arrival::measure clk] name pins means
  set sums [dict create]
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set tap ""
    set branch ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} break
      if {[string match clktap_* [$driver getName]]} {
        set tap [$driver getName]
        break
      }
      if {![string match clock_tap_delay* [$driver getName]]} {
        set branch [$driver getName]
      }
      set net [[$driver findITerm [hrq_clock_input $driver]] getNet]
    }
    if {$tap eq "" || $branch eq ""} continue
    set tap $branch
    if {![dict exists $sums $tap]} {
      dict set sums $tap {0.0 0.0 0}
    }
    lassign [dict get $sums $tap] slow fast count
    dict set sums $tap [list [expr {$slow + [dict get $corners slow]}] [expr {$fast + [dict get $corners fast]}] [incr count]]
  }
  set result [dict create]
  dict for {tap entry} $sums {
    lassign $entry slow fast count
    dict set result $tap [list [expr {$slow / $count * 1e12}] [expr {$fast / $count * 1e12}]]
  }
  return $result
}

# Return the spread of the tap means at SS and FF, and their latest, in ps
proc hrq_tap_spread {tap_means} {
  set slows [lmap entry [dict values $tap_means] {lindex $entry 0}]
  set fasts [lmap entry [dict values $tap_means] {lindex $entry 1}]
  return [list [expr {[tcl::mathfunc::max {*}$slows] - [tcl::mathfunc::min {*}$slows]}] \
    [expr {[tcl::mathfunc::max {*}$fasts] - [tcl::mathfunc::min {*}$fasts]}] \
    [tcl::mathfunc::max {*}$slows] [tcl::mathfunc::max {*}$fasts]]
}

set tap_delay_buffers 0
set tap_step_slow 18.0
set tap_step_fast 10.0
set tap_means [hrq_tap_means]
if {[dict size $tap_means] > 0} {
  lassign [hrq_tap_spread $tap_means] spread_slow spread_fast
  puts [format "clock: %d tap branches, their register means spread %.1f ps at SS and %.1f ps at FF" \
    [dict size $tap_means] $spread_slow $spread_fast]
  for {set round 1} {$round <= 16} {incr round} {
    lassign [hrq_tap_spread $tap_means] spread_slow spread_fast latest_slow latest_fast
    set padded {}
    dict for {tap entry} $tap_means {
      lassign $entry slow fast
      if {$latest_slow - $slow < 0.75 * $tap_step_slow || $latest_fast - $fast < 0.75 * $tap_step_fast} continue
      set inst [$block findInst $tap]
      set input [hrq_clock_input $inst]
      lassign [hrq_pin_centre [$inst findITerm $input]] x y
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [sta::find_pin $tap/$input]] \
        -buffer_name clock_tap_delay -net_name clock_tap_delay_net -location [list $x $y]]
      [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
      lappend padded $tap
      incr tap_delay_buffers
    }
    if {[llength $padded] == 0} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set next_means [hrq_tap_means]
    # Measure the step of one delay buffer from the taps just padded
    set sum_slow 0.0
    set sum_fast 0.0
    foreach tap $padded {
      set sum_slow [expr {$sum_slow + [lindex [dict get $next_means $tap] 0] - [lindex [dict get $tap_means $tap] 0]}]
      set sum_fast [expr {$sum_fast + [lindex [dict get $next_means $tap] 1] - [lindex [dict get $tap_means $tap] 1]}]
    }
    set tap_step_slow [expr {max(5.0, $sum_slow / [llength $padded])}]
    set tap_step_fast [expr {max(3.0, $sum_fast / [llength $padded])}]
    set tap_means $next_means
    set last_slow $spread_slow
    lassign [hrq_tap_spread $tap_means] spread_slow spread_fast
    puts [format "clock: tap round %d, %d branches delayed by %.1f ps at SS and %.1f ps at FF, spread then %.1f and %.1f ps" \
      $round [llength $padded] $tap_step_slow $tap_step_fast $spread_slow $spread_fast]
    # Stop once a round no longer narrows the spread at SS, from the second round on. The first
    # round pads with a guessed step, and a branch whose buffer delays it by more than the guess
    # passes the latest: in c5c, with 30.6 ps a buffer at SS against the guess of 18 ps, round 1
    # widened the spread from 161.0 to 168.7 ps, the balancing stopped there, and the global route
    # found 190.2 ps of skew at SS. The rounds after it pad by the measured step.
    if {$round > 1 && $spread_slow >= $last_slow} break
  }
}
puts "clock: $tap_delay_buffers delay buffers in front of the tap branches"

# Balance the gated registers against the free ones
# The tree builder balances the arrival at its sinks, which are the clock pins of the free
# registers and of the gate copies, and not the gated registers behind the gates. Where the tree
# parts into gated and free branches, the earlier kind of branch gets delay buffers until the two
# means are nearest at SS and FF together. In the first trial, on r5's placement, the gated
# registers came 22 to 25 ps early.
proc hrq_register_classes {port} {
  # Return a dict from each register clock pin (odb) to 1 (free) or 2 (gated), and a dict from each
  # tree instance to the classes below it, ORed
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure $port] name pins means
  set classes [dict create]
  set below [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set path {}
    set class 1
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set class 2
        lappend path $driver
        set net [[$driver findITerm CLK] getNet]
      } elseif {[string match BUF* $master]} {
        lappend path $driver
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    dict set classes $iterm [list $class [dict get $corners slow] [dict get $corners fast]]
    foreach inst $path {
      set name [$inst getName]
      dict set below $name [expr {([dict exists $below $name] ? [dict get $below $name] : 0) | $class}]
    }
  }
  return [list $classes $below]
}

# Return the gated mean less the free mean at SS and FF, in ps
proc hrq_gated_offset {classes} {
  set sums [dict create 1,slow 0.0 1,fast 0.0 2,slow 0.0 2,fast 0.0 1 0 2 0]
  dict for {iterm entry} $classes {
    lassign $entry class slow fast
    dict incr sums $class
    dict set sums $class,slow [expr {[dict get $sums $class,slow] + $slow}]
    dict set sums $class,fast [expr {[dict get $sums $class,fast] + $fast}]
  }
  if {[dict get $sums 1] == 0 || [dict get $sums 2] == 0} {
    return {0.0 0.0}
  }
  return [lmap corner {slow fast} {expr {([dict get $sums 2,$corner] / [dict get $sums 2] - \
    [dict get $sums 1,$corner] / [dict get $sums 1]) * 1e12}}]
}

# Return the clock pins of the branches of one class (1 free, 2 gated) where the tree parts,
# walking down from the port
proc hrq_class_branches {port below class} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set children {}
    foreach iterm [hrq_net_sinks $net] {
      set name [[$iterm getInst] getName]
      if {[dict exists $below $name]} {
        lappend children [list $iterm [dict get $below $name]]
      }
    }
    if {[llength $children] == 1 && [lindex $children 0 1] == 3} {
      set inst [[lindex $children 0 0] getInst]
      set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
      continue
    }
    return [lmap child $children {if {[lindex $child 1] != $class} continue; lindex $child 0}]
  }
  return {}
}

set balance_buffers 0
lassign [hrq_register_classes clk] classes below
lassign [hrq_gated_offset $classes] offset_slow offset_fast
puts [format "clock: gated registers %.1f ps at SS and %.1f ps at FF later than free ones" $offset_slow $offset_fast]
for {set round 1} {$round <= 6} {incr round} {
  if {$offset_slow > 0.0 && $offset_fast > 0.0} {
    set class 1
  } elseif {$offset_slow < 0.0 && $offset_fast < 0.0} {
    set class 2
  } else {
    break
  }
  set loads [hrq_class_branches clk $below $class]
  if {[llength $loads] == 0} {
    puts "clock: no branch of clk carries only [expr {$class == 1 ? {free} : {gated}}] registers"
    break
  }
  lassign [hrq_pin_centre [lindex $loads 0]] x y
  set pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins \
    -buffer_name clock_balance_buffer -net_name clock_balance_net -location [list $x $y]]
  set name [get_full_name $buffer]
  [[[$block findInst $name] findITerm Y] getNet] setSigType CLOCK
  global_connect
  detailed_placement
  estimate_parasitics -placement
  lassign [hrq_register_classes clk] classes below
  lassign [hrq_gated_offset $classes] next_slow next_fast
  if {abs($next_slow) + abs($next_fast) >= abs($offset_slow) + abs($offset_fast)} {
    # Take the last buffer out again, joining its loads to its input net
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [hrq_net_sinks $output] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    lassign [hrq_register_classes clk] classes below
    break
  }
  set offset_slow $next_slow
  set offset_fast $next_fast
  incr balance_buffers
}
puts [format "clock: %d delay buffers where the tree parts, gated registers then %.1f ps at SS and %.1f ps at FF later" \
  $balance_buffers $offset_slow $offset_fast]

# Collect the taps of each clock
# A tap is a pin on a tree net ahead of every clock gate, so a macro never hangs from a gated branch.
# The walk stops at the drivers of hung pins, so that no pin hangs from another's branch.
proc hrq_collect_taps {} {
  set block [ord::get_db_block]
  set taps [dict create]
  foreach port {clk pclk} {
    set pending [list [[$block findBTerm $port] getNet]]
    set found {}
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_pin_driver_* [$inst getName]]} continue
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
  return $taps
}
set taps [hrq_collect_taps]

# Drivers for the hung clock pins, fastest first, with their delay relative to BUFx4 LVT
# The wire from a driver to its pin adds about 0.3 ps/um at the fast corner. Weaker drivers broke
# the clock slew limit on wires of 80 um.
set drivers {BUFx12_ASAP7_75t_SL 0.7 BUFx8_ASAP7_75t_L 0.85 BUFx4_ASAP7_75t_L 1.0}
set reach_um 80.0
set wire_ps_per_um 0.3

# Return the tap points of a clock within reach of a pin, one for each tree net, the nearest
proc hrq_reachable {points x y reach} {
  set nearest [dict create]
  foreach point $points {
    lassign $point iterm tap_x tap_y
    if {[$iterm getNet] eq "NULL"} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $reach} continue
    set net [[$iterm getNet] getName]
    if {![dict exists $nearest $net] || [lindex [dict get $nearest $net] 1] > $distance} {
      dict set nearest $net [list $iterm $distance $tap_x $tap_y]
    }
  }
  return [dict values $nearest]
}

# Return the tap points within reach of a pin, widening the reach until one is found
proc hrq_reach {taps port x y reach name} {
  set first $reach
  set reachable [hrq_reachable [dict get $taps $port] $x $y $reach]
  while {[llength $reachable] == 0 && $reach < 800.0} {
    set reach [expr {2 * $reach}]
    set reachable [hrq_reachable [dict get $taps $port] $x $y $reach]
  }
  if {[llength $reachable] == 0} {
    error "clock: no tap of $port reaches $name"
  }
  if {$reach > $first} {
    puts "clock: $name has its nearest tap within $reach um"
  }
  return $reachable
}

# Hang each macro clock pin from a driver of its own at a tap point
# The driver sits on the tree net and carries the wire to the pin itself, so that no tree net is
# stretched across the strip. Each entry carries its window of offsets from the mean.
# The aim is made on placement parasitics, and in r6 the pins then landed about 14 ps earlier at
# global route than aimed (median 49 ps early at FF against the window's 30 to 40). The aim is
# shifted by HRQ_MACRO_AIM_SHIFT_PS, so that the window holds at global route.
lassign $::env(HRQ_MACRO_OFFSET_PS) offset_low offset_high
set aim_shift $::env(HRQ_MACRO_AIM_SHIFT_PS)
set entries [lmap entry $::hrq_macro_clocks {list {*}$entry [expr {$offset_low - $aim_shift}] \
  [expr {$offset_high - $aim_shift}]}]
set hangers {}
set index 0
foreach entry $entries {
  lassign $entry name pin port low high
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [hrq_pin_centre $iterm] x y
  set reachable [hrq_reach $taps $port $x $y $reach_um $name/$pin]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $drivers 2]] "clock_pin_driver_$index"]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clock_pin_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net

  # Give a macro clock pin a buffer of its own beside it
  # A RAM's clock pin loads 25 fF, which no driver meets the slew limit with across a wire of 80 um.
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set end [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "clock_pin_end_$index"]
    $end setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $end setPlacementStatus PLACED
    set end_net [odb::dbNet_create $block "clock_pin_load_$index"]
    $end_net setSigType CLOCK
    [$end findITerm A] connect $net
    [$end findITerm Y] connect $end_net
    $iterm connect $end_net
    set first_load clock_pin_end_$index/A
  } else {
    $iterm connect $net
    set first_load $name/$pin
  }
  lappend hangers [list $iterm $buffer $port $x $y $reachable $low $high $first_load]
  incr index
}

# Return the rising arrival at the fast corner of every reachable tap point of a hanger
proc hrq_tap_arrivals {hanger} {
  lassign $hanger iterm buffer port x y reachable
  return [lmap point $reachable {hrq_pin_arrival [lindex $point 0] $port fast}]
}

# Measure each driver and count the pins outside their window
proc hrq_measure_hangers {} {
  upvar 1 hangers hangers measured measured mean mean
  set misses 0
  foreach hanger $hangers {
    lassign $hanger iterm buffer port x y reachable low high
    set at_input [hrq_pin_arrival [$buffer findITerm A] $port fast]
    set at_pin [hrq_pin_arrival $iterm $port fast]
    lassign [hrq_pin_centre [$buffer findITerm A]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    dict set measured [$buffer getName] [list $at_pin [expr {$at_pin - $at_input}] $distance]
    set offset [expr {[dict get $mean $port] - $at_pin}]
    if {$offset < $low || $offset > $high} {
      incr misses
    }
  }
  return $misses
}

# Aim each pin at its window
# The offsets are set at the fast corner, where the RAMs' hold binds. Each round takes the tap point
# and driver whose predicted arrival is nearest the aim, from the tap's own arrival and the driver
# delay measured in the round before, then moves the driver there.
proc hrq_aim_hangers {pass} {
  upvar 1 hangers hangers taps taps measured measured drivers drivers wire_ps_per_um wire_ps_per_um \
    block block dbu dbu mean mean
  for {set round 1} {$round <= 6} {incr round} {
    set mean [dict create]
    foreach port [dict keys $taps] {
      dict set mean $port [hrq_mean_arrival $port fast]
    }
    set moved 0
    foreach hanger $hangers {
      lassign $hanger iterm buffer port x y reachable low high
      set name [$buffer getName]
      set target [expr {[dict get $mean $port] - ($low + $high) / 2.0}]
      set master [[$buffer getMaster] getName]
      if {[dict exists $measured $name]} {
        lassign [dict get $measured $name] at_pin delay distance
        set offset [expr {[dict get $mean $port] - $at_pin}]
        if {$offset >= $low && $offset <= $high} continue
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

    set misses [hrq_measure_hangers]
    puts "clock: aim pass $pass, round $round, $moved drivers moved, $misses pins outside their window at the fast corner"
    if {$misses == 0} break
  }
}

set measured [dict create]
hrq_aim_hangers 1

# Repeat the long clock pin wires
# A pin more than 100 um from its driver, such as the queue state RAM's pclk write port across the
# strip, gets a repeater every 60 um or less, to keep its clock within the slew limit.
set repeaters 0
foreach hanger $hangers {
  lassign $hanger iterm buffer port x y reachable low high load
  lassign [hrq_pin_centre [$buffer findITerm Y]] driver_x driver_y
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  if {$distance <= 100.0} continue
  set count [expr {int(ceil($distance / 60.0)) - 1}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / ($count + 1)}]
    set repeater [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta::find_pin $load] \
      -buffer_name "[$buffer getName]_repeater" \
      -location [list [expr {$driver_x + ($x - $driver_x) * $fraction}] [expr {$driver_y + ($y - $driver_y) * $fraction}]]]
    set load "[get_full_name $repeater]/A"
    incr repeaters
  }
}
if {$repeaters > 0} {
  puts "clock: $repeaters repeaters on long clock pin wires"
  global_connect
  detailed_placement
}

# Remove the tree buffers left without loads
# A buffer whose only loads were the gates taken off drives nothing now.
set removed 0
set pending {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    lappend pending [$inst getName]
  }
}
while {[llength $pending] > 0} {
  set next {}
  foreach name $pending {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input eq "NULL"} continue
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
        lappend next [[$iterm getInst] getName]
      }
    }
  }
  set pending [lsort -unique $next]
}
puts "clock: removed $removed tree buffers without loads"
estimate_parasitics -placement

# Mend the clock slew
# Split copies placed far from their feeding nets, leaves with a long input wire and a few wide
# leaf nets still see more than the clock slew limit of 60 ps at TT. Each round walks the trees
# from the ports and, on every net whose own driver's input is within the limit, gives the sinks
# over the limit a BUFx12 of their own: one sink gets it halfway along its wire, several get it at
# their centre, grouped into 30 um squares. The check uses the slow corner, which the TT slew
# stays under. On trunk nets only sinks more than 100 um from their driver are mended: the
# placement estimate gives every clock net the leaf layers' resistance, about twice that of M4 to
# M7, where trunk nets route, and in r3 the buffers that it put on trunk nets added up to seven
# stages to some branches and not to others. The long ones remain: where a branch point of the
# builder falls on a macro, it is moved off to the near side, and in the first trial of the gate
# copies one such buffer fed the leaves at the east end over 160 um, 115 ps of wire at SS.
set trunk_reach_um 100.0
set slew_limit_ps 55.0
set slew_square_um 30.0

# Return the worst slew at a pin over both corners, in ps
proc hrq_pin_slew {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set slew_buffers 0
for {set round 1} {$round <= 4} {incr round} {
  set inserted 0
  foreach net [hrq_clock_tree_nets] {
    set trunk [hrq_trunk_net $net]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set driver_input [[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
    if {$driver_input ne "NULL" && [$driver_input getNet] ne "NULL" && [hrq_pin_slew $driver_input] > $slew_limit_ps} continue
    lassign [hrq_pin_centre $driver] driver_x driver_y
    set squares [dict create]
    foreach iterm [hrq_net_sinks $net] {
      if {[hrq_pin_slew $iterm] <= $slew_limit_ps} continue
      lassign [hrq_pin_centre $iterm] x y
      if {$trunk && abs($x - $driver_x) + abs($y - $driver_y) < $trunk_reach_um} continue
      dict lappend squares "[expr {int($x / $slew_square_um)}],[expr {int($y / $slew_square_um)}]" $iterm
    }
    dict for {square group} $squares {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach iterm $group {
        lassign [hrq_pin_centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {[llength $group] == 1} {
        set x [expr {($x + $driver_x) / 2.0}]
        set y [expr {($y + $driver_y) / 2.0}]
      }
      set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
        -buffer_name clock_slew_buffer -net_name clock_slew_net -location [list $x $y]]
      [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
      incr inserted
    }
  }
  if {$inserted == 0} break
  incr slew_buffers $inserted
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "clock: slew round $round, $inserted buffers on clock nets over $slew_limit_ps ps"
}
puts "clock: $slew_buffers buffers added for the clock slew"

# Aim the hung pins again
# The slew buffers move the mean and the arrivals of the branches they land on, so every pin is
# measured and aimed once more.
# The taps are collected again, since the buffers removed above were taps and the slew buffers are.
set taps [hrq_collect_taps]
set hangers [lmap hanger $hangers {
  lassign $hanger iterm buffer port x y reachable low high first_load
  list $iterm $buffer $port $x $y [hrq_reach $taps $port $x $y $reach_um [[$iterm getInst] getName]] $low $high $first_load
}]
set mean [dict create]
foreach port [dict keys $taps] {
  dict set mean $port [hrq_mean_arrival $port fast]
}
puts "clock: [hrq_measure_hangers] pins outside their window after the slew buffers"
hrq_aim_hangers 2
hrq_strengthen_tree "at the end"

# Report the macro offsets and the gated branches
foreach port [dict keys $taps] {
  foreach corner {slow fast} {
    dict set mean $port,$corner [hrq_mean_arrival $port $corner]
  }
}
foreach hanger $hangers {
  lassign $hanger iterm buffer port x y reachable low high
  set line "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $port from [[$buffer getMaster] getName]"
  foreach corner {slow fast} {
    set offset [expr {[dict get $mean $port,$corner] - [hrq_pin_arrival $iterm $port $corner]}]
    append line [format ", %s %.1f ps early" $corner $offset]
  }
  append line [format " (window %.1f to %.1f)" $low $high]
  puts $line
}
