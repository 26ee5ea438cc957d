module rce_config
  import rce_pkg::*;
(
  input  logic core_clk,
  input  logic reset_n,
  input  logic ring_running,

  input  logic request,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  input  logic request_write,
  output logic acknowledge,
  output logic [31:0] response_data,
  output logic response_error,

  input  logic [BANKS-1:0] bank_ready,
  input  logic pq_ready,
  input  logic fb_ready,

  output logic [19:0] line_rate,
  output logic [2:0] max_stage,
  output logic [15:0] burst_cap,

  output logic table_steal,
  output logic class_access,
  output logic class_write,
  output logic [7:0] class_address,
  output logic [63:0] class_write_data,
  input  logic [63:0] table_read_data
);

  localparam logic [31:0] ENGINE_ID = 32'h0052_4345;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    GAP,
    ACCESS,
    FETCH,
    DONE
  } state_t;

  state_t state;
  logic request_seen;
  logic [11:0] address;
  logic [31:0] data;
  logic write;
  logic [31:0] staging;
  logic class_select;
  logic class_high;
  logic table_needed;
  logic [31:0] register_data;
  logic register_known;

  rce_sync u_request_sync (
    .clock(core_clk),
    .data_in(request),
    .data_out(request_seen)
  );

  // register map
  assign class_select = address[11:9] == 3'b001;
  assign class_high = address[0];
  assign table_needed = class_select && !(write && !class_high);

  always_comb begin
    register_data = '0;
    register_known = 1'b1;
    case (address)
      12'h000: register_data = ENGINE_ID;
      12'h001: register_data = {26'd0, fb_ready, pq_ready, bank_ready};
      12'h002: register_data = {12'd0, line_rate};
      12'h003: register_data = {29'd0, max_stage};
      12'h004: register_data = {16'd0, burst_cap};
      default: register_known = class_select;
    endcase
  end

  // class table port, used in the cycle that the ingress leaves free
  assign table_steal = state == DECODE && table_needed;
  assign class_access = state == ACCESS;
  assign class_write = state == ACCESS && write;
  assign class_address = address[8:1];
  assign class_write_data = {data, staging};

  // handshake with the ring node
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen && ring_running) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (table_needed) begin
            state <= GAP;
          end else begin
            state <= DONE;
            acknowledge <= 1'b1;
          end
        end
        GAP: begin
          state <= ACCESS;
        end
        ACCESS: begin
          state <= FETCH;
        end
        FETCH: begin
          state <= DONE;
          acknowledge <= 1'b1;
        end
        DONE: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= WAIT_LOW;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // request fields, stable while the request is high
  always_ff @(posedge core_clk) begin
    if (state == IDLE && request_seen) begin
      address <= request_address;
      data <= request_data;
      write <= request_write;
    end
  end

  // read data holds through a core reset
  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      response_error <= !register_known;
      response_data <= register_data;
    end else if (state == FETCH && !write) begin
      response_data <= class_high ? table_read_data[63:32] : table_read_data[31:0];
    end
  end

  // configuration registers
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      line_rate <= LINE_RATE_RESET;
      max_stage <= MAX_STAGE_RESET;
      burst_cap <= BURST_CAP_RESET;
    end else if (state == DECODE && write) begin
      case (address)
        12'h002: line_rate <= data[19:0];
        12'h003: max_stage <= data[2:0];
        12'h004: burst_cap <= data[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == DECODE && write && class_select && !class_high) begin
      staging <= data;
    end
  end

endmodule
