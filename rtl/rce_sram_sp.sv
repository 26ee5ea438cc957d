module rce_sram_sp (
  input  logic clock,
  input  logic scan_en,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clock;

  rce_clock_gate u_gate (
    .clock(clock),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  fakeram_256x64 u_array (
    .clk(gated_clock),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
