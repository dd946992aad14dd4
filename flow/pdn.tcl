# Sibuyan-HRQ power grid

source $::env(HRQ_ROOT)/flow/setup.tcl

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M7 straps carry the block pins, where the chip grid lands from M8.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
# M6 is the only horizontal layer over the RAM columns, so its straps run at the M7 pitch.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts to 78 nm, because the default array breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macro grids
# Every macro has its rails on M4, which the M5 straps of the core grid cross.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
set masters [lsort -unique $masters]
puts "Power grid: macro grids for $masters"
define_pdn_grid -name macros_upright -voltage_domains CORE -macro -cells $masters \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros_upright -layers {M4 M5}
define_pdn_grid -name macros_turned -voltage_domains CORE -macro -cells $masters \
  -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros_turned -layers {M4 M5}
