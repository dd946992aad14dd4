# Hand-off view of the final layout

set view $::env(HRQ_VIEW)
set handoff $::env(HRQ_HANDOFF)
file mkdir $handoff
puts "write_view: $view from $::env(HRQ_ODB)"

# Return a mode's settings, NAME=VALUE words, as a dictionary
proc mode_settings {variable} {
  set settings [dict create]
  if {[info exists ::env($variable)]} {
    foreach word $::env($variable) {
      if {![regexp {^([A-Za-z_]\w*)=(\S+)$} $word -> name value]} {
        error "write_view: $variable holds '$word', not NAME=VALUE"
      }
      dict set settings $name $value
    }
  }
  return $settings
}

# Constraints of each mode
# A revision's settings (the ECO's link budget) are written at the head of its copy, as Tcl
# variables, which the SDC reads ahead of the environment.
if {$view eq "sdc"} {
  foreach mode {func shift} variable {HRQ_FUNC_VARS HRQ_SHIFT_VARS} {
    set source [open $::env(HRQ_ROOT)/constraints/hrq_$mode.sdc]
    set constraints [read $source]
    close $source
    set out [open $handoff/hrq_$mode.sdc w]
    set settings [mode_settings $variable]
    if {[dict size $settings] > 0} {
      puts $out "# Settings of revision $::env(HRQ_REVISION), written by make sdc"
      dict for {name value} $settings {
        puts $out "set ::$name $value"
      }
      puts $out ""
    }
    puts -nonewline $out $constraints
    close $out
    puts "write_view: wrote $handoff/hrq_$mode.sdc"
  }
  exit
}

# Abstract
if {$view eq "lef"} {
  read_db $::env(HRQ_ODB)
  write_abstract_lef -bloat_occupied_layers $handoff/hrq.lef
  puts "write_view: wrote $handoff/hrq.lef"
  exit
}

# Netlist without the physical-only cells
if {$view eq "netlist"} {
  set ::env(HRQ_CORNER) SS
  source $::env(HRQ_ROOT)/scripts/corner_libs.tcl
  source $::env(SCRIPTS_DIR)/util.tcl
  read_db $::env(HRQ_ODB)
  write_verilog -remove_cells [find_physical_only_masters] $handoff/hrq.v
  puts "write_view: wrote $handoff/hrq.v"
  exit
}

# Parasitics
# The kit has one set of extraction rules, so the corners' SPEF files are links to one extraction.
if {$view eq "spef"} {
  set ::env(HRQ_CORNER) SS
  source $::env(HRQ_ROOT)/scripts/corner_libs.tcl
  read_db $::env(HRQ_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $handoff/hrq.spef
  foreach corner {SS TT FF} {
    file delete $handoff/hrq_$corner.spef
    file link -hard $handoff/hrq_$corner.spef $handoff/hrq.spef
  }
  puts "write_view: wrote $handoff/hrq.spef, linked as hrq_SS.spef, hrq_TT.spef and hrq_FF.spef"
  exit
}

# Timing model at one corner
# The top drives each pin of the model through the pin's lumped capacitance and adds that delay of
# its own driver. The model's arcs therefore carry each input wire's delay from the SDC's driver,
# less that driver's delay into the lumped load.
if {$view eq "lib"} {
  set corner $::env(HRQ_CORNER)
  source $::env(HRQ_ROOT)/scripts/corner_libs.tcl
  read_db $::env(HRQ_ODB)

  # Refuse a session that holds another corner's Liberty
  set others [lsearch -all -inline -not {SS TT FF} $corner]
  foreach library [get_libs *] {
    set file [file tail [get_property $library filename]]
    foreach other $others {
      if {[regexp "_${other}(_|\\.)" $file]} {
        error "write_view: $file of corner $other is loaded in the $corner session"
      }
    }
  }

  # Write the model's constraints
  # HRQ_MODEL_SDC names constraints to be taken as they are, which read-views-bad uses.
  set drivers {}
  if {[info exists ::env(HRQ_MODEL_SDC)] && $::env(HRQ_MODEL_SDC) ne ""} {
    set constraints $::env(HRQ_MODEL_SDC)
    puts "write_view: model constraints taken as they are from $constraints"
  } else {
    set source [open $::env(HRQ_ROOT)/constraints/hrq_func.sdc]
    set lines [split [read $source] "\n"]
    close $source
    set constraints $handoff/hrq_func_model.sdc
    set out [open $constraints w]
    puts $out "# Written by scripts/write_view.tcl from constraints/hrq_func.sdc without set_driving_cell"
    foreach line $lines {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        lappend drivers $line
      } else {
        puts $out $line
      }
    }
    close $out
    if {[llength $drivers] == 0} {
      error "write_view: hrq_func.sdc has no set_driving_cell to leave out"
    }
  }
  dict for {name value} [mode_settings HRQ_FUNC_VARS] {
    set ::$name $value
  }

  # Time with the extracted wires
  # The parasitics are read again after the constraints, because the port loads are timed wrongly
  # until then.
  set spef $handoff/hrq.spef
  if {[info exists ::env(HRQ_SPEF)] && $::env(HRQ_SPEF) ne ""} {
    set spef $::env(HRQ_SPEF)
  }
  set ::clock_tree_built 1
  read_spef $spef
  source $constraints

  # Time each input wire from its driver
  # The driving cells are applied last and timed twice: into the lumped load that the top gives
  # the pin (lumped_cap), and through the extracted network as in flat timing (dmp_ceff_elmore).
  # Each wire keeps the difference, which the top's driver completes. A transition set at the pin
  # instead times a long wire as a step, at 0.69 of its Elmore delay with 2.2 times that delay
  # added to the slew, and leaves the top's driver without the wire's shielding. The timing here
  # must come before the second read_spef, or the model's output tables keep the SDC's set_load.
  if {[llength $drivers] > 0} {
    foreach line $drivers {
      eval $line
    }
    set wires {}
    foreach port [all_inputs] {
      lappend wires {*}[get_timing_edges -from $port]
    }
    set delays [dict create]
    foreach calculator {lumped_cap dmp_ceff_elmore} {
      set_delay_calculator $calculator
      sta::find_delays
      foreach wire $wires {
        foreach figure {delay_max_rise delay_max_fall delay_min_rise delay_min_fall} {
          dict set delays $wire $figure $calculator [get_property $wire $figure]
        }
      }
    }

    # Annotate the wires
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
      }
    }
    set shifts {}
    dict for {wire figures} $delays {
      set port [get_full_name [get_property $wire from_pin]]
      set load [get_property $wire to_pin]
      dict for {figure values} $figures {
        set shift [expr {[dict get $values dmp_ceff_elmore] - [dict get $values lumped_cap]}]
        lappend shifts $shift
        lassign [split $figure _] - min_max edge
        set_assigned_delay -net -$edge -$min_max -from [get_ports $port] -to $load $shift
        if {$port in $clock_ports && $figure eq "delay_max_rise"} {
          puts [format "write_view: %s to %s %.1f ps rising, %.1f ps into the lumped load" $port \
            [get_full_name $load] [dict get $values dmp_ceff_elmore] [dict get $values lumped_cap]]
        }
      }
    }
    puts [format "write_view: %d wires of %d inputs timed from their drivers, %+.1f to %+.1f ps %s" \
      [dict size $delays] [llength [all_inputs]] [::tcl::mathfunc::min {*}$shifts] \
      [::tcl::mathfunc::max {*}$shifts] "beyond the lumped load"]

    # Take the driving cells off the clock ports
    # write_timing_model would count a clock port's driving cell into every arc, and the top adds
    # its own driver. The model's clock-to-output tables take no clock transition, so each clock
    # port keeps the transition that its driver gives it. OpenSTA has no command that removes a
    # driving cell, so it is cleared through its Tcl layer.
    sta::find_delays
    foreach port $clock_ports {
      set vertex [lindex [[sta::find_pin $port] vertices] 0]
      set rise [sta::time_sta_ui [$vertex slew rise max]]
      set fall [sta::time_sta_ui [$vertex slew fall max]]
      sta::set_drive_cell_cmd NULL NULL [get_ports $port] NULL 0 0 NULL rise_fall all
      set_input_transition -rise $rise [get_ports $port]
      set_input_transition -fall $fall [get_ports $port]
      puts [format "write_view: %s without its driving cell, transition %.1f ps rising, %.1f ps falling" $port $rise $fall]
    }
  }
  read_spef $spef
  write_timing_model -library_name hrq_$corner -cell_name hrq $handoff/hrq_$corner.lib
  puts "write_view: wrote $handoff/hrq_$corner.lib"
  exit
}

error "write_view: unknown view $view"
