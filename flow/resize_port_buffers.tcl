# Sibuyan-HRQ hook before resizing, with the port buffers put at their pins
# HRQ_PORT_BUFFERS_AT_PINS = 1 picks this hook in place of resize.tcl (see flow/backend.mk).
#
# Global placement puts the buffer that buffer_ports gives each signal port anywhere on the line
# between the port and the logic behind it. On m1, xs_data[100]'s output buffer stood 61 um from its
# port and drove it through a wire of 68.4 ps, which the hand-off timing model leaves in part out
# (runs/rtl_repair.rst, The view at FF). Each port buffer is put at its pin here, just inside the
# core, and the detailed placement legalizes it; the repair after this hook buffers the longer
# wire between the logic and the port buffer where it needs it.

source $::env(HRQ_ROOT)/flow/resize.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set distance_total 0.0
set distance_worst 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
  if {[$inst isFixed]} continue
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  lassign [$inst getLocation] x0 y0
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]
  set distance_total [expr {$distance_total + $distance}]
  set distance_worst [expr {max($distance_worst, $distance)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} {
  error "resize: HRQ_PORT_BUFFERS_AT_PINS is set, but no port buffer was found"
}
puts [format "resize: %d port buffers put at their pins, moved %.1f um on average, at most %.1f um" \
  $moved [expr {$distance_total / $moved}] $distance_worst]
