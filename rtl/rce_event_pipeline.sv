module rce_event_pipeline
  import rce_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic [19:0] line_rate,
  input  logic [2:0] max_stage,
  input  logic head_valid,
  input  logic [63:0] head_data,
  output logic issue,
  output logic [1:0] state_read_enable,
  output logic [INDEX_BITS-2:0] state_read_address,
  input  logic [1:0][63:0] state_read_data,
  output logic write_valid,
  output logic [INDEX_BITS-1:0] write_index,
  output logic [63:0] write_word,
  output logic copy_valid,
  output logic [INDEX_BITS-1:0] copy_index,
  output logic [19:0] copy_rate
);

  typedef struct packed {
    logic [19:0] target;
    logic [9:0] step;
    logic multiply;
    logic rebase;
    logic [2:0] stage;
    logic [12:0] rebase_time;
  } pending_update_t;

  logic [18:2] stage_valid;
  logic [INDEX_BITS-1:0] stage_index [2:18];
  logic [55:0] stage_word [16:18];
  pending_update_t pending [4:15];

  // issue
  logic [INDEX_BITS-1:0] head_index;
  logic hazard;

  assign head_index = head_data[INDEX_BITS-1:0];

  // An event of the flow in e16 does not block, because its write is in e17
  // when this event reaches e3, and e3 forwards it.
  always_comb begin
    hazard = 1'b0;
    for (int stage = 2; stage <= 15; stage++) begin
      if (stage_valid[stage] && stage_index[stage] == head_index) begin
        hazard = 1'b1;
      end
    end
  end

  assign issue = head_valid && !hazard;
  assign state_read_address = head_index[INDEX_BITS-1:1];
  assign state_read_enable[0] = issue && !head_index[0];
  assign state_read_enable[1] = issue && head_index[0];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[17:2], issue};
    end
  end

  always_ff @(posedge clock) begin
    stage_index[2] <= head_index;
    for (int stage = 3; stage <= 18; stage++) begin
      stage_index[stage] <= stage_index[stage-1];
    end
  end

  // e2
  logic [15:0] e2_utilization;
  logic [12:0] e2_time;
  logic [7:0] e2_base_rtt;
  logic [7:0] e2_eta;
  logic [9:0] e2_step;

  always_ff @(posedge clock) begin
    if (issue) begin
      e2_utilization <= head_data[24:9];
      e2_time <= head_data[37:25];
      e2_base_rtt <= head_data[45:38];
      e2_eta <= head_data[53:46];
      e2_step <= head_data[63:54];
    end
  end

  // e3, stored or forwarded word
  logic [56:20] e3_word;
  logic [15:0] e3_utilization;
  logic [12:0] e3_time;
  logic [7:0] e3_base_rtt;
  logic [7:0] e3_eta;
  logic [9:0] e3_step;

  always_ff @(posedge clock) begin
    if (stage_valid[17] && stage_index[17] == stage_index[2]) begin
      e3_word <= {1'b0, stage_word[17][55:20]};
    end
    else if (stage_valid[18] && stage_index[18] == stage_index[2]) begin
      e3_word <= {1'b0, stage_word[18][55:20]};
    end
    else begin
      e3_word <= state_read_data[stage_index[2][0]][56:20];
    end
    e3_utilization <= e2_utilization;
    e3_time <= e2_time;
    e3_base_rtt <= e2_base_rtt;
    e3_eta <= e2_eta;
    e3_step <= e2_step;
  end

  // e4, multiply and re-base decisions, product halves
  logic [19:0] e3_target;
  logic [2:0] e3_stage;
  logic [12:0] e3_rebase_time;
  logic e3_fresh;
  logic [12:0] e3_age;
  logic e3_multiply;
  logic e3_rebase;
  logic [2:0] e3_next_stage;
  logic [23:0] e4_product_low;
  logic [23:0] e4_product_high;
  logic [15:0] e4_utilization;

  assign e3_target = e3_word[39:20];
  assign e3_stage = e3_word[42:40];
  assign e3_rebase_time = e3_word[55:43];
  assign e3_fresh = e3_word[56];
  assign e3_age = e3_time - e3_rebase_time;
  assign e3_multiply = e3_utilization >= {4'b0, e3_eta, 4'b0} || e3_stage >= max_stage;
  assign e3_rebase = e3_fresh || e3_age >= {5'b0, e3_base_rtt};

  always_comb begin
    if (!e3_rebase) begin
      e3_next_stage = e3_stage;
    end
    else if (e3_multiply) begin
      e3_next_stage = 3'd0;
    end
    else if (e3_stage == 3'd7) begin
      e3_next_stage = 3'd7;
    end
    else begin
      e3_next_stage = e3_stage + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    e4_product_low <= e3_target * e3_eta[3:0];
    e4_product_high <= e3_target * e3_eta[7:4];
    e4_utilization <= e3_utilization;
    pending[4].target <= e3_target;
    pending[4].step <= e3_step;
    pending[4].multiply <= e3_multiply;
    pending[4].rebase <= e3_rebase;
    pending[4].stage <= e3_next_stage;
    pending[4].rebase_time <= e3_rebase ? e3_time : e3_rebase_time;
    for (int stage = 5; stage <= 15; stage++) begin
      pending[stage] <= pending[stage-1];
    end
  end

  // e5, product of target and eta
  logic [27:0] e5_product;
  logic [15:0] e5_utilization;

  always_ff @(posedge clock) begin
    e5_product <= {e4_product_high, 4'b0} + {4'b0, e4_product_low};
    e5_utilization <= e4_utilization;
  end

  // e6 to e15
  logic [19:0] quotient;
  logic overflow;

  rce_divider u_divider (
    .clock(clock),
    .product(e5_product),
    .divisor(e5_utilization),
    .quotient(quotient),
    .overflow(overflow)
  );

  // e16, step, clamp and new word
  logic [19:0] base;
  logic [20:0] stepped;
  logic stepped_zero;
  logic above_line;
  logic [19:0] new_rate;

  always_comb begin
    if (!pending[15].multiply) begin
      base = pending[15].target;
    end
    else if (overflow) begin
      base = line_rate;
    end
    else begin
      base = quotient;
    end
  end

  // The clamp tests are formed from base and step beside the sum, so that
  // they do not wait for its carry.
  assign stepped = {1'b0, base} + {9'b0, pending[15].step, 2'b0};
  assign stepped_zero = base == '0 && pending[15].step == '0;
  assign above_line = stepped > {1'b0, line_rate} || (stepped_zero && line_rate == '0);

  always_comb begin
    if (above_line) begin
      new_rate = line_rate;
    end
    else if (stepped_zero) begin
      new_rate = 20'd1;
    end
    else begin
      new_rate = stepped[19:0];
    end
  end

  always_ff @(posedge clock) begin
    stage_word[16][19:0] <= new_rate;
    stage_word[16][39:20] <= pending[15].rebase ? new_rate : pending[15].target;
    stage_word[16][42:40] <= pending[15].stage;
    stage_word[16][55:43] <= pending[15].rebase_time;
    stage_word[17] <= stage_word[16];
    stage_word[18] <= stage_word[17];
  end

  // e17 launches the writes, e18 keeps them a cycle longer for forwarding
  assign write_valid = stage_valid[17];
  assign write_index = stage_index[17];
  assign write_word = {8'b0, stage_word[17]};
  assign copy_valid = stage_valid[18];
  assign copy_index = stage_index[18];
  assign copy_rate = stage_word[18][19:0];

endmodule
