module rce_ring_node (
  input  logic ring_clk,
  input  logic reset_n,
  input  logic core_running,

  input  logic ring_in_valid,
  input  logic [63:0] ring_in_data,
  input  logic [5:0] ring_node_id,
  output logic ring_out_valid,
  output logic [63:0] ring_out_data,

  output logic request,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic request_write,
  input  logic acknowledge,
  input  logic [31:0] response_data,
  input  logic response_error
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT_ACKNOWLEDGE,
    RESPOND
  } state_t;

  state_t state;
  logic acknowledge_seen;
  logic [9:0] held_tag;
  logic [50:0] held;
  logic [1:0] status;
  logic ours;
  logic [1:0] refusal;

  rce_sync u_acknowledge_sync (
    .clock(ring_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // frame fields
  assign ours = ring_in_valid && !ring_in_data[51] && ring_in_data[49:44] == ring_node_id;
  assign refusal = core_running ? STATUS_BUSY : STATUS_IN_RESET;

  assign request_address = held[43:32];
  assign request_data = held[31:0];
  assign request_write = held[50];

  // a refused request is answered in its own slot, a served one in the next empty slot
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (ours && (!core_running || state != IDLE)) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {ring_in_data[63:54], refusal, 1'b1, ring_in_data[50:0]};
    end else if (ours) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (ring_in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end else if (state == RESPOND) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {held_tag, status, 1'b1, held};
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

  // handshake with the core domain
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (ours && core_running) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!core_running) begin
            state <= RESPOND;
          end else if (!acknowledge_seen) begin
            state <= WAIT_ACKNOWLEDGE;
            request <= 1'b1;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_seen || !core_running) begin
            state <= RESPOND;
            request <= 1'b0;
          end
        end
        RESPOND: begin
          if (!ring_in_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

  // held frame and its answer
  always_ff @(posedge ring_clk) begin
    if (state == IDLE && ours && core_running) begin
      held_tag <= ring_in_data[63:54];
      held <= ring_in_data[50:0];
    end else if (state == WAIT_ACKNOWLEDGE && acknowledge_seen && !held[50] && !response_error) begin
      held[31:0] <= response_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == HOLD && !core_running) begin
      status <= STATUS_IN_RESET;
    end else if (state == WAIT_ACKNOWLEDGE && acknowledge_seen) begin
      status <= response_error ? STATUS_NO_REGISTER : STATUS_DONE;
    end else if (state == WAIT_ACKNOWLEDGE && !core_running) begin
      status <= STATUS_IN_RESET;
    end
  end

endmodule
