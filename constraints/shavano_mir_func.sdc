# ============================================================================
# shavano_mir_func.sdc : functional mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# core_period is design.json's core_clk period in ps. The reset and crossing
# bounds below follow it too.
source constraints/core_period.tcl

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is held off in functional mode, which also releases the test
# enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# ============================================================================
# core_clk : queue manager (capture, replay, filter)
# ============================================================================

set queue_inputs [get_ports {cap_valid cap_data[*] rpl_ready flt_req_valid flt_req_qid[*] flt_req_cid[*]}]
set queue_outputs [get_ports {cap_ready rpl_valid rpl_data[*] rpl_last flt_req_ready flt_rsp_valid flt_rsp_dup}]

set_input_delay  {*}$core_edge -max 400 $queue_inputs
set_input_delay  {*}$core_edge -min 0   $queue_inputs
set_output_delay {*}$core_edge -max 400 $queue_outputs
set_output_delay {*}$core_edge -min 0   $queue_outputs

# ============================================================================
# core_clk : link transmit and receive
# ============================================================================

set link_inputs [get_ports {ltx_ready lrx_valid lrx_flit[*] lrx_ack_valid lrx_ack_nak lrx_ack_seq[*] lrx_ack_par lrx_link_up}]
set link_outputs [get_ports {ltx_valid ltx_flit[*] ltx_ack_valid ltx_ack_nak ltx_ack_seq[*] ltx_ack_par}]

set_input_delay  {*}$core_edge -max 450 $link_inputs
set_input_delay  {*}$core_edge -min 0   $link_inputs
set_output_delay {*}$core_edge -max 450 $link_outputs
set_output_delay {*}$core_edge -min 0   $link_outputs

# ============================================================================
# core_clk : peer fail
# ============================================================================

set_input_delay {*}$core_edge -max 550 [get_ports peer_fail]
set_input_delay {*}$core_edge -min 0   [get_ports peer_fail]

# ============================================================================
# ring_clk : register ring
# ============================================================================

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_edge -max 2250 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 2250 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ============================================================================
# core_clk and ring_clk : scan ports
# ============================================================================

# The chains hold still while scan_en is low, and a chain may start or end
# anywhere in the core, so its ports get all but 100 ps of the period inside
# the block. Shift timing is checked in the shift mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_input_delay  {*}$core_edge -max 100 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0   $core_scan_inputs
set_output_delay {*}$core_edge -max 100 $core_scan_outputs
set_output_delay {*}$core_edge -min 0   $core_scan_outputs
set_input_delay  {*}$ring_edge -max 100 [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_edge -min 0   [get_ports {scan_in[16]}]
set_output_delay {*}$ring_edge -max 100 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_edge -min 0   [get_ports {scan_out[16]}]

# ============================================================================
# Resets
# ============================================================================

# Each raw reset asserts asynchronously into its synchronizer, so its wire is
# bounded to one period of its own clock and has no hold check.

# Core reset wire, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]
# Ring reset wire, bounded to one ring period
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
# Reset assertion is asynchronous, so no hold check
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ============================================================================
# ring_clk and core_clk crossings
# ============================================================================

# Ring accesses reach the core through two-flop synchronizers, with address,
# data and operation held until the acknowledge returns. Each crossing path is
# bounded to one core period from launch, without clock insertion.

# Ring request, address and data into the core synchronizer and capture gate
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core acknowledge, status and reply data into the ring synchronizer and data gate
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core crossings have no common edge, so no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring crossings have no common edge, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
