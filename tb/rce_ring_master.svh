localparam int RING_TIMEOUT = 60;
localparam int RING_GAP = 8;

typedef struct {
  logic valid;
  logic [63:0] data;
} ring_slot_t;

typedef struct {
  int tag;
  logic [63:0] frame;
  int sample_edge;
  bit [3:0] allowed;
  bit must_be_immediate;
  bit may_be_immediate;
  int core_resets;
  bit lost_ok;
} ring_request_t;

int ring_edge = 0;
ring_slot_t ring_script[$];
ring_request_t ring_pending[$];
bit ring_sampled_valid = 0;
logic [63:0] ring_sampled_data = 0;
bit ring_idle_noise = 0;
bit ring_checks_on = 0;

int ring_next_tag = 0;
bit ring_result_seen[1024];
bit ring_result_lost[1024];
logic [1:0] ring_result_status[1024];
logic [31:0] ring_result_data[1024];

bit ring_busy = 0;
int ring_busy_tag = 0;
int ring_recent_edge = -1000;
int ring_responses = 0;
int ring_passed = 0;

// ring reset as seen by the bench
bit ring_asserted = 1;
int ring_assert_edge = 1;
int ring_release_edge = 1 << 30;

always @(posedge ring_clk)
  ring_edge = ring_edge + 1;

// core reset as the ring node can see it: 0 running, 1 in reset, 2 either
function automatic int core_reset_view(realtime now);
  realtime settle;
  settle = 5 * core_period + 3 * ring_period;
  if (!core_rst_n)
    return (now - core_assert_time > settle) ? 1 : 2;
  return (now - core_release_time > settle) ? 0 : 2;
endfunction

// 0 node running, 1 node in reset, 2 either
function automatic int ring_reset_view(int clock_edge);
  if (ring_asserted)
    return (clock_edge >= ring_assert_edge + 3) ? 1 : 2;
  return (clock_edge >= ring_release_edge + 3) ? 0 : 2;
endfunction

function automatic bit valid_register(logic [11:0] address, bit write);
  if (address >= 12'h200 && address <= 12'h3FF)
    return 1;
  if (address == 12'h000 || address == 12'h001)
    return !write;
  return address >= 12'h002 && address <= 12'h004;
endfunction

function automatic bit table_register(logic [11:0] address, bit write);
  if (address < 12'h200 || address > 12'h3FF)
    return 0;
  return !write || address[0];
endfunction

function automatic void ring_take_request(int clock_edge, logic [63:0] frame);
  ring_request_t request;
  int view;
  request.tag = frame[63:54];
  request.frame = frame;
  request.sample_edge = clock_edge;
  request.core_resets = core_reset_count;
  request.lost_ok = ring_reset_view(clock_edge) != 0;
  request.must_be_immediate = 0;
  request.may_be_immediate = 0;
  request.allowed = 0;
  view = core_reset_view($realtime);
  if (ring_busy) begin
    request.must_be_immediate = 1;
    request.allowed[3] = 1;
  end else if (clock_edge - ring_recent_edge < RING_GAP && view == 1) begin
    request.may_be_immediate = 1;
    request.allowed[1] = 1;
    request.allowed[3] = 1;
  end else if (view == 1) begin
    request.must_be_immediate = 1;
    request.allowed[1] = 1;
  end else begin
    if (valid_register(frame[43:32], frame[50]))
      request.allowed[0] = 1;
    else
      request.allowed[2] = 1;
    if (frame[50] && (frame[43:32] == 12'h000 || frame[43:32] == 12'h001))
      request.allowed[0] = 1;
    if (view == 2) begin
      request.may_be_immediate = 1;
      request.allowed[1] = 1;
    end
    if (clock_edge - ring_recent_edge < RING_GAP) begin
      request.may_be_immediate = 1;
      request.allowed[3] = 1;
    end
    ring_busy = 1;
    ring_busy_tag = request.tag;
    if (view == 0 && table_register(frame[43:32], frame[50]))
      table_access_open(frame[50], frame[43:32], frame[31:0]);
  end
  ring_pending.push_back(request);
endfunction

function automatic void ring_finish(ring_request_t request, logic [63:0] response, int clock_edge);
  logic [11:0] address;
  bit same_core;
  address = request.frame[43:32];
  if (response[51] !== 1'b1 || response[63:54] !== request.frame[63:54] || response[50:32] !== request.frame[50:32])
    bench_error($sformatf("ring response %h does not match request %h", response, request.frame));
  if ((request.frame[50] || response[53:52] != 0) && response[31:0] !== request.frame[31:0])
    bench_error($sformatf("ring response %h does not carry the data of request %h", response, request.frame));
  if (!request.allowed[response[53:52]])
    bench_error($sformatf("ring response %h has status %0d, allowed %b", response, response[53:52], request.allowed));
  ring_result_status[request.tag] = response[53:52];
  ring_result_data[request.tag] = response[31:0];
  ring_result_seen[request.tag] = 1;
  ring_responses++;
  if (ring_busy && ring_busy_tag == request.tag) begin
    ring_busy = 0;
    ring_recent_edge = clock_edge;
  end

  // effects of a completed access
  same_core = request.core_resets == core_reset_count;
  if (table_access_active && table_access_tag_address == address)
    table_access_close(response[53:52] == 0 && same_core);
  if (response[53:52] != 0 || !request.frame[50] || !same_core)
    return;
  case (address)
    12'h002: cfg.line_rate = request.frame[19:0];
    12'h003: cfg.max_stage = request.frame[2:0];
    12'h004: cfg.burst_cap = request.frame[15:0];
    default: if (address >= 12'h200 && !address[0]) staged_low = request.frame[31:0];
  endcase
endfunction

// ring_out against the frame sampled at the last rising edge, then the next slot
always @(negedge ring_clk) begin
  int view;
  int index;
  bit passthrough;
  bit taken;
  logic [63:0] frame;
  frame = ring_sampled_data;
  passthrough = ring_sampled_valid && (frame[51] || frame[49:44] != node_id);
  taken = ring_sampled_valid && !passthrough;
  view = ring_reset_view(ring_edge);

  if (ring_checks_on) begin
    if (view == 1) begin
      if (ring_out_valid !== 1'b0 || ring_out_data !== 64'd0)
        bench_error($sformatf("ring_out %b %h while the ring node is in reset", ring_out_valid, ring_out_data));
      foreach (ring_pending[i])
        ring_result_lost[ring_pending[i].tag] = 1;
      ring_pending.delete();
      ring_busy = 0;
    end else if (passthrough) begin
      if (!(view == 2 && ring_out_valid === 1'b0 && ring_out_data === 64'd0)) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== frame)
          bench_error($sformatf("frame %h not passed on, ring_out %b %h", frame, ring_out_valid, ring_out_data));
        else
          ring_passed++;
      end
    end else if (taken) begin
      // an answer given at once leaves in the slot of its own request
      ring_take_request(ring_edge, frame);
      index = ring_pending.size() - 1;
      if (ring_out_valid === 1'b1 && ring_out_data[63:54] == frame[63:54]
          && (ring_pending[index].must_be_immediate || ring_pending[index].may_be_immediate)) begin
        if (ring_out_data[53:52] != 1 && ring_out_data[53:52] != 3)
          bench_error($sformatf("answer %h in the slot of its own request", ring_out_data));
        ring_finish(ring_pending[index], ring_out_data, ring_edge);
        ring_pending.delete(index);
      end else if (ring_out_valid !== 1'b0 || ring_out_data !== 64'd0) begin
        bench_error($sformatf("slot of request %h not left empty, ring_out %b %h", frame, ring_out_valid, ring_out_data));
      end else if (ring_pending[index].must_be_immediate) begin
        bench_error($sformatf("no immediate answer to request %h", frame));
        ring_result_lost[ring_pending[index].tag] = 1;
        ring_pending.delete(index);
      end else begin
        ring_pending[index].may_be_immediate = 0;
      end
    end else begin
      // empty incoming slot: a response may go out
      index = -1;
      if (ring_out_valid === 1'b1) begin
        foreach (ring_pending[i])
          if (ring_pending[i].tag == ring_out_data[63:54] && ring_pending[i].sample_edge < ring_edge)
            index = i;
        if (index < 0)
          bench_error($sformatf("unexpected frame %h on ring_out", ring_out_data));
        else begin
          ring_finish(ring_pending[index], ring_out_data, ring_edge);
          ring_pending.delete(index);
        end
      end else if (ring_out_valid !== 1'b0 || ring_out_data !== 64'd0) begin
        bench_error($sformatf("ring_out %b %h in an empty slot", ring_out_valid, ring_out_data));
      end

    end

    // time-outs
    for (int i = ring_pending.size() - 1; i >= 0; i--) begin
      if (ring_edge - ring_pending[i].sample_edge > RING_TIMEOUT) begin
        if (!ring_pending[i].lost_ok)
          bench_error($sformatf("no answer to ring request %h", ring_pending[i].frame));
        ring_result_lost[ring_pending[i].tag] = 1;
        if (ring_busy && ring_busy_tag == ring_pending[i].tag)
          ring_busy = 0;
        ring_pending.delete(i);
      end
    end
  end

  // next slot
  if (ring_script.size() > 0) begin
    ring_slot_t slot;
    slot = ring_script.pop_front();
    ring_in_valid = slot.valid;
    ring_in_data = slot.data;
  end else begin
    ring_in_valid = 0;
    ring_in_data = ring_idle_noise ? {random32(), random32()} : 64'd0;
  end
  ring_sampled_valid = ring_in_valid;
  ring_sampled_data = ring_in_data;
end

function automatic logic [63:0] ring_frame(int tag, bit write, logic [5:0] node, logic [11:0] address, logic [31:0] data);
  logic [9:0] tag_bits;
  tag_bits = tag;
  return {tag_bits, 2'b00, 1'b0, write, node, address, data};
endfunction

// one access, with empty slots until its answer; status -1 when it was lost
task automatic ring_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                           output int status, output logic [31:0] read_data);
  int tag;
  tag = ring_next_tag;
  ring_next_tag = (ring_next_tag + 1) % 1024;
  ring_result_seen[tag] = 0;
  ring_result_lost[tag] = 0;
  ring_script.push_back('{1'b1, ring_frame(tag, write, node_id, address, data)});
  while (!ring_result_seen[tag] && !ring_result_lost[tag])
    @(negedge ring_clk);
  status = ring_result_seen[tag] ? int'(ring_result_status[tag]) : -1;
  read_data = ring_result_data[tag];
  repeat (RING_GAP) @(negedge ring_clk);
endtask

task automatic ring_write(input logic [11:0] address, input logic [31:0] data);
  int status;
  logic [31:0] read_data;
  ring_access(1, address, data, status, read_data);
  if (status != 0)
    bench_error($sformatf("ring write of %h to %h ended with status %0d", data, address, status));
endtask

task automatic ring_read_expect(input logic [11:0] address, input logic [31:0] expected);
  int status;
  logic [31:0] read_data;
  ring_access(0, address, 0, status, read_data);
  if (status != 0)
    bench_error($sformatf("ring read of %h ended with status %0d", address, status));
  else if (read_data !== expected)
    bench_error($sformatf("ring read of %h gave %h, expected %h", address, read_data, expected));
endtask

task automatic write_class(input int entry, input logic [63:0] word);
  ring_write(12'h200 + 2 * entry, word[31:0]);
  ring_write(12'h201 + 2 * entry, word[63:32]);
endtask

task automatic check_class(input int entry);
  ring_read_expect(12'h200 + 2 * entry, class_table[entry][31:0]);
  ring_read_expect(12'h201 + 2 * entry, class_table[entry][63:32]);
endtask

task automatic check_configuration();
  ring_read_expect(12'h000, 32'h0052_4345);
  ring_read_expect(12'h002, {12'd0, cfg.line_rate});
  ring_read_expect(12'h003, {29'd0, cfg.max_stage});
  ring_read_expect(12'h004, {16'd0, cfg.burst_cap});
endtask
