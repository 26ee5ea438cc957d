`timescale 1ns/1ps

module rce_top_tb;
  import rce_pkg::*;
  import rce_model_pkg::*;

  // clocks and resets
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  real core_period = 0.84;
  real ring_period = 5.0;

  // pins
  logic fb_valid = 0;
  logic [255:0] fb_data = 0;
  logic pq_valid = 0;
  logic [FLOW_BITS-1:0] pq_flow = 0;
  logic [13:0] pq_len = 0;
  logic ring_in_valid = 0;
  logic [63:0] ring_in_data = 0;
  logic [5:0] node_id = 6'd1;
  logic scan_en = 0;
  logic [19:0] scan_in = 0;
  wire fb_ready;
  wire pq_ready;
  wire pa_valid;
  wire pa_grant;
  wire [FLOW_BITS-1:0] pa_flow;
  wire [19:0] pa_rate;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  wire [19:0] scan_out;

  rce_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .fb_valid(fb_valid),
    .fb_data(fb_data),
    .fb_ready(fb_ready),
    .pq_valid(pq_valid),
    .pq_flow(pq_flow),
    .pq_len(pq_len),
    .pq_ready(pq_ready),
    .pa_valid(pa_valid),
    .pa_grant(pa_grant),
    .pa_flow(pa_flow),
    .pa_rate(pa_rate),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_node_id(node_id),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // errors and random numbers
  int errors = 0;
  string test_name = "workload";
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void bench_error(string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // configuration and class table as the bench knows them
  config_t cfg;
  config_t cfg_reset;
  logic [63:0] class_table[256];
  bit class_known[256];
  logic [31:0] staged_low = 0;

  // core reset bookkeeping
  typedef enum {CORE_ASSERTED, CORE_RELEASED} core_phase_t;
  core_phase_t core_phase = CORE_ASSERTED;
  int cycle = 0;
  int reset_first_edge = 1;
  int release_first_edge = 0;
  int checks_from_edge = 6;
  int core_reset_count = 0;
  bit ready_fell = 0;
  bit fb_rise_seen = 0;
  bit pq_rise_seen = 0;
  int pq_rise_edge = 0;
  realtime core_assert_time = 0;
  realtime core_release_time = 0;
  realtime last_core_edge = -1;
  realtime reset_move_time = -1;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    last_core_edge = $realtime;
  end

  // class table access seen on fb_ready
  bit table_access_active = 0;
  bit table_access_write = 0;
  logic [11:0] table_access_tag_address = 0;
  logic [31:0] table_access_data = 0;
  bit table_access_low_seen = 0;
  bit table_access_ambiguous = 0;
  int table_access_grace_until = -1;
  int table_lows = 0;

  function automatic void table_access_open(bit write, logic [11:0] address, logic [31:0] data);
    table_access_active = 1;
    table_access_write = write;
    table_access_tag_address = address;
    table_access_data = data;
    table_access_low_seen = 0;
    table_access_ambiguous = 0;
  endfunction

  function automatic void table_access_close(bit completed);
    int entry;
    entry = (table_access_tag_address - 12'h200) / 2;
    if (completed && !table_access_low_seen && !table_access_ambiguous)
      bench_error($sformatf("class table access at %h did not take fb_ready low", table_access_tag_address));
    if (!table_access_low_seen) begin
      if (table_access_write)
        class_known[entry] = 0;
      if (!completed)
        table_access_grace_until = cycle + 400;
    end
    table_access_active = 0;
  endfunction

  function automatic void table_access_low();
    int entry;
    entry = (table_access_tag_address - 12'h200) / 2;
    table_access_low_seen = 1;
    table_lows++;
    if (table_access_write) begin
      class_table[entry] = {table_access_data, staged_low};
      class_known[entry] = 1;
    end
  endfunction

  `include "rce_ring_master.svh"
  `include "rce_event_path.svh"

  // scrubber slots: an array has none in a cycle whose query uses it
  localparam int SCRUB_WAIT = 1 << 16;
  int starved[4][2];
  int scrub_low_until = -1;
  int scrub_holds = 0;

  function automatic void count_starved(bit taken, int flow, int k);
    for (int bank = 0; bank < 4; bank++)
      for (int array = 0; array < 2; array++) begin
        if (taken && flow % 4 == bank && (flow / 4) % 2 == array)
          starved[bank][array]++;
        else
          starved[bank][array] = 0;
        if (starved[bank][array] >= SCRUB_WAIT - 16)
          scrub_low_until = k + 8;
        if (starved[bank][array] > SCRUB_WAIT + 32)
          bench_error($sformatf("bank %0d array %0d without a scrub slot for %0d cycles", bank, array, starved[bank][array]));
      end
  endfunction

  // rate and pacing scoreboard
  typedef struct {
    int id;
    logic [19:0] rate;
  } rate_update_t;

  typedef struct {
    int q;
    int flow;
    logic [13:0] length;
    bit optional;
    int expected_rate;
  } query_t;

  rate_state_t rate_model[1024];
  logic [19:0] rate_base[1024];
  rate_update_t rate_pending[1024][$];
  pacing_state_t pacing_model[1024];
  query_t query_expect[$];
  int latency_max = 0;
  int answers = 0;
  int grants = 0;
  int ambiguous_rates = 0;

  function automatic void core_wipe();
    path_clear();
    cfg = cfg_reset;
    staged_low = 0;
    for (int flow = 0; flow < 1024; flow++) begin
      rate_model[flow] = model_rate_init(cfg);
      rate_base[flow] = rate_model[flow].current;
      rate_pending[flow].delete();
      pacing_model[flow] = model_pacing_init(cfg);
    end
    query_expect.delete();
  endfunction

  function automatic void note_core_assert();
    reset_move_time = $realtime;
    if (core_phase == CORE_ASSERTED)
      return;
    core_phase = CORE_ASSERTED;
    reset_first_edge = cycle + 1;
    core_reset_count++;
    core_assert_time = $realtime;
    ready_fell = 0;
    foreach (query_expect[i])
      if (query_expect[i].q + 7 >= reset_first_edge)
        query_expect[i].optional = 1;
    foreach (ring_pending[i])
      ring_pending[i].allowed[1] = 1;
    if (table_access_active)
      table_access_ambiguous = 1;
  endfunction

  function automatic void note_core_release();
    reset_move_time = $realtime;
    core_phase = CORE_RELEASED;
    release_first_edge = cycle + 1;
    core_release_time = $realtime;
    fb_rise_seen = 0;
    pq_rise_seen = 0;
  endfunction

  function automatic void allowed_rates(int flow, int q, ref logic [19:0] list[$]);
    int id;
    while (rate_pending[flow].size() > 0) begin
      id = rate_pending[flow][0].id;
      if (issue_edge[1][id] >= 0 && issue_edge[1][id] + 16 <= q + 2 && issue_edge[0][id] + 16 <= q + 2) begin
        rate_base[flow] = rate_pending[flow][0].rate;
        void'(rate_pending[flow].pop_front());
      end else begin
        break;
      end
    end
    list.delete();
    list.push_back(model_pacing_rate(rate_base[flow], cfg));
    for (int i = 0; i < rate_pending[flow].size(); i++) begin
      id = rate_pending[flow][i].id;
      if (issue_edge[0][id] >= 0 && issue_edge[0][id] + 16 <= q + 2)
        list.push_back(model_pacing_rate(rate_pending[flow][i].rate, cfg));
      else
        break;
    end
  endfunction

  function automatic void check_answer(query_t query);
    logic [19:0] list[$];
    logic [19:0] rate;
    bit found;
    logic grant;
    pacing_state_t next;
    logic [31:0] elapsed;

    if (pa_flow !== query.flow[FLOW_BITS-1:0])
      bench_error($sformatf("answer to query %0d of flow %0d carries pa_flow %0d", query.q, query.flow, pa_flow));

    allowed_rates(query.flow, query.q, list);
    found = 0;
    rate = list[list.size() - 1];
    foreach (list[i])
      if (pa_rate === list[i]) begin
        found = 1;
        rate = list[i];
      end
    if (list.size() > 1)
      ambiguous_rates++;
    if (!found)
      bench_error($sformatf("flow %0d query %0d: pa_rate %0d, expected %0d (%0d candidates)", query.flow, query.q, pa_rate, list[list.size() - 1], list.size()));
    if (query.expected_rate >= 0 && pa_rate !== query.expected_rate[19:0])
      bench_error($sformatf("flow %0d query %0d: pa_rate %0d, directed value %0d", query.flow, query.q, pa_rate, query.expected_rate));

    elapsed = model_elapsed(query.q, pacing_model[query.flow].refill_time);
    model_pacing_query(pacing_model[query.flow], elapsed, rate, query.length, cfg, next, grant);
    if (pa_grant !== grant)
      bench_error($sformatf("flow %0d query %0d length %0d rate %0d elapsed %0d credit %h: pa_grant %b, expected %b", query.flow, query.q, query.length, rate, elapsed, pacing_model[query.flow].credit, pa_grant, grant));
    next.refill_time = query.q;
    pacing_model[query.flow] = next;
    if (grant)
      grants++;
  endfunction

  function automatic void check_answers(int k);
    query_t query;
    if (pa_valid === 1'b1) begin
      while (query_expect.size() > 0 && query_expect[0].optional && query_expect[0].q + 7 < k)
        void'(query_expect.pop_front());
      if (query_expect.size() == 0) begin
        bench_error($sformatf("answer for flow %0d without a query", pa_flow));
      end else begin
        query = query_expect.pop_front();
        if (k - query.q > latency_max)
          latency_max = k - query.q;
        if (k - query.q != 7)
          bench_error($sformatf("answer to the query of edge %0d came %0d cycles after it", query.q, k - query.q));
        check_answer(query);
        answers++;
      end
    end else if (pa_valid !== 1'b0 || pa_grant !== 1'b0 || pa_flow !== '0 || pa_rate !== '0) begin
      bench_error($sformatf("pa_valid %b with pa_grant %b pa_flow %h pa_rate %h", pa_valid, pa_grant, pa_flow, pa_rate));
    end
    while (query_expect.size() > 0 && query_expect[0].q + 7 <= k) begin
      query = query_expect.pop_front();
      if (!query.optional)
        bench_error($sformatf("no answer to the query of flow %0d sampled at edge %0d", query.flow, query.q));
    end
  endfunction

  // fb_ready outside reset, with one low cycle allowed for a class table access
  function automatic void check_fb_ready(int model_ready);
    if (fb_ready === 1'b1) begin
      if (model_ready == 0)
        bench_error("fb_ready high with a bank queue reservation above 63");
    end else if (fb_ready === 1'b0) begin
      if (model_ready == 1) begin
        if (table_access_active && !table_access_low_seen)
          table_access_low();
        else if (cycle <= table_access_grace_until)
          table_access_grace_until = -1;
        else
          bench_error("fb_ready low with room in every bank queue");
      end else if (model_ready == 2 && table_access_active) begin
        table_access_ambiguous = 1;
      end
    end else begin
      bench_error("fb_ready unknown");
    end
  endfunction

  function automatic void check_readies(int k);
    if (core_phase == CORE_ASSERTED && k >= reset_first_edge) begin
      if (k >= reset_first_edge + 3 || ready_fell) begin
        if (fb_ready !== 1'b0 || pq_ready !== 1'b0)
          bench_error($sformatf("fb_ready %b pq_ready %b during core reset", fb_ready, pq_ready));
      end else if (fb_ready === 1'b0 && pq_ready === 1'b0) begin
        ready_fell = 1;
      end
      return;
    end

    // fb_ready
    if (fb_rise_seen) begin
      check_fb_ready(path_fb_ready());
    end else if (fb_ready === 1'b1 && core_phase == CORE_RELEASED) begin
      fb_rise_seen = 1;
      if (k < release_first_edge + 2)
        bench_error($sformatf("fb_ready rose %0d edges after core reset", k - release_first_edge + 1));
      check_fb_ready(path_fb_ready());
    end else if (fb_ready !== 1'b0) begin
      bench_error($sformatf("fb_ready %b before it may rise", fb_ready));
    end else if (core_phase == CORE_RELEASED && k > release_first_edge + 3) begin
      bench_error("fb_ready still low four edges after core reset");
      fb_rise_seen = 1;
    end

    // pq_ready
    if (pq_rise_seen) begin
      if (pq_ready === 1'b0 && k <= scrub_low_until)
        scrub_holds++;
      else if (pq_ready !== 1'b1)
        bench_error("pq_ready low outside reset, initialization and a scrub hold");
    end else if (pq_ready === 1'b1 && core_phase == CORE_RELEASED) begin
      pq_rise_seen = 1;
      pq_rise_edge = k;
      path_grant_credits(k);
      if (k < release_first_edge + 128 || k > release_first_edge + 160)
        bench_error($sformatf("pq_ready rose %0d cycles after core reset", k - release_first_edge));
    end else if (pq_ready !== 1'b0) begin
      bench_error($sformatf("pq_ready %b during initialization", pq_ready));
    end else if (core_phase == CORE_RELEASED && k > release_first_edge + 160) begin
      bench_error("pq_ready still low 160 cycles after core reset");
      pq_rise_seen = 1;
      path_grant_credits(k);
    end
  endfunction

  // readies are registers on core_clk
  always @(fb_ready or pq_ready) begin
    if (cycle >= checks_from_edge && ($realtime != last_core_edge || $realtime == reset_move_time))
      bench_error($sformatf("fb_ready %b pq_ready %b changed away from a rising core_clk edge", fb_ready, pq_ready));
  end

  // stimulus
  logic [255:0] event_script[$];
  int query_script_flow[$];
  int query_script_length[$];
  int query_script_rate[$];
  bit event_traffic = 0;
  bit query_traffic = 0;
  int event_density = 100;
  int query_density = 100;
  bit measure = 0;
  int measure_cycles = 0;
  int measure_events = 0;
  int measure_queries = 0;
  bit event_taken = 0;
  bit query_taken = 0;
  int query_rate_pending = -1;
  int event_accept_edge = -1;
  int events_accepted = 0;
  int events_dropped = 0;
  int queries_accepted = 0;

  int class_choice[$];
  int hot_flows[16];
  int event_sweep = 0;
  int query_sweep = 0;
  int recent_flows[6];
  logic [31:0] event_clock = 32'h0001_0000;

  function automatic logic [255:0] make_hops(logic [255:0] data, int hops, int kind);
    for (int h = 0; h < 5; h++) begin
      logic [19:0] length;
      logic [15:0] utilization;
      logic [3:0] speed;
      length = random32();
      utilization = random32();
      speed = random32();
      if (h < hops) begin
        case (kind)
          0: begin
            utilization = random_below(3500);
            length = random_below(1 << 11);
          end
          1: begin
            utilization = 3700 + random_below(2000);
            length = random_below(1 << 8);
          end
          2: begin
            utilization = 4096 + random_below(16000);
            length = random32() % (1 << 20);
            speed = random_below(4);
          end
          3: begin
            utilization = 16'hF000 | random_below(4096);
            length = 20'hFFFFF;
            speed = 0;
          end
          default: begin
            utilization = 0;
            length = 0;
          end
        endcase
      end
      data[56 + 40 * h +: 20] = length;
      data[76 + 40 * h +: 16] = utilization;
      data[92 + 40 * h +: 4] = speed;
    end
    return data;
  endfunction

  function automatic logic [255:0] random_event(int flow);
    logic [255:0] data;
    int choice;
    int hops;
    int kind;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = random32();
    choice = random_below(100);
    hops = choice < 3 ? 0 : choice < 6 ? 6 : choice < 9 ? 7 : 1 + random_below(5);
    choice = random_below(100);
    kind = choice < 35 ? 0 : choice < 70 ? 1 : choice < 90 ? 2 : choice < 95 ? 3 : 4;
    data = make_hops(data, hops, kind);
    data[11:0] = {random32() % 4, flow[9:0]};
    data[19:12] = class_choice[random_below(class_choice.size())];
    data[22:20] = hops;
    choice = random_below(100);
    event_clock += 1 + random_below(3);
    if (choice < 2)
      event_clock += random32() % (1 << 22);
    data[55:24] = choice >= 2 && choice < 5 ? event_clock - random32() % (1 << 21) : event_clock;
    return data;
  endfunction

  function automatic int pick_flow(int sweep_share, int random_share, int hot_share, ref int sweep);
    int choice;
    choice = random_below(100);
    if (choice < sweep_share) begin
      sweep = (sweep + 1) % 1024;
      return sweep;
    end
    if (choice < sweep_share + random_share)
      return random_below(1024);
    if (choice < sweep_share + random_share + hot_share)
      return hot_flows[random_below(16)];
    return recent_flows[random_below(6)];
  endfunction

  function automatic logic [13:0] random_length();
    int choice;
    choice = random_below(100);
    if (choice < 60)
      return 64 + random_below(1500);
    if (choice < 90)
      return random32();
    return choice < 95 ? 14'd0 : 14'h3FFF;
  endfunction

  // what the pins took at the edge just passed, then what they offer next
  function automatic void core_step(int k);
    int flow;
    int id;
    bit dropped;

    if (core_phase == CORE_ASSERTED && k == reset_first_edge + 4)
      core_wipe();

    // event at T1
    id = -1;
    flow = 0;
    dropped = 0;
    if (event_taken) begin
      flow = fb_data[FLOW_BITS-1:0];
      dropped = model_event_dropped(fb_data);
      id = path_new_event(flow, dropped);
      event_accept_edge = k;
      events_accepted++;
      if (dropped) begin
        events_dropped++;
      end else begin
        logic [63:0] entry;
        if (!class_known[fb_data[19:12]])
          $fatal(1, "bench sent an event of class %0d, which is not known", fb_data[19:12]);
        entry = model_queue_entry(fb_data, class_table[fb_data[19:12]]);
        rate_model[flow] = model_rate_update(rate_model[flow], entry, cfg);
        rate_pending[flow].push_back('{id, rate_model[flow].current});
      end
      if (measure)
        measure_events++;
    end
    path_step(k, id, flow, dropped);

    if (k >= checks_from_edge)
      check_readies(k);

    // query at T1q
    if (query_taken) begin
      query_t query;
      query.q = k;
      query.flow = pq_flow;
      query.length = pq_len;
      query.optional = 0;
      query.expected_rate = query_rate_pending;
      query_expect.push_back(query);
      queries_accepted++;
      if (measure)
        measure_queries++;
    end
    count_starved(query_taken, pq_flow, k);
    if (k >= checks_from_edge)
      check_answers(k);
    if (measure)
      measure_cycles++;

    // next event offer
    if (event_taken || !fb_valid) begin
      if (event_script.size() > 0) begin
        fb_valid = 1;
        fb_data = event_script.pop_front();
      end else if (event_traffic && random_below(100) < event_density) begin
        fb_valid = 1;
        fb_data = random_event(pick_flow(50, 30, 20, event_sweep));
      end else begin
        fb_valid = 0;
        fb_data = 0;
      end
    end
    event_taken = fb_valid && fb_ready === 1'b1;

    // next query offer
    if (query_taken || !pq_valid) begin
      query_rate_pending = -1;
      if (query_script_flow.size() > 0) begin
        pq_valid = 1;
        pq_flow = query_script_flow.pop_front();
        pq_len = query_script_length.pop_front();
        query_rate_pending = query_script_rate.pop_front();
      end else if (query_traffic && random_below(100) < query_density) begin
        pq_valid = 1;
        pq_flow = pick_flow(40, 25, 20, query_sweep);
        pq_len = random_length();
      end else begin
        pq_valid = 0;
        pq_flow = 0;
        pq_len = 0;
      end
      if (pq_valid) begin
        for (int i = 5; i > 0; i--)
          recent_flows[i] = recent_flows[i - 1];
        recent_flows[0] = pq_flow;
      end
    end
    query_taken = pq_valid && pq_ready === 1'b1;
    scan_in = random32();
  endfunction

  always @(negedge core_clk)
    core_step(cycle);

  // resets, both asserted between clock edges
  real watchdog_ns = 400000.0;

  function automatic real minimum_reset();
    return 16 * core_period > 20.0 ? 16 * core_period : 20.0;
  endfunction

  task automatic clear_core_edge();
    real phase;
    phase = $realtime / core_period - 0.5;
    phase = phase - $floor(phase);
    if (phase < 0.05 || phase > 0.95)
      #(0.1 * core_period);
  endtask

  task automatic core_reset(input real fraction, input real length);
    if (length < minimum_reset())
      $fatal(1, "bench reset of %0.3f ns is below the minimum", length);
    @(posedge core_clk);
    #(fraction * core_period);
    core_rst_n = 0;
    note_core_assert();
    #(length);
    clear_core_edge();
    core_rst_n = 1;
    note_core_release();
  endtask

  function automatic void note_ring_assert();
    reset_move_time = $realtime;
    ring_asserted = 1;
    ring_assert_edge = ring_edge + 1;
    foreach (ring_pending[i])
      ring_pending[i].lost_ok = 1;
    if (table_access_active)
      table_access_close(0);
  endfunction

  function automatic void note_ring_release();
    reset_move_time = $realtime;
    ring_asserted = 0;
    ring_release_edge = ring_edge + 1;
  endfunction

  task automatic ring_reset(input real fraction, input real length);
    @(posedge ring_clk);
    #(fraction * ring_period);
    clear_core_edge();
    ring_rst_n = 0;
    note_ring_assert();
    #(length);
    clear_core_edge();
    ring_rst_n = 1;
    note_ring_release();
  endtask

  task automatic both_resets(input real fraction, input real length);
    @(posedge core_clk);
    #(fraction * core_period);
    core_rst_n = 0;
    ring_rst_n = 0;
    note_core_assert();
    note_ring_assert();
    #(length);
    clear_core_edge();
    core_rst_n = 1;
    ring_rst_n = 1;
    note_core_release();
    note_ring_release();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ready();
    while (!(core_phase == CORE_RELEASED && pq_rise_seen && fb_rise_seen))
      @(negedge core_clk);
  endtask

  task automatic drain();
    while (event_script.size() > 0 || query_script_flow.size() > 0 || fb_valid || pq_valid || !path_idle())
      @(negedge core_clk);
    wait_cycles(40);
  endtask

  // query every flow once, so every applied event is seen
  task automatic sweep_queries();
    for (int flow = 0; flow < 1024; flow++)
      send_query(flow, random_length(), -1);
    drain();
  endtask

  function automatic void send_query(int flow, logic [13:0] length, int expected_rate);
    query_script_flow.push_back(flow);
    query_script_length.push_back(length);
    query_script_rate.push_back(expected_rate);
  endfunction

  `include "rce_top_tests.svh"

  initial begin
    int seed;
    cfg_reset.line_rate = LINE_RATE_RESET;
    cfg_reset.max_stage = MAX_STAGE_RESET;
    cfg_reset.burst_cap = BURST_CAP_RESET;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    void'(random32());
    node_id = 6'd1 + random_below(62);
    for (int i = 0; i < 256; i++) begin
      class_known[i] = 0;
      class_table[i] = 0;
    end
    for (int i = 0; i < 16; i++)
      hot_flows[i] = random_below(1024);
    hot_flows[1] = hot_flows[0] ^ 8;
    for (int i = 0; i < 6; i++)
      recent_flows[i] = i;
    for (int i = 0; i < 8; i++)
      starved[i / 2][i % 2] = 0;
    for (int i = 0; i < 1024; i++) begin
      ring_result_seen[i] = 0;
      ring_result_lost[i] = 0;
      ring_result_status[i] = 0;
      ring_result_data[i] = 0;
    end
    issue_edge[0].delete();
    issue_edge[1].delete();
    core_wipe();

    fork
      forever #(core_period / 2) core_clk = ~core_clk;
      begin
        #(0.37 + 0.01 * random_below(250));
        forever #(ring_period / 2) ring_clk = ~ring_clk;
      end
    join_none

    run_test();
    finish();
  end

  initial begin
    #(watchdog_ns);
    bench_error("watchdog expired");
    finish();
  end

  function automatic void finish();
    $display("events %0d (dropped %0d), queries %0d, answers %0d (granted %0d, ambiguous rate %0d), ring answers %0d, frames passed %0d, class table lows %0d, scrub holds %0d",
             events_accepted, events_dropped, queries_accepted, answers, grants, ambiguous_rates, ring_responses, ring_passed, table_lows, scrub_holds);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
