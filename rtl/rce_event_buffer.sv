module rce_event_buffer
  import rce_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic ready,
  input  logic event_valid,
  input  logic [63:0] event_data,
  input  logic issue,
  output logic head_valid,
  output logic [63:0] head_data,
  output logic credit
);

  localparam int POINTER_BITS = $clog2(EVENT_BUFFER_DEPTH);
  localparam int ENTRY_BITS = 55 + INDEX_BITS;

  logic [ENTRY_BITS-1:0] entries [EVENT_BUFFER_DEPTH];
  logic [EVENT_BUFFER_DEPTH-1:0] entry_valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] pending_credits;

  // pin registers
  // A free entry at the write pointer takes the pins in every cycle, so that
  // no pin drives a write enable.
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < EVENT_BUFFER_DEPTH; slot++) begin
      if (!entry_valid[slot] && write_pointer == POINTER_BITS'(slot)) begin
        entries[slot] <= {event_data[63:9], event_data[INDEX_BITS-1:0]};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end
    else begin
      for (int slot = 0; slot < EVENT_BUFFER_DEPTH; slot++) begin
        if (event_valid && write_pointer == POINTER_BITS'(slot)) begin
          entry_valid[slot] <= 1'b1;
        end
        else if (issue && read_pointer == POINTER_BITS'(slot)) begin
          entry_valid[slot] <= 1'b0;
        end
      end
      if (event_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign head_valid = entry_valid[read_pointer];

  always_comb begin
    head_data = '0;
    head_data[63:9] = entries[read_pointer][ENTRY_BITS-1:INDEX_BITS];
    head_data[INDEX_BITS-1:0] = entries[read_pointer][INDEX_BITS-1:0];
  end

  // credits, the initial ones after initialization
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending_credits <= (POINTER_BITS + 1)'(EVENT_BUFFER_DEPTH);
      credit <= 1'b0;
    end
    else if (ready) begin
      credit <= issue || pending_credits != 0;
      if (!issue && pending_credits != 0) begin
        pending_credits <= pending_credits - 1'b1;
      end
    end
  end

endmodule
