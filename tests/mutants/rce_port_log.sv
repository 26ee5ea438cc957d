module rce_port_log
  import rce_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic fb_ready,
  input  logic pq_ready,
  input  logic pa_valid,
  input  logic pa_grant,
  input  logic [FLOW_BITS-1:0] pa_flow,
  input  logic [19:0] pa_rate,
  input  logic ring_out_valid,
  input  logic [63:0] ring_out_data,
  input  logic [19:0] scan_out
);

  localparam int PORT_BITS = 4 + FLOW_BITS + 20 + 1 + 64 + 20;

  logic [PORT_BITS-1:0] ports;
  logic [PORT_BITS-1:0] last;
  bit started = 1'b0;

  assign ports = {fb_ready, pq_ready, pa_valid, pa_grant, pa_flow, pa_rate, ring_out_valid, ring_out_data, scan_out};

  // every output on both edges of both clocks, printed when it changes
  always @(posedge core_clk or negedge core_clk or posedge ring_clk or negedge ring_clk) begin
    if (!started || ports !== last) begin
      $display("ports %0.3f %h", $realtime, ports);
      last = ports;
      started = 1'b1;
    end
  end

endmodule

bind rce_top rce_port_log u_port_log (.*);
