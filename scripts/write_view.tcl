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
# The model comes from the constraints without set_driving_cell. write_timing_model would count
# the clock port's driving cell into every arc, and the top adds its own driver. Each input keeps
# its driver's transition instead.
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

  # Give the inputs their drivers' transitions
  # The model's clock-to-output tables take no clock transition, so the clock ports are timed with
  # the transition that the SDC's driving cell gives them, and the data inputs likewise, but
  # without the cells' delay. OpenSTA has no command that removes a driving cell, so the cells are
  # cleared through its Tcl layer once their transitions are read. The timing here must come
  # before the second read_spef, or the model's output tables keep the SDC's set_load.
  if {[llength $drivers] > 0} {
    foreach line $drivers {
      eval $line
    }
    sta::find_delays
    set transitions {}
    foreach port [all_inputs] {
      set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
      lappend transitions $port [sta::time_sta_ui [$vertex slew rise max]] \
        [sta::time_sta_ui [$vertex slew fall max]]
      sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    }
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
      }
    }
    foreach {port rise fall} $transitions {
      set_input_transition -rise $rise $port
      set_input_transition -fall $fall $port
      if {[get_full_name $port] in $clock_ports} {
        puts [format "write_view: %s transition %.1f ps rise, %.1f ps fall" [get_full_name $port] $rise $fall]
      }
    }
    puts "write_view: [expr {[llength $transitions] / 3}] inputs timed with their drivers' transitions"
  }
  read_spef $spef
  write_timing_model -library_name hrq_$corner -cell_name hrq $handoff/hrq_$corner.lib
  puts "write_view: wrote $handoff/hrq_$corner.lib"
  exit
}

error "write_view: unknown view $view"
