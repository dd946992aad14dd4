# Sibuyan-HRQ global routing settings

# Keep the tree on M4 and above, and every net at or below M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Open the horizontal layers that cross the column band
# The macro columns block M1 to M4 over the south band, so every horizontal wire across a column
# runs on M6, or on M2 and M4 in the slice between the columns and the north macros. With the
# stock 25% reduction on every layer, the east context wall overflowed. M6 carries no cell pins,
# so all its tracks are given to the router, and M4 keeps only 10% in reserve.
# M2 and M3 carry the cells' pins, and base-r2's detailed route began with 66,173 violations,
# 37,117 of them on M2 (16,053 end-of-line keep-outs, 9,816 rechecks, 6,506 shorts) and 16,300 on
# M3. M2 and M3 therefore keep half and 40% in reserve: on r5's tree (trial g1) the global route
# then had no overflow, 28% less demand on M2 and 15% less on M3 than r5's own (351,412 and
# 517,572 against 489,444 and 608,575 in the router's units) and 1.9% more wire in all
# (1,876,991 against 1,842,404 um). Not yet routed in detail.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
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
