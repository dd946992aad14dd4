# Sibuyan-HRQ global routing settings

# Keep the tree on M4 and above, and every net at or below M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Open the horizontal layers that cross the column band
# The macro columns block M1 to M4 over the south band, so every horizontal wire across a column
# runs on M6, or on M2 and M4 in the slice between the columns and the north macros. With the
# stock 25% reduction on every layer, the east context wall overflowed. M6 carries no cell pins,
# so all its tracks are given to the router, and M4 and M2 keep only 10% and 20% in reserve.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.25

# Take the non-default rules off the clock nets
# The tree builder gives each tree's root net double spacing. While any overflow remains, the router
# drops that rule from one net and then runs all its iterations again, once for each of about 180
# gated trees.
set block [ord::get_db_block]
set relaxed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "route: took the non-default rule off $relaxed nets"

# Rename nets that share a name with an instance
# A Verilog netlist cannot declare a net and an instance of one name, so the netlists written from
# here on would not compile.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "route: renamed $renamed nets that shared a name with an instance"
