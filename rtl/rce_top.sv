module rce_top
  import rce_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,

  input  logic fb_valid,
  input  logic [255:0] fb_data,
  output logic fb_ready,

  input  logic pq_valid,
  input  logic [FLOW_BITS-1:0] pq_flow,
  input  logic [13:0] pq_len,
  output logic pq_ready,

  output logic pa_valid,
  output logic pa_grant,
  output logic [FLOW_BITS-1:0] pa_flow,
  output logic [19:0] pa_rate,

  input  logic ring_in_valid,
  input  logic [63:0] ring_in_data,
  input  logic [5:0] ring_node_id,
  output logic ring_out_valid,
  output logic [63:0] ring_out_data,

  input  logic scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic ready_reset_n;
  logic core_reset_n;
  logic [BANKS-1:0] bank_reset_n;
  logic ring_reset_n;
  logic core_running;
  logic ring_running;

  logic table_steal;
  logic class_access;
  logic class_write;
  logic [7:0] class_address;
  logic [63:0] class_write_data;
  logic table_enable;
  logic [7:0] table_address;
  logic [63:0] table_read_data;

  logic [BANKS-1:0] queue_write;
  logic [63:0] queue_entry;
  logic [BANKS-1:0] queue_read;
  logic [BANKS-1:0] queue_valid;
  logic [63:0] queue_data [BANKS];
  logic [BANKS-1:0] event_valid;
  logic [63:0] event_data [BANKS];
  logic [BANKS-1:0] event_credit;
  logic [BANKS-1:0] credit_return;

  logic [19:0] line_rate;
  logic [2:0] max_stage;
  logic [15:0] burst_cap;

  // configuration copy beside each bank
  // The registers sit far from the banks at the ring corner, so each bank
  // takes its static configuration through a copy in the north strip.
  logic [BANKS-1:0][19:0] bank_line_rate;
  logic [BANKS-1:0][2:0] bank_max_stage;
  logic [BANKS-1:0][15:0] bank_burst_cap;

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_line_rate[bank] <= line_rate;
      bank_max_stage[bank] <= max_stage;
      bank_burst_cap[bank] <= burst_cap;
    end
  end

  logic [BANKS-1:0] query_valid;
  logic [INDEX_BITS-1:0] query_index;
  logic [13:0] query_length;
  logic [BANKS-1:0] answer_valid;
  logic [BANKS-1:0] answer_grant;
  logic [BANKS-1:0][19:0] answer_rate;
  logic [BANKS-1:0] scrub_hold;
  logic [BANKS-1:0] bank_ready;

  logic request;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic request_write;
  logic acknowledge;
  logic [31:0] response_data;
  logic response_error;

  // resets
  rce_reset u_reset (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .ready_reset_n(ready_reset_n),
    .core_reset_n(core_reset_n),
    .bank_reset_n(bank_reset_n),
    .ring_reset_n(ring_reset_n),
    .core_running(core_running),
    .ring_running(ring_running)
  );

  // event path
  rce_ingress u_ingress (
    .core_clk(core_clk),
    .ready_reset_n(ready_reset_n),
    .reset_n(core_reset_n),
    .fb_valid(fb_valid),
    .fb_data(fb_data),
    .fb_ready(fb_ready),
    .table_steal(table_steal),
    .class_access(class_access),
    .class_address(class_address),
    .table_enable(table_enable),
    .table_address(table_address),
    .table_read_data(table_read_data),
    .queue_read(queue_read),
    .queue_write(queue_write),
    .queue_entry(queue_entry)
  );

  rce_sram_sp u_class_table (
    .clock(core_clk),
    .scan_en(scan_en),
    .enable(table_enable),
    .write_enable(class_write),
    .address(table_address),
    .write_data(class_write_data),
    .read_data(table_read_data)
  );

  // bank queues, event links and banks
  rce_bank_queue u_bank_queue0 (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .write_valid(queue_write[0]),
    .write_data(queue_entry),
    .credit_return(credit_return[0]),
    .read(queue_read[0]),
    .read_valid(queue_valid[0]),
    .read_data(queue_data[0])
  );

  rce_event_link u_event_link0 (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .queue_valid(queue_valid[0]),
    .queue_data(queue_data[0]),
    .ev_valid(event_valid[0]),
    .ev_data(event_data[0]),
    .ev_credit(event_credit[0]),
    .credit_return(credit_return[0])
  );

  rce_bank u_bank0 (
    .core_clk(core_clk),
    .core_rst_n(bank_reset_n[0]),
    .ev_valid(event_valid[0]),
    .ev_data(event_data[0]),
    .ev_credit(event_credit[0]),
    .cfg_line_rate(bank_line_rate[0]),
    .cfg_max_stage(bank_max_stage[0]),
    .cfg_burst_cap(bank_burst_cap[0]),
    .pq_valid(query_valid[0]),
    .pq_flow(query_index),
    .pq_len(query_length),
    .pa_valid(answer_valid[0]),
    .pa_grant(answer_grant[0]),
    .pa_rate(answer_rate[0]),
    .scrub_hold(scrub_hold[0]),
    .bank_ready(bank_ready[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  rce_bank_queue u_bank_queue1 (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .write_valid(queue_write[1]),
    .write_data(queue_entry),
    .credit_return(credit_return[1]),
    .read(queue_read[1]),
    .read_valid(queue_valid[1]),
    .read_data(queue_data[1])
  );

  rce_event_link u_event_link1 (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .queue_valid(queue_valid[1]),
    .queue_data(queue_data[1]),
    .ev_valid(event_valid[1]),
    .ev_data(event_data[1]),
    .ev_credit(event_credit[1]),
    .credit_return(credit_return[1])
  );

  rce_bank u_bank1 (
    .core_clk(core_clk),
    .core_rst_n(bank_reset_n[1]),
    .ev_valid(event_valid[1]),
    .ev_data(event_data[1]),
    .ev_credit(event_credit[1]),
    .cfg_line_rate(bank_line_rate[1]),
    .cfg_max_stage(bank_max_stage[1]),
    .cfg_burst_cap(bank_burst_cap[1]),
    .pq_valid(query_valid[1]),
    .pq_flow(query_index),
    .pq_len(query_length),
    .pa_valid(answer_valid[1]),
    .pa_grant(answer_grant[1]),
    .pa_rate(answer_rate[1]),
    .scrub_hold(scrub_hold[1]),
    .bank_ready(bank_ready[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  rce_bank_queue u_bank_queue2 (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .write_valid(queue_write[2]),
    .write_data(queue_entry),
    .credit_return(credit_return[2]),
    .read(queue_read[2]),
    .read_valid(queue_valid[2]),
    .read_data(queue_data[2])
  );

  rce_event_link u_event_link2 (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .queue_valid(queue_valid[2]),
    .queue_data(queue_data[2]),
    .ev_valid(event_valid[2]),
    .ev_data(event_data[2]),
    .ev_credit(event_credit[2]),
    .credit_return(credit_return[2])
  );

  rce_bank u_bank2 (
    .core_clk(core_clk),
    .core_rst_n(bank_reset_n[2]),
    .ev_valid(event_valid[2]),
    .ev_data(event_data[2]),
    .ev_credit(event_credit[2]),
    .cfg_line_rate(bank_line_rate[2]),
    .cfg_max_stage(bank_max_stage[2]),
    .cfg_burst_cap(bank_burst_cap[2]),
    .pq_valid(query_valid[2]),
    .pq_flow(query_index),
    .pq_len(query_length),
    .pa_valid(answer_valid[2]),
    .pa_grant(answer_grant[2]),
    .pa_rate(answer_rate[2]),
    .scrub_hold(scrub_hold[2]),
    .bank_ready(bank_ready[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  rce_bank_queue u_bank_queue3 (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .write_valid(queue_write[3]),
    .write_data(queue_entry),
    .credit_return(credit_return[3]),
    .read(queue_read[3]),
    .read_valid(queue_valid[3]),
    .read_data(queue_data[3])
  );

  rce_event_link u_event_link3 (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .queue_valid(queue_valid[3]),
    .queue_data(queue_data[3]),
    .ev_valid(event_valid[3]),
    .ev_data(event_data[3]),
    .ev_credit(event_credit[3]),
    .credit_return(credit_return[3])
  );

  rce_bank u_bank3 (
    .core_clk(core_clk),
    .core_rst_n(bank_reset_n[3]),
    .ev_valid(event_valid[3]),
    .ev_data(event_data[3]),
    .ev_credit(event_credit[3]),
    .cfg_line_rate(bank_line_rate[3]),
    .cfg_max_stage(bank_max_stage[3]),
    .cfg_burst_cap(bank_burst_cap[3]),
    .pq_valid(query_valid[3]),
    .pq_flow(query_index),
    .pq_len(query_length),
    .pa_valid(answer_valid[3]),
    .pa_grant(answer_grant[3]),
    .pa_rate(answer_rate[3]),
    .scrub_hold(scrub_hold[3]),
    .bank_ready(bank_ready[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // pacing path
  rce_pacing_port u_pacing_port (
    .core_clk(core_clk),
    .ready_reset_n(ready_reset_n),
    .reset_n(core_reset_n),
    .pq_valid(pq_valid),
    .pq_flow(pq_flow),
    .pq_len(pq_len),
    .pq_ready(pq_ready),
    .pa_valid(pa_valid),
    .pa_grant(pa_grant),
    .pa_flow(pa_flow),
    .pa_rate(pa_rate),
    .bank_ready(bank_ready),
    .scrub_hold(scrub_hold),
    .query_valid(query_valid),
    .query_index(query_index),
    .query_length(query_length),
    .answer_valid(answer_valid),
    .answer_grant(answer_grant),
    .answer_rate(answer_rate)
  );

  // register ring
  rce_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .reset_n(ring_reset_n),
    .core_running(core_running),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_node_id(ring_node_id),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(request),
    .request_address(request_address),
    .request_data(request_data),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  rce_config u_config (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .ring_running(ring_running),
    .request(request),
    .request_address(request_address),
    .request_data(request_data),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .bank_ready(bank_ready),
    .pq_ready(pq_ready),
    .fb_ready(fb_ready),
    .line_rate(line_rate),
    .max_stage(max_stage),
    .burst_cap(burst_cap),
    .table_steal(table_steal),
    .class_access(class_access),
    .class_write(class_write),
    .class_address(class_address),
    .class_write_data(class_write_data),
    .table_read_data(table_read_data)
  );

  // top chains are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

endmodule
