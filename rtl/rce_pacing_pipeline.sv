module rce_pacing_pipeline
  import rce_pkg::INDEX_BITS;
#(
  parameter int TIME_BITS = 32,
  parameter int SATURATION_BITS = 29,
  parameter int SCRUB_LIMIT_BITS = 16
) (
  input  logic clock,
  input  logic reset_n,
  input  logic ready,
  input  logic [19:0] line_rate,
  input  logic [15:0] burst_cap,
  input  logic query_valid,
  input  logic [INDEX_BITS-1:0] query_flow,
  input  logic [13:0] query_length,
  output logic answer_valid,
  output logic answer_grant,
  output logic [19:0] answer_rate,
  output logic scrub_hold,
  output logic [1:0] pacing_read_enable,
  output logic [1:0][INDEX_BITS-2:0] pacing_read_address,
  input  logic [1:0][63:0] pacing_read_data,
  output logic [1:0] pacing_write_enable,
  output logic [1:0][INDEX_BITS-2:0] pacing_write_address,
  output logic [1:0][63:0] pacing_write_data,
  output logic [1:0] copy_read_enable,
  output logic [INDEX_BITS-3:0] copy_read_address,
  input  logic [1:0][63:0] copy_read_data,
  input  logic event_valid,
  input  logic [INDEX_BITS-1:0] event_index,
  input  logic [19:0] event_rate
);

  localparam logic [TIME_BITS-1:0] SATURATION_VALUE = TIME_BITS'((64'd1 << SATURATION_BITS) - 1);
  localparam int PART_BITS = (SATURATION_BITS + 2) / 3;

  logic [31:0] cap_credit;

  assign cap_credit = {3'b0, burst_cap, 13'b0};

  // cycle counts
  // The pacing word is written from p6, four cycles after its query took
  // now in p2, so write_time runs four cycles behind now.
  logic [TIME_BITS-1:0] now;
  logic [TIME_BITS-1:0] write_time;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      now <= '0;
      write_time <= '0 - TIME_BITS'(4);
    end
    else if (ready) begin
      now <= now + 1'b1;
      write_time <= write_time + 1'b1;
    end
  end

  // p1, pin registers
  logic p1_valid;
  logic [INDEX_BITS-1:0] p1_flow;
  logic [13:0] p1_length;
  logic query_entering;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      p1_valid <= 1'b0;
    end
    else begin
      p1_valid <= query_valid;
    end
  end

  always_ff @(posedge clock) begin
    p1_flow <= query_flow;
    p1_length <= query_length;
  end

  assign query_entering = p1_valid && ready;

  // array reads, the scrubber takes the other pacing array
  logic scrub_read_enable;
  logic scrub_read_array;
  logic [INDEX_BITS-2:0] scrub_read_address;

  for (genvar array = 0; array < 2; array++) begin : g_read
    logic query_read;

    assign query_read = query_entering && p1_flow[0] == 1'(array);
    assign pacing_read_enable[array] = query_read || (scrub_read_enable && scrub_read_array == 1'(array));
    assign pacing_read_address[array] = query_read ? p1_flow[INDEX_BITS-1:1] : scrub_read_address;
    assign copy_read_enable[array] = query_read;
  end

  assign copy_read_address = p1_flow[INDEX_BITS-1:2];

  // query stages
  logic [7:2] stage_valid;
  logic [INDEX_BITS-1:0] stage_flow [2:7];
  logic [13:0] stage_length [2:5];
  logic [19:0] stage_rate [3:5];
  logic [28:0] stage_credit [3:4];
  logic [2:0] stage_source [3:4];
  logic [28:0] result_credit [6:9];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[6:2], query_entering};
    end
  end

  always_ff @(posedge clock) begin
    stage_flow[2] <= p1_flow;
    for (int stage = 3; stage <= 7; stage++) begin
      stage_flow[stage] <= stage_flow[stage-1];
    end
    stage_length[2] <= p1_length;
    for (int stage = 3; stage <= 5; stage++) begin
      stage_length[stage] <= stage_length[stage-1];
    end
  end

  // p2, nearest same-flow query ahead
  logic [2:0] match_distance;

  always_comb begin
    match_distance = '0;
    for (int distance = 5; distance >= 1; distance--) begin
      if (stage_valid[2 + distance] && stage_flow[2 + distance] == stage_flow[2]) begin
        match_distance = 3'(distance);
      end
    end
  end

  // p3, elapsed cycles, rate and stored credit
  logic [63:0] pacing_word;
  logic [63:0] copy_word;
  logic [TIME_BITS-1:0] elapsed;
  logic [19:0] stored_rate;
  logic [19:0] selected_rate;
  logic [SATURATION_BITS-1:0] p3_elapsed;

  assign pacing_word = pacing_read_data[stage_flow[2][0]];
  assign copy_word = copy_read_data[stage_flow[2][0]];
  assign elapsed = now - pacing_word[32 +: TIME_BITS];
  assign stored_rate = stage_flow[2][1] ? copy_word[51:32] : copy_word[19:0];
  assign selected_rate = (event_valid && event_index == stage_flow[2]) ? event_rate : stored_rate;

  always_ff @(posedge clock) begin
    if (match_distance != 0) begin
      p3_elapsed <= SATURATION_BITS'(match_distance);
    end
    else if (elapsed >= SATURATION_VALUE) begin
      p3_elapsed <= SATURATION_VALUE[SATURATION_BITS-1:0];
    end
    else begin
      p3_elapsed <= elapsed[SATURATION_BITS-1:0];
    end
    if (selected_rate < line_rate) begin
      stage_rate[3] <= selected_rate;
    end
    else begin
      stage_rate[3] <= line_rate;
    end
    stage_credit[3] <= pacing_word[28:0];
    stage_source[3] <= match_distance;
    stage_rate[4] <= stage_rate[3];
    stage_credit[4] <= stage_credit[3];
    stage_source[4] <= stage_source[3];
    stage_rate[5] <= stage_rate[4];
  end

  // p4 and p5, refill product
  logic [PART_BITS+19:0] p4_low_product;
  logic [PART_BITS+19:0] p4_middle_product;
  logic [SATURATION_BITS-2*PART_BITS+19:0] p4_high_product;
  logic [63:0] refill_product;
  logic [31:0] p5_refill;
  logic p5_cap_grant;
  logic [15:0] p5_cap_debit;
  logic p5_forward_last;
  logic [28:0] p5_credit;

  always_ff @(posedge clock) begin
    p4_low_product <= p3_elapsed[PART_BITS-1:0] * stage_rate[3];
    p4_middle_product <= p3_elapsed[2*PART_BITS-1:PART_BITS] * stage_rate[3];
    p4_high_product <= p3_elapsed[SATURATION_BITS-1:2*PART_BITS] * stage_rate[3];
  end

  assign refill_product = (64'(p4_high_product) << (2 * PART_BITS)) + (64'(p4_middle_product) << PART_BITS) + 64'(p4_low_product);

  always_ff @(posedge clock) begin
    p5_refill <= |refill_product[63:32] ? '1 : refill_product[31:0];
    p5_cap_grant <= burst_cap >= {2'b0, stage_length[4]};
    p5_cap_debit <= burst_cap - {2'b0, stage_length[4]};
  end

  // credit of the query ahead, chosen a stage early
  // A query two to five cycles ahead has its result in p6 or the delay line
  // already, so only the query one ahead is left to the credit step.
  always_ff @(posedge clock) begin
    p5_forward_last <= stage_source[4] == 3'd1;
    case (stage_source[4])
      3'd2: p5_credit <= result_credit[6];
      3'd3: p5_credit <= result_credit[7];
      3'd4: p5_credit <= result_credit[8];
      3'd5: p5_credit <= result_credit[9];
      default: p5_credit <= stage_credit[4];
    endcase
  end

  // p6, credit step
  // A credit never exceeds cap << 13, so credits keep 29 bits. The sums with
  // and without the debit and against the cap are formed side by side and
  // chosen by their signs, so the credit loop through p6 stays within one
  // cycle.
  logic [28:0] credit_in;
  logic [33:0] sum;
  logic [33:0] cap_margin;
  logic [33:0] debit_margin;
  logic grant;
  logic [28:0] credit_out;

  assign credit_in = p5_forward_last ? result_credit[6] : p5_credit;

  assign sum = {5'b0, credit_in} + {2'b0, p5_refill};
  assign cap_margin = {5'b0, credit_in} + {2'b0, p5_refill} - {2'b0, cap_credit};
  assign debit_margin = {5'b0, credit_in} + {2'b0, p5_refill} - {7'b0, stage_length[5], 13'b0};

  always_comb begin
    if (!cap_margin[33]) begin
      grant = p5_cap_grant;
      credit_out = p5_cap_grant ? {p5_cap_debit, 13'b0} : cap_credit[28:0];
    end
    else begin
      grant = !debit_margin[33];
      credit_out = grant ? debit_margin[28:0] : sum[28:0];
    end
  end

  // answer register at the pins
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      answer_grant <= 1'b0;
      answer_rate <= '0;
    end
    else begin
      answer_grant <= stage_valid[5] && grant;
      answer_rate <= stage_valid[5] ? stage_rate[5] : '0;
    end
  end

  assign answer_valid = stage_valid[6];

  always_ff @(posedge clock) begin
    result_credit[6] <= credit_out;
    for (int stage = 7; stage <= 9; stage++) begin
      result_credit[stage] <= result_credit[stage-1];
    end
  end

  // scrubber
  logic [5:1] ahead_valid;
  logic [INDEX_BITS-1:0] ahead_flow [1:5];
  logic scrub_write_valid;
  logic scrub_write_array;
  logic [INDEX_BITS-2:0] scrub_write_address;

  assign ahead_valid = stage_valid[7:3];

  always_comb begin
    for (int distance = 1; distance <= 5; distance++) begin
      ahead_flow[distance] = stage_flow[2 + distance];
    end
  end

  rce_scrubber #(
    .TIME_BITS(TIME_BITS),
    .SATURATION_BITS(SATURATION_BITS),
    .SCRUB_LIMIT_BITS(SCRUB_LIMIT_BITS)
  ) u_scrubber (
    .clock(clock),
    .reset_n(reset_n),
    .ready(ready),
    .query_entering(query_entering),
    .query_array(p1_flow[0]),
    .read_enable(scrub_read_enable),
    .read_array(scrub_read_array),
    .read_address(scrub_read_address),
    .read_data(pacing_read_data),
    .now(now),
    .ahead_valid(ahead_valid),
    .ahead_flow(ahead_flow),
    .write_valid(scrub_write_valid),
    .write_array(scrub_write_array),
    .write_address(scrub_write_address),
    .hold(scrub_hold)
  );

  // pacing writes from p6, the query's and the scrubber's on the other array
  for (genvar array = 0; array < 2; array++) begin : g_write
    logic query_write;

    assign query_write = stage_valid[6] && stage_flow[6][0] == 1'(array);
    assign pacing_write_enable[array] = query_write || (scrub_write_valid && scrub_write_array == 1'(array));
    assign pacing_write_address[array] = query_write ? stage_flow[6][INDEX_BITS-1:1] : scrub_write_address;
    assign pacing_write_data[array][63:32] = 32'(write_time);
    assign pacing_write_data[array][31:0] = query_write ? {3'b0, result_credit[6]} : cap_credit;
  end

endmodule
