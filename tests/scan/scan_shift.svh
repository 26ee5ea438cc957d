  logic shift_clock = 1'b0;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // 100 MHz shift clock on every clock pin
  always #5 shift_clock = ~shift_clock;

  localparam int PATTERN = 64;
  logic [PATTERN-1:0] pattern [CHAINS];
  int errors [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom, $urandom};
      errors[chain] = 0;
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
    scan_en = 1'b1;
    scan_in = 'x;

    // bit k of a pattern goes in before edge k + 1 and must leave LENGTH edges later
    for (int edge_count = 1; edge_count <= longest + PATTERN; edge_count++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_count <= PATTERN ? pattern[chain][edge_count - 1] : 1'b0;
      end
      @(posedge shift_clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int bit_index = edge_count - LENGTH[chain];
        automatic logic expected = bit_index >= 0 ? pattern[chain][bit_index] ^ INVERTED[chain] : 1'bx;
        if (bit_index >= PATTERN) continue;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3) begin
            $display("chain %0d: scan_out %b after edge %0d, expected %b", chain, scan_out[chain], edge_count, expected);
          end
          errors[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("pass: chain %0d shifts %0d bits through %0d flops, %s", chain, PATTERN, LENGTH[chain],
                 INVERTED[chain] ? "inverted" : "upright");
      end else begin
        $error("fail: chain %0d has %0d wrong bits at scan_out", chain, errors[chain]);
      end
    end
    $finish;
  end
