module rce_divider (
  input  logic clock,
  input  logic [27:0] product,
  input  logic [15:0] divisor,
  output logic [19:0] quotient,
  output logic overflow
);

  // The dividend is product << 4, so the last two stages take zero bits and
  // no stage stores them.
  localparam int STAGES = 10;
  localparam int PRODUCT_STAGES = 8;

  // Both radix-2 steps of a stage at once. The remainder widened by two
  // dividend bits is compared with one, two and three times the divisor side
  // by side, which gives the two steps' bits and remainder with one carry
  // chain in the stage.
  function automatic logic [17:0] divide_steps(
    input logic [15:0] remainder,
    input logic [1:0] next_bits,
    input logic [15:0] step_divisor
  );
    logic [18:0] widened;
    logic [18:0] once;
    logic [18:0] twice;
    logic [18:0] thrice;
    widened = {1'b0, remainder, next_bits};
    once = widened - {3'b0, step_divisor};
    twice = widened - {2'b0, step_divisor, 1'b0};
    thrice = widened - {3'b0, step_divisor} - {2'b0, step_divisor, 1'b0};
    if (!thrice[18]) begin
      return {2'd3, thrice[15:0]};
    end
    if (!twice[18]) begin
      return {2'd2, twice[15:0]};
    end
    if (!once[18]) begin
      return {2'd1, once[15:0]};
    end
    return {2'd0, widened[15:0]};
  endfunction

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    // dividend bits still to come above the quotient bits so far
    localparam int BITS = stage <= PRODUCT_STAGES ? 16 : 2 * stage;
    localparam int REMAINDER_BITS = stage == 1 ? 14 : 16;

    logic [15:0] remainder_in;
    logic [15:0] divisor_in;
    logic overflow_in;
    logic [1:0] next_bits;
    logic [BITS-3:0] kept_bits;
    logic [17:0] steps;
    logic stage_overflow;
    logic [BITS-1:0] bits;

    // The remainder stays below the divisor only without overflow. A zero
    // divisor always overflows here.
    if (stage == 1) begin : g_input
      assign remainder_in = {4'b0, product[27:16]};
      assign divisor_in = divisor;
      assign overflow_in = remainder_in >= divisor;
      assign next_bits = product[15:14];
      assign kept_bits = product[13:0];
    end
    else begin : g_input
      assign remainder_in = 16'(g_stage[stage-1].g_carry.remainder);
      assign divisor_in = g_stage[stage-1].g_carry.stage_divisor;
      assign overflow_in = g_stage[stage-1].stage_overflow;
      if (stage <= PRODUCT_STAGES) begin : g_bits
        assign next_bits = g_stage[stage-1].bits[15:14];
        assign kept_bits = g_stage[stage-1].bits[13:0];
      end
      else begin : g_bits
        assign next_bits = 2'b0;
        assign kept_bits = g_stage[stage-1].bits;
      end
    end

    assign steps = divide_steps(remainder_in, next_bits, divisor_in);

    // quotient bits enter as dividend bits leave
    always_ff @(posedge clock) begin
      bits <= {kept_bits, steps[17:16]};
      stage_overflow <= overflow_in;
    end

    // the last stage keeps the quotient alone
    if (stage < STAGES) begin : g_carry
      logic [REMAINDER_BITS-1:0] remainder;
      logic [15:0] stage_divisor;

      always_ff @(posedge clock) begin
        remainder <= steps[REMAINDER_BITS-1:0];
        stage_divisor <= divisor_in;
      end
    end
  end

  assign quotient = g_stage[STAGES].bits;
  assign overflow = g_stage[STAGES].stage_overflow;

endmodule
