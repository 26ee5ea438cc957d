`timescale 1ns/1ps
module rce_rf_gates_tb;
  localparam int DEPTH = 256;
  localparam int RANDOM_CYCLES = 20000;
  localparam int REPORTED = 8;

  logic clock = 1'b0;
  logic read_enable = 1'b0;
  logic [7:0] read_address = '0;
  logic [63:0] read_data;
  logic write_enable = 1'b0;
  logic [7:0] write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '0;
  real period_ns = 0.84;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clock = ~clock;
  end

  rce_rf_1r1w #(
    .DEPTH(DEPTH)
  ) dut (
    .clock(clock),
    .scan_en(1'b0),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask)
  );

  // rising edges at each macro's clock pins
  int read_edges [2] = '{0, 0};
  int write_edges [2] = '{0, 0};

  always @(posedge dut.g_macro.g_half[0].u_array.rclk) read_edges[0]++;
  always @(posedge dut.g_macro.g_half[1].u_array.rclk) read_edges[1]++;
  always @(posedge dut.g_macro.g_half[0].u_array.wclk) write_edges[0]++;
  always @(posedge dut.g_macro.g_half[1].u_array.wclk) write_edges[1]++;

  logic [63:0] reference [DEPTH];
  int cycle = 0;
  int failures = 0;
  int reads [2] = '{0, 0};
  int writes [2] = '{0, 0};
  int same_word = 0;
  int idle = 0;

  // the access sampled by the last rising edge
  logic last_read = 1'b0;
  logic last_write = 1'b0;
  logic last_read_half;
  logic last_write_half;
  logic [7:0] last_read_address;
  logic [63:0] expected;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORTED)
      $error("cycle %0d: %s", cycle, message);
  endfunction

  // edges and read word of the last cycle, checked at the falling edge
  function automatic void check_cycle();
    for (int half = 0; half < 2; half++) begin
      int wanted_reads;
      int wanted_writes;
      wanted_reads = last_read && last_read_half == half[0];
      wanted_writes = last_write && last_write_half == half[0];
      if (read_edges[half] != wanted_reads)
        fail($sformatf("read clock of half %0d rose %0d times for %0d reads addressing it", half, read_edges[half],
                       wanted_reads));
      if (write_edges[half] != wanted_writes)
        fail($sformatf("write clock of half %0d rose %0d times for %0d writes addressing it", half, write_edges[half],
                       wanted_writes));
      read_edges[half] = 0;
      write_edges[half] = 0;
    end
    if (last_read && read_data !== expected)
      fail($sformatf("word %0d read as %h, expected %h", last_read_address, read_data, expected));
  endfunction

  // Idle inputs are driven unknown, so an enable that depends on them shows as an unknown clock edge.
  task automatic access(input logic do_read, input logic [7:0] read_word, input logic do_write,
                        input logic [7:0] write_word, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clock);
    check_cycle();
    cycle++;
    read_enable = do_read;
    read_address = do_read ? read_word : 'x;
    write_enable = do_write;
    write_address = do_write ? write_word : 'x;
    write_data = do_write ? data : 'x;
    write_mask = do_write ? mask : 'x;
    last_read = do_read;
    last_write = do_write;
    last_read_half = read_word[7];
    last_write_half = write_word[7];
    last_read_address = read_word;

    // the read on a write's edge returns the old word
    if (do_read) begin
      expected = reference[read_word];
      reads[read_word[7]]++;
    end
    if (do_write) begin
      reference[write_word] = (reference[write_word] & ~mask) | (data & mask);
      writes[write_word[7]]++;
    end
    if (do_read && do_write && read_word == write_word)
      same_word++;
    if (!do_read && !do_write)
      idle++;
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  initial begin : stimulus
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // fill every word
    for (int word = 0; word < DEPTH; word++)
      access(1'b0, 'x, 1'b1, 8'(word), random_word(), '1);

    // random reads and writes over both halves
    for (int step = 0; step < RANDOM_CYCLES; step++) begin
      logic do_read;
      logic do_write;
      logic [7:0] read_word;
      logic [7:0] write_word;
      logic [63:0] mask;
      do_read = $urandom_range(99) < 60;
      do_write = $urandom_range(99) < 60;
      read_word = 8'($urandom());
      write_word = $urandom_range(7) == 0 ? read_word : 8'($urandom());
      mask = $urandom_range(3) == 0 ? '1 : random_word();
      access(do_read, read_word, do_write, write_word, random_word(), mask);
    end
    access(1'b0, 'x, 1'b0, 'x, 'x, 'x);
    @(negedge clock);
    check_cycle();

    $display("reads %0d and %0d, writes %0d and %0d (lower and upper half), same word %0d, idle %0d", reads[0],
             reads[1], writes[0], writes[1], same_word, idle);
    if (reads[0] == 0 || reads[1] == 0 || writes[0] == 0 || writes[1] == 0 || same_word == 0 || idle == 0)
      fail("some access kind never occurred");
    if (failures > 0)
      $fatal(1, "%0d failed checks in %0d cycles", failures, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
