package rce_model_pkg;

  import rce_pkg::*;

  typedef struct packed {
    logic [6:0] zero;
    logic fresh;
    logic [12:0] rebase_time;
    logic [2:0] stage;
    logic [19:0] target;
    logic [19:0] current;
  } rate_state_t;

  typedef struct packed {
    logic [31:0] refill_time;
    logic [31:0] credit;
  } pacing_state_t;

  typedef struct packed {
    logic [19:0] line_rate;
    logic [2:0] max_stage;
    logic [15:0] burst_cap;
  } config_t;

  localparam logic [31:0] ELAPSED_LIMIT = 32'(2 ** 29 - 1);

  // hop normalization

  function automatic logic [15:0] model_hop_utilization(logic [19:0] queue_length,
                                                        logic [15:0] utilization,
                                                        logic [3:0] speed,
                                                        logic [15:0] recip);
    logic [35:0] product;
    logic [35:0] norm;
    logic [16:0] sum;

    product = 36'(queue_length) * 36'(recip);
    norm = product >> (12 + int'(speed));
    if (norm > 36'd65535)
      norm = 36'd65535;

    sum = 17'(utilization) + 17'(norm);
    return (sum > 17'd65535) ? 16'hffff : sum[15:0];
  endfunction

  function automatic int model_hop_count(logic [255:0] event_data);
    int hops;
    hops = int'(event_data[22:20]);
    return (hops > HOPS) ? HOPS : hops;
  endfunction

  function automatic logic model_event_dropped(logic [255:0] event_data);
    return model_hop_count(event_data) == 0;
  endfunction

  function automatic logic [15:0] model_worst_hop(logic [255:0] event_data, logic [63:0] class_word);
    logic [15:0] worst;
    logic [15:0] hop;
    int base;

    worst = '0;
    for (int h = 0; h < model_hop_count(event_data); h++) begin
      base = 56 + 40 * h;
      hop = model_hop_utilization(event_data[base +: 20], event_data[base + 20 +: 16],
                                  event_data[base + 36 +: 4], class_word[23:8]);
      if (hop > worst)
        worst = hop;
    end
    return worst;
  endfunction

  // queue entry

  function automatic logic [63:0] model_queue_entry(logic [255:0] event_data, logic [63:0] class_word);
    logic [63:0] entry;

    entry = '0;
    entry[INDEX_BITS-1:0] = event_data[FLOW_BITS-1:2];
    entry[24:9] = model_worst_hop(event_data, class_word);
    entry[37:25] = event_data[44:32];
    entry[45:38] = class_word[7:0];
    entry[53:46] = class_word[31:24];
    entry[63:54] = class_word[41:32];
    return entry;
  endfunction

  // rate state

  function automatic rate_state_t model_rate_init(config_t cfg);
    rate_state_t state;

    state = '0;
    state.current = cfg.line_rate;
    state.target = cfg.line_rate;
    state.fresh = 1'b1;
    return state;
  endfunction

  function automatic rate_state_t model_rate_update(rate_state_t state, logic [63:0] entry, config_t cfg);
    logic [15:0] worst;
    logic [12:0] time_now;
    logic [7:0] base_rtt;
    logic [7:0] eta;
    logic [9:0] step;
    logic [11:0] eta12;
    logic [31:0] product;
    logic overflow;
    logic [19:0] quotient;
    logic multiply;
    logic [19:0] base;
    logic [21:0] stepped;
    logic [19:0] rate;
    logic [12:0] since;
    logic rebase;
    rate_state_t next;

    worst = entry[24:9];
    time_now = entry[37:25];
    base_rtt = entry[45:38];
    eta = entry[53:46];
    step = entry[63:54];

    // scaled target
    eta12 = {eta, 4'b0};
    product = 32'(state.target) * 32'(eta12);
    overflow = (worst == 0) || ((product >> 20) >= 32'(worst));
    if (overflow)
      quotient = cfg.line_rate;
    else
      quotient = 20'(product / 32'(worst));

    // step and clamp
    multiply = (worst >= 16'(eta12)) || (state.stage >= cfg.max_stage);
    base = multiply ? quotient : state.target;
    stepped = 22'(base) + 22'(step) * 22'd4;
    if (stepped < 22'd1)
      stepped = 22'd1;
    if (stepped > 22'(cfg.line_rate))
      stepped = 22'(cfg.line_rate);
    rate = stepped[19:0];

    // re-base
    since = time_now - state.rebase_time;
    rebase = state.fresh || (since >= 13'(base_rtt));

    next = state;
    next.zero = '0;
    next.current = rate;
    next.fresh = 1'b0;
    if (rebase) begin
      next.target = rate;
      next.rebase_time = time_now;
      if (multiply)
        next.stage = '0;
      else if (state.stage != 3'd7)
        next.stage = state.stage + 3'd1;
    end
    return next;
  endfunction

  // pacing state

  function automatic pacing_state_t model_pacing_init(config_t cfg);
    pacing_state_t state;

    state.credit = 32'(cfg.burst_cap) << 13;
    state.refill_time = '0;
    return state;
  endfunction

  function automatic void model_pacing_query(input pacing_state_t state, input logic [31:0] elapsed,
                                             input logic [19:0] rate, input logic [13:0] length,
                                             input config_t cfg, output pacing_state_t next,
                                             output logic grant);
    logic [51:0] product;
    logic [31:0] refill;
    logic [32:0] sum;
    logic [32:0] cap;
    logic [32:0] full;
    logic [32:0] cost;

    product = 52'(elapsed) * 52'(rate);
    refill = (product > 52'hffff_ffff) ? 32'hffff_ffff : product[31:0];

    sum = 33'(state.credit) + 33'(refill);
    cap = 33'(cfg.burst_cap) << 13;
    full = (sum < cap) ? sum : cap;
    cost = 33'(length) << 13;
    grant = full >= cost;

    next = state;
    next.credit = grant ? 32'(full - cost) : 32'(full);
  endfunction

  function automatic logic [31:0] model_elapsed(logic [31:0] now, logic [31:0] refill_time);
    logic [31:0] difference;

    difference = now - refill_time;
    return (difference > ELAPSED_LIMIT) ? ELAPSED_LIMIT : difference;
  endfunction

  // pacing rate, limited to the line rate in force
  function automatic logic [19:0] model_pacing_rate(logic [19:0] rate, config_t cfg);
    return (rate < cfg.line_rate) ? rate : cfg.line_rate;
  endfunction

  // counter and saturation at other widths, for the scrubber test
  function automatic logic [31:0] model_elapsed_sized(logic [63:0] now, logic [63:0] refill_time,
                                                      int time_bits, int saturation_bits);
    logic [63:0] difference;
    logic [63:0] limit;

    difference = now - refill_time;
    if (time_bits < 64)
      difference = difference & ((64'd1 << time_bits) - 64'd1);
    limit = (64'd1 << saturation_bits) - 64'd1;
    return 32'((difference > limit) ? limit : difference);
  endfunction

endpackage
