# Sibuyan-HRQ timing ECO, edit session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HRQ_ROOT)/flow/setup.tcl
source $::env(HRQ_ROOT)/eco/eco_report.tcl
source $::env(HRQ_ROOT)/flow/routed_edit.tcl
set ::eco_start [clock seconds]

# Load the routed base
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HRQ_ECO_START)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
eco_step "base loaded, [llength [$block getInsts]] instances"

# Take the fill out of the rows
# This comes ahead of the estimator, which would otherwise see the fill's supply pins go.
remove_fillers

# Annotate the base's extracted wires at both corners
# The placement estimate comes first and sets up the estimator, so that each net that the ECO
# touches is estimated again from its placement. The extracted wires then replace the estimate
# on every net.
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $::env(HRQ_ECO_START)/6_final.spef
}
eco_step "parasitics read"

# Read the functional constraints with the tree built and the revised link budget
# They come after the extracted wires, since the port delays count from the register whose clock
# arrives nearest the mean as the session times it when the constraints are read: read before the
# wires, that register arrived 15.1 ps ahead of the mean of the routed wires at SS on s3, and the
# session timed the paths from hreq_valid 17.5 ps better than signoff (a probe with signoff's
# parasitics of s3, runs/sweep_repair.rst).
set ::clock_tree_built 1
read_sdc $::env(HRQ_FUNC_SDC)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Print the link delays as the session read them
eco_link_delays $::env(REPORTS_DIR)/eco_func_loaded.sdc

eco_report "base"

# Record every instance before the edits
set before [hrq_edit_record]

# Start the incremental router
# The standing wires already take their tracks from the router, so the layer reserves of the
# global-route stage are set to zero here. With them on top as well, the router was still in its
# maze rounds after 30 minutes on 10,003 nets (trial eco-t1). Its rounds and verbosity are fixed
# when it starts.
source $::env(HRQ_ROOT)/flow/route.tcl
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.0
}
global_route -start_incremental -congestion_iterations 10 -allow_congestion -verbose
eco_step "incremental router started"

# Move the posting pins into the western quarter of the north edge
# The bus moves as one piece by a whole number of M5 tracks, so every pin keeps its layer, size,
# track, order and spacing, and its east edge stays inside the quarter. MSI-X starts 2 um east
# of the quarter, where the floorplan placed it.
set core [$block getCoreArea]
set quarter_ux [expr {[$core xMin] + ([$core xMax] - [$core xMin]) / 4}]
set pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set posting {}
set east 0
foreach bterm [$block getBTerms] {
  if {![string match "post_*" [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] ne "M5"} {
    error "eco: [$bterm getName] is on [[$box getTechLayer] getName], not M5"
  }
  lappend posting $bterm
  set east [expr {max($east, [$box xMax])}]
}
set shift [expr {-(($east - $quarter_ux + $pitch - 1) / $pitch + 1) * $pitch}]
# Each pin is made anew at its new place, since the old one keeps the access points of its old
# place, which the global router then routes to (a probe on g3c's base: 20 posting nets routed
# 155 um in all and none reached its moved port; with the pins made anew, 2,619 um and all did).
foreach bterm $posting {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
  $bpin setPlacementStatus $status
}
puts [format "eco: moved %d posting pins by %.3f um, east end at %.3f um, quarter ends at %.3f um" \
  [llength $posting] [expr {double($shift) / $dbu}] [expr {double($east + $shift) / $dbu}] \
  [expr {double($quarter_ux) / $dbu}]]

# Take the wires off the posting nets and estimate them to their new pins
# Each port is taken off its net and put back. The estimator is not told of a port's connections,
# so each net is estimated here.
foreach bterm $posting {
  set net [$bterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $bterm disconnect
  $bterm connect $net
  set timed [sta::find_net [$net getName]]
  if {$timed eq "NULL" || $timed eq ""} {
    error "eco: the timer has no net [$net getName]"
  }
  est::estimate_parasitic_net $timed
}
eco_step "posting pins moved"

# Buffer each posting port at its moved pin
# A port drives its net through the constraints' driving cell, and each posting input now runs
# about 126 um from its moved port to the first cell, which the repair cannot resize or buffer
# from the port's side: in eco-g3c the hold cells at the ends of post_bresp[1:0] saw 356.6 and
# 321.0 ps at SS on the routed wires against the 320 ps limit, where the placement estimate gave
# 227 and 226 ps. Each posting output likewise drove its long wire straight into its port, and its
# Liberty model, which sees that wire only through the port's load, came out up to 11.7 ps earlier
# than the flat timing at TT (make read-views on eco-g3c's views). Each posting port gets a buffer
# just inside the core below its pin, so the long wire runs inside the block, between cells, and
# the port sees a short stub; the repairs below and the final stage's threshold repair may size it.
set port_buffer BUFx4_ASAP7_75t_R
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffered 0
set constant 0
foreach bterm $posting {
  # An output that a tie cell holds constant carries no timing and gets no buffer
  if {[$bterm getIoType] eq "OUTPUT"} {
    set tie 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie 1
      }
    }
    if {$tie} {
      incr constant
      continue
    }
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
  set y [expr {double([$core yMax] - 2 * $row_height) / $dbu}]
  set name "eco_post_$buffered"
  insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
    -location [list $x $y] -buffer_name $name
  # The resizer adds a number to the name; the port's net then holds the buffer's one pin, its
  # input for an input port and its output for an output port
  set term [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]
  set pins [[$bterm getNet] getITerms]
  set inst [[lindex $pins 0] getInst]
  if {[llength $pins] != 1 || ![string match "${name}*" [$inst getName]]
      || [[$inst getMaster] getName] ne $port_buffer || [[lindex $pins 0] getMTerm] ne [[$inst findITerm $term] getMTerm]} {
    error "eco: [$bterm getName] connects to [llength $pins] pins and not to the $term pin of a buffer $name"
  }
  foreach term {A Y} {
    est::estimate_parasitic_net [sta::find_net [[[$inst findITerm $term] getNet] getName]]
  }
  incr buffered
}
if {$buffered + $constant != [llength $posting]} {
  error "eco: $buffered of [llength $posting] posting ports buffered, $constant held constant"
}
eco_step "$buffered posting ports buffered at their pins, $constant outputs held constant by tie cells left as they are"

# Give each posting output's long wire a repeater halfway
# The wire from each posting output's own cell to its port buffer is now about 126 um long, and
# its driver is the output buffer that the base placed by the old pin, a BUFx2: on
# eco-g3c-fix2's routed wires eco_post_58's input saw 324.5 ps at SS against the 320 ps limit,
# and the final stage's threshold repair left six such inputs near it with their drivers already
# at SL. The placement estimate puts these wires well below what they route to, so the repair
# below does not see them. A stronger driver has a wider footprint, and seating it moved 262 of
# its neighbours (trial eco-g3c-fix3), so each such wire gets a BUFx4 at its midpoint instead.
set repeaters 0
foreach bterm $posting {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  if {[string match TIE* [[$buffer getMaster] getName]]} continue
  set wire [[$buffer findITerm A] getNet]
  set driver ""
  foreach iterm [$wire getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco: the long wire of [$bterm getName] has no driver"
  }
  lassign [$driver getAvgXY] found0 x0 y0
  lassign [[$buffer findITerm A] getAvgXY] found1 x1 y1
  if {!$found0 || !$found1} {
    error "eco: no pin place on the long wire of [$bterm getName]"
  }
  set name "eco_post_wire_$repeaters"
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$wire getName]] \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] -buffer_name $name
  # The repeater now drives the port buffer, and the old driver drives the repeater
  set repeater [[lindex [lmap iterm [[[$buffer findITerm A] getNet] getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  if {![string match "${name}*" [$repeater getName]] || [[[$repeater findITerm A] getNet] getName] ne [[$driver getNet] getName]} {
    error "eco: no repeater $name between [[$driver getInst] getName] and the buffer of [$bterm getName]"
  }
  foreach term {A Y} {
    est::estimate_parasitic_net [sta::find_net [[[$repeater findITerm $term] getNet] getName]]
  }
  incr repeaters
}
eco_step "$repeaters posting output wires given a repeater halfway"
eco_report "pins moved"

# Keep the clock tree out of the repair
set held [hrq_edit_hold_clocks eco]

# Repair by resizing and buffering only
# Buffer removal, gate cloning and pin swaps change a net whose own cells stay as they were,
# which the wire step below would miss. Setup repair is bounded as after the tree, where it
# cycled for over 40 minutes on one clock gate enable.
repair_design -verbose
eco_step "slew and capacitance repaired"
repair_timing_helper -setup -max_iterations 150 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
eco_step "setup repaired"
repair_timing_helper -hold -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
eco_step "hold repaired"
hrq_edit_release_clocks $held
eco_report "repaired"

# Legalize the new and resized cells with every other cell locked where it stands
hrq_edit_place eco $before
eco_step "placed"

# Take the wires off every net of an added, resized or moved cell and of the cells beside it
hrq_edit_unwire eco $before

# Route the changed nets globally
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
eco_step "routed globally"

# Return the posting ports whose net has no global route to the port where it now stands
proc eco_stale_posting {posting} {
  set stale {}
  foreach bterm $posting {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set reached 0
    foreach guide [[$bterm getNet] getGuides] {
      set box [$guide getBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend stale $bterm
    }
  }
  return $stale
}

# Route any posting net that the incremental router left to its old port
# With the pins made anew the incremental router takes the posting nets up; a net that it left
# would be routed in detail on its stale guides (77,448 violations after the first pass on g3c's
# base when none was rerouted), so such nets are routed as a selection of their own, which leaves
# every other net's guides as they are, and the check then fails on any net still left.
set stale [eco_stale_posting $posting]
if {[llength $stale] > 0} {
  puts "eco: [llength $stale] posting nets left to their old ports, routed on their own"
  foreach bterm $stale {
    grt::add_net_to_route [$bterm getNet]
  }
  global_route -congestion_iterations 10 -allow_congestion -verbose
  set stale [eco_stale_posting $posting]
}
if {[llength $stale] > 0} {
  error "eco: [llength $stale] of [llength $posting] posting nets have no global route to their moved port"
}
puts "eco: every one of the [llength $posting] posting nets routed globally to its moved port"

# Write the placed database and the constraints as loaded
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco_placed.sdc
eco_step "placed database written"
