module rce_reset (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  output logic ready_reset_n,
  output logic core_reset_n,
  output logic [3:0] bank_reset_n,
  output logic ring_reset_n,
  output logic core_running,
  output logic ring_running
);

  // core domain
  rce_sync u_core_sync (
    .clock(core_clk),
    .data_in(core_rst_n),
    .data_out(ready_reset_n)
  );

  // the ready registers clear one cycle ahead of the logic behind them
  always_ff @(posedge core_clk) begin
    core_reset_n <= ready_reset_n;
  end

  // one register beside each bank, kept apart from core_reset_n in synthesis
  always_ff @(posedge core_clk) begin
    bank_reset_n <= {4{ready_reset_n}};
  end

  // ring domain
  rce_sync u_ring_sync (
    .clock(ring_clk),
    .data_in(ring_rst_n),
    .data_out(ring_reset_n)
  );

  // reset status across
  rce_sync u_core_status_sync (
    .clock(ring_clk),
    .data_in(core_reset_n),
    .data_out(core_running)
  );

  rce_sync u_ring_status_sync (
    .clock(core_clk),
    .data_in(ring_reset_n),
    .data_out(ring_running)
  );

endmodule
