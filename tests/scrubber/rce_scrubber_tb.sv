module rce_scrubber_tb;

  import rce_pkg::*;
  import rce_model_pkg::*;

  localparam int TIME_WIDTH = 13;
  localparam int SATURATION_WIDTH = 6;
  localparam int LIMIT_WIDTH = 5;
  localparam longint SCRUB_LIMIT_CYCLES = 64'd1 << LIMIT_WIDTH;
  localparam longint WRAP = 64'd1 << TIME_WIDTH;
  localparam longint IDLE_GAP = 3 * WRAP + 20;

  // the reference count neither wraps nor misses a scrub, so every idle flow is full
  function automatic logic [31:0] elapsed_of(longint now, longint since);
    return model_elapsed_sized(64'(now), 64'(since), 64, SATURATION_WIDTH);
  endfunction

  `include "rce_bank_harness.svh"

  rce_bank #(
    .TIME_BITS(TIME_WIDTH),
    .SATURATION_BITS(SATURATION_WIDTH),
    .SCRUB_LIMIT_BITS(LIMIT_WIDTH)
  ) dut (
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

  longint drained [FLOWS_PER_BANK];

  task automatic drain_all();
    for (int f = 0; f < FLOWS_PER_BANK; f++) begin
      cycle_step();
      if (!drive_query(f, 14'd1))
        $fatal(1, "query of flow %0d refused", f);
      drained[f] = cycle + 1;
    end
  endtask

  // every flow queried when its wrapped count is small
  task automatic check_refilled(string phase);
    int full;

    full = 0;
    for (int f = 0; f < FLOWS_PER_BANK; f++) begin
      cycle_step();
      if (cycle + 1 != drained[f] + IDLE_GAP || !drive_query(f, 14'd1))
        $fatal(1, "%s: flow %0d not queried on time", phase, f);
      full += int'(last_grant);
    end
    $display("%s: %0d of %0d flows full after %0d cycles idle", phase, full, FLOWS_PER_BANK, IDLE_GAP);
    if (full < FLOWS_PER_BANK - 16)
      mismatch("idle flows full", FLOWS_PER_BANK - 16, full);
  endtask

  // queries of both arrays while the others idle through three wraps
  task automatic test_wrap();
    int k;

    drain_all();
    k = 0;
    while (cycle + 1 < drained[0] + IDLE_GAP - 1) begin
      cycle_step();
      void'(drive_query(k % 8, 14'd1));
      k++;
    end
    check_refilled("both arrays queried");
  endtask

  // a debit just before the scrubber reaches the flow
  task automatic test_debit();
    longint check_at [FLOWS_PER_BANK];
    int array;
    int f;
    int aimed;
    int checked;
    longint address;

    foreach (check_at[i])
      check_at[i] = -1;
    aimed = 0;
    checked = 0;
    repeat (200)
      cycle_step();

    for (int n = 0; n < 20000; n++) begin
      cycle_step();
      array = int'((cycle + 1) % 2);
      f = -1;
      for (int g = array; g < FLOWS_PER_BANK; g += 2)
        if (check_at[g] >= 0 && check_at[g] <= cycle + 1) begin
          f = g;
          break;
        end
      if (f >= 0) begin
        if (drive_query(f, 14'd1)) begin
          check_at[f] = -1;
          checked++;
        end
        continue;
      end

      // the scrubber of this array reads one address at every other edge
      address = (slot_count[array] + 1 + $urandom_range(0, 6) - 2) % (FLOWS_PER_BANK / 2);
      f = int'(address) * 2 + array;
      if (check_at[f] < 0 && cycle + 2 - ready_edge - refill_at[f] > 70) begin
        if (drive_query(f, 14'd1)) begin
          check_at[f] = cycle + 1 + $urandom_range(6, 20);
          aimed++;
        end
      end
    end
    $display("debit then scrub: %0d aimed debits, %0d checked", aimed, checked);
  endtask

  // every query to array 0, the top frees a cycle at each hold
  task automatic test_hold();
    int hot [4];
    int k;

    hot = '{0, 2, 4, 6};
    drain_all();
    k = 0;
    while (cycle + 1 < drained[0] + IDLE_GAP - 40) begin
      cycle_step();
      if (drive_query(hot[k % 4], 14'd1))
        k++;
    end
    while (cycle + 1 < drained[0] + IDLE_GAP - 1)
      cycle_step();
    $display("scrub_hold rose %0d times, after %0d to %0d cycles without a slot", hold_rises, hold_gap_min,
             hold_gap_max);
    if (hold_rises < 100)
      mismatch("scrub_hold episodes", 100, hold_rises);
    check_refilled("one array queried");
  endtask

  initial begin : stimulus
    int seed;

    watchdog_cycles = 200000;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    cfg_line_rate = 20'd256;
    cfg_burst_cap = 16'd1;
    apply_reset(20);
    wait_ready();
    test_wrap();
    test_debit();
    test_hold();
    finish_run();
  end

endmodule
