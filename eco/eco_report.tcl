# Sibuyan-HRQ ECO reports

# Report a step's time
proc eco_step {name} {
  puts [format "eco: %s at %d s" $name [expr {[clock seconds] - $::eco_start}]]
}

# Report slack at both corners, for the whole design and for the interfaces that the ECO changes
# The posting paths run through the moved pins, the link paths carry the raised budget.
proc eco_report {label} {
  set interfaces {
    post_in {-from {post_awready post_wready post_bvalid post_bresp[*]}}
    post_out {-to {post_awvalid post_awaddr[*] post_awlen[*] post_wvalid post_wdata[*] post_wlast post_bready}}
    xs_in {-from {xs_ready}}
    xs_out {-to {xs_valid xs_data[*]}}
    xc_in {-from {xc_valid xc_data[*]}}
    xc_out {-to {xc_ready}}
  }
  foreach scene {slow fast} {
    set found [sta::find_scene $scene]
    set line [format "eco: %s %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f)" $label $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $found max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $found min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found min]]]
    foreach {name ends} $interfaces {
      lassign $ends direction ports
      foreach delay {max min} {
        set paths [find_timing_paths $direction [get_ports $ports] -path_delay $delay -scenes $scene -sort_by_slack]
        if {[llength $paths] == 0} {
          error "eco: no $delay path $direction $name"
        }
        lappend line [format "%s_%s %.1f" $name [expr {$delay eq "max" ? "setup" : "hold"}] \
          [get_property [lindex $paths 0] slack]]
      }
    }
    puts [join $line " "]
  }
}

# Print the xs_ and xc_ port delays of the constraints as loaded, and stop unless every maximum is
# the revised budget
proc eco_link_delays {loaded} {
  write_sdc -no_timestamp $loaded
  set delays [dict create]
  set source [open $loaded]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^set_(input|output)_delay (\S+) .*-(max|min)\M.*get_ports \{?((xs|xc)_[^\]\} ]*)} $line -> direction value side port group]} continue
    dict lappend delays "$group $direction $side" $value
  }
  close $source
  foreach key {{xs input max} {xs input min} {xs output max} {xs output min}
               {xc input max} {xc input min} {xc output max} {xc output min}} {
    lassign $key group direction side
    if {![dict exists $delays $key]} {
      error "eco: no ${group}_* $direction delay -$side in $loaded"
    }
    set values [lsort -unique -real [dict get $delays $key]]
    puts "eco: read ${group}_* $direction delay -$side $values ps on [llength [dict get $delays $key]] ports"
    if {$side eq "max"} {
      foreach value $values {
        if {abs($value - $::env(HRQ_LINK_PS)) > 0.01} {
          error "eco: ${group}_* $direction delay of $value ps, not the revised $::env(HRQ_LINK_PS) ps"
        }
      }
    }
  }
}
