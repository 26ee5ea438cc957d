  // pins
  real period_ns = 0.84;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ev_valid = 1'b0;
  logic [63:0] ev_data = '0;
  logic ev_credit;
  logic [19:0] cfg_line_rate = LINE_RATE_RESET;
  logic [2:0] cfg_max_stage = MAX_STAGE_RESET;
  logic [15:0] cfg_burst_cap = BURST_CAP_RESET;
  logic pq_valid = 1'b0;
  logic [INDEX_BITS-1:0] pq_flow = '0;
  logic [13:0] pq_len = '0;
  logic pa_valid;
  logic pa_grant;
  logic [19:0] pa_rate;
  logic scrub_hold;
  logic bank_ready;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;  // not judged, the stitched chains drive it in a netlist

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 1ns / 2.0) core_clk = ~core_clk;
  end

  longint cycle = 0;
  longint watchdog_cycles = 400000;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles)
      $fatal(1, "watchdog: no end after %0d cycles", cycle);
  end

  // model of the bank
  localparam longint INIT_MIN = FLOWS_PER_BANK / 2;
  localparam longint INIT_MAX = FLOWS_PER_BANK / 2 + 3;
  localparam longint LOOP_ISSUE_GAP = 15;
  localparam longint COPY_WRITE_DONE = 16;
  localparam longint ANSWER_DELAY = 5;

  typedef struct {
    int flow;
    logic [19:0] rate;
    longint sampled;
    logic held;
  } buffered_t;

  typedef struct {
    int flow;
    logic [19:0] rate;
    longint issued;
  } write_t;

  config_t cfg;
  rate_state_t rate_model [FLOWS_PER_BANK];
  pacing_state_t pace_model [FLOWS_PER_BANK];
  longint refill_at [FLOWS_PER_BANK];
  logic [19:0] shown_rate [FLOWS_PER_BANK];
  longint last_issue [FLOWS_PER_BANK];
  longint last_sampled [FLOWS_PER_BANK];
  logic last_waited [FLOWS_PER_BANK];
  buffered_t buffer_model [$];
  write_t rate_writes [$];
  int query_plan [longint];

  logic expect_valid [8];
  logic expect_grant [8];
  logic [19:0] expect_rate [8];
  int entering_array [8];

  logic reset_pin_before = 1'b1;
  logic judging = 1'b0;
  logic ready = 1'b0;
  longint release_edge = -1;
  longint ready_edge = -1;
  longint init_cycles = -1;
  longint credit_delay = -1;
  longint credit_start = -1;
  int owed = 0;
  int credits = 0;
  longint last_slot [2];
  longint slot_count [2];
  longint idle_count [2];
  logic turn = 1'b0;
  logic expect_hold = 1'b0;
  logic queries_during_hold = 1'b0;
  logic hold_seen = 1'b0;
  int hold_rises = 0;
  int hold_gap_min = 0;
  int hold_gap_max = 0;

  int errors = 0;
  int loop_figure = 0;
  int loop_pairs = 0;
  int loop_checked = 0;
  int queries_sent = 0;
  int events_sent = 0;
  int grants_seen = 0;
  logic last_grant = 1'b0;

  event step_done;

  function automatic void mismatch(string what, longint expected, longint seen);
    errors++;
    $error("cycle %0d: %s expected 0x%0h, seen 0x%0h", cycle, what, expected, seen);
    if (errors >= 20)
      $fatal(1, "too many mismatches");
  endfunction

  function automatic void clear_answers();
    for (int i = 0; i < 8; i++) begin
      expect_valid[i] = 1'b0;
      expect_grant[i] = 1'b0;
      expect_rate[i] = '0;
      entering_array[i] = -1;
    end
  endfunction

  function automatic void enter_reset();
    ready = 1'b0;
    release_edge = -1;
    ready_edge = -1;
    credit_start = -1;
    owed = 0;
    credits = 0;
    buffer_model.delete();
    rate_writes.delete();
    query_plan.delete();
    clear_answers();
  endfunction

  function automatic void init_model();
    cfg.line_rate = cfg_line_rate;
    cfg.max_stage = cfg_max_stage;
    cfg.burst_cap = cfg_burst_cap;
    for (int f = 0; f < FLOWS_PER_BANK; f++) begin
      rate_model[f] = model_rate_init(cfg);
      pace_model[f] = model_pacing_init(cfg);
      refill_at[f] = 0;
      shown_rate[f] = cfg.line_rate;
      last_issue[f] = -1000;
      last_sampled[f] = -1000;
      last_waited[f] = 1'b1;
    end
  endfunction

  // event issue at the current edge
  function automatic logic issue_step();
    buffered_t head;
    int f;
    logic behind;

    if (buffer_model.size() == 0 || buffer_model[0].sampled >= cycle)
      return 1'b0;

    f = buffer_model[0].flow;
    if (cycle - last_issue[f] < LOOP_ISSUE_GAP) begin
      buffer_model[0].held = 1'b1;
      return 1'b0;
    end

    head = buffer_model.pop_front();
    rate_writes.push_back('{f, head.rate, cycle});

    // a pair whose first event waited in the buffer measures the queue, not the loop
    if (head.held && !last_waited[f]) begin
      loop_pairs++;
      if (cycle - last_sampled[f] > loop_figure)
        loop_figure = int'(cycle - last_sampled[f]);
    end
    last_sampled[f] = head.sampled;
    last_waited[f] = cycle != head.sampled + 1;
    last_issue[f] = cycle;

    // queries around the release of a held successor
    behind = 1'b0;
    foreach (buffer_model[i])
      if (buffer_model[i].flow == f)
        behind = 1'b1;
    if (behind) begin
      query_plan[cycle + LOOP_ISSUE_GAP] = f;
      if (!query_plan.exists(cycle + LOOP_ISSUE_GAP - 1))
        query_plan[cycle + LOOP_ISSUE_GAP - 1] = f;
    end
    return 1'b1;
  endfunction

  // rate copy as a query entering P2 at edge p sees it
  function automatic logic [19:0] rate_at(int f, longint p);
    while (rate_writes.size() > 0 && rate_writes[0].issued + COPY_WRITE_DONE <= p) begin
      shown_rate[rate_writes[0].flow] = rate_writes[0].rate;
      void'(rate_writes.pop_front());
    end
    return shown_rate[f];
  endfunction

  function automatic logic [32:0] peek_full(int f);
    longint p;
    logic [31:0] elapsed;
    pacing_state_t next;
    logic grant;

    p = cycle + 2;
    elapsed = elapsed_of(p - ready_edge, refill_at[f]);
    model_pacing_query(pace_model[f], elapsed, rate_at(f, p), 14'd0, cfg, next, grant);
    return 33'(next.credit);
  endfunction

  // scoreboard, after every edge
  always @(negedge core_clk) begin : scoreboard
    logic acting;
    logic issued;
    logic expect_credit;
    logic expect_ready;
    int slot;
    int entering;
    int taken;
    longint starved;

    acting = !reset_pin_before;
    reset_pin_before = core_rst_n;
    if (acting) begin
      judging = 1'b1;
      enter_reset();
    end else if (judging && release_edge < 0)
      release_edge = cycle - 1;

    // initialization, counted from the edge that samples the release at the pin
    if (judging && !acting && !ready) begin
      if (init_cycles < 0) begin
        if (bank_ready === 1'b1) begin
          init_cycles = cycle - release_edge;
          if (init_cycles < INIT_MIN || init_cycles > INIT_MAX)
            mismatch("initialization cycles", INIT_MIN, init_cycles);
          $display("bank ready %0d cycles after the reset release", init_cycles);
        end else if (cycle - release_edge > INIT_MAX)
          mismatch("bank_ready after initialization", 1, 0);
      end
      if (init_cycles >= 0 && cycle == release_edge + init_cycles) begin
        ready = 1'b1;
        ready_edge = cycle;
        init_model();
        if (credit_delay < 0)
          credit_delay = (ev_credit === 1'b1) ? 0 : 1;
        credit_start = cycle + credit_delay;
        for (int a = 0; a < 2; a++) begin
          last_slot[a] = cycle;
          slot_count[a] = 0;
          idle_count[a] = 0;
        end
        turn = 1'b0;
      end
    end
    expect_ready = ready;

    // events
    issued = ready ? issue_step() : 1'b0;
    if (acting)
      expect_credit = 1'b0;
    else begin
      if (cycle == credit_start)
        owed += EVENT_BUFFER_DEPTH;
      owed += int'(issued);
      expect_credit = owed > 0;
      owed -= int'(expect_credit);
    end

    // scrub slots, from the edge after bank_ready rises
    // Query-free cycles alternate between the arrays from array 0, and a
    // starved array takes one out of turn. scrub_hold shows the starvation
    // seen at the edge before.
    slot = int'(cycle & 7);
    entering = entering_array[slot];
    entering_array[slot] = -1;
    if (!ready)
      expect_hold = 1'b0;
    else if (cycle > ready_edge) begin
      expect_hold = idle_count[0] >= SCRUB_LIMIT_CYCLES || idle_count[1] >= SCRUB_LIMIT_CYCLES;
      if (entering >= 0)
        taken = 1 - entering;
      else begin
        if (idle_count[1] >= SCRUB_LIMIT_CYCLES)
          taken = 1;
        else if (idle_count[0] >= SCRUB_LIMIT_CYCLES)
          taken = 0;
        else
          taken = int'(turn);
        turn = !turn;
      end
      for (int a = 0; a < 2; a++) begin
        if (a == taken) begin
          last_slot[a] = cycle;
          slot_count[a]++;
          idle_count[a] = 0;
        end else if (idle_count[a] < SCRUB_LIMIT_CYCLES)
          idle_count[a]++;
      end
    end

    // outputs
    if (judging) begin
      if (ev_credit !== expect_credit)
        mismatch("ev_credit", expect_credit, ev_credit);
      if (pa_valid !== expect_valid[slot])
        mismatch("pa_valid", expect_valid[slot], pa_valid);
      if (pa_grant !== expect_grant[slot])
        mismatch("pa_grant", expect_grant[slot], pa_grant);
      if (pa_rate !== expect_rate[slot])
        mismatch("pa_rate", expect_rate[slot], pa_rate);
      if (bank_ready !== expect_ready)
        mismatch("bank_ready", expect_ready, bank_ready);
      if (scrub_hold !== expect_hold)
        mismatch("scrub_hold", expect_hold, scrub_hold);
      if (ready && scrub_hold === 1'b1 && !hold_seen) begin
        starved = cycle - ((last_slot[0] < last_slot[1]) ? last_slot[0] : last_slot[1]);
        if (hold_rises == 0 || starved < hold_gap_min)
          hold_gap_min = int'(starved);
        if (hold_rises == 0 || starved > hold_gap_max)
          hold_gap_max = int'(starved);
        hold_rises++;
      end
      hold_seen = ready && scrub_hold === 1'b1;
      if (expect_valid[slot] && expect_grant[slot])
        grants_seen++;
    end
    expect_valid[slot] = 1'b0;
    expect_grant[slot] = 1'b0;
    expect_rate[slot] = '0;

    // the top's credit count
    if (!acting && ev_credit === 1'b1) begin
      credits++;
      if (credits > EVENT_BUFFER_DEPTH)
        mismatch("event credits held", EVENT_BUFFER_DEPTH, credits);
    end

    // idle pins, with noise on the data
    ev_valid = 1'b0;
    ev_data = {$urandom, $urandom};
    pq_valid = 1'b0;
    pq_flow = INDEX_BITS'($urandom);
    pq_len = 14'($urandom);
    scan_in = 4'($urandom);
    -> step_done;
  end

  // stimulus helpers

  task automatic cycle_step();
    @(step_done);
  endtask

  function automatic logic drive_event(logic [63:0] entry);
    int f;

    if (!ready || credits == 0)
      return 1'b0;
    if (ev_valid)
      $fatal(1, "two events driven in one cycle");

    f = int'(entry[INDEX_BITS-1:0]);
    rate_model[f] = model_rate_update(rate_model[f], entry, cfg);
    buffer_model.push_back('{f, rate_model[f].current, cycle + 1, 1'b0});
    credits--;
    events_sent++;

    ev_valid = 1'b1;
    ev_data = entry;
    return 1'b1;
  endfunction

  function automatic logic drive_query(int f, logic [13:0] length);
    longint p;
    logic [19:0] rate;
    logic [31:0] elapsed;
    pacing_state_t next;
    logic grant;
    int slot;

    if (!ready || (scrub_hold === 1'b1 && !queries_during_hold))
      return 1'b0;
    if (pq_valid)
      $fatal(1, "two queries driven in one cycle");

    p = cycle + 2;
    rate = rate_at(f, p);
    elapsed = elapsed_of(p - ready_edge, refill_at[f]);
    model_pacing_query(pace_model[f], elapsed, rate, length, cfg, next, grant);
    next.refill_time = 32'(p - ready_edge);
    pace_model[f] = next;
    refill_at[f] = p - ready_edge;
    last_grant = grant;

    slot = int'((p + ANSWER_DELAY - 1) & 7);
    expect_valid[slot] = 1'b1;
    expect_grant[slot] = grant;
    expect_rate[slot] = rate;
    entering_array[p & 7] = f & 1;
    queries_sent++;

    pq_valid = 1'b1;
    pq_flow = INDEX_BITS'(f);
    pq_len = length;
    return 1'b1;
  endfunction

  task automatic send_event(logic [63:0] entry);
    while (!drive_event(entry))
      cycle_step();
  endtask

  task automatic apply_reset(int cycles);
    core_rst_n = 1'b0;
    repeat (cycles)
      cycle_step();
    core_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    while (!ready)
      cycle_step();
  endtask

  task automatic wait_quiet();
    while (buffer_model.size() > 0 || cycle + 2 < last_issue_any() + COPY_WRITE_DONE)
      cycle_step();
  endtask

  function automatic longint last_issue_any();
    longint latest;

    latest = -1000;
    foreach (last_issue[f])
      if (last_issue[f] > latest)
        latest = last_issue[f];
    return latest;
  endfunction

  // traffic

  logic [12:0] coarse_time = '0;
  int order [FLOWS_PER_BANK];
  int order_position = 0;
  int recent_flow = 0;

  function automatic logic [63:0] make_entry(int f, logic [15:0] worst, logic [12:0] time_now,
                                             logic [7:0] base_rtt, logic [7:0] eta, logic [9:0] step);
    logic [63:0] entry;

    entry = '0;
    entry[INDEX_BITS-1:0] = INDEX_BITS'(f);
    entry[24:9] = worst;
    entry[37:25] = time_now;
    entry[45:38] = base_rtt;
    entry[53:46] = eta;
    entry[63:54] = step;
    return entry;
  endfunction

  function automatic logic [15:0] clamp_worst(longint value);
    if (value < 0)
      return '0;
    if (value > 65535)
      return 16'hffff;
    return 16'(value);
  endfunction

  function automatic logic [15:0] pick_worst(int f, logic [7:0] eta);
    logic [31:0] product;
    longint eta12;
    int pick;

    eta12 = longint'(eta) * 16;
    product = 32'(rate_model[f].target) * 32'(eta12);
    pick = $urandom_range(0, 99);
    if (pick < 4)
      return '0;
    if (pick < 8)
      return 16'($urandom_range(1, 8));
    if (pick < 18)
      return clamp_worst(longint'(product >> 20) + $urandom_range(0, 2) - 1);
    if (pick < 28)
      return clamp_worst(eta12 + $urandom_range(0, 2) - 1);
    if (pick < 40)
      return 16'($urandom_range(0, 65535));
    return clamp_worst(eta12 * $urandom_range(96, 168) / 128);
  endfunction

  function automatic logic [63:0] random_entry(int f);
    logic [7:0] eta;
    logic [9:0] step;
    logic [7:0] base_rtt;
    int pick;

    pick = $urandom_range(0, 99);
    eta = (pick < 3) ? 8'($urandom_range(0, 2)) : 8'($urandom_range(96, 255));
    pick = $urandom_range(0, 99);
    step = (pick < 15) ? 10'd0 : (pick < 85) ? 10'($urandom_range(1, 24)) : 10'($urandom);
    base_rtt = ($urandom_range(0, 9) == 0) ? 8'($urandom) : 8'($urandom_range(0, 12));

    pick = $urandom_range(0, 99);
    if (pick < 2)
      coarse_time = 13'($urandom);
    else
      coarse_time = coarse_time + 13'($urandom_range(0, 2));
    return make_entry(f, pick_worst(f, eta), coarse_time, base_rtt, eta, step);
  endfunction

  function automatic void shuffle_order();
    int pick;
    int held;

    for (int i = 0; i < FLOWS_PER_BANK; i++)
      order[i] = i;
    for (int i = FLOWS_PER_BANK - 1; i > 0; i--) begin
      pick = $urandom_range(0, i);
      held = order[i];
      order[i] = order[pick];
      order[pick] = held;
    end
    order_position = 0;
  endfunction

  function automatic int next_flow();
    if (order_position == FLOWS_PER_BANK)
      shuffle_order();
    return order[order_position++];
  endfunction

  // boundary lengths make every grant depend on the credit to the last byte
  function automatic logic [13:0] pick_length(int f);
    logic [32:0] full;
    int pick;

    full = peek_full(f);
    pick = $urandom_range(0, 99);
    if (pick < 50 && (full >> 13) < 33'd16383) begin
      if (pick < 30 && (full >> 13) > 0)
        return 14'(full >> 13);
      return 14'((full >> 13) + 1);
    end
    if (pick < 80)
      return 14'($urandom_range(1, 16383));
    return 14'($urandom_range(1, 2000));
  endfunction

  // one event and one query a cycle where credits allow, with same-flow pairs
  task automatic run_traffic(int cycles, int event_percent, int repeat_percent);
    int f;
    logic pair_due;

    pair_due = 1'b0;
    for (int c = 0; c < cycles; c++) begin
      cycle_step();
      if (!ready)
        continue;

      if (query_plan.exists(cycle + 1)) begin
        f = query_plan[cycle + 1];
        query_plan.delete(cycle + 1);
        if (drive_query(f, pick_length(f)) && cycle + 1 == last_issue[f] + LOOP_ISSUE_GAP)
          loop_checked++;
      end else begin
        f = $urandom_range(0, FLOWS_PER_BANK - 1);
        void'(drive_query(f, pick_length(f)));
      end

      if (c % 97 == 0)
        pair_due = 1'b1;
      if (pair_due && buffer_model.size() == 0 && credits > 0) begin
        f = next_flow();
        void'(drive_event(random_entry(f)));
        if ($urandom_range(0, 3) == 0) begin
          cycle_step();
          send_event(random_entry(next_flow()));
        end
        cycle_step();
        send_event(random_entry(f));
        recent_flow = f;
        pair_due = 1'b0;
      end else if (credits > 0 && $urandom_range(0, 99) < event_percent) begin
        if ($urandom_range(0, 99) < repeat_percent)
          f = recent_flow;
        else
          f = next_flow();
        void'(drive_event(random_entry(f)));
        recent_flow = f;
      end
    end
  endtask

  task automatic finish_run();
    repeat (40)
      cycle_step();
    if (buffer_model.size() != 0)
      mismatch("events left in the buffer", 0, buffer_model.size());
    if (owed != 0)
      mismatch("credits owed at the end", 0, owed);
    $display("events %0d, queries %0d, grants %0d", events_sent, queries_sent, grants_seen);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d mismatches", errors);
    end
    $display("BENCH PASS");
    $finish;
  endtask
