# Sibuyan-HRQ repair after the flow's own repair at global route
#
# ORFS repairs slew and capacitance on global-route parasitics first, then setup, then hold. The
# hold repair's delay cells come last and nothing checks their loads: in r5 one of them,
# hold30034 (HB4xp67), drove 28 fF of wire to u_reply.bank[4].u_bank.hit_data[123] with a slew of
# 674 ps and a delay of 381 ps, which made the worst setup path at SS (-272.9 ps against -26.3 ps
# in the resizer's estimate before the hold repair). Slew and capacitance are therefore repaired
# once more, on the incremental global route of the nets that this changes. On r5's saved global
# route (trial without the incremental route), this took the pins over their slew limit from 254
# to 12 and setup at SS from -272.9 to -66.6 ps, with hold unchanged at -33.6 ps. A bounded setup
# repair after it reached -3.9 ps but took hold to -108.4 ps, mostly by threshold swaps on paths
# into the RAMs' write data, and is left out.
# Sourced by ORFS as POST_GLOBAL_ROUTE_TCL, in the global routing session.

proc hrq_grt_report {label} {
  puts "grt_repair: $label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    [sta::max_slew_violation_count] pins over their slew limit"
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
hrq_grt_report "after the flow's repair"

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hrq_repair.rpt
estimate_parasitics -global_routing
hrq_grt_report "after slew and capacitance"
