module rce_event_link (
  input  logic core_clk,
  input  logic reset_n,
  input  logic queue_valid,
  input  logic [63:0] queue_data,
  output logic ev_valid,
  output logic [63:0] ev_data,
  input  logic ev_credit,
  output logic credit_return
);

  logic west_valid;
  logic [63:0] west_data;

  // west column, then south strip beside the bank
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      west_valid <= 1'b0;
      ev_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      west_valid <= queue_valid;
      ev_valid <= west_valid;
      credit_return <= ev_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    west_data <= queue_data;
    ev_data <= west_data;
  end

endmodule
