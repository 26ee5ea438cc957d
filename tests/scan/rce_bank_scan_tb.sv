`timescale 1ns/1ps
module rce_bank_scan_tb;
  `include "chains.svh"
  `include "scan_shift.svh"

  rce_bank dut (
    .core_clk(shift_clock),
    .core_rst_n(1'bx),
    .ev_valid(1'bx),
    .ev_data('x),
    .ev_credit(),
    .bank_ready(),
    .cfg_line_rate('x),
    .cfg_max_stage('x),
    .cfg_burst_cap('x),
    .pq_valid(1'bx),
    .pq_flow('x),
    .pq_len('x),
    .pa_valid(),
    .pa_grant(),
    .pa_rate(),
    .scrub_hold(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
