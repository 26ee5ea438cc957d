`timescale 1ns/1ps
module rce_bank_reset_tb;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  wire ev_credit;
  wire pa_valid;
  wire bank_ready;
  wire scrub_hold;

  always #0.42 core_clk = ~core_clk;

  // idle ports with data unknown, configuration at the registers' reset values
  rce_bank dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ev_valid(1'b0),
    .ev_data('x),
    .ev_credit(ev_credit),
    .cfg_line_rate(20'd688128),
    .cfg_max_stage(3'd5),
    .cfg_burst_cap(16'd16384),
    .pq_valid(1'b0),
    .pq_flow('x),
    .pq_len('x),
    .pa_valid(pa_valid),
    .pa_grant(),
    .pa_rate(),
    .scrub_hold(scrub_hold),
    .bank_ready(bank_ready),
    .scan_en(1'b0),
    .scan_in('x),
    .scan_out()
  );

  // the least reset, 20 ns, which is also over 16 core_clk cycles
  localparam real RESET_NS = 20.0;
  localparam int RUN_CYCLES = 400;
  bit released = 1'b0;
  int unknown [4] = '{0, 0, 0, 0};

  always @(negedge core_clk) begin
    if (released) begin
      unknown[0] += $isunknown(ev_credit);
      unknown[1] += $isunknown(pa_valid);
      unknown[2] += $isunknown(bank_ready);
      unknown[3] += $isunknown(scrub_hold);
    end
  end

  initial begin
    automatic string names [4] = '{"ev_credit", "pa_valid", "bank_ready", "scrub_hold"};
    automatic logic last [4];
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
    end
    #(RESET_NS);
    core_rst_n = 1'b1;
    released = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk);
    last = '{ev_credit, pa_valid, bank_ready, scrub_hold};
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
