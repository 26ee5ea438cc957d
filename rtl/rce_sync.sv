module rce_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] flops;

  always_ff @(posedge clock) begin
    flops <= {flops[STAGES-2:0], data_in};
  end

  assign data_out = flops[STAGES-1];

endmodule
