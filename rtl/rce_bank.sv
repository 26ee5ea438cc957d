module rce_bank
  import rce_pkg::*;
#(
  parameter int TIME_BITS = 32,
  parameter int SATURATION_BITS = 29,
  parameter int SCRUB_LIMIT_BITS = 16
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ev_valid,
  input  logic [63:0] ev_data,
  output logic ev_credit,
  input  logic [19:0] cfg_line_rate,
  input  logic [2:0] cfg_max_stage,
  input  logic [15:0] cfg_burst_cap,
  input  logic pq_valid,
  input  logic [INDEX_BITS-1:0] pq_flow,
  input  logic [13:0] pq_len,
  output logic pa_valid,
  output logic pa_grant,
  output logic [19:0] pa_rate,
  output logic scrub_hold,
  output logic bank_ready,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  localparam int STATE_ADDRESS_BITS = INDEX_BITS - 1;
  localparam int COPY_ADDRESS_BITS = INDEX_BITS - 2;

  // pin registers
  logic reset_n;
  logic [19:0] line_rate;
  logic [2:0] max_stage;
  logic [15:0] burst_cap;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
    line_rate <= cfg_line_rate;
    max_stage <= cfg_max_stage;
    burst_cap <= cfg_burst_cap;
  end

  assign scan_out = '0;

  // initialization
  logic init_writing;
  logic [STATE_ADDRESS_BITS-1:0] init_address;
  logic ready;

  rce_bank_init u_init (
    .clock(core_clk),
    .reset_n(reset_n),
    .writing(init_writing),
    .address(init_address),
    .ready(ready)
  );

  assign bank_ready = ready;

  // event path
  logic head_valid;
  logic [63:0] head_data;
  logic issue;
  logic [1:0] state_read_enable;
  logic [STATE_ADDRESS_BITS-1:0] state_read_address;
  logic [1:0][63:0] state_read_data;
  logic event_write_valid;
  logic [INDEX_BITS-1:0] event_write_index;
  logic [63:0] event_write_word;
  logic copy_valid;
  logic [INDEX_BITS-1:0] copy_index;
  logic [19:0] copy_rate;

  rce_event_buffer u_event_buffer (
    .clock(core_clk),
    .reset_n(reset_n),
    .ready(ready),
    .event_valid(ev_valid),
    .event_data(ev_data),
    .issue(issue),
    .head_valid(head_valid),
    .head_data(head_data),
    .credit(ev_credit)
  );

  rce_event_pipeline u_event_pipeline (
    .clock(core_clk),
    .reset_n(reset_n),
    .line_rate(line_rate),
    .max_stage(max_stage),
    .head_valid(head_valid),
    .head_data(head_data),
    .issue(issue),
    .state_read_enable(state_read_enable),
    .state_read_address(state_read_address),
    .state_read_data(state_read_data),
    .write_valid(event_write_valid),
    .write_index(event_write_index),
    .write_word(event_write_word),
    .copy_valid(copy_valid),
    .copy_index(copy_index),
    .copy_rate(copy_rate)
  );

  // pacing path
  logic [1:0] pacing_read_enable;
  logic [1:0][STATE_ADDRESS_BITS-1:0] pacing_read_address;
  logic [1:0][63:0] pacing_read_data;
  logic [1:0] pacing_write_enable;
  logic [1:0][STATE_ADDRESS_BITS-1:0] pacing_write_address;
  logic [1:0][63:0] pacing_write_data;
  logic [1:0] copy_read_enable;
  logic [COPY_ADDRESS_BITS-1:0] copy_read_address;
  logic [1:0][63:0] copy_read_data;

  rce_pacing_pipeline #(
    .TIME_BITS(TIME_BITS),
    .SATURATION_BITS(SATURATION_BITS),
    .SCRUB_LIMIT_BITS(SCRUB_LIMIT_BITS)
  ) u_pacing_pipeline (
    .clock(core_clk),
    .reset_n(reset_n),
    .ready(ready),
    .line_rate(line_rate),
    .burst_cap(burst_cap),
    .query_valid(pq_valid),
    .query_flow(pq_flow),
    .query_length(pq_len),
    .answer_valid(pa_valid),
    .answer_grant(pa_grant),
    .answer_rate(pa_rate),
    .scrub_hold(scrub_hold),
    .pacing_read_enable(pacing_read_enable),
    .pacing_read_address(pacing_read_address),
    .pacing_read_data(pacing_read_data),
    .pacing_write_enable(pacing_write_enable),
    .pacing_write_address(pacing_write_address),
    .pacing_write_data(pacing_write_data),
    .copy_read_enable(copy_read_enable),
    .copy_read_address(copy_read_address),
    .copy_read_data(copy_read_data),
    .event_valid(copy_valid),
    .event_index(copy_index),
    .event_rate(copy_rate)
  );

  // array write ports, owned by initialization until ready
  logic [63:0] init_state_word;
  logic [63:0] init_pacing_word;
  logic [63:0] init_copy_word;
  logic init_copy_writing;
  logic [63:0] event_copy_word;
  logic [63:0] event_copy_mask;

  assign init_state_word = {7'b0, 1'b1, 13'b0, 3'b0, line_rate, line_rate};
  assign init_pacing_word = {32'b0, 3'b0, burst_cap, 13'b0};
  assign init_copy_word = {12'b0, line_rate, 12'b0, line_rate};
  assign init_copy_writing = init_writing && init_address < STATE_ADDRESS_BITS'(COPY_DEPTH);
  assign event_copy_word = {12'b0, event_write_word[19:0], 12'b0, event_write_word[19:0]};
  assign event_copy_mask = event_write_index[1] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};

  logic [1:0] state_write_enable;
  logic [STATE_ADDRESS_BITS-1:0] state_write_address;
  logic [63:0] state_write_data;
  logic [1:0] pacing_enable;
  logic [1:0][STATE_ADDRESS_BITS-1:0] pacing_address;
  logic [1:0][63:0] pacing_data;
  logic [1:0] copy_write_enable;
  logic [COPY_ADDRESS_BITS-1:0] copy_write_address;
  logic [63:0] copy_write_data;
  logic [63:0] copy_write_mask;

  for (genvar array = 0; array < 2; array++) begin : g_write
    logic event_write;

    assign event_write = event_write_valid && event_write_index[0] == 1'(array);
    assign state_write_enable[array] = init_writing || event_write;
    assign pacing_enable[array] = init_writing || pacing_write_enable[array];
    assign pacing_address[array] = init_writing ? init_address : pacing_write_address[array];
    assign pacing_data[array] = init_writing ? init_pacing_word : pacing_write_data[array];
    assign copy_write_enable[array] = init_copy_writing || event_write;
  end

  assign state_write_address = init_writing ? init_address : event_write_index[INDEX_BITS-1:1];
  assign state_write_data = init_writing ? init_state_word : event_write_word;
  assign copy_write_address = init_writing ? init_address[COPY_ADDRESS_BITS-1:0] : event_write_index[INDEX_BITS-1:2];
  assign copy_write_data = init_writing ? init_copy_word : event_copy_word;
  assign copy_write_mask = init_writing ? '1 : event_copy_mask;

  // arrays
  rce_rf_1r1w #(.DEPTH(STATE_DEPTH)) u_rate_state0 (
    .clock(core_clk),
    .scan_en(scan_en),
    .read_enable(state_read_enable[0]),
    .read_address(state_read_address),
    .read_data(state_read_data[0]),
    .write_enable(state_write_enable[0]),
    .write_address(state_write_address),
    .write_data(state_write_data),
    .write_mask('1)
  );

  rce_rf_1r1w #(.DEPTH(STATE_DEPTH)) u_rate_state1 (
    .clock(core_clk),
    .scan_en(scan_en),
    .read_enable(state_read_enable[1]),
    .read_address(state_read_address),
    .read_data(state_read_data[1]),
    .write_enable(state_write_enable[1]),
    .write_address(state_write_address),
    .write_data(state_write_data),
    .write_mask('1)
  );

  rce_rf_1r1w #(.DEPTH(STATE_DEPTH)) u_pacing0 (
    .clock(core_clk),
    .scan_en(scan_en),
    .read_enable(pacing_read_enable[0]),
    .read_address(pacing_read_address[0]),
    .read_data(pacing_read_data[0]),
    .write_enable(pacing_enable[0]),
    .write_address(pacing_address[0]),
    .write_data(pacing_data[0]),
    .write_mask('1)
  );

  rce_rf_1r1w #(.DEPTH(STATE_DEPTH)) u_pacing1 (
    .clock(core_clk),
    .scan_en(scan_en),
    .read_enable(pacing_read_enable[1]),
    .read_address(pacing_read_address[1]),
    .read_data(pacing_read_data[1]),
    .write_enable(pacing_enable[1]),
    .write_address(pacing_address[1]),
    .write_data(pacing_data[1]),
    .write_mask('1)
  );

  rce_rf_1r1w #(.DEPTH(COPY_DEPTH)) u_rate_copy0 (
    .clock(core_clk),
    .scan_en(scan_en),
    .read_enable(copy_read_enable[0]),
    .read_address(copy_read_address),
    .read_data(copy_read_data[0]),
    .write_enable(copy_write_enable[0]),
    .write_address(copy_write_address),
    .write_data(copy_write_data),
    .write_mask(copy_write_mask)
  );

  rce_rf_1r1w #(.DEPTH(COPY_DEPTH)) u_rate_copy1 (
    .clock(core_clk),
    .scan_en(scan_en),
    .read_enable(copy_read_enable[1]),
    .read_address(copy_read_address),
    .read_data(copy_read_data[1]),
    .write_enable(copy_write_enable[1]),
    .write_address(copy_write_address),
    .write_data(copy_write_data),
    .write_mask(copy_write_mask)
  );

endmodule
