module rce_bank_tb;

  import rce_pkg::*;
  import rce_model_pkg::*;

  localparam longint SCRUB_LIMIT_CYCLES = 64'd1 << 16;

  function automatic logic [31:0] elapsed_of(longint now, longint since);
    return model_elapsed(32'(now), 32'(since));
  endfunction

  `include "rce_bank_harness.svh"

  rce_bank dut (
    .core_clk,
    .core_rst_n,
    .ev_valid,
    .ev_data,
    .ev_credit,
    .cfg_line_rate,
    .cfg_max_stage,
    .cfg_burst_cap,
    .pq_valid,
    .pq_flow,
    .pq_len,
    .pa_valid,
    .pa_grant,
    .pa_rate,
    .scrub_hold,
    .bank_ready,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // directed helpers

  function automatic logic [63:0] steer_entry(int f, logic [19:0] goal);
    rate_state_t state;
    longint product;
    longint worst;
    longint gap;

    state = rate_model[f];
    gap = longint'(goal) - longint'(state.target);
    if (gap > 0 && gap % 4 == 0 && gap / 4 < 1024 && state.stage < cfg.max_stage)
      return make_entry(f, 16'd1, coarse_time, 8'd0, 8'd1, 10'(gap / 4));

    product = longint'(state.target) * 16;
    worst = product / longint'(goal);
    for (longint w = worst - 1; w <= worst + 1; w++)
      if (w >= 16 && w <= 65535 && product / w == longint'(goal))
        return make_entry(f, 16'(w), coarse_time, 8'd0, 8'd1, 10'd0);
    return make_entry(f, 16'hffff, coarse_time, 8'd0, 8'd1, 10'd0);
  endfunction

  task automatic steer_rate(int f, logic [19:0] goal);
    for (int k = 0; k < 6 && rate_model[f].current != goal; k++) begin
      cycle_step();
      send_event(steer_entry(f, goal));
    end
    if (rate_model[f].current != goal)
      $fatal(1, "flow %0d cannot be steered to rate %0d", f, goal);
    wait_quiet();
  endtask

  function automatic logic [63:0] changing_entry(int f);
    logic [63:0] entry;

    for (int k = 0; k < 20; k++) begin
      entry = random_entry(f);
      if (model_rate_update(rate_model[f], entry, cfg).current != rate_model[f].current)
        return entry;
    end
    return make_entry(f, 16'hffff, coarse_time, 8'd0, 8'd255, 10'd0);
  endfunction

  task automatic query_other(int f);
    int g;

    g = f;
    while (g == f)
      g = $urandom_range(0, FLOWS_PER_BANK - 1);
    void'(drive_query(g, pick_length(g)));
  endtask

  task automatic start(int reset_cycles);
    apply_reset(reset_cycles);
    wait_ready();
  endtask

  // runs

  task automatic test_workload();
    start(20);
    run_traffic(40000, 96, 2);
    if (loop_pairs == 0 || loop_checked == 0)
      mismatch("same-flow pairs measured", 1, loop_pairs);
    $display("same-flow pairs %0d, release queries %0d", loop_pairs, loop_checked);
    $display("FIGURE rate_loop_cycles %0d", loop_figure);
  endtask

  task automatic test_forwarding();
    int f;
    int next_at;

    cfg_line_rate = 20'd8192;
    start(20);
    f = 37;

    // drained bucket, then every cycle
    cycle_step();
    void'(drive_query(f, 14'd16383));
    for (int n = 0; n < 600; n++) begin
      cycle_step();
      void'(drive_query(f, pick_length(f)));
      if (n % 40 == 10)
        void'(drive_event(random_entry(f)));
    end

    // fixed spacings, the partner and another flow between
    for (int spacing = 1; spacing <= 6; spacing++)
      for (int n = 0; n < 80 * spacing; n++) begin
        cycle_step();
        if (n % spacing == 0)
          void'(drive_query(f, pick_length(f)));
        else if ($urandom_range(0, 2) != 0)
          void'(drive_query(n % 2 ? f ^ 2 : f ^ 1, pick_length(f)));
        if (n % 45 == 20)
          void'(drive_event(random_entry(f)));
      end

    // random spacings, so the nearest match is not always the only one
    next_at = 0;
    for (int n = 0; n < 3000; n++) begin
      cycle_step();
      if (n >= next_at) begin
        if (drive_query(f, pick_length(f)))
          next_at = n + $urandom_range(1, 7);
      end else if ($urandom_range(0, 1) == 0)
        query_other(f);
      if (n % 37 == 5)
        void'(drive_event(random_entry(f)));
    end
  endtask

  function automatic logic [63:0] overflow_entry(int f, int n);
    logic [7:0] eta;
    logic [9:0] step;
    longint eta12;
    longint bound;
    logic [15:0] worst;

    eta = (n % 5 == 0) ? 8'd255 : (n % 5 == 1) ? 8'd1 : 8'($urandom_range(16, 255));
    step = (n % 3 == 0) ? 10'd0 : (n % 3 == 1) ? 10'd1023 : 10'($urandom);
    eta12 = longint'(eta) * 16;
    bound = (longint'(rate_model[f].target) * eta12) >> 20;
    case (n % 16)
      0: worst = 16'd0;
      1: worst = 16'd1;
      2: worst = 16'd2;
      3: worst = 16'd3;
      4: worst = clamp_worst(bound);
      5: worst = clamp_worst(bound + 1);
      6: worst = clamp_worst(bound - 1);
      7: worst = clamp_worst(bound + 2);
      8: worst = 16'hffff;
      9: worst = clamp_worst(eta12 - 1);
      10: worst = clamp_worst(eta12);
      11: worst = clamp_worst(eta12 + 1);
      12: worst = 16'($urandom_range(1, 64));
      13: worst = 16'hffff;
      default: worst = 16'($urandom);
    endcase
    coarse_time = coarse_time + 13'd1;
    return make_entry(f, worst, coarse_time, 8'($urandom_range(0, 3)), eta, step);
  endfunction

  task automatic test_overflow();
    int flows [24];
    int k;

    cfg_line_rate = 20'hfffff;
    cfg_max_stage = 3'd0;
    start(20);

    // target 262,143 at eta 0.95 meets a worst hop of 0.10
    cycle_step();
    send_event(make_entry(5, 16'd15552, 13'd0, 8'd0, 8'd243, 10'd0));
    if (rate_model[5].current != 20'd262143)
      $fatal(1, "model: rate %0d", rate_model[5].current);
    cycle_step();
    send_event(make_entry(5, 16'd410, 13'd0, 8'd0, 8'd243, 10'd0));
    if (rate_model[5].current != 20'hfffff)
      $fatal(1, "model: rate %0d", rate_model[5].current);
    for (int n = 0; n < 40; n++) begin
      cycle_step();
      void'(drive_query(5, pick_length(5)));
    end

    // each flow's update is queried between its events
    for (int i = 0; i < 24; i++)
      flows[i] = (i * 11 + 3) % FLOWS_PER_BANK;
    for (int n = 0; n < 4800; n++) begin
      cycle_step();
      k = n % 24;
      void'(drive_query(flows[(k + 6) % 24], pick_length(flows[(k + 6) % 24])));
      void'(drive_event(overflow_entry(flows[k], n / 24 + k)));
    end
  endtask

  task automatic test_partner();
    int f;
    int partner;
    int mode;
    int target;
    longint issue;

    start(20);
    for (int trial = 0; trial < 90; trial++) begin
      f = $urandom_range(0, FLOWS_PER_BANK - 1);
      partner = f ^ 2;
      mode = trial % 3;
      wait_quiet();

      // the rate copy write lands while one of the pair is read
      cycle_step();
      target = (mode == 2) ? partner : f;
      void'(drive_event(changing_entry(target)));
      issue = cycle + 2;
      if (mode == 1) begin
        cycle_step();
        void'(drive_event(changing_entry(partner)));
      end
      while (cycle + 1 < issue + 24) begin
        cycle_step();
        target = ((cycle + 1 - issue + trial / 3) % 2 == 0) ? f : partner;
        void'(drive_query(target, pick_length(target)));
      end
    end
  endtask

  task automatic test_rebase();
    int f;
    logic [31:0] stamp;
    logic [12:0] coarse;
    logic [15:0] worst;
    logic [63:0] entry;
    rate_state_t previous;
    logic rebase;
    int rebases;
    int events;
    int last_rebase;

    start(20);
    f = 77;
    stamp = 32'd123456;
    rebases = 0;
    events = 0;
    last_rebase = -1;

    // over, under and across the coarse wrap, then one late stamp
    for (int phase = 0; phase < 4; phase++) begin
      if (phase == 2)
        stamp = 32'h0020_0000 * 5 - 32'd9000;
      for (int n = 0; n < ((phase == 3) ? 2 : 100); n++) begin
        stamp = (phase == 3 && n == 1) ? stamp - 32'd5000 : stamp + 32'd300;
        coarse = stamp[20:8];
        worst = (phase == 1) ? 16'd3600 : 16'd4200;
        entry = make_entry(f, worst, coarse, 8'd31, 8'd243, 10'd10);
        previous = rate_model[f];
        cycle_step();
        send_event(entry);
        events++;

        rebase = previous.fresh || (13'(coarse - previous.rebase_time) >= 13'd31);
        if ((rate_model[f].rebase_time != previous.rebase_time || previous.fresh) != rebase)
          $fatal(1, "model: re-base of event %0d", events);
        if (rebase) begin
          if (phase < 2 && last_rebase >= 0 && (events - last_rebase < 26 || events - last_rebase > 27))
            mismatch("events between re-bases", 27, events - last_rebase);
          last_rebase = events;
          rebases++;
        end

        for (int c = 0; c < 19; c++) begin
          cycle_step();
          if (c % 2 == 0)
            void'(drive_query(f, pick_length(f)));
          else
            query_other(f);
        end
      end
    end
    $display("re-base: %0d of %0d events, feedback every 300 ns, base RTT 31 x 256 ns", rebases, events);
  endtask

  task automatic slow_window(int f, int cycles);
    longint offered;
    longint granted;

    offered = longint'(peek_full(f)) + longint'(cycles - 1) * rate_model[f].current;
    granted = 0;
    for (int n = 0; n < cycles; n++) begin
      cycle_step();
      if (drive_query(f, 14'd1))
        granted += longint'(last_grant);
    end
    $display("rate %0d: %0d bytes granted in %0d cycles", rate_model[f].current, granted, cycles);
    if (offered - granted * 8192 < 0 || offered - granted * 8192 >= 2 * 8192)
      mismatch("bytes granted at the flow's rate", offered >> 13, granted);
  endtask

  task automatic test_slow_flow();
    int f;

    cfg_burst_cap = 16'd2;
    start(20);
    f = 200;
    steer_rate(f, 20'd7);
    slow_window(f, 12000);
    steer_rate(f, 20'd15);
    slow_window(f, 12000);
  endtask

  task automatic test_idle_refill();
    int flows [4];
    longint drained [4];
    longint due [longint];
    int length [longint];
    logic grant_due [longint];
    longint at;
    int f;
    logic [63:0] entry;

    cfg_burst_cap = 16'd1;
    start(20);
    flows = '{10, 21, 32, 43};
    foreach (flows[i])
      steer_rate(flows[i], 20'd1);

    // one byte of cap takes 8,192 cycles at one unit a cycle
    foreach (flows[i]) begin
      cycle_step();
      void'(drive_query(flows[i], 14'd1));
      drained[i] = cycle + 1;
    end
    due[drained[0] + 8191] = 0;
    grant_due[drained[0] + 8191] = 1'b0;
    due[drained[0] + 8192] = 0;
    grant_due[drained[0] + 8192] = 1'b1;
    due[drained[1] + 8192] = 1;
    grant_due[drained[1] + 8192] = 1'b1;
    due[drained[2] + 3 * 8192 + 5] = 2;
    grant_due[drained[2] + 3 * 8192 + 5] = 1'b1;
    due[drained[2] + 3 * 8192 + 6] = 2;
    grant_due[drained[2] + 3 * 8192 + 6] = 1'b0;
    due[drained[3] + 2 * 8192] = 3;
    grant_due[drained[3] + 2 * 8192] = 1'b1;

    while (due.num() > 0) begin
      cycle_step();
      at = cycle + 1;
      if (due.exists(at)) begin
        if (!drive_query(flows[due[at]], 14'd1) || last_grant != grant_due[at])
          $fatal(1, "model: idle flow %0d at cycle %0d", flows[due[at]], at);
        due.delete(at);
      end else begin
        f = $urandom_range(0, FLOWS_PER_BANK - 1);
        if (!(f inside {flows}))
          void'(drive_query(f, pick_length(f)));
      end
      f = $urandom_range(0, FLOWS_PER_BANK - 1);
      if (!(f inside {flows}) && $urandom_range(0, 3) == 0)
        void'(drive_event(random_entry(f)));
    end
  endtask

  task automatic first_cycle_traffic();
    int f;

    // an event and a query as soon as the bank allows
    f = $urandom_range(0, FLOWS_PER_BANK - 1);
    void'(drive_query(f, pick_length(f)));
    while (!drive_event(random_entry(f)))
      cycle_step();
    $display("after initialization: query at edge %0d, event at edge %0d", ready_edge + 1, cycle + 1);
  endtask

  task automatic test_reset();
    start(20);
    run_traffic(1500, 96, 3);
    apply_reset(18);

    cfg_line_rate = 20'd500000;
    cfg_burst_cap = 16'd3000;
    cfg_max_stage = 3'd3;
    wait_ready();
    first_cycle_traffic();
    run_traffic(700, 96, 3);

    // again during initialization
    apply_reset(16);
    repeat (60)
      cycle_step();
    apply_reset(20);
    cfg_line_rate = LINE_RATE_RESET;
    cfg_burst_cap = BURST_CAP_RESET;
    cfg_max_stage = MAX_STAGE_RESET;
    wait_ready();
    first_cycle_traffic();
    run_traffic(900, 96, 10);

    // with a held pair in flight
    wait_quiet();
    cycle_step();
    void'(drive_event(random_entry(9)));
    cycle_step();
    void'(drive_event(random_entry(9)));
    repeat (9) begin
      cycle_step();
      void'(drive_query(9, pick_length(9)));
    end
    apply_reset(17);
    wait_ready();
    first_cycle_traffic();
    run_traffic(1200, 96, 3);
  endtask

  // one array starved, held and freed
  task automatic starve_array(int array);
    longint first;
    longint rise;
    longint free_edge;
    int f;

    queries_during_hold = 1'b1;
    first = cycle;
    forever begin
      cycle_step();
      if (scrub_hold === 1'b1)
        break;
      if (cycle > first + SCRUB_LIMIT_CYCLES + 100)
        $fatal(1, "array %0d: no scrub_hold after %0d cycles", array, cycle - first);
      f = 2 * $urandom_range(0, FLOWS_PER_BANK / 2 - 1) + array;
      void'(drive_query(f, pick_length(f)));
    end
    rise = cycle;
    $display("array %0d: scrub_hold rose %0d cycles after its last slot", array, rise - last_slot[array]);
    if (rise - last_slot[array] != SCRUB_LIMIT_CYCLES + 1)
      mismatch("cycles from the last slot to scrub_hold", SCRUB_LIMIT_CYCLES + 1, rise - last_slot[array]);

    repeat (20) begin
      f = 2 * $urandom_range(0, FLOWS_PER_BANK / 2 - 1) + array;
      void'(drive_query(f, pick_length(f)));
      cycle_step();
      if (scrub_hold !== 1'b1)
        mismatch("scrub_hold under queries of one array", 1, scrub_hold);
    end

    // one cycle without a query, then the same array again
    free_edge = cycle + 2;
    cycle_step();
    while (scrub_hold === 1'b1) begin
      if (cycle > free_edge + 10)
        $fatal(1, "array %0d: scrub_hold still high after its slot", array);
      f = 2 * $urandom_range(0, FLOWS_PER_BANK / 2 - 1) + array;
      void'(drive_query(f, pick_length(f)));
      cycle_step();
    end
    $display("array %0d: slot at edge %0d, scrub_hold fell at edge %0d", array, free_edge, cycle);
    if (last_slot[array] != free_edge || cycle != free_edge + 1)
      mismatch("scrub_hold fall after the free slot", free_edge + 1, cycle);
    repeat (20) begin
      f = 2 * $urandom_range(0, FLOWS_PER_BANK / 2 - 1) + array;
      void'(drive_query(f, pick_length(f)));
      cycle_step();
    end
    queries_during_hold = 1'b0;
  endtask

  task automatic test_scrub_hold();
    int f;

    watchdog_cycles = 8 * SCRUB_LIMIT_CYCLES;
    start(20);

    // with no query the arrays take turns, so neither starves
    repeat (3 * SCRUB_LIMIT_CYCLES + 100)
      cycle_step();
    if (hold_rises != 0)
      mismatch("scrub_hold rises without queries", 0, hold_rises);

    // array 0 queried in every other cycle, then in the others, so it
    // starves unless the free cycles between alternate
    for (int phase = 0; phase < 2; phase++)
      for (int n = 0; n < SCRUB_LIMIT_CYCLES + 100; n++) begin
        cycle_step();
        f = 2 * $urandom_range(0, FLOWS_PER_BANK / 2 - 1);
        if (n % 2 == phase)
          void'(drive_query(f, pick_length(f)));
      end
    if (hold_rises != 0)
      mismatch("scrub_hold rises with array 0 in every other cycle", 0, hold_rises);

    starve_array(0);
    repeat (7)
      cycle_step();
    starve_array(1);
    if (hold_rises != 2)
      mismatch("scrub_hold rises", 2, hold_rises);
    wait_quiet();
  endtask

  task automatic test_alt_config();
    cfg_line_rate = 20'hfffff;
    cfg_max_stage = 3'd2;
    cfg_burst_cap = 16'hffff;
    start(20);
    run_traffic(12000, 96, 3);
  endtask

  initial begin : stimulus
    string test;
    int seed;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    shuffle_order();

    case (test)
      "workload": test_workload();
      "r1_forwarding": test_forwarding();
      "r3_overflow": test_overflow();
      "r8_partner": test_partner();
      "r9_rebase": test_rebase();
      "slow_flow": test_slow_flow();
      "r7_idle_refill": test_idle_refill();
      "reset_traffic": test_reset();
      "random_start": begin
        start(16);
        run_traffic(3000, 96, 3);
      end
      "alt_config": test_alt_config();
      "scrub_hold": test_scrub_hold();
      default: $fatal(1, "no test named %s", test);
    endcase
    finish_run();
  end

endmodule
