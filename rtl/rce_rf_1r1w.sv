module rce_rf_1r1w #(
  parameter int DEPTH = 128
) (
  input  logic clock,
  input  logic scan_en,
  input  logic read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clock;
  logic write_clock;

  rce_clock_gate u_read_gate (
    .clock(clock),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  rce_clock_gate u_write_gate (
    .clock(clock),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clock(write_clock)
  );

  if (DEPTH <= 64) begin : g_macro
    logic [5:0] read_word;
    logic [5:0] write_word;

    assign read_word = 6'(read_address);
    assign write_word = 6'(write_address);

    fakeregfile_64x64 u_array (
      .rclk(read_clock),
      .ren_in(read_enable),
      .raddr_in(read_word),
      .rdata_out(read_data),
      .wclk(write_clock),
      .wen_in(write_enable),
      .waddr_in(write_word),
      .wdata_in(write_data),
      .wmask_in(write_mask)
    );
  end
  else if (DEPTH == 128) begin : g_macro
    fakeregfile_128x64 u_array (
      .rclk(read_clock),
      .ren_in(read_enable),
      .raddr_in(read_address),
      .rdata_out(read_data),
      .wclk(write_clock),
      .wen_in(write_enable),
      .waddr_in(write_address),
      .wdata_in(write_data),
      .wmask_in(write_mask)
    );
  end
  else begin : g_macro
    // two arrays, the address top bit picks one
    logic [1:0][63:0] half_data;
    logic read_half;

    always_ff @(posedge clock) begin
      if (read_enable) begin
        read_half <= read_address[7];
      end
    end

    assign read_data = half_data[read_half];

    for (genvar half = 0; half < 2; half++) begin : g_half
      fakeregfile_128x64 u_array (
        .rclk(read_clock),
        .ren_in(read_enable && read_address[7] == half[0]),
        .raddr_in(read_address[6:0]),
        .rdata_out(half_data[half]),
        .wclk(write_clock),
        .wen_in(write_enable && write_address[7] == half[0]),
        .waddr_in(write_address[6:0]),
        .wdata_in(write_data),
        .wmask_in(write_mask)
      );
    end
  end

endmodule
