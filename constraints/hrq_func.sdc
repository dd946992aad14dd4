# Sibuyan-HRQ functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# mode
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers stay in circuit outside test.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit RAMs have one typical view, so their delays carry 10%.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# host request stream
set clk_outside [at_mean_arrival clk]
set hreq_inputs [get_ports {hreq_valid hreq_data[*] hreq_last hreq_queue[*]}]
set_input_delay {*}$clk_outside -max 400 $hreq_inputs
set_input_delay {*}$clk_outside -min 0 $hreq_inputs
set_output_delay {*}$clk_outside -max 400 [get_ports hreq_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports hreq_ready]

# response posting
# The ECO moves the posting pins into the western quarter of the north edge (HRQ_POST_QUARTER = 1,
# a Tcl or environment variable). The specification gives both spans the same 400 ps, so the
# setting is only checked here.
set post_quarter 0
if {[info exists ::HRQ_POST_QUARTER]} {
  set post_quarter $::HRQ_POST_QUARTER
} elseif {[info exists ::env(HRQ_POST_QUARTER)]} {
  set post_quarter $::env(HRQ_POST_QUARTER)
}
if {$post_quarter ni {0 1}} {
  error "hrq_func.sdc: HRQ_POST_QUARTER is $post_quarter, not 0 or 1"
}
set post_ps 400
set post_inputs [get_ports {post_awready post_wready post_bvalid post_bresp[*]}]
set post_outputs [get_ports {post_awvalid post_awaddr[*] post_awlen[*] post_wvalid post_wdata[*] post_wlast post_bready}]
set_input_delay {*}$clk_outside -max $post_ps $post_inputs
set_input_delay {*}$clk_outside -min 0 $post_inputs
set_output_delay {*}$clk_outside -max $post_ps $post_outputs
set_output_delay {*}$clk_outside -min 0 $post_outputs

# MSI-X requests
set_input_delay {*}$clk_outside -max 450 [get_ports msix_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports msix_ready]
set_output_delay {*}$clk_outside -max 450 [get_ports {msix_valid msix_vector[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {msix_valid msix_vector[*]}]

# exchange-engine link budget
# The ECO raises both links to 500 ps through HRQ_LINK_PS, a Tcl or environment variable. Without
# it the base's 400 ps stands.
set link_ps 400
if {[info exists ::HRQ_LINK_PS]} {
  set link_ps $::HRQ_LINK_PS
} elseif {[info exists ::env(HRQ_LINK_PS)]} {
  set link_ps $::env(HRQ_LINK_PS)
}
if {![string is double -strict $link_ps] || $link_ps < 400} {
  error "hrq_func.sdc: HRQ_LINK_PS is $link_ps, not a budget of at least the specification's 400 ps"
}

# exchange start
set_input_delay {*}$clk_outside -max $link_ps [get_ports xs_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports xs_ready]
set_output_delay {*}$clk_outside -max $link_ps [get_ports {xs_valid xs_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {xs_valid xs_data[*]}]

# completion events
set_input_delay {*}$clk_outside -max $link_ps [get_ports {xc_valid xc_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {xc_valid xc_data[*]}]
set_output_delay {*}$clk_outside -max $link_ps [get_ports xc_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports xc_ready]

# configuration
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# scan
# Chains 0 to 15 are clocked by clk and chain 16 by pclk.
set clk_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$clk_outside -max 400 $clk_chains
set_input_delay {*}$clk_outside -min 0 $clk_chains
set_output_delay {*}$clk_outside -max 400 $clk_chain_outputs
set_output_delay {*}$clk_outside -min 0 $clk_chain_outputs
set_input_delay {*}$pclk_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$pclk_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[16]}]

# crossings
# Each crossing is bounded to one core period without clock latency, and its hold check is dropped
# because the clocks are asynchronous.

# bridge toggles
set request_sync [get_cells {*u_request_sync.meta*}]
set ack_sync [get_cells {*u_ack_sync.meta*}]
# The request toggle crosses from pclk into its synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
# The request toggle needs no hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to $request_sync
# The acknowledge toggle crosses from clk into its synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $ack_sync
# The acknowledge toggle needs no hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to $ack_sync

# bridge address and data
set apb_held [get_cells {*access_write* *access_word* *access_wdata* *access_qst_*}]
# Synthesis names the held read data after the bridge output that they drive.
set core_held [get_cells {*u_bridge.done_rdata*}]
# The APB side holds the access until the core acknowledges it.
set_max_delay 1111 -ignore_clock_latency -from $apb_held -to [get_clocks clk]
# The held access is stable while the core samples it.
set_false_path -hold -from $apb_held -to [get_clocks clk]
# The core side holds its read data until the toggle returns.
set_max_delay 1111 -ignore_clock_latency -from $core_held -to [get_clocks pclk]
# The held read data are stable while the APB side samples them.
set_false_path -hold -from $core_held -to [get_clocks pclk]

# queue enables
set enable_sync [get_cells {*u_enable_sync.meta*}]
# Each queue enable bit crosses from pclk into its own synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to $enable_sync
# The queue enables need no hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to $enable_sync

# status
set sweep_sync [get_cells {*u_sweep_sync.meta*}]
# The sweep-done flag crosses from clk into the APB status register.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $sweep_sync
# The sweep-done flag needs no hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to $sweep_sync

# resets
# Both resets are asserted asynchronously and released through their synchronizers.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The reset pins have no clock to hold against.
set_false_path -hold -from [get_ports {rst_n presetn}]
