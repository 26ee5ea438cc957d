# shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register files have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# events and reset, south edge
set_input_delay {*}$outside -max 135 [get_ports core_rst_n]
set_input_delay {*}$outside -min 5 [get_ports core_rst_n]
set_input_delay {*}$outside -max 225 [get_ports ev_valid]
set_input_delay {*}$outside -min 20 [get_ports ev_valid]
set_input_delay {*}$outside -max 200 [get_ports {ev_data[*]}]
set_input_delay {*}$outside -min 10 [get_ports {ev_data[*]}]
set_output_delay {*}$outside -max 175 [get_ports ev_credit]
set_output_delay {*}$outside -min -20 [get_ports ev_credit]

# status, south edge
set_output_delay {*}$outside -max 365 [get_ports bank_ready]
set_output_delay {*}$outside -min 60 [get_ports bank_ready]

# scan, south edge
# The top gives its scan ports a fifth of the shift period, and the bank pins see all of it.
set_input_delay {*}$outside -max 2170 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2160 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -10 [get_ports {scan_out[*]}]

# configuration, north edge
set_input_delay {*}$outside -max 340 [get_ports {cfg_line_rate[*]}]
set_input_delay {*}$outside -min 40 [get_ports {cfg_line_rate[*]}]
set_input_delay {*}$outside -max 245 [get_ports {cfg_max_stage[*]}]
set_input_delay {*}$outside -min 35 [get_ports {cfg_max_stage[*]}]
set_input_delay {*}$outside -max 285 [get_ports {cfg_burst_cap[*]}]
set_input_delay {*}$outside -min 40 [get_ports {cfg_burst_cap[*]}]

# pacing, north edge
set_input_delay {*}$outside -max 205 [get_ports pq_valid]
set_input_delay {*}$outside -min 25 [get_ports pq_valid]
set_input_delay {*}$outside -max 250 [get_ports {pq_flow[*]}]
set_input_delay {*}$outside -min 35 [get_ports {pq_flow[*]}]
set_input_delay {*}$outside -max 250 [get_ports {pq_len[*]}]
set_input_delay {*}$outside -min 35 [get_ports {pq_len[*]}]
set_output_delay {*}$outside -max 225 [get_ports pa_valid]
set_output_delay {*}$outside -min 15 [get_ports pa_valid]
set_output_delay {*}$outside -max 190 [get_ports pa_grant]
set_output_delay {*}$outside -min 15 [get_ports pa_grant]
set_output_delay {*}$outside -max 200 [get_ports {pa_rate[*]}]
set_output_delay {*}$outside -min 5 [get_ports {pa_rate[*]}]
set_output_delay {*}$outside -max 225 [get_ports scrub_hold]
set_output_delay {*}$outside -min 20 [get_ports scrub_hold]
