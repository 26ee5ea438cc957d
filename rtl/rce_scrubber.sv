module rce_scrubber
  import rce_pkg::INDEX_BITS;
#(
  parameter int TIME_BITS = 32,
  parameter int SATURATION_BITS = 29,
  parameter int SCRUB_LIMIT_BITS = 16
) (
  input  logic clock,
  input  logic reset_n,
  input  logic ready,
  input  logic query_entering,
  input  logic query_array,
  output logic read_enable,
  output logic read_array,
  output logic [INDEX_BITS-2:0] read_address,
  input  logic [1:0][63:0] read_data,
  input  logic [TIME_BITS-1:0] now,
  input  logic [5:1] ahead_valid,
  input  logic [INDEX_BITS-1:0] ahead_flow [1:5],
  output logic write_valid,
  output logic write_array,
  output logic [INDEX_BITS-2:0] write_address,
  output logic hold
);

  localparam logic [TIME_BITS-1:0] SATURATION_VALUE = TIME_BITS'((64'd1 << SATURATION_BITS) - 1);

  logic [INDEX_BITS-2:0] walk [2];
  logic [SCRUB_LIMIT_BITS:0] idle_cycles [2];
  logic [1:0] starved;
  logic turn;

  // slot choice
  // With no query entering, a starved array goes first, else the arrays take
  // turns.
  assign starved[0] = idle_cycles[0][SCRUB_LIMIT_BITS];
  assign starved[1] = idle_cycles[1][SCRUB_LIMIT_BITS];

  always_comb begin
    if (query_entering) begin
      read_array = !query_array;
    end
    else if (starved[1]) begin
      read_array = 1'b1;
    end
    else if (starved[0]) begin
      read_array = 1'b0;
    end
    else begin
      read_array = turn;
    end
  end

  assign read_enable = ready;
  assign read_address = walk[read_array];

  // walk pointers and starvation counters
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      walk[0] <= '0;
      walk[1] <= '0;
      idle_cycles[0] <= '0;
      idle_cycles[1] <= '0;
      turn <= 1'b0;
      hold <= 1'b0;
    end
    else if (ready) begin
      walk[read_array] <= walk[read_array] + 1'b1;
      for (int array = 0; array < 2; array++) begin
        if (read_array == 1'(array)) begin
          idle_cycles[array] <= '0;
        end
        else if (!starved[array]) begin
          idle_cycles[array] <= idle_cycles[array] + 1'b1;
        end
      end
      if (!query_entering) begin
        turn <= !turn;
      end
      hold <= |starved;
    end
  end

  // p2, saturation and same-flow cancel
  logic scrub_valid [2:6];
  logic scrub_array [2:6];
  logic [INDEX_BITS-2:0] scrub_address [2:6];
  logic [TIME_BITS-1:0] refill_time;
  logic [TIME_BITS-1:0] elapsed;
  logic saturated;
  logic cancel;

  assign refill_time = read_data[scrub_array[2]][32 +: TIME_BITS];
  assign elapsed = now - refill_time;
  assign saturated = elapsed >= SATURATION_VALUE;

  always_comb begin
    cancel = 1'b0;
    for (int distance = 1; distance <= 5; distance++) begin
      if (ahead_valid[distance] && ahead_flow[distance] == {scrub_address[2], scrub_array[2]}) begin
        cancel = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int stage = 2; stage <= 6; stage++) begin
        scrub_valid[stage] <= 1'b0;
      end
    end
    else begin
      scrub_valid[2] <= ready;
      scrub_valid[3] <= scrub_valid[2] && saturated && !cancel;
      for (int stage = 4; stage <= 6; stage++) begin
        scrub_valid[stage] <= scrub_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clock) begin
    scrub_array[2] <= read_array;
    scrub_address[2] <= read_address;
    for (int stage = 3; stage <= 6; stage++) begin
      scrub_array[stage] <= scrub_array[stage-1];
      scrub_address[stage] <= scrub_address[stage-1];
    end
  end

  // p6 write
  assign write_valid = scrub_valid[6];
  assign write_array = scrub_array[6];
  assign write_address = scrub_address[6];

endmodule
