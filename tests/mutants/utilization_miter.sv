module utilization_miter
  import rce_pkg::*;
#(
  parameter bit EVERY_CYCLE = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic [19:0] line_rate,
  input  logic [2:0] max_stage,
  input  logic head_valid,
  input  logic [63:0] head_data,
  input  logic [1:0][63:0] state_read_data
);

  logic released_issue;
  logic [1:0] released_read_enable;
  logic [INDEX_BITS-2:0] released_read_address;
  logic released_write_valid;
  logic [INDEX_BITS-1:0] released_write_index;
  logic [63:0] released_write_word;
  logic released_copy_valid;
  logic [INDEX_BITS-1:0] released_copy_index;
  logic [19:0] released_copy_rate;

  logic mutant_issue;
  logic [1:0] mutant_read_enable;
  logic [INDEX_BITS-2:0] mutant_read_address;
  logic mutant_write_valid;
  logic [INDEX_BITS-1:0] mutant_write_index;
  logic [63:0] mutant_write_word;
  logic mutant_copy_valid;
  logic [INDEX_BITS-1:0] mutant_copy_index;
  logic [19:0] mutant_copy_rate;

  rce_event_pipeline u_released (
    .clock(clock),
    .reset_n(reset_n),
    .line_rate(line_rate),
    .max_stage(max_stage),
    .head_valid(head_valid),
    .head_data(head_data),
    .issue(released_issue),
    .state_read_enable(released_read_enable),
    .state_read_address(released_read_address),
    .state_read_data(state_read_data),
    .write_valid(released_write_valid),
    .write_index(released_write_index),
    .write_word(released_write_word),
    .copy_valid(released_copy_valid),
    .copy_index(released_copy_index),
    .copy_rate(released_copy_rate)
  );

  rce_event_pipeline_mutant u_mutant (
    .clock(clock),
    .reset_n(reset_n),
    .line_rate(line_rate),
    .max_stage(max_stage),
    .head_valid(head_valid),
    .head_data(head_data),
    .issue(mutant_issue),
    .state_read_enable(mutant_read_enable),
    .state_read_address(mutant_read_address),
    .state_read_data(state_read_data),
    .write_valid(mutant_write_valid),
    .write_index(mutant_write_index),
    .write_word(mutant_write_word),
    .copy_valid(mutant_copy_valid),
    .copy_index(mutant_copy_index),
    .copy_rate(mutant_copy_rate)
  );

  // The bank writes the word only with write_valid, and the pacing pipeline
  // takes the copy rate only with copy_valid. EVERY_CYCLE compares them in
  // every cycle instead, which must fail.
  always_comb begin
    assert (mutant_issue == released_issue);
    assert (mutant_read_enable == released_read_enable);
    assert (mutant_read_address == released_read_address);
    assert (mutant_write_valid == released_write_valid);
    assert (mutant_write_index == released_write_index);
    assert (mutant_copy_valid == released_copy_valid);
    assert (mutant_copy_index == released_copy_index);
    if (released_write_valid || EVERY_CYCLE) begin
      assert (mutant_write_word == released_write_word);
    end
    if (released_copy_valid || EVERY_CYCLE) begin
      assert (mutant_copy_rate == released_copy_rate);
    end
  end

  // stage lemmas
  // Each stage's registers agree whenever the stage holds an event, and its
  // valid bit and index always agree. With these the induction closes in a
  // step, where it would otherwise have to learn them. The failing comparison
  // leaves them out, since they only slow its search.
  if (!EVERY_CYCLE) begin : g_lemmas
    always_comb begin
      assert (u_mutant.stage_valid == u_released.stage_valid);
      if (u_released.stage_valid[2]) begin
        assert (u_mutant.e2_utilization == u_released.e2_utilization);
        assert (u_mutant.e2_time == u_released.e2_time);
        assert (u_mutant.e2_base_rtt == u_released.e2_base_rtt);
        assert (u_mutant.e2_eta == u_released.e2_eta);
        assert (u_mutant.e2_step == u_released.e2_step);
      end
      if (u_released.stage_valid[3]) begin
        assert (u_mutant.e3_word == u_released.e3_word);
        assert (u_mutant.e3_utilization == u_released.e3_utilization);
        assert (u_mutant.e3_time == u_released.e3_time);
        assert (u_mutant.e3_base_rtt == u_released.e3_base_rtt);
        assert (u_mutant.e3_eta == u_released.e3_eta);
        assert (u_mutant.e3_step == u_released.e3_step);
      end
      if (u_released.stage_valid[4]) begin
        assert (u_mutant.e4_product_low == u_released.e4_product_low);
        assert (u_mutant.e4_product_high == u_released.e4_product_high);
        assert (u_mutant.e4_utilization == u_released.e4_utilization);
      end
      if (u_released.stage_valid[5]) begin
        assert (u_mutant.e5_product == u_released.e5_product);
        assert (u_mutant.e5_utilization == u_released.e5_utilization);
      end
    end

    for (genvar stage = 2; stage <= 18; stage++) begin : g_index
      always_comb begin
        assert (u_mutant.stage_index[stage] == u_released.stage_index[stage]);
      end
    end

    for (genvar stage = 4; stage <= 15; stage++) begin : g_pending
      always_comb begin
        if (u_released.stage_valid[stage]) begin
          assert (u_mutant.pending[stage] == u_released.pending[stage]);
        end
      end
    end

    // divider step 1 holds the event of e6, step 10 that of e15
    for (genvar step = 1; step <= 10; step++) begin : g_divider
      always_comb begin
        if (u_released.stage_valid[5 + step]) begin
          assert (u_mutant.u_divider.g_stage[step].bits == u_released.u_divider.g_stage[step].bits);
          assert (u_mutant.u_divider.g_stage[step].stage_overflow == u_released.u_divider.g_stage[step].stage_overflow);
        end
      end
      if (step < 10) begin : g_carry
        always_comb begin
          if (u_released.stage_valid[5 + step]) begin
            assert (u_mutant.u_divider.g_stage[step].g_carry.remainder == u_released.u_divider.g_stage[step].g_carry.remainder);
            assert (u_mutant.u_divider.g_stage[step].g_carry.stage_divisor == u_released.u_divider.g_stage[step].g_carry.stage_divisor);
          end
        end
      end
    end

    for (genvar stage = 16; stage <= 18; stage++) begin : g_word
      always_comb begin
        if (u_released.stage_valid[stage]) begin
          assert (u_mutant.stage_word[stage] == u_released.stage_word[stage]);
        end
      end
    end
  end

endmodule
