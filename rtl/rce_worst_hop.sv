module rce_worst_hop
  import rce_pkg::*;
(
  input  logic core_clk,
  input  logic [HOPS-1:0][15:0] hop_utilization,
  output logic [15:0] worst
);

  logic [2:0][15:0] pair;
  logic first_over_second;
  logic first_over_third;
  logic second_over_third;

  // T7 three pairs
  always_ff @(posedge core_clk) begin
    pair[0] <= (hop_utilization[0] >= hop_utilization[1]) ? hop_utilization[0] : hop_utilization[1];
    pair[1] <= (hop_utilization[2] >= hop_utilization[3]) ? hop_utilization[2] : hop_utilization[3];
    pair[2] <= hop_utilization[4];
  end

  // T8 final compare, three comparisons side by side
  assign first_over_second = pair[0] >= pair[1];
  assign first_over_third = pair[0] >= pair[2];
  assign second_over_third = pair[1] >= pair[2];

  always_ff @(posedge core_clk) begin
    if (first_over_second && first_over_third) begin
      worst <= pair[0];
    end else if (!first_over_second && second_over_third) begin
      worst <= pair[1];
    end else begin
      worst <= pair[2];
    end
  end

endmodule
