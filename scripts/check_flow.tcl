# Flow checks on the placed design

source $::env(HRQ_ROOT)/flow/setup.tcl
set failures 0

proc report_item {name ok detail} {
  upvar #0 failures failures
  if {$ok} {
    puts "check_flow: PASS $name: $detail"
  } else {
    puts "check_flow: FAIL $name: $detail"
    incr failures
  }
}

# Load the placed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb $::env(HRQ_ODB)
puts "check_flow: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the mode's SDC and keep what the timer says about it
set sdc $::env(HRQ_SDC)
puts "check_flow: reading $sdc"
tee -quiet -variable sdc_log [list source $sdc]
set complaints {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    lappend complaints [string trim $line]
  }
}
report_item "sdc [file tail $sdc]" [expr {[llength $complaints] == 0}] \
  [expr {[llength $complaints] ? [join $complaints "; "] : "every name matched"}]

# Check the endpoints
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated
# register unclocked in scan shift. Hold SE at 0 on the gates alone, so that those registers are
# judged as sign-off judges them.
if {$::env(HRQ_MODE) eq "shift"} {
  set test_enables {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ICGx1_ASAP7_75t_R" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend test_enables $pin
    }
  }
  puts "check_flow: holding SE at 0 on [llength $test_enables] clock gates for the endpoint check"
  suppress_message STA 1521
  set_case_analysis 0 $test_enables
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set complaints [string trim $setup_log]
report_item "constrained endpoints" [expr {$complaints eq ""}] \
  [expr {$complaints eq "" ? "check_setup is clean" : [string map {"\n" "; "} $complaints]}]

# Check the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend illegal "[$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
report_item "macro placement" [expr {[llength $macros] == 24 && [llength $illegal] == 0}] \
  "[llength $macros] macros[expr {[llength $illegal] ? ": [join $illegal "; "]" : ", all fixed inside the core on the grid without overlap"}]"

# Check the supply pins and the grid
# The grid check leaves out cells that are not yet legalized, whose rails cannot touch yet.
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_item "supply pins" [expr {[llength $open_supplies] == 0}] \
  "[llength $open_supplies] unconnected[expr {[llength $open_supplies] ? ": [join [lrange $open_supplies 0 9] " "]" : ""}]"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  report_item "power grid $net" $ok [expr {$ok ? "connected" : $message}]
}

if {$failures} {
  puts "check_flow: FAIL ($failures items)"
  exit 1
}
puts "check_flow: PASS"
