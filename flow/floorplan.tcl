# Sibuyan-HRQ floorplan

source $::env(HRQ_ROOT)/flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Hold the outline of the RTL freeze
# The strip was sized at the freeze to 50% starting utilization, macros included, from that
# synthesis (core area = (cell area + macro area) / 0.50, a 4:1 strip in whole rows and sites).
# Later syntheses keep it, so the outline that the top level plans with stays put.
set row_count 565
set site_count 11276
set core_height [expr {$row_count * $::hrq_row_height}]
set core_width [expr {$site_count * $::hrq_site_width}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Redraw the outline with a margin of whole sites and rows
set margin_x [expr {38 * $::hrq_site_width}]
set margin_y [expr {8 * $::hrq_row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place a mirrored pair with both pin edges facing the channel between them
proc place_pair {west east x y channel} {
  set width [expr {double([[$west getMaster] getWidth]) / [[ord::get_db_block] getDefUnits]}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
  return [expr {$x + 2 * $width + $channel}]
}

# Lay the 84 um columns along the south edge
# Reorder pairs sit at both ends, context pairs flank the loop at the centre.
set context [hrq_macros $::hrq_column_master u_reply]
set reorder [hrq_macros $::hrq_column_master u_reorder]
if {[llength $context] != 8 || [llength $reorder] != 8} {
  error "Floorplan: expected 8 context and 8 reorder macros, found [llength $context] and [llength $reorder]"
}
set column_width [expr {double([[[lindex $context 0] getMaster] getWidth]) / $dbu}]
set column_height [expr {double([[[lindex $context 0] getMaster] getHeight]) / $dbu}]
set reorder_channel 20.0
set centre_width 70.0
set context_channel [hrq_snap [expr {($core_width - 16 * $column_width - 4 * $reorder_channel - $centre_width) / 4.0}] $::hrq_site_width]
if {$context_channel < $reorder_channel} {
  error "Floorplan: context channel of $context_channel um is narrower than the reorder channel"
}
set x $core_lx
foreach {west east} [lrange $reorder 0 3] {
  set x [place_pair $west $east $x $core_ly $reorder_channel]
}
foreach {west east} [lrange $context 0 3] {
  set x [place_pair $west $east $x $core_ly $context_channel]
}
set centre_lx $x
set x [expr {$x + $core_width - 16 * $column_width - 4 * $reorder_channel - 4 * $context_channel}]
set centre_ux $x
foreach {west east} [lrange $context 4 7] {
  set x [place_pair $west $east $x $core_ly $context_channel]
}
foreach {west east} [lrange $reorder 4 7] {
  set x [place_pair $west $east $x $core_ly $reorder_channel]
}
set band_ly [expr {$core_ly + $column_height}]
puts [format "Floorplan: channels %.2f (context) and %.2f (reorder) um, centre %.2f to %.2f um, north band %.2f um" \
  $context_channel $reorder_channel $centre_lx $centre_ux [expr {$core_uy - $band_ly}]]

# Keep macro pins on the M4 tracks, so a RAM against the north edge is lowered to the track pitch
proc north_y {top height} {
  return [hrq_snap [expr {$top - $height}] 0.048]
}

# Put the response-side queue state RAM at the west end, its pins facing posting
# Its write port runs on pclk from the APB pins beside it.
set qst1 [lindex [hrq_macros $::hrq_qst_master u_qst1] 0]
set qst_width [expr {double([[$qst1 getMaster] getWidth]) / $dbu}]
set qst_height [expr {double([[$qst1 getMaster] getHeight]) / $dbu}]
place_macro -macro_name [$qst1 getName] -location [list [expr {$core_lx + 20.0}] [north_y $core_uy $qst_height]] -orientation MY

# Put the free list RAMs in the north-east corner
set free [hrq_macros $::hrq_free_master u_free]
set free_width [expr {double([[[lindex $free 0] getMaster] getWidth]) / $dbu}]
set free_height [expr {double([[[lindex $free 0] getMaster] getHeight]) / $dbu}]
set free_lx [expr {$core_ux - 2 * $free_width - 20.0}]
place_pair {*}$free $free_lx [north_y $core_uy $free_height] 20.0

# Put the coalescing RAMs against the north edge, east of the posting pins
# Their channel of 25 um holds the posting read logic.
set cqe [hrq_macros $::hrq_wide_master u_cqe]
set wide_width [expr {double([[[lindex $cqe 0] getMaster] getWidth]) / $dbu}]
set wide_height [expr {double([[[lindex $cqe 0] getMaster] getHeight]) / $dbu}]
set wide_channel 25.0
set third [expr {$core_width / 3.0}]
set cqe_lx [hrq_snap [expr {$core_lx + 1.5 * $third}] $::hrq_site_width]
set cqe_ux [place_pair {*}$cqe $cqe_lx [north_y $core_uy $wide_height] $wide_channel]

# Stand the request staging RAMs just above the column band, back to back with the free list RAMs
# The strip above them keeps the host request registers at their pins. Set on the band itself,
# the staging RAMs' lowest pins lay within M4 spacing of context bank 7's top edge, and their
# wires broke it in base-r2 and r8. A gap of 2.16 um, eight rows and 45 M4 tracks, keeps the
# pins on their tracks, and the rows' macro halo leaves it without cells.
set req [hrq_macros $::hrq_wide_master u_req]
set req_lx [expr {$free_lx - 2 * $wide_width - $wide_channel}]
if {$req_lx < $cqe_ux + 20.0} {
  error "Floorplan: request staging RAMs at $req_lx um leave rows too short for taps beside the coalescing RAMs"
}
place_pair {*}$req $req_lx [expr {$band_ly + 2.16}] $wide_channel

# Put the request-side queue state RAM west of the staging RAMs, by request intake
# Request intake reads it at 900 MHz, while its pclk write port has a 10 ns period to cross the strip.
set qst0 [lindex [hrq_macros $::hrq_qst_master u_qst0] 0]
set qst0_lx [hrq_snap [expr {$req_lx - 20.0 - $qst_width}] $::hrq_site_width]
if {$qst0_lx < $cqe_ux + 20.0} {
  error "Floorplan: request-side queue state RAM at $qst0_lx um leaves rows too short beside the coalescing RAMs"
}
place_macro -macro_name [$qst0 getName] -location [list $qst0_lx [north_y $core_uy $qst_height]] -orientation MY

# Keep every macro fixed from here on
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Give each interface its own stretch of edge
# North, from the west: MSI-X in the eastern end of the western third, posting in the western
# half of the middle third, host requests in the eastern third up to the free list RAMs.
# MSI-X stays out of the western quarter, because the ECO moves the posting pins there and must
# leave every other pin where it is.
set quarter [expr {($core_ux - $core_lx) / 4.0}]
set_io_pin_constraint -pin_names [get_ports msix_*] -region top:[expr {$core_lx + $quarter + 2.0}]-[expr {$core_lx + $third}]
set_io_pin_constraint -pin_names [get_ports post_*] -region top:[expr {$core_lx + $third}]-[expr {$core_lx + 1.5 * $third}]
set_io_pin_constraint -pin_names [get_ports hreq_*] -region top:[expr {$core_lx + 2 * $third}]-[expr {$free_lx - 2.0}]

# South centre: completion events on the west, exchange starts on the east, and the core clock
# and reset between them, so that the tree and the reset start at the loop.
set centre_mid [expr {($centre_lx + $centre_ux) / 2.0}]
set_io_pin_constraint -pin_names [get_ports xc_*] -region bottom:[expr {$centre_lx + 2.0}]-[expr {$centre_mid - 2.0}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:[expr {$centre_mid - 2.0}]-[expr {$centre_mid + 2.0}]
set_io_pin_constraint -pin_names [get_ports xs_*] -region bottom:[expr {$centre_mid + 2.0}]-[expr {$centre_ux - 2.0}]

# West above the reorder column: APB with its clock and reset
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn}] -region left:[expr {$band_ly + 2.0}]-[expr {$core_uy - 2.0}]

# East above the reorder column: scan and test
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region right:[expr {$band_ly + 2.0}]-[expr {$core_uy - 2.0}]

# Hold the posting output registers at the western end of the middle third
# The ECO moves the posting pins into the western quarter, within about 200 um of them.
set posting {}
foreach bterm [$block getBTerms] {
  if {![string match "post_*" [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set register [hrq_driving_register [$bterm getNet]]
  if {$register ne "" && [string match "u_post*" [$register getName]]} {
    lappend posting $register
  }
}
if {[llength $posting] == 0} {
  error "Floorplan: found no posting output registers under u_post"
}
# Size the region to its registers at half density, against the north edge from the western end
# of the middle third, so that it takes no more of the north band than they need.
# They are sorted by name, since the handles of database objects differ from run to run and the
# group's order would follow them (the floorplans of g3c's lineage and of a CI run listed the group
# in different orders).
set posting [lmap name [lsort -unique [lmap register $posting {$register getName}]] {$block findInst $name}]
set posting_area 0.0
foreach register $posting {
  set master [$register getMaster]
  set posting_area [expr {$posting_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set posting_width 50.0
set posting_rows [expr {max(4, int(ceil($posting_area / 0.5 / $posting_width / $::hrq_row_height)))}]
set posting_ly [expr {$core_uy - $posting_rows * $::hrq_row_height}]
set region [odb::dbRegion_create $block posting_outputs]
odb::dbBox_create $region \
  [expr {round(($core_lx + $third) * $dbu)}] [expr {round($posting_ly * $dbu)}] \
  [expr {round(($core_lx + $third + $posting_width) * $dbu)}] [expr {round($core_uy * $dbu)}]
set group [odb::dbGroup_create $region posting_outputs]
foreach register $posting {
  $group addInst $register
}
puts [format "Floorplan: posting region %.1f x %.2f um for %.1f um2 of registers" $posting_width \
  [expr {$core_uy - $posting_ly}] $posting_area]
puts "Floorplan: [llength $posting] posting output registers held at the western end of their pins"
