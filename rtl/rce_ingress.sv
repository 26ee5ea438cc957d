module rce_ingress
  import rce_pkg::*;
(
  input  logic core_clk,
  input  logic ready_reset_n,
  input  logic reset_n,

  input  logic fb_valid,
  input  logic [255:0] fb_data,
  output logic fb_ready,

  input  logic table_steal,
  input  logic class_access,
  input  logic [7:0] class_address,
  output logic table_enable,
  output logic [7:0] table_address,
  input  logic [63:0] table_read_data,

  input  logic [BANKS-1:0] queue_read,
  output logic [BANKS-1:0] queue_write,
  output logic [63:0] queue_entry
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH) + 1;

  typedef struct packed {
    logic [1:0] bank;
    logic [INDEX_BITS-1:0] index;
    logic [COARSE_BITS-1:0] coarse_time;
    logic [7:0] base_rtt;
    logic [7:0] eta;
    logic [9:0] step;
  } sideband_t;

  logic t1_valid;
  logic [FLOW_BITS-1:0] t1_flow;
  logic [7:0] t1_class;
  logic [2:0] t1_hop_count;
  logic [COARSE_BITS-1:0] t1_coarse_time;
  logic [HOPS*40-1:0] t1_hops;
  logic t1_drop;

  logic t2_valid;
  logic [FLOW_BITS-1:0] t2_flow;
  logic [COARSE_BITS-1:0] t2_coarse_time;
  logic [HOPS-1:0] t2_hop_valid;
  logic [HOPS*40-1:0] t2_hops;

  logic t3_valid;
  sideband_t t3_side;
  logic [HOPS-1:0] t3_hop_valid;
  logic [HOPS*40-1:0] t3_hops;
  logic [15:0] t3_recip;

  logic [HOPS-1:0][15:0] hop_utilization;
  logic [15:0] worst;

  logic [8:4] side_valid;
  sideband_t side [4:8];

  logic [COUNT_BITS-1:0] reserved [BANKS];
  logic [COUNT_BITS-1:0] settled [BANKS];
  logic [BANKS-1:0] reserve;
  logic [BANKS-1:0] drop;
  logic [BANKS-1:0] fits;
  logic [BANKS-1:0] fits_another;
  logic room;

  // T1 event at the pins
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= fb_valid && fb_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    t1_flow <= fb_data[FLOW_BITS-1:0];
    t1_class <= fb_data[19:12];
    t1_hop_count <= fb_data[22:20];
    t1_coarse_time <= fb_data[44:32];
    t1_hops <= fb_data[255:56];
  end

  assign t1_drop = t1_hop_count == 3'd0;

  // T2 class table read, empty events dropped
  assign table_enable = class_access || (t1_valid && !t1_drop);
  assign table_address = class_access ? class_address : t1_class;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid && !t1_drop;
    end
  end

  always_ff @(posedge core_clk) begin
    t2_flow <= t1_flow;
    t2_coarse_time <= t1_coarse_time;
    t2_hops <= t1_hops;
    for (int hop = 0; hop < HOPS; hop++) begin
      t2_hop_valid[hop] <= t1_hop_count > 3'(hop);
    end
  end

  // T3 class word
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    t3_side.bank <= t2_flow[1:0];
    t3_side.index <= t2_flow[FLOW_BITS-1:2];
    t3_side.coarse_time <= t2_coarse_time;
    t3_side.base_rtt <= table_read_data[7:0];
    t3_side.eta <= table_read_data[31:24];
    t3_side.step <= table_read_data[41:32];
    t3_recip <= table_read_data[23:8];
    t3_hop_valid <= t2_hop_valid;
    t3_hops <= t2_hops;
  end

  // T4 to T6 hop lanes
  for (genvar hop = 0; hop < HOPS; hop++) begin : lanes
    rce_hop_lane u_hop_lane (
      .core_clk(core_clk),
      .hop_valid(t3_hop_valid[hop]),
      .queue_length(t3_hops[40*hop +: 20]),
      .utilization(t3_hops[40*hop+20 +: 16]),
      .speed(t3_hops[40*hop+36 +: 4]),
      .recip(t3_recip),
      .hop_utilization(hop_utilization[hop])
    );
  end

  // T7 and T8 worst hop
  rce_worst_hop u_worst_hop (
    .core_clk(core_clk),
    .hop_utilization(hop_utilization),
    .worst(worst)
  );

  // entry fields beside the lanes
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      side_valid <= '0;
    end else begin
      side_valid <= {side_valid[7:4], t3_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    side[4] <= t3_side;
    for (int stage = 5; stage <= 8; stage++) begin
      side[stage] <= side[stage-1];
    end
  end

  // T9 queue entry
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      queue_write <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        queue_write[bank] <= side_valid[8] && side[8].bank == 2'(bank);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    queue_entry <= {side[8].step, side[8].eta, side[8].base_rtt, side[8].coarse_time, worst, 9'(side[8].index)};
  end

  // reservation counts
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      reserve[bank] = fb_valid && fb_ready && fb_data[1:0] == 2'(bank);
      drop[bank] = t1_valid && t1_drop && t1_flow[1:0] == 2'(bank);
      settled[bank] = reserved[bank] - COUNT_BITS'(drop[bank]) - COUNT_BITS'(queue_read[bank]);
      fits[bank] = settled[bank] <= COUNT_BITS'(QUEUE_DEPTH - 1);
      fits_another[bank] = settled[bank] <= COUNT_BITS'(QUEUE_DEPTH - 2);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!reset_n) begin
        reserved[bank] <= '0;
      end else if (reserve[bank]) begin
        reserved[bank] <= settled[bank] + COUNT_BITS'(1);
      end else begin
        reserved[bank] <= settled[bank];
      end
    end
  end

  // ready for one more event in every queue
  assign room = (&fits) && !(fb_valid && fb_ready && !fits_another[fb_data[1:0]]);

  always_ff @(posedge core_clk) begin
    if (!ready_reset_n) begin
      fb_ready <= 1'b0;
    end else begin
      fb_ready <= reset_n && !table_steal && room;
    end
  end

endmodule
