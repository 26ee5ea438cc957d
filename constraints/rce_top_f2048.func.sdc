# clocks
create_clock -name core_clk -period 840 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# crossings between core_clk and ring_clk
# The two clocks are asynchronous. Every crossing is a request or acknowledge
# into an rce_sync pair, or address and data held stable until the acknowledge
# arrives, so each is bounded to one core_clk period and has no hold check.
set_max_delay 840 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 840 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# scan held off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# feedback, west edge
set feedback_inputs [get_ports {fb_valid fb_data[*]}]
set_input_delay {*}$core_outside -max 380 $feedback_inputs
set_input_delay {*}$core_outside -min 0 $feedback_inputs
set_output_delay {*}$core_outside -max 380 [get_ports fb_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fb_ready]

# pacing query and answer, north edge
set query_inputs [get_ports {pq_valid pq_flow[*] pq_len[*]}]
set pacing_outputs [get_ports {pq_ready pa_valid pa_grant pa_flow[*] pa_rate[*]}]
set_input_delay {*}$core_outside -max 546 $query_inputs
set_input_delay {*}$core_outside -min 0 $query_inputs
set_output_delay {*}$core_outside -max 546 $pacing_outputs
set_output_delay {*}$core_outside -min 0 $pacing_outputs

# register ring, south edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan ports, chain 19 on ring_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 168 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 168 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 1000 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max 1000 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[19]}]

# resets
# Both resets are asserted asynchronously and enter only their two-flop
# synchronizers, so the pin is bounded to one period of its clock and has no
# hold check.
set_max_delay 840 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so they take 10 percent.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
