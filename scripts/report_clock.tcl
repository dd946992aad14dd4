# Clock tree report at one corner

set corner $::env(HRQ_CORNER)
set slew_limit_ps 60.0
set report [open $::env(HRQ_REPORT) w]

# Print a line to the log and the report
proc say {line} {
  puts "report_clock: $line"
  puts $::report $line
}

# Load this corner's Liberty alone
source $::env(HRQ_ROOT)/scripts/corner_libs.tcl
read_db $::env(HRQ_ODB)
set block [ord::get_db_block]
say "$corner corner, [file tail $::env(HRQ_ODB)]"

# Time the built tree in functional mode
# The parasitics are read again after the constraints, since the port loads are timed wrongly until then.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
foreach pass {before after} {
  if {[info exists ::env(HRQ_SPEF)] && $::env(HRQ_SPEF) ne ""} {
    read_spef $::env(HRQ_SPEF)
  } else {
    estimate_parasitics -placement
  }
  if {$pass eq "before"} {
    source $::env(HRQ_ROOT)/constraints/hrq_func.sdc
  }
}
if {[info exists ::env(HRQ_SPEF)] && $::env(HRQ_SPEF) ne ""} {
  say "parasitics from [file tail $::env(HRQ_SPEF)]"
} else {
  say "parasitics estimated from placement"
}

source $::env(HRQ_ROOT)/scripts/clock_network.tcl

# Return the STA pin of an instance terminal
proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Report each clock
set slew_misses {}
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  set named {}
  dict for {pin corners} $pins {
    set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend arrivals $arrival
    lappend named [list $arrival [get_full_name $pin]]
  }
  set mean [expr {[lindex [dict values $means] 0] * 1e12}]
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  say [format "%s: %d registers, insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
    $clock [llength $arrivals] $mean $early $late [expr {$late - $early}]]
  set ranked [lsort -real -index 0 $named]
  say [format "%s: earliest register %s, latest %s" $clock [lindex $ranked 0 1] [lindex $ranked end 1]]

  # Macro clock offsets
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set times [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise 1]
      if {![dict exists $times $clock]} continue
      set arrival [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e12}]
      say [format "%s: macro %s/%s at %.1f ps, offset %.1f ps" $clock [$inst getName] \
        [[$iterm getMTerm] getName] $arrival [expr {$mean - $arrival}]]
    }
  }

  # Clock pin slew
  set worst 0.0
  set worst_pin ""
  set worst_sink 0.0
  set worst_sink_pin ""
  set count 0
  foreach iterm [clock_network $clock] {
    set pin [sta_pin $iterm]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    # The clock pins of sequential cells (registers and clock gates) and macros are also reported on their own
    set master [[$iterm getInst] getMaster]
    if {([$master isBlock] || [$master isSequential]) && $slew > $worst_sink} {
      set worst_sink $slew
      set worst_sink_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit_ps} {
      lappend slew_misses [list $slew [get_full_name $pin]]
    }
  }
  say [format "%s: %d clock network pins, worst slew %.1f ps at %s (limit %.0f)" $clock $count $worst $worst_pin $slew_limit_ps]
  say [format "%s: worst slew at a sequential cell or macro clock pin %.1f ps at %s" $clock $worst_sink $worst_sink_pin]
}

# Count the hold buffers
set delay_cells 0
set hold_named 0
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    incr delay_cells
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_named
  }
}
say "hold buffers: $hold_named inserted by hold repair, $delay_cells delay cells in the design"

# Summarize the slack
say [format "setup: worst %.1f ps, total %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
say [format "hold: worst %.1f ps, total %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# Report the paths from post_wready, which drives the load enables of the posting write-data
# registers (review finding R7)
set wready_paths [find_timing_paths -path_delay max -from [get_ports post_wready] -sort_by_slack]
if {[llength $wready_paths] == 0} {
  error "report_clock: no timed path from post_wready"
}
say [format "post_wready: worst setup slack %.1f ps, to %s" [get_property [lindex $wready_paths 0] slack] \
  [get_full_name [get_property [lindex $wready_paths 0] endpoint]]]

# Fail on a clock pin over the slew limit
foreach miss [lrange [lsort -real -decreasing -index 0 $slew_misses] 0 19] {
  say [format "slew over the limit: %.1f ps at %s" {*}$miss]
}
close $report
if {[llength $slew_misses] > 0} {
  puts "report_clock: FAIL, [llength $slew_misses] clock pins over $slew_limit_ps ps at $corner"
  exit 1
}
puts "report_clock: PASS, every clock pin within $slew_limit_ps ps at $corner"
