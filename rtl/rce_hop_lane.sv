module rce_hop_lane (
  input  logic core_clk,
  input  logic hop_valid,
  input  logic [19:0] queue_length,
  input  logic [15:0] utilization,
  input  logic [3:0] speed,
  input  logic [15:0] recip,
  output logic [15:0] hop_utilization
);

  logic [3:0][20:0] partial;
  logic [15:0] utilization_product;
  logic [3:0] speed_product;
  logic valid_product;

  logic [35:0] product;
  logic [15:0] utilization_sum;
  logic [3:0] speed_sum;
  logic valid_sum;

  logic [35:0] shifted;
  logic [15:0] normalized;
  logic [16:0] total;

  // T4 partial products of four 5-bit slices of the length
  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      partial[slice] <= queue_length[5*slice +: 5] * recip;
    end
    utilization_product <= utilization;
    speed_product <= speed;
    valid_product <= hop_valid;
  end

  // T5 full product
  always_ff @(posedge core_clk) begin
    product <= 36'(partial[0]) + (36'(partial[1]) << 5) + (36'(partial[2]) << 10) + (36'(partial[3]) << 15);
    utilization_sum <= utilization_product;
    speed_sum <= speed_product;
    valid_sum <= valid_product;
  end

  // T6 shift, saturate and add
  assign shifted = product >> (6'd12 + 6'(speed_sum));
  assign normalized = (|shifted[35:16]) ? 16'hffff : shifted[15:0];
  assign total = {1'b0, utilization_sum} + {1'b0, normalized};

  always_ff @(posedge core_clk) begin
    if (!valid_sum) begin
      hop_utilization <= 16'd0;
    end else if (total[16]) begin
      hop_utilization <= 16'hffff;
    end else begin
      hop_utilization <= total[15:0];
    end
  end

endmodule
