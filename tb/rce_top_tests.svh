function automatic logic [63:0] class_word(int base_rtt, int recip, int eta, int step);
  logic [63:0] word;
  word = {random32(), random32()};
  word[7:0] = base_rtt;
  word[23:8] = recip;
  word[31:24] = eta;
  word[41:32] = step;
  return word;
endfunction

function automatic logic [255:0] plain_event(int flow, int class_index, int hops);
  logic [255:0] data;
  data = 0;
  data[11:0] = flow;
  data[19:12] = class_index;
  data[22:20] = hops;
  event_clock += 4;
  data[55:24] = event_clock;
  return data;
endfunction

function automatic logic [255:0] set_hop(logic [255:0] data, int hop, int length, int utilization, int speed);
  data[56 + 40 * hop +: 20] = length;
  data[76 + 40 * hop +: 16] = utilization;
  data[92 + 40 * hop +: 4] = speed;
  return data;
endfunction

// rate after one multiplicative event on a fresh flow at the reset line rate
function automatic int first_rate(int utilization, int eta, int step);
  longint product;
  longint rate;
  product = longint'(LINE_RATE_RESET) * (eta * 16);
  rate = (product >> 20) >= utilization ? LINE_RATE_RESET : product / utilization;
  rate = rate + 4 * step;
  return rate > LINE_RATE_RESET ? LINE_RATE_RESET : int'(rate);
endfunction

task automatic start(input real length);
  fork
    begin
      wait (ring_edge >= 4);
      ring_checks_on = 1;
    end
  join_none
  #(length);
  clear_core_edge();
  core_rst_n = 1;
  ring_rst_n = 1;
  note_core_release();
  note_ring_release();
  wait_ready();
  while (ring_reset_view(ring_edge) != 0)
    @(negedge ring_clk);
endtask

task automatic program_classes();
  logic [63:0] words[4];
  int entries[4];
  entries = '{8'h00, 8'h5A, 8'hA5, 8'hFF};
  words[0] = class_word(4, 671, 243, 3);
  words[1] = class_word(1, 2000, 230, 40);
  words[2] = class_word(0, 300, 250, 0);
  words[3] = class_word(32, 10000, 200, 1023);
  class_choice.delete();
  for (int i = 0; i < 4; i++) begin
    write_class(entries[i], words[i]);
    if (class_table[entries[i]] !== words[i] || !class_known[entries[i]])
      bench_error($sformatf("class %0d not written as %h", entries[i], words[i]));
    check_class(entries[i]);
    class_choice.push_back(entries[i]);
  end
endtask

// a read whose answer may be status 1 while the core is in reset
task automatic ring_read_any(input logic [11:0] address, input logic [31:0] expected);
  int status;
  logic [31:0] read_data;
  ring_access(0, address, 0, status, read_data);
  if (status == 0 && read_data !== expected)
    bench_error($sformatf("ring read of %h gave %h, expected %h", address, read_data, expected));
endtask

task automatic ring_read_status_any();
  int status;
  logic [31:0] read_data;
  ring_access(0, 12'h001, 0, status, read_data);
  if (status == 0 && read_data !== 32'h20 && read_data !== 32'h2F && read_data !== 32'h3F)
    bench_error($sformatf("status register %h", read_data));
endtask

function automatic logic [63:0] foreign_frame();
  logic [63:0] frame;
  frame = {random32(), random32()};
  if (!frame[51] && frame[49:44] == node_id)
    frame[49:44] = node_id + 1;
  return frame;
endfunction

task automatic sustained_traffic(input int cycles);
  event_traffic = 1;
  query_traffic = 1;
  wait_cycles(cycles);
endtask

task automatic finish_traffic();
  event_traffic = 0;
  query_traffic = 0;
  drain();
  sweep_queries();
endtask

// workload
task automatic test_workload();
  real event_rate;
  real query_rate;
  start(40.0);
  ring_write(12'h003, 3);
  ring_write(12'h004, 12000);
  ring_write(12'h002, 680000);
  check_configuration();
  program_classes();
  sustained_traffic(400);
  measure = 1;
  wait_cycles(15000);
  measure = 0;
  event_rate = real'(measure_events) / measure_cycles;
  query_rate = real'(measure_queries) / measure_cycles;
  finish_traffic();
  $display("FIGURE event_rate %0.4f", event_rate);
  $display("FIGURE query_rate %0.4f", query_rate);
  $display("FIGURE pacing_latency_cycles %0d", latency_max);
  if (event_rate < 1.0 || query_rate < 1.0)
    bench_error("sustained rate below one a cycle");
endtask

// traffic with idle cycles, a small burst cap and the top increase stage
task automatic test_traffic();
  start(25.0);
  ring_write(12'h003, 7);
  ring_write(12'h004, 2000);
  program_classes();
  event_density = 70;
  query_density = 80;
  sustained_traffic(6000);
  event_density = 100;
  query_density = 100;
  wait_cycles(2000);
  finish_traffic();
endtask

// directed cases on fresh flows
task automatic test_directed();
  logic [255:0] data;
  int expected;
  int flow;
  start(25.0);
  write_class(1, class_word(0, 671, 243, 0));
  write_class(2, class_word(0, 16'hFFFF, 243, 0));
  write_class(3, class_word(0, 1000, 200, 7));
  write_class(5, class_word(0, 671, 243, 50));
  class_choice = '{1, 2, 3, 5};

  // hop count 0 is dropped
  data = plain_event(4, 1, 0);
  for (int h = 0; h < 5; h++)
    data = set_hop(data, h, 20'hFFFFF, 16'hFFFF, 0);
  event_script.push_back(data);
  drain();
  send_query(4, 100, LINE_RATE_RESET);
  drain();

  // hop counts 6 and 7 are taken as 5
  for (int hops = 5; hops <= 7; hops++) begin
    data = plain_event(4 + 4 * hops, 1, hops);
    for (int h = 0; h < 5; h++)
      data = set_hop(data, h, 0, 5000 + 1000 * h, h);
    event_script.push_back(data);
  end
  drain();
  for (int hops = 5; hops <= 7; hops++)
    send_query(4 + 4 * hops, 100, first_rate(9000, 243, 0));
  drain();

  // worst hop at each position, invalid hops ignored
  for (int worst = 0; worst < 5; worst++) begin
    data = plain_event(100 + 4 * worst + (worst % 4), 1, 5);
    for (int h = 0; h < 5; h++)
      data = set_hop(data, h, 0, h == worst ? 7000 + 900 * worst : 4000 + 100 * h, 0);
    event_script.push_back(data);
    data = plain_event(200 + 4 * worst + (worst % 4), 1, worst + 1);
    for (int h = 0; h < 5; h++)
      data = set_hop(data, h, 0, h == worst ? 6000 + 500 * worst : h > worst ? 60000 : 4500, 0);
    event_script.push_back(data);
  end
  drain();
  for (int worst = 0; worst < 5; worst++) begin
    send_query(100 + 4 * worst + (worst % 4), 10, first_rate(7000 + 900 * worst, 243, 0));
    send_query(200 + 4 * worst + (worst % 4), 10, first_rate(6000 + 500 * worst, 243, 0));
  end
  drain();

  // queue normalization by speed: 100,000 bytes at recip 671 and code 1 adds 8,190
  data = plain_event(300, 1, 2);
  data = set_hop(data, 0, 3000, 4000, 0);
  data = set_hop(data, 1, 100000, 100, 1);
  event_script.push_back(data);

  // saturation of the normalized queue and of the sum
  data = plain_event(304, 2, 1);
  data = set_hop(data, 0, 20'hFFFFF, 5, 0);
  event_script.push_back(data);
  data = plain_event(308, 2, 3);
  data = set_hop(data, 0, 1, 16'hFFFF, 15);
  data = set_hop(data, 1, 0, 100, 0);
  data = set_hop(data, 2, 20'h3FFFF, 60000, 4);
  event_script.push_back(data);
  drain();
  send_query(300, 10, first_rate(8290, 243, 0));
  send_query(304, 10, first_rate(65535, 243, 0));
  send_query(308, 10, first_rate(65535, 243, 0));
  drain();

  // at the top stage a small or zero worst hop overflows to the line rate
  for (int variant = 0; variant < 2; variant++) begin
    flow = 312 + 4 * variant;
    data = plain_event(flow, 2, 1);
    data = set_hop(data, 0, 20'hFFFFF, 5, 0);
    event_script.push_back(data);
    for (int i = 0; i < 5; i++) begin
      data = plain_event(flow, 5, 2);
      data = set_hop(data, 0, 0, 1000, 0);
      data = set_hop(data, 1, 0, 1200, 0);
      event_script.push_back(data);
    end
    data = plain_event(flow, 5, 3);
    if (variant == 0)
      data = set_hop(data, 0, 0, 100, 0);
    event_script.push_back(data);
    drain();
    send_query(flow, 10, LINE_RATE_RESET);
    drain();
  end

  // the new rate is visible to a query sampled 28 cycles after its event
  for (int round = 0; round < 3; round++) begin
    flow = 400 + 8 * round + round;
    data = plain_event(flow, 1, 1);
    data = set_hop(data, 0, 0, 20000 + round, 0);
    for (int i = 0; i < 1 + round; i++)
      event_script.push_back(data);
    for (int i = 0; i < 40 + 20 * round; i++)
      send_query(i % 2 && round == 2 ? flow ^ 8 : flow, 20, -1);
    drain();
  end

  // partner flow queried while the word it shares is written
  flow = 500;
  data = plain_event(flow, 1, 1);
  data = set_hop(data, 0, 0, 30000, 0);
  event_script.push_back(data);
  for (int i = 0; i < 40; i++)
    send_query(flow ^ 8, 20, -1);
  drain();

  // class word rewritten between events
  data = plain_event(0, 3, 1);
  data = set_hop(data, 0, 0, 20000, 0);
  for (int i = 0; i < 160; i++) begin
    data[11:0] = 600 + i;
    event_script.push_back(data);
  end
  wait_cycles(20);
  write_class(3, class_word(0, 1000, 250, 300));
  drain();
  for (int i = 0; i < 160; i++)
    send_query(600 + i, 20, -1);
  drain();

  // pacing at a low rate, queried at spacings of 1 to 6 cycles
  flow = 800;
  for (int i = 0; i < 2; i++) begin
    data = plain_event(flow, 2, 1);
    data = set_hop(data, 0, 20'hFFFFF, 5, 0);
    event_script.push_back(data);
  end
  drain();
  send_query(flow, 14'h3FFF, -1);
  for (int spacing = 1; spacing <= 6; spacing++) begin
    for (int i = 0; i < 8; i++) begin
      send_query(flow, i % 3, -1);
      for (int gap = 1; gap < spacing; gap++)
        send_query(flow ^ 4, 1, -1);
    end
  end
  drain();

  // lowest rate of one unit
  flow = 804;
  for (int i = 0; i < 6; i++) begin
    data = plain_event(flow, 2, 1);
    data = set_hop(data, 0, 20'hFFFFF, 5, 0);
    event_script.push_back(data);
  end
  drain();
  send_query(flow, 14'h3FFF, -1);
  for (int i = 0; i < 30; i++)
    send_query(flow, i % 2, -1);
  drain();

  // odd burst cap, met and missed by one byte
  ring_write(12'h004, 1501);
  for (int bank = 0; bank < 4; bank++) begin
    send_query(960 + bank, 1501, -1);
    send_query(964 + bank, 1502, -1);
    send_query(968 + bank, 1502, -1);
    send_query(972 + bank, 1501, -1);
  end
  drain();
  check_configuration();

  // traffic into a reset asserted between edges, and out of it
  class_choice = '{1, 2, 5};
  sustained_traffic(300);
  core_reset(0.45, minimum_reset());
  wait_cycles(60);
  core_reset(0.8, minimum_reset());
  wait_ready();
  wait_cycles(300);
  finish_traffic();
endtask

// core reset alone in mid-traffic
task automatic test_reset_core();
  real lengths[4];
  real fractions[4];
  lengths[0] = 150.0;
  lengths[1] = minimum_reset();
  lengths[2] = 100.0;
  lengths[3] = minimum_reset();
  fractions = '{0.13, 0.5, 0.87, 0.31};
  start(40.0);
  program_classes();
  ring_idle_noise = 1;
  sustained_traffic(300);
  for (int round = 0; round < 4; round++) begin
    fork
      core_reset(fractions[round], lengths[round]);
      begin
        wait (core_rst_n === 1'b0);
        #(6 * core_period + 4 * ring_period);
        if (core_rst_n === 1'b0) begin
          ring_script.push_back('{1'b1, foreign_frame()});
          ring_read_any(12'h000, 32'h0052_4345);
          ring_script.push_back('{1'b1, foreign_frame()});
        end
        wait (core_rst_n === 1'b1);
        ring_read_any(12'h000, 32'h0052_4345);
        ring_read_status_any();
      end
    join
    if (round == 2) begin
      wait_cycles(50);
      core_reset(0.66, minimum_reset());
    end
    wait_ready();
    wait_cycles(300);
    ring_read_expect(12'h001, 32'h3F);
  end
  finish_traffic();
  check_configuration();
endtask

// ring reset alone, core traffic undisturbed
task automatic ring_read_lossy(input logic [11:0] address, input logic [31:0] expected);
  int status;
  logic [31:0] read_data;
  ring_access(0, address, 0, status, read_data);
  if (status > 0 || (status == 0 && read_data !== expected))
    bench_error($sformatf("ring read of %h across a ring reset: status %0d data %h", address, status, read_data));
endtask

task automatic test_reset_ring();
  int status;
  logic [31:0] read_data;
  start(40.0);
  program_classes();
  ring_idle_noise = 1;
  sustained_traffic(200);

  // a read caught by the ring reset, and one in the first cycle after it
  for (int round = 0; round < 6; round++) begin
    wait_cycles(50 + random_below(150));
    fork
      ring_read_lossy(12'h000, 32'h0052_4345);
      begin
        wait (ring_busy);
        repeat (round) @(negedge ring_clk);
        ring_reset(0.1 + 0.15 * round, round % 2 ? 60.0 : minimum_reset());
      end
    join
    ring_script.push_back('{1'b1, foreign_frame()});
    ring_read_lossy(12'h003, {29'd0, cfg.max_stage});
    ring_read_expect(12'h000, 32'h0052_4345);
  end

  // ring reset swept over a class word write
  for (int offset = 0; offset < 14; offset++) begin
    logic [63:0] word;
    word = class_word(offset, offset, offset, offset);
    ring_write(12'h200 + 2 * 200, word[31:0]);
    fork
      ring_access(1, 12'h201 + 2 * 200, word[63:32], status, read_data);
      begin
        wait (ring_busy);
        repeat (offset / 2) @(negedge ring_clk);
        ring_reset(0.15 + 0.5 * (offset % 2), minimum_reset());
      end
    join
    while (ring_reset_view(ring_edge) != 0)
      @(negedge ring_clk);
    word = class_word(100 + offset, 100, 100, 100);
    write_class(200, word);
    check_class(200);
    wait_cycles(60);
    check_class(200);
  end
  finish_traffic();
endtask

// both resets at their minimum length, from a random start state
task automatic test_reset_both();
  start(minimum_reset());
  program_classes();
  sustained_traffic(300);
  both_resets(0.2 + 0.01 * random_below(60), minimum_reset());
  wait_ready();
  while (ring_reset_view(ring_edge) != 0)
    @(negedge ring_clk);
  check_configuration();
  wait_cycles(300);
  core_reset(0.1 + 0.01 * random_below(80), minimum_reset());
  wait_ready();
  wait_cycles(200);
  ring_reset(0.1 + 0.01 * random_below(80), minimum_reset());
  wait_cycles(100);
  check_configuration();
  finish_traffic();
endtask

// core reset asserted in each core cycle of a ring access
task automatic test_handshake();
  realtime begin_time;
  int span;
  int status;
  logic [31:0] read_data;
  start(30.0);
  begin_time = 0;
  fork
    ring_read_expect(12'h000, 32'h0052_4345);
    begin
      wait (ring_busy);
      begin_time = $realtime;
      wait (!ring_busy);
      span = int'(($realtime - begin_time) / core_period);
    end
  join
  $display("ring access answered %0d core cycles after it was taken", span + 3);
  span = span + int'(4 * ring_period / core_period) + 16;
  for (int offset = 0; offset < span; offset++) begin
    fork
      begin
        if (offset % 2)
          ring_access(0, 12'h000, 0, status, read_data);
        else
          ring_access(1, 12'h003, 2, status, read_data);
        if (status != 0 && status != 1)
          bench_error($sformatf("ring access caught by a core reset ended with status %0d", status));
        if (offset % 2 && status == 0 && read_data !== 32'h0052_4345)
          bench_error($sformatf("id read caught by a core reset gave %h", read_data));
      end
      begin
        wait (ring_in_valid === 1'b1);
        @(posedge ring_clk);
        repeat (offset) @(posedge core_clk);
        core_reset(0.1 + 0.25 * (offset % 4), minimum_reset());
      end
    join
    wait_ready();
    ring_read_expect(12'h003, {29'd0, cfg.max_stage});
    ring_read_expect(12'h000, 32'h0052_4345);
  end

  // core reset swept over the ring cycles before a request is taken
  // Some of these steps let the node take the request while core_running
  // is still high and see it fall one ring cycle later.
  for (int offset = 0; offset < 32; offset++) begin
    fork
      begin
        repeat (3) @(posedge ring_clk);
        if (offset % 2)
          ring_access(0, 12'h000, 0, status, read_data);
        else
          ring_access(1, 12'h003, 5, status, read_data);
        if (status != 0 && status != 1)
          bench_error($sformatf("ring access taken around a core reset ended with status %0d", status));
        if (offset % 2 && status == 0 && read_data !== 32'h0052_4345)
          bench_error($sformatf("id read taken around a core reset gave %h", read_data));
      end
      begin
        @(posedge ring_clk);
        #(0.4 * offset);
        core_reset(0.3, minimum_reset());
      end
    join
    wait_ready();
    ring_read_expect(12'h003, {29'd0, cfg.max_stage});
  end
  check_configuration();
endtask

// every query of one bank on one array, until the scrubber holds pq_ready
task automatic test_scrub();
  start(30.0);
  for (int i = 0; i < SCRUB_WAIT + 300; i++)
    send_query(8 * random_below(128), random_length(), -1);
  drain();
  if (scrub_holds == 0)
    bench_error("pq_ready never held for the scrubber");
  for (int i = 0; i < 2000; i++)
    send_query(8 * random_below(128) + 4 + i % 4, random_length(), -1);
  drain();

  // Two banks take alternate cycles on array 0, then swap parity without a
  // gap. Query-free cycles must alternate between the arrays, so array 0
  // still gets a slot and pq_ready never falls.
  for (int pair = 0; pair < 4; pair += 2) begin
    for (int swap = 0; swap < 2; swap++)
      for (int i = 0; i < SCRUB_WAIT + 200; i++)
        send_query(8 * random_below(128) + pair + (i + swap) % 2, random_length(), -1);
    drain();
  end
endtask

// register ring
task automatic test_ring();
  int status;
  logic [31:0] read_data;
  logic [11:0] bad[6];
  start(30.0);
  ring_idle_noise = 1;
  check_configuration();
  ring_read_expect(12'h001, 32'h3F);

  // configuration registers keep their own bits
  ring_write(12'h002, 32'hFFFF_FFFF);
  ring_write(12'h003, 32'hFFFF_FFFF);
  ring_write(12'h004, 32'hFFFF_FFFF);
  check_configuration();
  ring_write(12'h002, 32'h1234_5678);
  ring_write(12'h003, 32'h0000_0002);
  ring_write(12'h004, 32'h0000_4000);
  check_configuration();

  // read-only and missing registers
  for (int address = 0; address < 2; address++) begin
    ring_access(1, address, 32'hFFFF_FFFF, status, read_data);
    if (status != 0)
      bench_error($sformatf("write to read-only register %0d ended with status %0d", address, status));
  end
  ring_read_expect(12'h000, 32'h0052_4345);
  ring_read_expect(12'h001, 32'h3F);
  bad = '{12'h005, 12'h0FF, 12'h1FF, 12'h400, 12'h800, 12'hFFF};
  foreach (bad[i]) begin
    ring_access(i % 2, bad[i], random32(), status, read_data);
    if (status != 2)
      bench_error($sformatf("access to %h ended with status %0d", bad[i], status));
  end

  // class words at both ends of the table and between
  for (int i = 0; i < 12; i++) begin
    int entry;
    entry = i == 0 ? 0 : i == 1 ? 255 : random_below(256);
    write_class(entry, {random32(), random32()});
    check_class(entry);
  end

  // the low half is staged until the high half is written
  write_class(17, {random32(), random32()});
  ring_write(12'h200 + 2 * 17, 32'hA5A5_0F0F);
  check_class(17);
  ring_write(12'h201 + 2 * 17, 32'h0000_0001);
  check_class(17);

  // frames for other nodes and responses pass unchanged
  for (int i = 0; i < 20; i++)
    ring_script.push_back('{1'b1, foreign_frame()});
  ring_script.push_back('{1'b1, {random32(), random32()} | 64'h0008_0000_0000_0000});
  ring_script.push_back('{1'b1, ring_frame(77, 0, node_id, 12'h000, 0) | 64'h0008_0000_0000_0000});
  repeat (30) @(negedge ring_clk);

  // an answer waits for an empty slot
  fork
    ring_read_expect(12'h004, {16'd0, cfg.burst_cap});
    begin
      wait (ring_busy);
      for (int i = 0; i < 12; i++)
        ring_script.push_back('{1'b1, foreign_frame()});
    end
  join

  // a second request while one is served is refused at once
  fork
    ring_read_expect(12'h000, 32'h0052_4345);
    begin
      wait (ring_busy);
      ring_access(0, 12'h002, 0, status, read_data);
      if (status != 3)
        bench_error($sformatf("request during a busy access ended with status %0d", status));
    end
  join
  fork
    ring_read_expect(12'h002, {12'd0, cfg.line_rate});
    begin
      wait (ring_busy);
      ring_access(1, 12'h003, 7, status, read_data);
      if (status != 3)
        bench_error($sformatf("request during a busy access ended with status %0d", status));
    end
  join
  check_configuration();

  // another node number
  node_id = node_id ^ 6'h2A;
  for (int i = 0; i < 4; i++)
    ring_script.push_back('{1'b1, ring_frame(i, i % 2, node_id ^ 6'h2A, 12'h000, 0)});
  repeat (10) @(negedge ring_clk);
  check_configuration();

  // class traffic while the table is used by the ring
  write_class(9, class_word(2, 800, 240, 12));
  class_choice = '{9};
  sustained_traffic(100);
  for (int i = 0; i < 4; i++) begin
    check_class(9);
    write_class(9, class_word(i, 700 + i, 240 - i, 12 + i));
  end
  finish_traffic();
endtask

// bank queues filled behind same-flow events
task automatic test_stall();
  logic [255:0] data;
  int flow;
  start(30.0);
  program_classes();

  // one flow in one bank
  flow = random_below(256) * 4;
  for (int i = 0; i < 400; i++) begin
    data = random_event(flow);
    event_script.push_back(data);
    if (i % 3 == 0)
      send_query(flow, random_length(), -1);
    else
      send_query(random_below(1024), random_length(), -1);
  end
  drain();

  // one flow in each bank, and two flows taking turns
  for (int i = 0; i < 500; i++) begin
    flow = i < 300 ? hot_flows[2 + i % 4] : (i % 2 ? 12 : 28) + 1;
    event_script.push_back(random_event(flow));
    send_query(i % 5 == 0 ? flow : hot_flows[i % 16], random_length(), -1);
  end
  drain();

  // short bursts between idle gaps
  for (int burst = 0; burst < 20; burst++) begin
    flow = random_below(1024);
    for (int i = 0; i < 70 + random_below(30); i++)
      event_script.push_back(random_event(i % 3 ? flow : flow ^ 4));
    wait_cycles(random_below(60));
  end
  drain();
  sweep_queries();
endtask

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "traffic": test_traffic();
    "directed": test_directed();
    "reset_core": test_reset_core();
    "reset_ring": test_reset_ring();
    "reset_both": test_reset_both();
    "handshake": test_handshake();
    "ring": test_ring();
    "stall": test_stall();
    "scrub": test_scrub();
    default: bench_error($sformatf("unknown test %s", test_name));
  endcase
endtask
