`timescale 1ns/1ps
module rce_top_reset_tb;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire fb_ready;
  wire pq_ready;
  wire pa_valid;
  wire ring_out_valid;

  // functional clocks, out of phase
  always #0.42 core_clk = ~core_clk;
  initial #1.3 forever #2.5 ring_clk = ~ring_clk;

  // idle ports, data unknown
  rce_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .fb_valid(1'b0),
    .fb_data('x),
    .fb_ready(fb_ready),
    .pq_valid(1'b0),
    .pq_flow('x),
    .pq_len('x),
    .pq_ready(pq_ready),
    .pa_valid(pa_valid),
    .pa_grant(),
    .pa_flow(),
    .pa_rate(),
    .ring_in_valid(1'b0),
    .ring_in_data('x),
    .ring_node_id(6'd1),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(),
    .scan_en(1'b0),
    .scan_in('x),
    .scan_out()
  );

  // both resets at the least length, 20 ns, which is also over 16 core_clk cycles
  localparam real RESET_NS = 20.0;
  localparam int RUN_CYCLES = 400;
  bit released = 1'b0;
  int unknown [4] = '{0, 0, 0, 0};

  always @(negedge core_clk) begin
    if (released) begin
      unknown[0] += $isunknown(fb_ready);
      unknown[1] += $isunknown(pq_ready);
      unknown[2] += $isunknown(pa_valid);
    end
  end

  always @(negedge ring_clk) begin
    if (released) begin
      unknown[3] += $isunknown(ring_out_valid);
    end
  end

  initial begin
    automatic string names [4] = '{"fb_ready", "pq_ready", "pa_valid", "ring_out_valid"};
    automatic logic last [4];
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk);
    last = '{fb_ready, pq_ready, pa_valid, ring_out_valid};
    for (int output_index = 0; output_index < 4; output_index++) begin
      if (unknown[output_index] == 0) begin
        $display("pass: %s known in every cycle after the reset, %b at the end", names[output_index], last[output_index]);
      end else begin
        $error("fail: %s unknown in %0d cycles after the reset", names[output_index], unknown[output_index]);
      end
    end
    $finish;
  end
endmodule
