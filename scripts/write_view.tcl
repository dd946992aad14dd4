# Hand-off view of the final layout

set view $::env(HRQ_VIEW)
set handoff $::env(HRQ_HANDOFF)
file mkdir $handoff
puts "write_view: $view from $::env(HRQ_ODB)"

# Abstract
if {$view eq "lef"} {
  read_db $::env(HRQ_ODB)
  write_abstract_lef -bloat_occupied_layers $handoff/hrq.lef
  puts "write_view: wrote $handoff/hrq.lef"
  exit
}

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves SS, TT and FF.
if {$view eq "spef"} {
  set ::env(HRQ_CORNER) SS
  source $::env(HRQ_ROOT)/scripts/corner_libs.tcl
  read_db $::env(HRQ_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $handoff/hrq.spef
  puts "write_view: wrote $handoff/hrq.spef"
  exit
}

# Timing model at one corner
# The model comes from the constraints without set_driving_cell, because the clock port's driving
# cell would otherwise be counted into every arc and hide hold at the top.
if {$view eq "lib"} {
  set corner $::env(HRQ_CORNER)
  source $::env(HRQ_ROOT)/scripts/corner_libs.tcl
  read_db $::env(HRQ_ODB)
  set source [open $::env(HRQ_ROOT)/constraints/hrq_func.sdc]
  set lines [split [read $source] "\n"]
  close $source
  set constraints $handoff/hrq_func_model.sdc
  set out [open $constraints w]
  puts $out "# Written by scripts/write_view.tcl from constraints/hrq_func.sdc without set_driving_cell"
  foreach line $lines {
    if {![string match "set_driving_cell*" $line]} {
      puts $out $line
    }
  }
  close $out
  set ::clock_tree_built 1
  read_spef $handoff/hrq.spef
  source $constraints
  read_spef $handoff/hrq.spef
  write_timing_model -library_name hrq_$corner -cell_name hrq $handoff/hrq_$corner.lib
  puts "write_view: wrote $handoff/hrq_$corner.lib"
  exit
}

error "write_view: unknown view $view"
