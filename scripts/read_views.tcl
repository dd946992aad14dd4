# Hand-off views read as a top level

set views $::env(HRQ_VIEWS)
set work $::env(HRQ_WORK)
set corner $::env(HRQ_CORNER)
set side $::env(HRQ_SIDE)
set model_library $views/hrq_$corner.lib
if {[info exists ::env(HRQ_LIB)] && $::env(HRQ_LIB) ne ""} {
  set model_library $::env(HRQ_LIB)
}
file mkdir $work
puts "read_views: $side timing of $views at $corner"

# Clear this session's figures, so that a failed session leaves none behind
file delete $work/ports_${side}_$corner.tsv $work/differences_$corner.tsv
if {$side eq "flat"} {
  file delete $work/ports_flat_derated_$corner.tsv
}

# Stop on a view that is not there
foreach view [list $views/hrq.v $views/hrq.lef $views/hrq_func.sdc $views/hrq_$corner.spef $model_library] {
  if {![file exists $view]} {
    puts "read_views: FAIL, $view is missing"
    exit 1
  }
}

# Read the kit
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
source $::env(HRQ_ROOT)/scripts/corner_libs.tcl

# Flat: the block's netlist as the top
if {$side eq "flat"} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $views/hrq.v
  link_design hrq
}

# Model: a wrapper that instantiates the abstract and the timing model
# The wrapper's ports are the netlist's, so that both sides carry the same SDC.
if {$side eq "model"} {
  read_lef $views/hrq.lef
  read_liberty $model_library
  set netlist [open $views/hrq.v]
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      lappend declarations [string trim $line]
    } elseif {[llength $declarations] > 0 && [string trim $line] ne ""} {
      break
    }
  }
  close $netlist
  set ports {}
  foreach declaration $declarations {
    lappend ports [lindex [string trimright $declaration ";"] end]
  }
  set wrapper [open $work/hrq_top.v w]
  puts $wrapper "// Written by scripts/read_views.tcl: a top that holds the block alone"
  puts $wrapper "module hrq_top ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $wrapper "  $declaration"
  }
  set connections {}
  foreach port $ports {
    lappend connections ".$port\($port\)"
  }
  puts $wrapper "  hrq u_hrq ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/hrq_top.v
  link_design hrq_top
}

# Check that the abstract, the model and the netlist have the same pins
set problems 0
if {$side eq "model"} {
  set master [[ord::get_db] findMaster hrq]
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set lef_pins [$mterm getName] 1
    }
  }
  set model_cell [sta::find_liberty_cell hrq]
  if {$model_cell eq "NULL"} {
    puts "read_views: FAIL, [file tail $model_library] has no cell hrq"
    exit 1
  }
  set top_pins {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    dict set top_pins $name 1
    if {![dict exists $lef_pins $name]} {
      puts "read_views: FAIL, port $name has no pin in hrq.lef"
      incr problems
    }
    if {[$model_cell find_liberty_port $name] eq "NULL"} {
      puts "read_views: FAIL, port $name has no pin in [file tail $model_library]"
      incr problems
    }
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $top_pins $name]} {
      puts "read_views: FAIL, LEF pin $name is no port of the netlist"
      incr problems
    }
  }
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  puts [format "read_views: hrq.lef %.3f x %.3f um, %d signal pins, %d ports in the netlist, %d pin mismatches" \
    $width $height [dict size $lef_pins] [dict size $top_pins] $problems]

  # Print the pin map by edge and interface
  set edges [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {![regexp {^(hreq|post|msix|xs|xc|apb|scan)_} $name -> interface]} {
      set interface [expr {$name eq "test_mode" ? "scan" : $name}]
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        set layer [[$box getTechLayer] getName]
        set distances [list north [expr {$height - $y}] south $y west $x east [expr {$width - $x}]]
        set edge north
        foreach {candidate distance} $distances {
          if {$distance < [dict get $distances $edge]} {
            set edge $candidate
          }
        }
        set along [expr {$edge in {north south} ? $x : $y}]
        set key [list $edge $interface]
        if {![dict exists $edges $key]} {
          dict set edges $key [dict create pins {} low $along high $along layers {}]
        }
        dict with edges $key {
          if {$name ni $pins} {
            lappend pins $name
          }
          set low [expr {min($low, $along)}]
          set high [expr {max($high, $along)}]
          if {$layer ni $layers} {
            lappend layers $layer
          }
        }
      }
    }
  }
  puts "read_views: pin map of hrq.lef (span along the edge, from the west or south corner)"
  foreach key [lsort -index 0 [lsort -index 1 [dict keys $edges]]] {
    lassign $key edge interface
    dict with edges $key {
      puts [format "read_views:   %-5s %-8s %4d pins  %7.2f to %7.2f um  %s" \
        $edge $interface [llength $pins] $low $high [join [lsort $layers] ,]]
    }
  }
}

# Apply the block's functional constraints
# At the top, at_mean_arrival finds no register of the block and gives the clock's ideal edge, so
# the flat side is given that reference too. Both sides then time every port from the edge at the
# clock port. Exceptions on cells inside the block find no objects at the top and fall away there.
set ::clock_tree_built 1
set source [open $views/hrq_func.sdc]
set constraints [read $source]
close $source
set count [regsub -line {^(\s*source\s+\S*/sdc\.tcl\s*)$} $constraints \
  "\\1\nproc at_mean_arrival {clock} { list -clock \$clock }" constraints]
if {$count != 1} {
  puts "read_views: FAIL, hrq_func.sdc does not source sdc.tcl once ($count)"
  exit 1
}
set session_sdc $work/hrq_func_$side.sdc
set out [open $session_sdc w]
puts $out $constraints
close $out
source $session_sdc
if {$side eq "flat"} {
  read_spef $views/hrq_$corner.spef
}

# Return the worst of one figure over a port's paths: required times at an input, arrivals at an output
proc port_figure {pin figure side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set value [$path $figure]
      # An unconstrained path has a required time of exactly 0 or beyond 1 ms.
      if {$value == 0.0 || abs($value) > 1e-3} continue
      set value [sta::time_sta_ui $value]
      if {$found eq ""} {
        set found $value
      } elseif {($figure eq "required") == ($side eq "max")} {
        set found [expr {min($found, $value)}]
      } else {
        set found [expr {max($found, $value)}]
      }
    }
    $paths finish
  }
  return $found
}

# Time the ports and write their figures
# An input gives its setup and hold requirements (the latest and the earliest arrival that its
# registers take), an output its latest and earliest clock-to-output time.
proc write_figures {table} {
  sta::worst_slack_cmd max
  sta::find_requireds
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  set out [open $table w]
  set timed 0
  set by_name [dict create]
  foreach port [get_ports *] {
    dict set by_name [get_full_name $port] $port
  }
  foreach name [lsort [dict keys $by_name]] {
    if {$name in $clock_ports} continue
    set pin [sta::find_pin $name]
    set direction [get_property [dict get $by_name $name] direction]
    if {$direction eq "input"} {
      set late [port_figure $pin required max]
      set early [port_figure $pin required min]
    } else {
      set late [port_figure $pin arrival max]
      set early [port_figure $pin arrival min]
    }
    if {$late ne "" || $early ne ""} {
      incr timed
    }
    puts $out "$name\t$direction\t$late\t$early"
  }
  close $out
  puts "read_views: $timed ports timed, written to $table"
}

# Time the flat block with the SDC's derates
if {$side eq "flat"} {
  write_figures $work/ports_flat_derated_$corner.tsv
}

# Time both sides without derates
# write_timing_model sets the SDC's derates aside, so the model is nominal and is judged against
# the nominal flat timing. What the derates add on the flat side is the on-chip variation that
# the model leaves out, and is reported beside the differences.
unset_timing_derate
set table $work/ports_${side}_$corner.tsv
write_figures $table

# Find the ports that are timed straight through a RAM
# Their figures rest on the RAMs' Liberty, which is typical-only for the kit's RAMs.
if {$side eq "flat"} {
  set rams [get_cells -filter "ref_name =~ *ram*" *]
  set through_ram {}
  foreach {from to role} [list $rams [all_outputs] endpoint [all_inputs] $rams startpoint] {
    foreach path_end [find_timing_paths -from $from -to $to -path_delay min_max \
        -group_path_count 5000 -endpoint_path_count 1] {
      set port [get_full_name [get_property $path_end $role]]
      set ram [get_property [get_cells -of_objects [get_property $path_end \
        [expr {$role eq "endpoint" ? "startpoint" : "endpoint"}]]] ref_name]
      dict set through_ram $port $ram
    }
  }
  puts "read_views: [dict size $through_ram] ports are timed straight through a RAM, [llength $rams] RAMs"
  dict for {port ram} $through_ram {
    puts "read_views:   $port through $ram"
  }
  exit 0
}

# Compare the model with the flat timing
# The tolerance is the specification's hold uncertainty of 10 ps. A model that is off by more could
# turn a hold check that passes at the top into a miss on the layout, with no margin left to hide it.
# Judged are the setup and hold requirements of the inputs and the latest clock-to-output time of
# the outputs. The earliest clock-to-output time is only reported, because write_timing_model
# writes one table for each arc, the latest. So are the resets, whose flat bound is a
# set_max_delay without clock latency, which the model turns into a recovery check, and the scan
# ports, which carry data only in shift, at 100 MHz.
set tolerance $::env(HRQ_TOLERANCE_PS)
foreach name {flat derated} file [list $work/ports_flat_$corner.tsv $work/ports_flat_derated_$corner.tsv] {
  if {![file exists $file]} {
    puts "read_views: FAIL, $file is missing; time the flat side first"
    exit 1
  }
  set $name [dict create]
  set source [open $file]
  while {[gets $source line] >= 0} {
    lassign [split $line "\t"] port direction late early
    dict set $name $port [list $late $early]
  }
  close $source
}

# Return the group of a port, by interface and direction
proc port_group {port direction} {
  if {[regexp {^(hreq|post|msix|xs|xc|apb|scan)_} $port -> prefix]} {
    return "${prefix}_ $direction"
  }
  if {$port in {rst_n presetn}} {
    return "resets $direction"
  }
  return "$port $direction"
}

# Compare every port
set groups [dict create]
set counts [dict create input {0 0} output {0 0}]
set missing 0
set source [open $table]
set differences [open $work/differences_$corner.tsv w]
puts $differences "port\tgroup\tfigure\tmodel_ps\tflat_ps\tdifference_ps\tocv_ps\tjudged"
while {[gets $source line] >= 0} {
  lassign [split $line "\t"] port direction model_late model_early
  set group [port_group $port $direction]
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create ports 0 late {} early {} late_port {} early_port {} \
      ocv_late {} ocv_early {}]
  }
  dict set groups $group ports [expr {[dict get $groups $group ports] + 1}]
  lassign [dict get $flat $port] flat_late flat_early
  lassign [dict get $derated $port] derated_late derated_early
  foreach figure {late early} model_value [list $model_late $model_early] \
      flat_value [list $flat_late $flat_early] varied [list $derated_late $derated_early] {
    set judged [expr {![string match resets* $group] && ![string match scan_* $group]
      && ($direction eq "input" || $figure eq "late")}]
    if {$model_value eq "" && $flat_value eq ""} continue
    if {$model_value eq "" || $flat_value eq ""} {
      puts "read_views: FAIL, $port $figure is timed on one side only (model '$model_value', flat '$flat_value')"
      incr missing
      continue
    }
    set difference [expr {$model_value - $flat_value}]
    set variation [expr {$varied eq "" ? "" : $varied - $flat_value}]
    puts $differences [format "%s\t%s\t%s\t%.1f\t%.1f\t%+.1f\t%s\t%s" $port $group $figure $model_value \
      $flat_value $difference [expr {$variation eq "" ? "" : [format %+.1f $variation]}] $judged]

    # Keep the largest difference and variation of the group
    set worst [dict get $groups $group $figure]
    if {$worst eq "" || abs($difference) > abs($worst)} {
      dict set groups $group $figure $difference
      dict set groups $group ${figure}_port $port
    }
    set worst [dict get $groups $group ocv_$figure]
    if {$variation ne "" && ($worst eq "" || abs($variation) > abs($worst))} {
      dict set groups $group ocv_$figure $variation
    }

    # Count the judged figures and those over the tolerance
    if {$judged} {
      lassign [dict get $counts $direction] over all
      incr all
      if {abs($difference) > $tolerance} {
        incr over
      }
      dict set counts $direction [list $over $all]
    }
  }
}
close $source
close $differences

# Print the differences by group
# Late is the setup requirement of an input and the latest clock-to-output time of an output,
# early the hold requirement and the earliest clock-to-output time. The last two columns give
# what the SDC's derates add to the flat figures, the on-chip variation that the model leaves out.
proc signed {value} {
  expr {$value eq "" ? "-" : [format %+.1f $value]}
}
puts "read_views: model minus flat at $corner, the largest difference in each group, and the variation (ps)"
puts [format "read_views: %-14s %5s  %8s %-16s %8s %-16s %9s %9s" group ports late port early port \
  "OCV late" "OCV early"]
foreach group [lsort [dict keys $groups]] {
  puts [format "read_views: %-14s %5d  %8s %-16s %8s %-16s %9s %9s" $group [dict get $groups $group ports] \
    [signed [dict get $groups $group late]] [dict get $groups $group late_port] \
    [signed [dict get $groups $group early]] [dict get $groups $group early_port] \
    [signed [dict get $groups $group ocv_late]] [signed [dict get $groups $group ocv_early]]]
}
lassign [dict get $counts input] input_over input_all
lassign [dict get $counts output] output_over output_all
puts "read_views: over $tolerance ps at $corner: $input_over of $input_all input figures, $output_over of $output_all output figures"

# Judge the corner
if {$problems > 0 || $missing > 0 || $input_over + $output_over > 0} {
  puts "read_views: FAIL at $corner, [expr {$input_over + $output_over}] figures over $tolerance ps, $missing timed on one side only, $problems pin mismatches"
  exit 1
}
puts "read_views: PASS at $corner, every judged figure within $tolerance ps"
