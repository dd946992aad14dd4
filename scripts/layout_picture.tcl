# Layout picture

read_db $::env(HRQ_ODB)
set width_pixels 1600

# Frame the die with a margin that leaves room for the pin markers
set die [[ord::get_db_block] getDieArea]
set margin 4.0
set x0 [expr {[ord::dbu_to_microns [$die xMin]] - $margin}]
set y0 [expr {[ord::dbu_to_microns [$die yMin]] - $margin}]
set x1 [expr {[ord::dbu_to_microns [$die xMax]] + $margin}]
set y1 [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]
set resolution [expr {($x1 - $x0) / $width_pixels}]
puts [format "layout_picture: %s, %.1f x %.1f um at %.3f um a pixel" \
  [file tail $::env(HRQ_ODB)] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $resolution]

# Draw inside the GUI, which batch sessions start offscreen
# A routed database shows its macros, cells, vertical wires on M5 and M7, and pins. The
# horizontal layers and the supply grid are left out, since at this scale any of them covers the
# die, and the pins are selected so that they are drawn above the wires. A placed database shows
# its placement density instead, as cells are too small to draw one by one.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
proc draw_layout {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::routed} {
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    foreach layer {M2 M3 M4 M6} {
      gui::set_display_controls "Layers/$layer" visible false
    }
    foreach pattern {clk pclk rst_n presetn test_mode hreq_* post_* msix_* xs_* xc_* apb_* scan_*} {
      select -type BTerm -name $pattern
    }
  } else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  save_image -resolution $::resolution -area [list $::x0 $::y0 $::x1 $::y1] $::env(HRQ_IMAGE)

  # Refuse a picture that came out blank, which an unfinished offscreen render can give
  set bytes [file size $::env(HRQ_IMAGE)]
  if {$bytes < 50000} {
    puts "layout_picture: FAIL, $::env(HRQ_IMAGE) has only $bytes bytes"
    exit 1
  }
  puts [format "layout_picture: wrote %s, %.0f kB" $::env(HRQ_IMAGE) [expr {$bytes / 1000.0}]]
}
gui::show "draw_layout" false
