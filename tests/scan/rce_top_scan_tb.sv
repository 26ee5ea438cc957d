`timescale 1ns/1ps
module rce_top_scan_tb;
  `include "chains.svh"
  `include "scan_shift.svh"

  rce_top dut (
    .core_clk(shift_clock),
    .ring_clk(shift_clock),
    .core_rst_n(1'bx),
    .ring_rst_n(1'bx),
    .fb_valid(1'bx),
    .fb_data('x),
    .fb_ready(),
    .pq_valid(1'bx),
    .pq_flow('x),
    .pq_len('x),
    .pq_ready(),
    .pa_valid(),
    .pa_grant(),
    .pa_flow(),
    .pa_rate(),
    .ring_in_valid(1'bx),
    .ring_in_data('x),
    .ring_node_id('x),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
