// Counter bank unit bench
`timescale 1ns / 1ps

module counter_bank_tb;
  import cov_pkg::*;

  localparam int WORD_BITS = $clog2(BANK_WORDS);
  localparam logic [31:0] ALL_ONES = 32'hffff_ffff;

  typedef struct packed {
    logic [WORD_BITS-1:0] word;
    logic [63:0]          data;
    logic [1:0]           change;
  } write_t;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 event_valid = 1'b0;
  logic [WORD_BITS-1:0] event_word = '0;
  logic                 event_inc_a = 1'b0;
  logic                 event_inc_b = 1'b0;
  logic                 clear_valid = 1'b0;
  logic [WORD_BITS-1:0] clear_word = '0;
  logic                 read_valid = 1'b0;
  logic [WORD_BITS-1:0] read_word = '0;
  logic [63:0]          read_data;
  logic                 busy;

  logic [63:0] model [BANK_WORDS];
  write_t      expected_writes [$];
  int          write_errors = 0;
  int          mask_errors = 0;
  int          busy_errors = 0;
  int          writes_seen = 0;
  int          checks_passed = 0;
  int          checks_failed = 0;
  int unsigned seed = 1;
  logic [2:0]  event_history = '0;
  logic [1:0]  clear_history = '0;

  cov_counter_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .event_valid (event_valid),
    .event_word  (event_word),
    .event_inc_a (event_inc_a),
    .event_inc_b (event_inc_b),
    .clear_valid (clear_valid),
    .clear_word  (clear_word),
    .read_valid  (read_valid),
    .read_word   (read_word),
    .read_data   (read_data),
    .busy        (busy)
  );

  always #0.5 clk = ~clk;

  // Stop a hung run
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Compare every macro write with the model, in order
  always @(posedge clk) begin
    if (rst_n && dut.u_ram.write_enable) begin
      write_t seen;
      write_t want;
      seen.word = dut.u_ram.write_word;
      seen.data = dut.u_ram.write_data;
      seen.change = {dut.u_ram.write_mask[32], dut.u_ram.write_mask[0]};
      writes_seen++;
      if (expected_writes.size() == 0) begin
        write_errors++;
        $display("  unexpected write to word %0d", seen.word);
      end else begin
        want = expected_writes.pop_front();
        if (seen.word != want.word || seen.data != want.data) begin
          write_errors++;
          if (write_errors < 6)
            $display("  write word %0d data %h, expected word %0d data %h",
                     seen.word, seen.data, want.word, want.data);
        end
        if (dut.u_ram.write_mask != {{32{want.change[1]}}, {32{want.change[0]}}}) begin
          mask_errors++;
          if (mask_errors < 6)
            $display("  write word %0d mask %h, expected halves %b",
                     seen.word, dut.u_ram.write_mask, want.change);
        end
      end
    end
  end

  // Check busy against the events and clears of the last two cycles
  always @(posedge clk) begin
    event_history <= {event_history[1:0], event_valid};
    clear_history <= {clear_history[0], clear_valid};
  end

  always @(negedge clk) begin
    if (rst_n && busy != (event_history[0] | event_history[1] | clear_history[0])) begin
      busy_errors++;
      if (busy_errors < 6)
        $display("  busy %b at %0t", busy, $time);
    end
  end

  // Add one to a counter unless it is saturated
  function automatic logic [31:0] bump(input logic [31:0] value, input logic inc);
    return (inc && value != ALL_ONES) ? value + 32'd1 : value;
  endfunction

  // Drive one event for a cycle and record its write
  task automatic send_event(input logic [WORD_BITS-1:0] word, input logic inc_a, input logic inc_b);
    write_t want;
    logic [63:0] old_value;
    old_value = model[word];
    want.word = word;
    want.data = {bump(old_value[63:32], inc_b), bump(old_value[31:0], inc_a)};
    want.change = {inc_b && old_value[63:32] != ALL_ONES, inc_a && old_value[31:0] != ALL_ONES};
    model[word] = want.data;
    expected_writes.push_back(want);
    event_valid = 1'b1;
    event_word = word;
    event_inc_a = inc_a;
    event_inc_b = inc_b;
    @(negedge clk);
    event_valid = 1'b0;
    event_inc_a = 1'bx;
    event_inc_b = 1'bx;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Pick one of the three nonzero increment pairs
  task automatic random_incs(output logic inc_a, output logic inc_b);
    int pick;
    pick = $urandom_range(2);
    inc_a = pick != 1;
    inc_b = pick != 0;
  endtask

  // Read every word through the read port and count mismatches
  task automatic read_all(output int errors);
    logic [WORD_BITS-1:0] pending [$];
    errors = 0;
    for (int i = 0; i < BANK_WORDS + 2; i++) begin
      if (i >= 2) begin
        logic [WORD_BITS-1:0] word;
        word = pending.pop_front();
        if (read_data !== model[word]) begin
          errors++;
          if (errors < 6)
            $display("  read word %0d gave %h, expected %h", word, read_data, model[word]);
        end
      end
      read_valid = i < BANK_WORDS;
      read_word = WORD_BITS'(i);
      if (i < BANK_WORDS)
        pending.push_back(WORD_BITS'(i));
      @(negedge clk);
    end
    read_valid = 1'b0;
  endtask

  // Close a check from the write monitor and a full read of the bank
  task automatic finish_check(input string name, input int monitor_errors_before);
    int read_errors;
    idle(6);
    read_all(read_errors);
    if (read_errors == 0 && write_errors == monitor_errors_before && expected_writes.size() == 0) begin
      checks_passed++;
      $display("CHECK %s PASS", name);
    end else begin
      checks_failed++;
      $display("CHECK %s FAIL (%0d read, %0d write errors, %0d writes missing)", name, read_errors,
               write_errors - monitor_errors_before, expected_writes.size());
      expected_writes.delete();
    end
  endtask

  task automatic report_count(input string name, input int errors);
    if (errors == 0) begin
      checks_passed++;
      $display("CHECK %s PASS", name);
    end else begin
      checks_failed++;
      $display("CHECK %s FAIL (%0d errors)", name, errors);
    end
  endtask

  // Load the macro's array behind the bank
  task automatic preload();
    for (int w = 0; w < BANK_WORDS; w++) begin
      model[w] = {$urandom(), $urandom()};
      dut.u_ram.u_macro.mem[w] = model[w];
    end
  endtask

  initial begin
    int errors_before;
    int word;
    logic inc_a;
    logic inc_b;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("counter bank bench, seed %0d", seed);

    @(negedge clk);
    preload();
    idle(4);
    rst_n = 1'b1;
    idle(2);

    // Hit one word in back-to-back cycles
    $display("back-to-back hits");
    errors_before = write_errors;
    for (int i = 0; i < 12; i++)
      send_event(7'd3, 1'b1, i % 3 == 0);
    for (int i = 0; i < 6; i++) begin
      send_event(7'd9, 1'b0, 1'b1);
      send_event(7'd9, 1'b1, 1'b1);
    end
    finish_check("back_to_back", errors_before);

    // Hit one word in every other cycle, so that each read meets the previous write at the macro
    $display("every-other-cycle hits");
    errors_before = write_errors;
    for (int i = 0; i < 10; i++) begin
      send_event(7'd40, 1'b1, i % 2 == 1);
      idle(1);
    end
    for (int i = 0; i < 10; i++) begin
      send_event(7'd41, 1'b1, 1'b0);
      send_event(7'd42, 1'b0, 1'b1);
    end
    finish_check("every_other", errors_before);

    // Mix gaps of one to four cycles between hits on a few words
    $display("hits one to four cycles apart");
    errors_before = write_errors;
    for (int gap = 1; gap <= 4; gap++) begin
      for (int i = 0; i < 8; i++) begin
        send_event(7'd60, 1'b1, 1'b1);
        idle(gap - 1);
      end
    end
    for (int i = 0; i < 20; i++) begin
      send_event(7'(70 + i % 3), 1'b1, 1'b0);
    end
    finish_check("forward_distances", errors_before);

    // Count through the top of both halves
    $display("saturation");
    errors_before = write_errors;
    model[100] = {32'hffff_fffd, 32'hffff_fffe};
    model[101] = {32'h0000_0000, ALL_ONES};
    model[102] = {ALL_ONES, ALL_ONES};
    model[103] = {32'h7fff_ffff, 32'hffff_fff0};
    for (int w = 100; w < 104; w++)
      dut.u_ram.u_macro.mem[w] = model[w];
    for (int i = 0; i < 6; i++)
      send_event(7'd100, 1'b1, 1'b1);
    for (int i = 0; i < 4; i++) begin
      send_event(7'd101, 1'b1, 1'b1);
      idle(1);
    end
    for (int i = 0; i < 3; i++) begin
      send_event(7'd102, 1'b1, 1'b0);
      send_event(7'd103, 1'b1, 1'b1);
      send_event(7'd102, 1'b0, 1'b1);
    end
    for (int i = 0; i < 20; i++)
      send_event(7'd103, 1'b1, 1'b0);
    finish_check("saturation", errors_before);
    if (model[100] != {ALL_ONES, ALL_ONES} || model[101][31:0] != ALL_ONES || model[103][31:0] != ALL_ONES)
      $display("BENCH FAIL saturation case does not reach all ones in the model");

    // Count across every carry boundary of both halves
    // Words 0 to 95 start at 2^n - 1 - r for n = 1 to 32 and r = 0 to 2 (counter B with 33 - n), and are
    // hit in turn so that every read comes from the macro. Words 96 to 127 take three back-to-back hits
    // from 2^(k+1) - 2, so that the carry into bit k + 1 comes from the write register.
    $display("carry boundaries");
    errors_before = write_errors;
    for (int w = 0; w < 96; w++) begin
      int bits_a;
      int below;
      bits_a = w / 3 + 1;
      below = w % 3;
      model[w] = {32'((64'd1 << (33 - bits_a)) - 1 - below), 32'((64'd1 << bits_a) - 1 - below)};
    end
    for (int k = 0; k < 32; k++)
      model[96 + k] = {32'((64'd1 << (32 - k)) - 2), 32'((64'd1 << (k + 1)) - 2)};
    for (int w = 0; w < BANK_WORDS; w++)
      dut.u_ram.u_macro.mem[w] = model[w];
    for (int step = 0; step < 4; step++) begin
      for (int w = 0; w < 96; w++)
        send_event(WORD_BITS'(w), 1'b1, 1'b1);
    end
    for (int k = 0; k < 32; k++) begin
      for (int i = 0; i < 3; i++)
        send_event(WORD_BITS'(96 + k), 1'b1, 1'b1);
    end
    finish_check("carry_boundaries", errors_before);

    // Increment words that are all ones but bit k
    // A prefix term that is forced or inverted to one only shows when every other bit below the carry is
    // one, which no count from a run of low ones reaches. Words 0 to 31 hold the pattern and are read
    // from the macro. Words 32 to 63 hold it less one, so that it reaches the second hit through the
    // write register (even k) or the forward register (odd k).
    $display("carry with one zero bit");
    errors_before = write_errors;
    for (int k = 0; k < 32; k++) begin
      model[k] = {~(32'd1 << (31 - k)), ~(32'd1 << k)};
      model[32 + k] = {~(32'd1 << (31 - k)) - 32'd1, ~(32'd1 << k) - 32'd1};
    end
    for (int w = 0; w < 64; w++)
      dut.u_ram.u_macro.mem[w] = model[w];
    for (int k = 0; k < 32; k++)
      send_event(WORD_BITS'(k), 1'b1, 1'b1);
    for (int k = 0; k < 32; k += 2) begin
      send_event(WORD_BITS'(32 + k), 1'b1, 1'b1);
      send_event(WORD_BITS'(32 + k), 1'b1, 1'b1);
      send_event(WORD_BITS'(33 + k), 1'b1, 1'b1);
      send_event(WORD_BITS'(32 + k), 1'b1, 1'b1);
      send_event(WORD_BITS'(33 + k), 1'b1, 1'b1);
    end
    finish_check("carry_one_zero", errors_before);

    // Send random events, mostly on a few words
    $display("random events");
    errors_before = write_errors;
    for (int i = 0; i < 4000; i++) begin
      if ($urandom_range(99) < 80) begin
        word = ($urandom_range(3) == 0) ? $urandom_range(BANK_WORDS - 1) : $urandom_range(5);
        random_incs(inc_a, inc_b);
        send_event(WORD_BITS'(word), inc_a, inc_b);
      end else begin
        idle(1);
      end
    end
    finish_check("random", errors_before);

    // Clear every word, then count again right behind the clear
    $display("clear");
    errors_before = write_errors;
    for (int w = 0; w < BANK_WORDS; w++) begin
      write_t want;
      want.word = WORD_BITS'(w);
      want.data = '0;
      want.change = 2'b11;
      model[w] = '0;
      expected_writes.push_back(want);
      clear_valid = 1'b1;
      clear_word = WORD_BITS'(w);
      @(negedge clk);
    end
    clear_valid = 1'b0;
    send_event(7'd127, 1'b1, 1'b0);
    send_event(7'd126, 1'b1, 1'b1);
    send_event(7'd127, 1'b0, 1'b1);
    finish_check("clear", errors_before);

    // Read back a random bank state
    $display("readout");
    preload();
    idle(2);
    errors_before = write_errors;
    finish_check("readout", errors_before);

    report_count("write_mask", mask_errors);
    report_count("busy", busy_errors);
    $display("%0d macro writes checked", writes_seen);

    if (checks_failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
