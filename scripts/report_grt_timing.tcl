# Sibuyan-HRQ timing of the globally routed database
#
# Times 5_1_grt.odb with the parasitics of its global routes, in the functional mode with the
# tree built, at the flow's slow and fast corners, and reports what the routed sign-off checks
# judge: worst setup and hold, setup TNS, pins over their slew limit, the worst slew at a
# register clock pin and the register clock pins over 60 ps. With these, a change to the tree,
# the layers or the repair can be judged at global route, before the detailed route of about
# four hours. Run by make report-grt-timing.

# A script that has loaded and routed a database of its own sets ::hrq_grt_loaded first.
if {![info exists ::hrq_grt_loaded]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_1_grt.odb 5_1_grt.sdc
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(HRQ_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

puts "report_grt_timing: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts "report_grt_timing: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
puts "report_grt_timing: setup TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
set slew_pins [sta::max_slew_violation_count]
puts "report_grt_timing: pins over their slew limit $slew_pins"

# Return the count of a list of STA pins, those over 60 ps of slew, the worst slew and its pin
proc slew_tally {pins} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list [llength $pins] $over $worst $worst_pin]
}

# The worst register clock pin
set clock_pins [lmap pin [get_pins -hierarchical */CLK] {
  expr {[get_property $pin is_register_clock] ? $pin : [continue]}
}]
lassign [slew_tally $clock_pins] count over worst worst_pin
if {$count == 0} {
  error "report_grt_timing: no register clock pin found"
}
puts "report_grt_timing: worst clock-pin slew [format %.1f $worst] ps at $worst_pin, of $count register clock pins"
puts "report_grt_timing: register clock pins over 60 ps $over"

# Every pin of each clock's network, the tree's buffers and gates too, as make report-clock
# judges them on the final layout
source $::env(HRQ_ROOT)/scripts/clock_network.tcl
foreach port {clk pclk} {
  set pins [lmap iterm [clock_network $port] {
    sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  lassign [slew_tally $pins] count over worst worst_pin
  if {$count == 0} {
    error "report_grt_timing: no clock network pin found for $port"
  }
  puts [format "report_grt_timing: %s: %d clock network pins, worst slew %.1f ps at %s, %d over 60 ps" \
    $port $count $worst $worst_pin $over]
}

# The register tree's spread and the macro clock offsets at each corner
# The offset is the mean register arrival less the macro's, so a positive offset is early. The
# specification's window for the macros is 30 to 40 ps early.
lassign [::clock_arrival::measure clk] name pins means
if {[dict size $pins] == 0} {
  error "report_grt_timing: clk reaches no register"
}
dict for {corner mean} $means {
  set arrivals {}
  dict for {pin corners} $pins {
    lappend arrivals [dict get $corners $corner]
  }
  set early [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}]
  set late [expr {[tcl::mathfunc::max {*}$arrivals] * 1e12}]
  puts [format "report_grt_timing: clk at %s: %d registers, insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
    $corner [llength $arrivals] [expr {$mean * 1e12}] $early $late [expr {$late - $early}]]
  set within 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne "clk" || [$iterm getNet] eq "NULL"} continue
      set pin [sta::find_pin [$inst getName]/clk]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $times clk $corner]} continue
      set offset [expr {($mean - [dict get $times clk $corner]) * 1e12}]
      incr macros
      if {$offset >= 30.0 && $offset <= 40.0} {
        incr within
      }
      puts [format "report_grt_timing: clk at %s: macro %s offset %.1f ps" $corner [$inst getName] $offset]
    }
  }
  puts "report_grt_timing: clk at $corner: $within of $macros macro clock pins 30 to 40 ps early"
}
