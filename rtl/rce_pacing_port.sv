module rce_pacing_port
  import rce_pkg::*;
(
  input  logic core_clk,
  input  logic ready_reset_n,
  input  logic reset_n,

  input  logic pq_valid,
  input  logic [FLOW_BITS-1:0] pq_flow,
  input  logic [13:0] pq_len,
  output logic pq_ready,

  output logic pa_valid,
  output logic pa_grant,
  output logic [FLOW_BITS-1:0] pa_flow,
  output logic [19:0] pa_rate,

  input  logic [BANKS-1:0] bank_ready,
  input  logic [BANKS-1:0] scrub_hold,

  output logic [BANKS-1:0] query_valid,
  output logic [INDEX_BITS-1:0] query_index,
  output logic [13:0] query_length,

  input  logic [BANKS-1:0] answer_valid,
  input  logic [BANKS-1:0] answer_grant,
  input  logic [BANKS-1:0][19:0] answer_rate
);

  localparam int BANK_LATENCY = 6;

  logic [1:0] query_bank;
  logic [FLOW_BITS-1:0] flow_delay [1:BANK_LATENCY];
  logic merged_grant;
  logic [19:0] merged_rate;

  // T1q at the north pins
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      query_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        query_valid[bank] <= pq_valid && pq_ready && pq_flow[1:0] == 2'(bank);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    query_bank <= pq_flow[1:0];
    query_index <= pq_flow[FLOW_BITS-1:2];
    query_length <= pq_len;
  end

  // flow number beside the banks' pipelines
  always_ff @(posedge core_clk) begin
    flow_delay[1] <= {query_index, query_bank};
    for (int stage = 2; stage <= BANK_LATENCY; stage++) begin
      flow_delay[stage] <= flow_delay[stage-1];
    end
  end

  // answer register
  always_comb begin
    merged_grant = 1'b0;
    merged_rate = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      merged_grant = merged_grant | (answer_valid[bank] & answer_grant[bank]);
      merged_rate = merged_rate | (answer_valid[bank] ? answer_rate[bank] : 20'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pa_valid <= 1'b0;
      pa_grant <= 1'b0;
      pa_flow <= '0;
      pa_rate <= '0;
    end else begin
      pa_valid <= |answer_valid;
      pa_grant <= merged_grant;
      pa_flow <= (|answer_valid) ? flow_delay[BANK_LATENCY] : '0;
      pa_rate <= merged_rate;
    end
  end

  // ready once every bank is initialized and no scrubber is starved
  always_ff @(posedge core_clk) begin
    if (!ready_reset_n) begin
      pq_ready <= 1'b0;
    end else begin
      pq_ready <= reset_n && (&bank_ready) && !(|scrub_hold);
    end
  end

endmodule
