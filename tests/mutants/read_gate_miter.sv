module read_gate_miter #(
  parameter int DEPTH = 128
) (
  input  logic clock,
  input  logic scan_en,
  input  logic read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  input  logic write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic [63:0] released_data;
  logic [63:0] mutant_data;

  rce_rf_1r1w #(.DEPTH(DEPTH)) u_released (
    .clock(clock),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(released_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask)
  );

  rce_rf_1r1w_mutant #(.DEPTH(DEPTH)) u_mutant (
    .clock(clock),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(mutant_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask)
  );

  always_comb begin
    assert (mutant_data == released_data);
  end

  // Both arrays start with the same words and take the same writes. Stating
  // that word by word lets the induction close.
  logic first = 1'b1;

  always_ff @(posedge clock) begin
    first <= 1'b0;
  end

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    always_comb begin
      if (first) begin
        assume (u_mutant.g_macro.u_array.memory[word] == u_released.g_macro.u_array.memory[word]);
      end
      assert (u_mutant.g_macro.u_array.memory[word] == u_released.g_macro.u_array.memory[word]);
    end
  end

  // the mutant's read clock pulses where the released one is gated, and a read
  // still returns a new word, so the proof is not vacuous
  logic [63:0] last_data = '0;

  always_ff @(posedge clock) begin
    last_data <= released_data;
  end

  always_comb begin
    cover (u_mutant.read_clock && !u_released.read_clock && !scan_en);
    cover (released_data != last_data);
  end

endmodule
