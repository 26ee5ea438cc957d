module rce_bank_init
  import rce_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  output logic writing,
  output logic [INDEX_BITS-2:0] address,
  output logic ready
);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      writing <= 1'b0;
      address <= '0;
      ready <= 1'b0;
    end
    else if (writing) begin
      address <= address + 1'b1;
      if (address == (INDEX_BITS - 1)'(STATE_DEPTH - 1)) begin
        writing <= 1'b0;
        ready <= 1'b1;
      end
    end
    else if (!ready) begin
      writing <= 1'b1;
    end
  end

endmodule
