# Sibuyan-HRQ mend of the routed database, edit session
#
# The final stage's threshold swaps (route_vt.tcl) move no cell and change no wire, so they cannot
# add the hold cells that an input path lacks, make a driver stronger than its SLVT flavour, or
# delay a clock leaf that arrives far ahead of the tree. This session does those on the routed and
# swapped database, 6_1_fill.odb, timed with the wires that route_vt.tcl extracted
# (6_0_vt_routed.spef; the swaps change no wire):
#
# - Each clk leaf that a tap of the trunk drives without a tree below it, and whose registers all
#   arrive ahead of the specification's band around the mean register arrival at SS, gets delay
#   buffers in front of its registers until they reach the band less a guard. The tap balancing
#   of the tree stage (clock.tcl) measures a branch by its first cell below the tap and passes
#   over a register that hangs on a tap directly: on s1, u_post.qst_re on clktap_18, 280.1 ps
#   ahead of the mean at SS.
# - With every clock net and clock cell then held, slew and capacitance, setup and hold are
#   repaired by resizing and buffering.
#
# The new and resized cells are then placed with every other cell locked, the wires come off each
# net that they or their neighbours touch, those nets are routed globally, and the session writes
# 6_0_mend_placed.odb, which route_mend_route.tcl routes in detail in a session of its own. The
# database is never written after an extraction in this session, which would drop the router's
# patches from the wires.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HRQ_ROOT)/flow/routed_edit.tcl
set start [clock seconds]

# Report a step's time
proc hrq_step {name} {
  puts [format "route_mend: %s at %d s" $name [expr {[clock seconds] - $::start}]]
}

# Report the worst slacks at both corners and the pins over their slew limit
proc hrq_mend_report {label} {
  set line [format "route_mend: %s:" $label]
  foreach scene {slow fast} {
    set found [sta::find_scene $scene]
    append line [format " %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f);" $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $found max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $found min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found min]]]
  }
  append line [format " %d pins over their slew limit" [sta::max_slew_violation_count]]
  puts $line
}

# Load the routed database with its extracted wires
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $::env(HRQ_FUNC_SDC)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# The fill comes out ahead of the estimator, which would otherwise see the fill's supply pins go.
remove_fillers
# The placement estimate sets up the estimator for the nets that the mend touches; the extracted
# wires then replace it on every net.
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_0_vt_routed.spef
}
hrq_step "loaded"
hrq_mend_report "routed"
set before [hrq_edit_record]

# Start the incremental router
# The standing wires already take their tracks from the router, so the layer reserves of the
# global-route stage are set to zero, as in the ECO (eco/eco.tcl).
source $::env(HRQ_ROOT)/flow/route.tcl
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.0
}
global_route -start_incremental -congestion_iterations 10 -allow_congestion -verbose
hrq_step "incremental router started"

# Delay the early clk leaves on taps
# The band is route_vt.tcl's: 5% of the period less 5 ps around the mean register arrival at SS.
# A leaf is delayed until its latest register reaches the band's early edge plus the guard; each
# round adds buffers by the deficit over the step of one BUFx4 (about 25 ps at SS on s1's tap
# delay buffers) and times the tree again.
set period_ps [get_property [get_clocks clk] period]
set band_ps [expr {0.05 * $period_ps - 5.0}]
set guard_ps 15.0
set step_ps 25.0

# Return a dict from each tap-driven clk leaf's driver name to its register clock pins' deviations
# from the mean at SS, in ps, and the pins themselves
proc hrq_mend_tap_leaves {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means slow]} {
    error "route_mend: no clk arrivals at the slow corner"
  }
  set mean [dict get $means slow]
  set leaves [dict create]
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "route_mend: no driver for [get_full_name $pin]"
    }
    set leaf [$driver getName]
    # A leaf delayed by this session keeps the name of its tap
    if {[string match clock_mend_delay* $leaf]} {
      set leaf [dict get $::mend_leaf_of $leaf]
    } elseif {![string match clktap_* $leaf]} {
      continue
    }
    dict lappend leaves $leaf [list [expr {([dict get $corners slow] - $mean) * 1e12}] [get_full_name $pin]]
  }
  return $leaves
}
# Return the centre of a list of timer pins, in um
proc hrq_centre_um {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
}
set mend_leaf_of [dict create]
set delay_buffers 0
for {set round 1} {$round <= 8} {incr round} {
  set inserted 0
  dict for {leaf entries} [hrq_mend_tap_leaves] {
    set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]]
    set deficit [expr {-$band_ps + $guard_ps - $latest}]
    if {$deficit <= 0} {
      if {$round == 1} continue
      puts [format "route_mend: leaf %s, %d registers, latest %.1f ps of the mean" $leaf [llength $entries] $latest]
      continue
    }
    set count [expr {max(1, int(floor($deficit / $step_ps)))}]
    puts [format "route_mend: round %d, leaf %s, %d registers, latest %.1f ps of the mean, %d delay buffers" \
      $round $leaf [llength $entries] $latest $count]
    set pins [lmap entry $entries {sta::find_pin [lindex $entry 1]}]
    lassign [hrq_centre_um $pins] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
        -buffer_name clock_mend_delay -net_name clock_mend_delay_net -location [list $x $y]]
      set inst [$block findInst [get_full_name $buffer]]
      dict set mend_leaf_of [$inst getName] $leaf
      foreach term {A Y} {
        set net [[$inst findITerm $term] getNet]
        $net setSigType CLOCK
        est::estimate_parasitic_net [sta::find_net [$net getName]]
      }
      incr inserted
    }
  }
  if {$inserted == 0} break
  incr delay_buffers $inserted
}
puts "route_mend: $delay_buffers clock delay buffers in front of tap-driven leaves"
hrq_step "clock leaves delayed"
hrq_mend_report "clock leaves delayed"

# Keep the clock tree out of the repair
set held [hrq_edit_hold_clocks route_mend]

# Repair by resizing and buffering only
# Buffer removal, gate cloning and pin swaps change a net whose own cells stay as they were, which
# the wire step below would miss. The slew margin leaves room for the wires that the repair's own
# nets get when they are routed, which it times on the placement estimate until then.
repair_design -slew_margin 10 -cap_margin 10 -verbose
hrq_step "slew and capacitance repaired"
repair_timing_helper -setup -max_iterations 150 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
hrq_step "setup repaired"
repair_timing_helper -hold -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
hrq_step "hold repaired"
hrq_edit_release_clocks $held
hrq_mend_report "repaired"

# Place the changes, take the wires off the nets they touch, and route those nets globally
hrq_edit_place route_mend $before
hrq_step "placed"
set changed [hrq_edit_unwire route_mend $before]
if {$changed > 0} {
  global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
}
hrq_step "routed globally"
write_db $::env(RESULTS_DIR)/6_0_mend_placed.odb
hrq_step "placed database written"
