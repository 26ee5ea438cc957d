module rce_bank_queue
  import rce_pkg::*;
(
  input  logic core_clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic write_valid,
  input  logic [63:0] write_data,
  input  logic credit_return,
  output logic read,
  output logic read_valid,
  output logic [63:0] read_data
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] entries;
  logic [3:0] credits;

  assign read = entries != '0 && credits != 4'd0;

  rce_rf_1r1w #(
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clock(core_clk),
    .scan_en(scan_en),
    .read_enable(read),
    .read_address(read_pointer),
    .read_data(read_data),
    .write_enable(write_valid),
    .write_address(write_pointer),
    .write_data(write_data),
    .write_mask({64{1'b1}})
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entries <= '0;
      credits <= 4'd0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_valid);
      read_pointer <= read_pointer + POINTER_BITS'(read);
      entries <= entries + (POINTER_BITS+1)'(write_valid) - (POINTER_BITS+1)'(read);
      credits <= credits + 4'(credit_return) - 4'(read);
      read_valid <= read;
    end
  end

  // the reservation counts at the pins keep every write within the queue
  no_overflow: assert property (@(posedge core_clk) disable iff (!reset_n) write_valid |-> entries != (POINTER_BITS+1)'(QUEUE_DEPTH));
  no_excess_credit: assert property (@(posedge core_clk) disable iff (!reset_n) credit_return |-> credits != 4'(EVENT_BUFFER_DEPTH));

endmodule
