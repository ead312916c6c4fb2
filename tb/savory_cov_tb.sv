// Savory-COV top-level testbench
`timescale 1ns / 1ps

module savory_cov_tb;

  import cov_model_pkg::*;

  localparam int WIDTH = cov_pkg::COMPACT_WIDTH;
  localparam int PROBE_BITS = SLICES * BEAT_BITS;
  localparam int REG_RESET_SYNC_CYCLES = 3;
  localparam int LOW_ACK_CYCLES = 8;
  localparam int HIGH_ACK_CYCLES = 400;
  localparam int DRAIN_WATCHDOG = 4000;
  localparam int WRITE_BOUND_CYCLES = 11;
  localparam int STATUS_CYCLES = STOP_BOUND_CYCLES - WRITE_BOUND_CYCLES;
  localparam int PACKER_EXIT_CYCLES = 5;
  localparam int MAX_REPORTS = 12;

  // Beat recipes of the probe driver
  typedef enum int {
    BEAT_IDLE,
    BEAT_FIT,
    BEAT_DENSE,
    BEAT_MIX,
    BEAT_RUN,
    BEAT_SPREAD,
    BEAT_BANK,
    BEAT_ALL,
    BEAT_EXACT
  } beat_kind_e;

  typedef struct {
    beat_kind_e kind;
    int half;
    int first;
    int count;
    longint not_before;
    longint idle_until;
    beat_t data;
  } recipe_t;

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [SLICES-1:0] probe_valid = '0;
  logic [SLICES-1:0] probe_half = '0;
  logic [SLICES-1:0][BEAT_BITS-1:0] probe_beats = '0;
  wire [SLICES-1:0] probe_ready;
  wire dma_valid;
  wire [63:0] dma_data;
  wire dma_last;
  logic dma_ready = 1'b0;
  logic run_start = 1'b0;
  logic run_stop = 1'b0;
  wire run_active;
  wire run_busy;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [33:0] scan_in = '0;
  wire [33:0] scan_out;

  savory_cov dut (
    .probe_valid (probe_valid),
    .probe_half  (probe_half),
    .probe_data  (probe_beats),
    .probe_ready (probe_ready),
    .dma_valid   (dma_valid),
    .dma_data    (dma_data),
    .dma_last    (dma_last),
    .dma_ready   (dma_ready),
    .run_start   (run_start),
    .run_stop    (run_stop),
    .run_active  (run_active),
    .run_busy    (run_busy),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Bench state
  cov_model model;
  string test_name = "workload";
  int seed = 1;
  real clk_period = 1.0;
  real reg_period = 8.0;
  real reg_phase = 0.13;
  int errors = 0;
  longint cycle = 0;
  longint done_cycle = -1;
  event cycle_done;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    reg_phase = 0.13 + 0.37 * (seed % 11);
    #(reg_phase);
    forever begin
      reg_clk = ~reg_clk;
      #(reg_period / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reporting
  function automatic void note(string text);
    $display("[%9.1f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("[%9.1f ns] ERROR: %s", $realtime, text);
    end
  endfunction

  bit finished = 1'b0;

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      note($sformatf("%s: all checks passed", test_name));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
      $error("%0d mismatches against the specification", errors);
    end
    $finish;
  endfunction

  function automatic string pick(bit condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Probe driver state
  recipe_t recipes [SLICES][$];
  beat_kind_e background_kind [SLICES] = '{default: BEAT_IDLE};
  int background_valid_pct [SLICES] = '{default: 0};
  int background_half [SLICES] = '{default: -1};
  int background_budget [SLICES] = '{default: 0};
  int marker_line [SLICES][2] = '{default: '{default: -1}};
  bit strict_ready [SLICES] = '{default: 1'b0};
  bit offer_valid [SLICES] = '{default: 1'b0};
  bit offer_half [SLICES] = '{default: 1'b0};
  beat_t offer_data [SLICES] = '{default: '0};
  bit offer_taken [SLICES] = '{default: 1'b0};
  longint accepted_total [SLICES] = '{default: 0};
  longint accepted_window_beats = 0;
  bit measure_window = 1'b0;
  bit measure_holds = 1'b0;
  longint hold_refused [SLICES] = '{default: 0};
  longint hold_extra [SLICES] = '{default: 0};

  // Drain bounds, per slice
  longint write_done [SLICES] = '{default: -100};
  longint packer_floor [SLICES] = '{default: -100};
  longint write_floor [SLICES] = '{default: -100};
  longint drain_fall_cycle = -1;
  bit drain_late_reported = 1'b0;

  // Run pins
  bit start_request = 1'b0;
  bit stop_request = 1'b0;
  longint start_pin_cycle = -1;
  longint stop_pin_cycle = -1;
  bit manual_control = 1'b0;
  longint readout_done_cycle = -1;
  longint run_active_rise_seen = -1;

  // Readout monitor
  bit readout_expected = 1'b0;
  bit readout_allow_any = 1'b0;
  int readout_index = 0;
  int readout_mismatches = 0;
  int dma_ready_pct = 100;
  bit dma_pending = 1'b0;
  logic [63:0] dma_held_data = '0;
  logic dma_held_last = 1'b0;
  longint dma_first_valid_cycle = -1;
  longint last_word_cycle = -1;
  logic [63:0] dut_words [READOUT_WORDS] = '{default: '0};
  longint words_checked = 0;

  // Reset tracking
  real reset_fall_time = 0.0;
  real reset_rise_time = -1.0;
  bit reset_rise_pending = 1'b0;
  bit ready_recheck_pending = 1'b0;
  real reg_reset_fall_time = 0.0;
  real reg_reset_rise_time = -1.0;
  bit clk_reset_seen_expected = 1'b0;

  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    clk_reset_seen_expected = 1'b1;
  end

  always @(posedge rst_n) begin
    reset_rise_time = $realtime;
    reset_rise_pending = 1'b1;
  end

  always @(negedge reg_rst_n) begin
    reg_reset_fall_time = $realtime;
  end

  always @(posedge reg_rst_n) begin
    reg_reset_rise_time = $realtime;
  end

  function automatic bit in_clk_reset();
    return rst_n == 1'b0 || $realtime < reset_rise_time + 10.0 * clk_period;
  endfunction

  // Build one beat from a recipe
  function automatic void build_beat(int s, beat_kind_e kind, int half_choice, int first, int count, beat_t exact);
    bit half;
    beat_t base;
    beat_t cover_lines;
    beat_t data;
    int used_banks;
    int budget;
    int bank;
    int line;
    int picked;
    beat_kind_e chosen;

    half = half_choice < 0 ? 1'($urandom) : 1'(half_choice);
    base = model.previous[s][half];
    cover_lines = model.cover_mask(s, half);
    data = base & ~cover_lines;
    used_banks = 0;
    chosen = kind;

    // Pick a mix kind
    if (kind == BEAT_MIX) begin
      int roll;
      roll = random_range(0, 99);
      if (roll < 55) chosen = BEAT_FIT;
      else if (roll < 65) begin chosen = BEAT_SPREAD; count = 20; end
      else if (roll < 69) chosen = BEAT_ALL;
      else if (roll < 80) begin chosen = BEAT_BANK; count = random_range(2, WIDTH); first = random_range(0, 7); end
      else if (roll < 90) begin chosen = BEAT_SPREAD; count = random_range(WIDTH + 1, 3 * WIDTH); end
      else if (roll < 95) begin chosen = BEAT_RUN; count = random_range(WIDTH + 1, 4 * WIDTH); first = random_range(0, 511 - count); end
      else chosen = BEAT_DENSE;
    end

    // Keep marker lines asserted
    if (marker_line[s][half] >= 0) begin
      data[marker_line[s][half]] = 1'b1;
      used_banks |= 1 << (marker_line[s][half] % BANKS);
    end

    case (chosen)
      BEAT_FIT: begin
        budget = WIDTH - $countones(used_banks);
        budget = random_range(0, budget < background_budget[s] ? budget : background_budget[s]);
        for (int k = 0; k < budget; k++) begin
          do begin
            bank = random_range(0, 7);
          end while (used_banks[bank]);
          line = random_range(0, 63) * BANKS + bank;
          data[line] = cover_lines[line] ? 1'b1 : ~data[line];
          used_banks |= 1 << bank;
        end
      end
      BEAT_DENSE: begin
        for (int chunk = 0; chunk < BEAT_BITS / 32; chunk++) begin
          data[chunk*32 +: 32] = $urandom;
        end
        if (marker_line[s][half] >= 0) data[marker_line[s][half]] = 1'b1;
      end
      BEAT_RUN: begin
        for (int i = first; i < first + count && i < BEAT_BITS; i++) begin
          data[i] = cover_lines[i] ? 1'b1 : ~base[i];
        end
      end
      BEAT_SPREAD: begin
        picked = 0;
        while (picked < count) begin
          line = random_range(0, BEAT_BITS - 1);
          if (data[line] == base[line] && !(cover_lines[line] && data[line])) begin
            data[line] = cover_lines[line] ? 1'b1 : ~base[line];
            picked++;
          end
        end
      end
      BEAT_BANK: begin
        picked = 0;
        while (picked < count) begin
          line = random_range(0, 63) * BANKS + first;
          if (data[line] == base[line] && !(cover_lines[line] && data[line])) begin
            data[line] = cover_lines[line] ? 1'b1 : ~base[line];
            picked++;
          end
        end
      end
      BEAT_ALL: begin
        data = (~base & ~cover_lines) | cover_lines;
      end
      BEAT_EXACT: begin
        data = exact;
      end
      default: begin
      end
    endcase

    offer_valid[s] = 1'b1;
    offer_half[s] = half;
    offer_data[s] = data;

    // Check that a fitting recipe fits
    if (chosen == BEAT_FIT && !model.fits(s, half, data)) begin
      $fatal(1, "bench: fitting recipe built a beat that does not fit on slice %0d", s);
    end
  endfunction

  // Choose the beat offered in this cycle
  function automatic void next_beat(int s, longint c);
    recipe_t head;

    // Re-offer a beat that was not taken
    if (offer_valid[s] && !offer_taken[s]) begin
      return;
    end

    // Run the directed recipes that are due
    while (recipes[s].size() > 0 && recipes[s][0].kind == BEAT_IDLE && recipes[s][0].idle_until <= c) begin
      void'(recipes[s].pop_front());
    end
    if (recipes[s].size() > 0 && recipes[s][0].not_before <= c) begin
      head = recipes[s][0];
      if (head.kind == BEAT_IDLE) begin
        offer_valid[s] = 1'b0;
        return;
      end
      void'(recipes[s].pop_front());
      build_beat(s, head.kind, head.half, head.first, head.count, head.data);
      return;
    end

    // Fall back to the background traffic
    if (background_kind[s] == BEAT_IDLE || random_range(0, 99) >= background_valid_pct[s]) begin
      offer_valid[s] = 1'b0;
      return;
    end
    build_beat(s, background_kind[s], background_half[s], 0, 0, '0);
  endfunction

  // Record a counted beat for the drain bounds
  // A fitting beat behind fitting beats is written by edge t + 11, and a beat
  // behind a held beat is later by that beat's extra cycles. No beat can be
  // written before its last group has left the packer, at t + 5 at the earliest.
  // The bank stage is the pipeline's last, so no event is written before
  // edge t + 11 either, and the last event of a held beat leaves the packer
  // its extra packer cycles after its first.
  function automatic void track_counted(int s, longint c, int extra, int packer_cycles, bit has_events);
    longint earliest;
    earliest = c + WRITE_BOUND_CYCLES;
    if (write_done[s] + 1 > earliest) earliest = write_done[s] + 1;
    write_done[s] = earliest + extra;
    earliest = c + PACKER_EXIT_CYCLES;
    if (packer_floor[s] + 1 > earliest) earliest = packer_floor[s] + 1;
    packer_floor[s] = earliest + packer_cycles;
    if (has_events) begin
      earliest = c + WRITE_BOUND_CYCLES;
      if (write_floor[s] + 1 > earliest) earliest = write_floor[s] + 1;
      write_floor[s] = earliest + packer_cycles;
    end
  endfunction

  function automatic void clear_tracking();
    for (int s = 0; s < SLICES; s++) begin
      write_done[s] = -100;
      packer_floor[s] = -100;
      write_floor[s] = -100;
    end
    drain_late_reported = 1'b0;
  endfunction

  // Bound on the fall of run_active after a stop in RUN
  // The bound of t + 18 for fitting traffic leaves 7 cycles after the last write.
  function automatic longint drain_bound();
    longint bound;
    bound = model.stop_cycle + STOP_BOUND_CYCLES;
    for (int s = 0; s < SLICES; s++) begin
      if (write_done[s] + STATUS_CYCLES > bound) bound = write_done[s] + STATUS_CYCLES;
    end
    return bound;
  endfunction

  function automatic longint drain_floor();
    longint floor_cycle;
    floor_cycle = model.stop_cycle + DRAIN_MIN_CYCLES;
    if (model.start_cycle + CLEAR_CYCLES > floor_cycle) floor_cycle = model.start_cycle + CLEAR_CYCLES;
    for (int s = 0; s < SLICES; s++) begin
      if (packer_floor[s] > floor_cycle) floor_cycle = packer_floor[s];
      if (write_floor[s] > floor_cycle) floor_cycle = write_floor[s];
    end
    return floor_cycle;
  endfunction

  // Check run_active and run_busy in a cycle
  function automatic void check_run_outputs(longint c, logic active, logic busy);
    case (model.state)
      IDLE: begin
        if (active !== 1'b0) fail($sformatf("run_active high in IDLE at cycle %0d", c));
        if (busy !== 1'b0) fail($sformatf("run_busy high in IDLE at cycle %0d", c));
      end
      CLEAR, RUN: begin
        if (active !== 1'b1) fail($sformatf("run_active low in %s at cycle %0d (start %0d)", model.state.name(), c, model.start_cycle));
        if (busy !== 1'b1) fail($sformatf("run_busy low in %s at cycle %0d", model.state.name(), c));
      end
      DRAIN: begin
        if (busy !== 1'b1) fail($sformatf("run_busy low in DRAIN at cycle %0d", c));
        if (active === 1'b1) begin
          if (!model.stop_in_clear && c > drain_bound() && !drain_late_reported) begin
            fail($sformatf("run_active still high at cycle %0d, bound %0d (stop %0d, last counted beat %0d)",
                           c, drain_bound(), model.stop_cycle, model.last_counted_cycle));
            drain_late_reported = 1'b1;
          end
          if (c > model.stop_cycle + DRAIN_WATCHDOG && c > model.start_cycle + CLEAR_CYCLES + DRAIN_WATCHDOG) begin
            fail("run never left DRAIN");
            finish_bench();
          end
        end else begin
          if (c <= drain_floor()) begin
            fail($sformatf("run_active fell at cycle %0d, before counted work could finish (floor %0d, stop %0d)",
                           c, drain_floor(), model.stop_cycle));
          end
          drain_fall_cycle = c;
          model.drain_done();
        end
      end
      STOPPED: begin
        if (active !== 1'b0) fail($sformatf("run_active high in STOPPED at cycle %0d", c));
        if (model.run_busy && busy !== 1'b1) fail($sformatf("run_busy low before the first readout ended, cycle %0d", c));
        if (!model.run_busy && busy !== 1'b0 && c > readout_done_cycle) begin
          fail($sformatf("run_busy still high at cycle %0d after the readout ended at %0d", c, readout_done_cycle));
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Check and drive the DMA stream in a cycle
  function automatic void dma_cycle(longint c, logic valid, logic [63:0] data, logic last);
    bit ready;
    logic [63:0] expected;

    ready = dma_ready_pct >= 100 || random_range(0, 99) < dma_ready_pct;
    dma_ready = ready;

    // Leave the stream alone while the clk domain is in reset
    // Before the synchronized reset reaches it, dma_valid holds the flop's power-up value, and the
    // port rules around rst_n check it from six cycles after the fall.
    if (rst_n !== 1'b1 || $realtime <= reset_rise_time + 2.0 * clk_period) begin
      dma_pending = 1'b0;
      return;
    end

    if (valid !== 1'b1) begin
      if (valid !== 1'b0) fail($sformatf("dma_valid unknown at cycle %0d", c));
      if (dma_pending && rst_n && !in_clk_reset()) fail($sformatf("dma_valid fell before its word was taken, cycle %0d", c));
      dma_pending = 1'b0;
      return;
    end

    if (dma_first_valid_cycle < 0) dma_first_valid_cycle = c;
    if (!readout_expected && readout_allow_any) begin
      readout_expected = 1'b1;
      readout_index = 0;
      readout_mismatches = 0;
    end
    if (!readout_expected) begin
      fail($sformatf("dma_valid high with no readout accepted, cycle %0d", c));
      return;
    end
    if (dma_pending && (data !== dma_held_data || last !== dma_held_last)) begin
      fail($sformatf("DMA word changed before it was taken, cycle %0d", c));
    end
    if (!ready) begin
      dma_pending = 1'b1;
      dma_held_data = data;
      dma_held_last = last;
      return;
    end

    // Compare the word taken
    dma_pending = 1'b0;
    expected = model.word(readout_index);
    dut_words[readout_index] = data;
    words_checked++;
    if (data !== expected) begin
      readout_mismatches++;
      if (readout_mismatches <= MAX_REPORTS) begin
        fail($sformatf("word %0d (slice %0d line %0d): got B=%0d A=%0d, expected B=%0d A=%0d",
                       readout_index, readout_index / SLICE_LINES, readout_index % SLICE_LINES,
                       data[63:32], data[31:0], expected[63:32], expected[31:0]));
      end else begin
        errors++;
      end
    end
    if (last !== (readout_index == READOUT_WORDS - 1)) begin
      fail($sformatf("dma_last is %b on word %0d", last, readout_index));
    end
    readout_index++;
    last_word_cycle = c;
    if (readout_index == READOUT_WORDS) begin
      readout_expected = 1'b0;
      readout_done_cycle = c;
      if (run_busy !== 1'b1 && model.run_busy) begin
        fail($sformatf("run_busy low before the last readout word was taken, cycle %0d", c));
      end
      model.readout_done();
    end
  endfunction

  // One clk cycle: sample, drive, predict, check
  always @(negedge clk) begin : cycle_process
    longint c;
    logic [SLICES-1:0] ready_now;
    logic active_now;
    logic busy_now;
    logic valid_now;
    logic [63:0] data_now;
    logic last_now;
    bit start_pin;
    bit stop_pin;
    bit start_accepted;
    bit counted;
    bit has_events;
    int extra;
    int packer_cycles;
    real now;

    c = cycle;
    now = $realtime;
    ready_now = probe_ready;
    active_now = run_active;
    busy_now = run_busy;
    valid_now = dma_valid;
    data_now = dma_data;
    last_now = dma_last;

    // Apply the end of a clk reset
    if (reset_rise_pending) begin
      reset_rise_pending = 1'b0;
      model.reset_clk();
      readout_expected = 1'b0;
      readout_allow_any = 1'b0;
      dma_pending = 1'b0;
      clear_tracking();
      ready_recheck_pending = 1'b1;
      if (active_now !== 1'b0) fail($sformatf("run_active is %b when rst_n rises", active_now));
      if (busy_now !== 1'b0) fail($sformatf("run_busy is %b when rst_n rises", busy_now));
    end

    // Check the port rules around rst_n
    if (now >= reset_fall_time + 6.0 * clk_period && (rst_n == 1'b0 || now <= reset_rise_time + 2.0 * clk_period)) begin
      if (ready_now !== '0) fail($sformatf("probe_ready is %b during clk reset, cycle %0d", ready_now, c));
      if (valid_now !== 1'b0) fail($sformatf("dma_valid is %b during clk reset, cycle %0d", valid_now, c));
    end
    if (ready_recheck_pending && rst_n && now >= reset_rise_time + 10.0 * clk_period) begin
      ready_recheck_pending = 1'b0;
      if (ready_now !== '1) fail($sformatf("probe_ready is %b ten cycles after rst_n rose", ready_now));
      if (active_now !== 1'b0 || busy_now !== 1'b0 || valid_now !== 1'b0) begin
        fail($sformatf("control outputs after reset: run_active %b run_busy %b dma_valid %b", active_now, busy_now, valid_now));
      end
    end

    // Check the run outputs against the state during this cycle
    model.begin_cycle(c);
    if (!in_clk_reset() && !manual_control) begin
      check_run_outputs(c, active_now, busy_now);
    end
    if (active_now === 1'b1 && run_active_rise_seen < 0) run_active_rise_seen = c;

    // Drive the run pins
    start_pin = start_request;
    stop_pin = stop_request;
    start_request = 1'b0;
    stop_request = 1'b0;
    run_start = start_pin;
    run_stop = stop_pin;
    if (start_pin) start_pin_cycle = c;
    if (stop_pin) stop_pin_cycle = c;
    start_accepted = model.end_cycle(start_pin && !manual_control, stop_pin);
    if (start_accepted) begin
      clear_tracking();
    end

    // Drive and accept the probe beats
    for (int s = 0; s < SLICES; s++) begin
      next_beat(s, c);
      probe_valid[s] = offer_valid[s];
      probe_half[s] = offer_half[s];
      probe_beats[s] = offer_data[s];
    end
    for (int s = 0; s < SLICES; s++) begin
      if (ready_now[s] !== 1'b1 && ready_now[s] !== 1'b0 && rst_n) begin
        fail($sformatf("probe_ready[%0d] unknown at cycle %0d", s, c));
      end
      if (strict_ready[s] && !in_clk_reset() && ready_now[s] !== 1'b1) begin
        fail($sformatf("slice %0d not ready at cycle %0d although every beat fits", s, c));
      end
      offer_taken[s] = offer_valid[s] && ready_now[s] === 1'b1;
      if (measure_holds && offer_valid[s] && !offer_taken[s]) hold_refused[s]++;
      if (offer_taken[s]) begin
        counted = model.window_at(c - COUNT_LATENCY);
        extra = 0;
        packer_cycles = 0;
        has_events = 1'b0;
        if (counted) begin
          extra = model.extra_cycles(s, offer_half[s], offer_data[s]);
          packer_cycles = model.packer_extra(s, offer_half[s], offer_data[s]);
          has_events = model.events(s, offer_half[s], offer_data[s]) != '0;
        end
        void'(model.accept_beat(s, offer_half[s], offer_data[s], c));
        if (counted) track_counted(s, c, extra, packer_cycles, has_events);
        if (measure_holds) hold_extra[s] += extra;
        accepted_total[s]++;
        if (measure_window) accepted_window_beats++;
      end
    end

    // Serve the DMA stream
    dma_cycle(c, valid_now, data_now, last_now);

    done_cycle = c;
    ->cycle_done;
  end

  // Register port monitor
  logic reg_req_last = 1'b0;
  logic reg_ack_last = 1'b0;
  logic [31:0] reg_rdata_last = '0;
  bit reg_monitor_primed = 1'b0;

  always @(posedge reg_clk) begin
    real now;
    now = $realtime;
    if (reg_rst_n !== 1'b1 || now < reg_reset_rise_time + reg_period) begin
      if (reg_rst_n !== 1'b1 && now >= reg_reset_fall_time + REG_RESET_SYNC_CYCLES * reg_period && reg_ack !== 1'b0) begin
        fail("reg_ack high while reg_rst_n is low");
      end
      reg_monitor_primed = 1'b0;
    end else if (!reg_monitor_primed) begin
      reg_monitor_primed = 1'b1;
    end else begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
      if (reg_ack === 1'b1 && reg_ack_last === 1'b0 && reg_req_last !== 1'b1) begin
        fail("reg_ack rose without a request in the cycle before");
      end
      if (reg_ack === 1'b0 && reg_ack_last === 1'b1 && reg_req_last === 1'b1) begin
        fail("reg_ack fell while reg_req was still high");
      end
      if (reg_ack === 1'b1 && reg_ack_last === 1'b1 && reg_write === 1'b0 && reg_rdata !== reg_rdata_last) begin
        fail("reg_rdata changed while reg_ack was high");
      end
    end
    reg_req_last = reg_req;
    reg_ack_last = reg_ack;
    reg_rdata_last = reg_rdata;
  end

  // Register access with the four-phase handshake
  int reg_phase_now = 0;
  longint reg_req_cycle = -1;
  longint reg_ack_cycle = -1;
  bit reg_in_use = 1'b0;
  event reg_request_raised;

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit acknowledged, input int limit = 0);
    int waited;
    acknowledged = 1'b0;
    rdata = '0;
    if (limit == 0) limit = address < ADDR_CONTROL ? LOW_ACK_CYCLES : HIGH_ACK_CYCLES;
    while (reg_in_use) @(negedge reg_clk);
    reg_in_use = 1'b1;
    @(negedge reg_clk);
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 64) begin
        fail("reg_ack stuck high before a request");
        reg_in_use = 1'b0;
        return;
      end
    end

    // Phase 1: raise the request
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_req_cycle = cycle;
    reg_phase_now = 1;
    ->reg_request_raised;
    #(reg_period / 8.0);
    if (reg_ack !== 1'b0) fail("reg_ack rose in the cycle of the request");

    // Phase 2: wait for the acknowledge
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        reg_phase_now = 0;
        reg_in_use = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for %s of 0x%04h", limit, pick(write, "a write", "a read"), address));
        reg_req = 1'b0;
        reg_phase_now = 0;
        reg_in_use = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    acknowledged = 1'b1;
    reg_ack_cycle = cycle;
    reg_phase_now = 2;

    // Phase 3: release the request
    @(negedge reg_clk);
    if (reg_rst_n !== 1'b1) begin
      reg_req = 1'b0;
      reg_phase_now = 0;
      reg_in_use = 1'b0;
      return;
    end
    if (!write && reg_rdata !== rdata) fail("reg_rdata changed while reg_ack was high");
    reg_req = 1'b0;
    reg_phase_now = 3;

    // Phase 4: wait for the acknowledge to fall
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) break;
      if (reg_ack === 1'b0) break;
      waited++;
      if (waited > 16) begin
        fail($sformatf("reg_ack stayed high after the request fell (0x%04h)", address));
        break;
      end
    end
    reg_phase_now = 0;
    reg_in_use = 1'b0;
  endtask

  task automatic reg_write_word(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit acknowledged;
    reg_access(1'b1, address, data, unused, acknowledged);
    if (acknowledged) model.write_register(address, data);
  endtask

  task automatic reg_read_word(input bit [15:0] address, output bit [31:0] data);
    bit acknowledged;
    reg_access(1'b0, address, '0, data, acknowledged);
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read_word(address, data);
    if (data !== expected) fail($sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h", what, data, address, expected));
  endtask

  task automatic reg_expect_model(input bit [15:0] address, input string what);
    reg_expect(address, model.read_register(address), what);
  endtask

  function automatic bit [31:0] reset_status_expected(bit in_reset);
    return {30'd0, clk_reset_seen_expected, in_reset};
  endfunction

  task automatic clear_reset_seen();
    reg_write_word(ADDR_RESET_STATUS, 32'h2);
    clk_reset_seen_expected = 1'b0;
    reg_expect(ADDR_RESET_STATUS, 32'h0, "RESET_STATUS after write 1 to clear");
  endtask

  // Sequencer helpers
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until_cycle(longint target);
    while (done_cycle < target) @(cycle_done);
  endtask

  task automatic pulse_start(output longint pulse_cycle);
    start_request = 1'b1;
    @(cycle_done);
    pulse_cycle = start_pin_cycle;
  endtask

  task automatic pulse_stop(output longint pulse_cycle);
    stop_request = 1'b1;
    @(cycle_done);
    pulse_cycle = stop_pin_cycle;
  endtask

  // Start a run and check its acceptance
  task automatic start_run(output longint s0, input bit expect_accept = 1'b1);
    bit was_active;
    was_active = model.state inside {CLEAR, RUN, DRAIN};
    pulse_start(s0);
    @(cycle_done);
    if (expect_accept && model.start_cycle != s0) fail($sformatf("bench: start at %0d was expected to be accepted", s0));
    note($sformatf("start pulse at cycle %0d, %s", s0, pick(model.start_cycle == s0, "accepted", "refused")));
    if (model.start_cycle != s0 && !was_active) begin
      // A refused start leaves run_active low
      wait_until_cycle(s0 + 3);
      if (run_active !== 1'b0 && model.state inside {IDLE, STOPPED}) fail("run_active rose after a refused start");
    end
  endtask

  task automatic stop_run(output longint s);
    run_state_e state_before;
    state_before = model.state;
    pulse_stop(s);
    note($sformatf("stop pulse at cycle %0d in %s", s, state_before.name()));
  endtask

  task automatic wait_stopped();
    longint begin_cycle;
    begin_cycle = done_cycle;
    while (model.state != STOPPED) begin
      @(cycle_done);
      if (done_cycle > begin_cycle + DRAIN_WATCHDOG + CLEAR_CYCLES) begin
        fail("run never reached STOPPED");
        return;
      end
    end
    note($sformatf("run_active fell at cycle %0d (stop %0d, last counted beat %0d, bound %0d)",
                   drain_fall_cycle, model.stop_cycle, model.last_counted_cycle,
                   !model.stop_in_clear ? drain_bound() : -1));
  endtask

  // Run a short start and stop with no counted traffic
  task automatic quick_run();
    longint s0;
    longint s;
    start_run(s0);
    wait_until_cycle(s0 + CLEAR_CYCLES + 2);
    stop_run(s);
    wait_stopped();
  endtask

  // Request a readout and check the words
  task automatic readout(input int words, input int ready_pct, input string what);
    bit accepted;
    longint began;
    longint ack_cycle;
    accepted = model.readout_command();
    if (accepted) begin
      dma_ready_pct = ready_pct;
      readout_expected = 1'b1;
      readout_index = 0;
      readout_mismatches = 0;
      dma_first_valid_cycle = -1;
    end
    began = done_cycle;
    reg_write_word(ADDR_CONTROL, 32'h1);
    ack_cycle = reg_ack_cycle;
    note($sformatf("%s: readout command acknowledged at cycle %0d, %s", what, ack_cycle, pick(accepted, "expected to run", "expected to be refused")));
    if (!accepted) return;

    while (readout_expected && readout_index < words) begin
      @(cycle_done);
      if (done_cycle > began + 4 * READOUT_WORDS) begin
        fail("readout never finished");
        return;
      end
    end
    if (words < READOUT_WORDS) begin
      note($sformatf("%s: %0d words compared, %0d mismatches, aborting the readout with rst_n", what, readout_index, readout_mismatches));
      return;
    end
    note($sformatf("%s: %0d words compared, %0d mismatches, last word at cycle %0d", what, readout_index, readout_mismatches, last_word_cycle));
    if (ready_pct >= 100 && last_word_cycle > ack_cycle + READOUT_WORDS + READOUT_SLACK_CYCLES) begin
      fail($sformatf("readout took until cycle %0d, over %0d cycles after its command", last_word_cycle, READOUT_WORDS + READOUT_SLACK_CYCLES));
    end
  endtask

  // Pulse rst_n at a random point of a clk cycle
  task automatic clk_reset(input real length_ns, input string what);
    #(real'($urandom % 1000) * clk_period / 1000.0);
    note($sformatf("%s: rst_n low for %0.1f ns", what, length_ns));
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    wait_cycles(12);
  endtask

  task automatic reg_reset(input real length_ns, input string what);
    #(real'($urandom % 1000) * reg_period / 1000.0);
    note($sformatf("%s: reg_rst_n low for %0.1f ns", what, length_ns));
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  // Write the window and class registers
  task automatic configure(input bit [31:0] offset, input bit [31:0] length, input bit [31:0] classes [SLICES]);
    reg_write_word(ADDR_WINDOW_OFFSET, offset);
    reg_write_word(ADDR_WINDOW_LENGTH, length);
    for (int s = 0; s < SLICES; s++) begin
      reg_write_word(ADDR_CLASS0 + 16'(4 * s), classes[s]);
    end
    reg_expect_model(ADDR_WINDOW_OFFSET, "WINDOW_OFFSET");
    reg_expect_model(ADDR_WINDOW_LENGTH, "WINDOW_LENGTH");
  endtask

  function automatic void set_background(int s, beat_kind_e kind, int valid_pct = 100, int half = -1, int budget = WIDTH);
    background_kind[s] = kind;
    background_valid_pct[s] = valid_pct;
    background_half[s] = half;
    background_budget[s] = budget;
  endfunction

  function automatic void set_all_background(beat_kind_e kind, int valid_pct = 100, int half = -1, int budget = WIDTH);
    for (int s = 0; s < SLICES; s++) begin
      set_background(s, kind, valid_pct, half, budget);
    end
  endfunction

  function automatic void push_recipe(int s, beat_kind_e kind, longint not_before, int half = 0, int first = 0, int count = 0,
                                      longint idle_until = 0, beat_t data = '0);
    recipe_t r;
    r.kind = kind;
    r.not_before = not_before;
    r.half = half;
    r.first = first;
    r.count = count;
    r.idle_until = idle_until;
    r.data = data;
    recipes[s].push_back(r);
  endfunction

  function automatic void set_strict(bit value);
    for (int s = 0; s < SLICES; s++) begin
      strict_ready[s] = value;
    end
  endfunction

  function automatic bit [31:0] random_classes();
    bit [31:0] value;
    value = $urandom;
    return value & $urandom;
  endfunction

  task automatic wait_quiet_probes();
    // Let offered beats be taken and the recipe queues drain
    for (int i = 0; i < 2000; i++) begin
      bit busy;
      busy = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        if (recipes[s].size() > 0 || (offer_valid[s] && !offer_taken[s])) busy = 1'b1;
      end
      if (!busy) return;
      @(cycle_done);
    end
    fail("probe recipes never drained");
  endtask

  // Power-on reset of both domains
  task automatic bring_up();
    for (int s = 0; s < SLICES; s++) begin
      marker_line[s][0] = -1;
      marker_line[s][1] = -1;
      offer_valid[s] = 1'b0;
      offer_taken[s] = 1'b0;
      offer_data[s] = '0;
      accepted_total[s] = 0;
    end
    set_all_background(BEAT_IDLE);
    set_strict(1'b0);
    clear_tracking();

    // Hold the design's assertions off until the power-on reset has reached every register
    // From an arbitrary power-up state they would judge registers that the reset has not cleared yet.
    $assertoff;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(48.0);
    rst_n = 1'b1;
    #(16.0);
    reg_rst_n = 1'b1;
    wait_cycles(12);
    $asserton;
    repeat (2) @(negedge reg_clk);
    note("both resets released");
    if (test_name != "registers") clear_reset_seen();
  endtask

  // Sustained fitting beats
  task automatic test_workload();
    bit [31:0] classes [SLICES];
    longint s0;
    longint s;
    longint window_begin;
    longint window_end;
    real from_ns;
    real to_ns;
    longint bits_per_cycle;

    for (int s = 0; s < SLICES; s++) classes[s] = random_classes();
    configure(random_range(0, 40), 0, classes);
    set_all_background(BEAT_FIT);
    wait_cycles(4);
    set_strict(1'b1);
    wait_cycles(40);
    start_run(s0);

    // Measure a steady window
    wait_until_cycle(s0 + CLEAR_CYCLES + 100);
    window_begin = done_cycle + 1;
    from_ns = $realtime;
    accepted_window_beats = 0;
    measure_window = 1'b1;
    wait_cycles(1500);
    measure_window = 1'b0;
    window_end = done_cycle + 1;
    to_ns = $realtime;
    bits_per_cycle = accepted_window_beats * BEAT_BITS / (window_end - window_begin);
    note($sformatf("steady window cycles %0d to %0d: %0d beats accepted", window_begin, window_end - 1, accepted_window_beats));
    $display("FIGURE probe_bits_per_cycle %0d", bits_per_cycle);
    $display("FIGURE power_from_ns %0d", longint'(from_ns));
    $display("FIGURE power_to_ns %0d", longint'(to_ns));
    if (bits_per_cycle != PROBE_BITS) fail($sformatf("throughput %0d probe bits per cycle, expected %0d", bits_per_cycle, PROBE_BITS));

    // Stop with traffic running
    stop_run(s);
    wait_stopped();
    if (drain_fall_cycle > s + COUNT_LATENCY + STOP_BOUND_CYCLES) fail("run_active fell after s + 24 with fitting traffic");
    note($sformatf("events counted %0d in %0d counted beats", model.events_counted,
                   model.beats_counted[0][0] + model.beats_counted[0][1]));
    set_all_background(BEAT_IDLE);
    set_strict(1'b0);
    readout(READOUT_WORDS, 100, "workload readout");
  endtask

  // Holds with valid held high
  task automatic test_holds();
    bit [31:0] classes [SLICES];
    longint s0;
    longint s;
    longint open_cycle;
    int dut_counted;

    for (int s = 0; s < SLICES; s++) begin
      classes[s] = random_classes() | 32'h8000_8000;
      marker_line[s][0] = 511;
      marker_line[s][1] = 511;
    end
    configure(30, 0, classes);

    // Dense beats that do not count must not hold the input
    set_all_background(BEAT_DENSE);
    wait_cycles(4);
    set_strict(1'b1);
    wait_cycles(60);
    start_run(s0);
    open_cycle = s0 + CLEAR_CYCLES + 30 + COUNT_LATENCY;
    wait_until_cycle(open_cycle - 1);
    set_strict(1'b0);
    note("dense uncounted beats taken in every cycle before the window opened");

    // Directed sequences first, then the random mix
    for (int s = 0; s < SLICES; s++) begin
      push_recipe(s, BEAT_SPREAD, 0, -1, 0, 20);
      push_recipe(s, BEAT_ALL, 0, s % 2);
      push_recipe(s, BEAT_FIT, 0, -1);
      push_recipe(s, BEAT_ALL, 0, 0);
      push_recipe(s, BEAT_ALL, 0, 1);
      push_recipe(s, BEAT_SPREAD, 0, 0, 0, 20);
      push_recipe(s, BEAT_SPREAD, 0, 1, 0, 20);
      push_recipe(s, BEAT_SPREAD, 0, 1, 0, 20);
      push_recipe(s, BEAT_BANK, 0, -1, s, WIDTH);
      push_recipe(s, BEAT_BANK, 0, -1, (s + 3) % 8, 2);
      push_recipe(s, BEAT_FIT, 0, -1);
      push_recipe(s, BEAT_FIT, 0, -1);
    end
    set_all_background(BEAT_MIX);
    wait_cycles(1500);

    // Finish with fitting beats
    set_all_background(BEAT_FIT);
    wait_cycles(200);
    stop_run(s);
    wait_stopped();
    set_all_background(BEAT_IDLE);
    readout(READOUT_WORDS, 100, "holds readout");

    // Scoreboard from the marker lines
    for (int sl = 0; sl < SLICES; sl++) begin
      for (int h = 0; h < 2; h++) begin
        dut_counted = int'(dut_words[sl * SLICE_LINES + 512 * h + 511][31:0]);
        note($sformatf("scoreboard slice %0d half %0d: %0d beats accepted, %0d counted by the model, %0d counted by the design",
                       sl, h, model.beats_accepted[sl][h], model.beats_counted[sl][h], dut_counted));
        if (dut_counted != model.beats_counted[sl][h]) fail($sformatf("scoreboard mismatch on slice %0d half %0d", sl, h));
      end
    end
  endtask

  // Repeated hits on one line
  task automatic test_hits();
    bit [31:0] classes [SLICES];
    longint s0;
    longint s;
    beat_t data;
    beat_t shadow;
    int gaps [13] = '{1, 1, 0, 1, 0, 0, 1, 0, 0, 0, 1, 1, 1};

    for (int sl = 0; sl < SLICES; sl++) classes[sl] = random_classes();
    classes[0] = 32'h0000_0002;
    classes[1] = 32'h0004_0000;
    classes[2] = 32'h0000_0040;
    classes[3] = 32'h0000_0000;
    classes[4] = 32'hFFFF_FFFF;
    configure(0, 0, classes);
    set_all_background(BEAT_IDLE);
    for (int sl = 5; sl < SLICES; sl++) set_background(sl, BEAT_FIT, 70);
    set_strict(1'b1);
    wait_cycles(20);
    start_run(s0);
    wait_until_cycle(s0 + CLEAR_CYCLES);

    shadow = model.previous[0][0];
    for (int k = 0; k < 600; k++) begin
      // Slice 0: line 5 toggles in every beat, cover line 40 stays set, line 14 toggles in every other beat
      shadow[5] = ~shadow[5];
      shadow[40] = 1'b1;
      if (k % 2 == 0) shadow[14] = ~shadow[14];
      push_recipe(0, BEAT_EXACT, 0, 0, 0, 0, 0, shadow);

      // Slice 1: line 100 toggles in every half-0 beat, cover line 600 in every other half-1 beat
      if (k % 2 == 0) begin
        push_recipe(1, BEAT_RUN, 0, 0, 100, 1);
      end else begin
        data = '0;
        data[600 - 512] = (k % 4) == 1;
        push_recipe(1, BEAT_EXACT, 0, 1, 0, 0, 0, data);
      end

      // Slice 2: cover line 200 with gaps of one to three beats
      data = '0;
      data[200] = gaps[k % 13] != 0;
      push_recipe(2, BEAT_EXACT, 0, 0, 0, 0, 0, data);

      // Slice 3: lines of bank 3 in turn, and line 3 again two beats later
      push_recipe(3, BEAT_RUN, 0, 0, 3 + 8 * (k % 5 == 4 ? 0 : k % 4), 1);

      // Slice 4: cover lines 77 and 78 rising and falling
      data = '0;
      data[77] = k % 2 != 0;
      data[78] = (k % 3) != 0;
      push_recipe(4, BEAT_EXACT, 0, 0, 0, 0, 0, data);
    end
    wait_quiet_probes();
    wait_cycles(50);
    stop_run(s);
    wait_stopped();
    set_strict(1'b0);
    set_all_background(BEAT_IDLE);
    readout(READOUT_WORDS, 100, "hits readout");
  endtask

  // Window edges against holds
  task automatic schedule_holds(longint edge_cycle, int slices);
    // Place a hold of four packer cycles at each offset around an acceptance edge
    for (int s = 0; s < slices; s++) begin
      push_recipe(s, BEAT_RUN, edge_cycle - 6 + s, 0, 64 * (s % 4), 4 * WIDTH);
    end
  endtask

  task automatic test_window();
    bit [31:0] classes [SLICES];
    longint s0;
    longint s;
    longint open_edge;
    longint close_edge;
    beat_t data;
    bit [31:0] offset;
    bit [31:0] length;

    // Offset and length edges with holds on every slice
    for (int s = 0; s < SLICES; s++) classes[s] = random_classes() & 32'hFFFF_FF00;
    offset = 40;
    length = 60;
    configure(offset, length, classes);
    set_all_background(BEAT_FIT);
    wait_cycles(20);
    start_run(s0);
    open_edge = s0 + CLEAR_CYCLES + offset + COUNT_LATENCY;
    close_edge = open_edge + length;
    schedule_holds(open_edge, SLICES);
    wait_until_cycle(open_edge + 20);
    schedule_holds(close_edge, SLICES);
    wait_until_cycle(close_edge + 40);
    note($sformatf("window edges at acceptance cycles %0d and %0d", open_edge, close_edge));
    stop_run(s);
    wait_stopped();
    set_all_background(BEAT_IDLE);
    readout(READOUT_WORDS, 100, "window edges readout");

    // Offset 0 and length 0, stop edge in each cycle of a hold
    classes[7] = classes[7] | 32'h8000_0000;
    configure(0, 0, classes);
    set_all_background(BEAT_FIT);
    set_background(6, BEAT_IDLE);
    set_background(7, BEAT_FIT, 100, 1, WIDTH);

    // Leave the last half-1 beat of slice 6 before the start
    data = '0;
    data[3] = 1'b1;
    data[33] = 1'b1;
    push_recipe(6, BEAT_EXACT, 0, 1, 0, 0, 0, data);
    wait_cycles(20);
    start_run(s0);
    marker_line[7][1] = 1016 - 512;

    // Compare the first counted beats with a beat taken during the clear and one before the start
    data = '0;
    data[5] = 1'b1;
    data[10] = 1'b1;
    data[19] = 1'b1;
    push_recipe(6, BEAT_EXACT, s0 + 100, 0, 0, 0, 0, data);
    push_recipe(6, BEAT_IDLE, 0, 0, 0, 0, s0 + CLEAR_CYCLES + COUNT_LATENCY);
    data[5] = 1'b0;
    data[12] = 1'b1;
    push_recipe(6, BEAT_EXACT, 0, 0, 0, 0, 0, data);
    data = '0;
    data[3] = 1'b1;
    data[34] = 1'b1;
    push_recipe(6, BEAT_EXACT, 0, 1, 0, 0, 0, data);
    wait_until_cycle(s0 + CLEAR_CYCLES + 60);
    s = s0 + CLEAR_CYCLES + 80;
    schedule_holds(s + COUNT_LATENCY + 1, SLICES);
    wait_until_cycle(s - 1);
    stop_run(s);
    wait_until_cycle(s + 30);
    set_all_background(BEAT_IDLE);
    wait_stopped();
    marker_line[7][1] = -1;
    readout(READOUT_WORDS, 100, "stop edge readout");
    note($sformatf("slice 6 line 5 counter B %0d, line 545 counter B %0d, slice 7 line 1016 counter A %0d",
                   dut_words[6 * SLICE_LINES + 5][63:32], dut_words[6 * SLICE_LINES + 545][63:32],
                   dut_words[7 * SLICE_LINES + 1016][31:0]));
  endtask

  // Readout, refusals and arbitration
  task automatic expect_events(input bit [1:0] expected, input string what);
    reg_expect(ADDR_EVENTS, {30'd0, expected}, what);
    if (model.read_register(ADDR_EVENTS) !== {30'd0, expected}) begin
      fail($sformatf("bench and model disagree on EVENTS for %s", what));
    end
    reg_write_word(ADDR_EVENTS, 32'h3);
    reg_expect(ADDR_EVENTS, 32'h0, {what, ", after write 1 to clear"});
  endtask

  task automatic refuse_readout(input string what);
    run_state_e state_before;
    state_before = model.state;
    readout(0, 100, what);
    if (model.state != state_before) fail($sformatf("bench: %s did not stay in %s during the command", what, state_before.name()));
    wait_cycles(40);
  endtask

  // One trial of a start against a readout command
  int arbitration_latency = 0;

  task automatic arbitration_trial(input int delay, output bit readout_won);
    longint s0;
    longint request_cycle;
    bit start_won;
    bit [31:0] events_value;
    bit [31:0] unused;
    bit acknowledged;

    if (model.state != STOPPED) quick_run();
    reg_write_word(ADDR_EVENTS, 32'h3);
    manual_control = 1'b1;
    readout_allow_any = 1'b1;
    dma_first_valid_cycle = -1;
    run_active_rise_seen = -1;
    dma_ready_pct = 100;
    fork
      reg_access(1'b1, ADDR_CONTROL, 32'h1, unused, acknowledged);
      begin
        @(reg_request_raised);
        request_cycle = reg_req_cycle;
        wait_until_cycle(request_cycle + delay - 1);
        pulse_start(s0);
      end
    join
    wait_until_cycle(s0 + 300);
    start_won = run_active_rise_seen >= 0;
    readout_won = dma_first_valid_cycle >= 0;
    arbitration_latency = int'(dma_first_valid_cycle - request_cycle);
    note($sformatf("arbitration: request at cycle %0d, start at %0d: start %s, readout %s",
                   request_cycle, s0, pick(start_won, "accepted", "refused"), pick(readout_won, "accepted", "refused")));
    if (start_won == readout_won) fail($sformatf("start and readout command at offset %0d: exactly one must be accepted", delay));
    if (start_won && run_active_rise_seen != s0 + 2) fail($sformatf("run_active rose at %0d for a start at %0d", run_active_rise_seen, s0));

    // Bring the model in line with the outcome
    readout_allow_any = 1'b0;
    if (start_won) begin
      model.readout_refused = 1'b1;
      model.take_start(s0);
      manual_control = 1'b0;
      reg_read_word(ADDR_EVENTS, events_value);
      if (events_value[1:0] != 2'b10) fail($sformatf("EVENTS 0x%0h after a start that won, expected READOUT_REFUSED", events_value));
      model.readout_refused = 1'b0;
      reg_write_word(ADDR_EVENTS, 32'h3);
      quick_stop();
    end else begin
      model.start_refused = 1'b1;
      model.readout_active = 1'b1;
      reg_read_word(ADDR_EVENTS, events_value);
      if (events_value[1:0] != 2'b01) fail($sformatf("EVENTS 0x%0h after a readout that won, expected START_REFUSED", events_value));
      reg_expect(ADDR_STATUS, model.status_value(), "STATUS during the readout that won");
      manual_control = 1'b0;
      clk_reset(24.0, "abort the readout");
      clk_reset_seen_expected = 1'b1;
    end
  endtask

  task automatic quick_stop();
    longint s;
    if (model.state == CLEAR) wait_until_cycle(model.start_cycle + CLEAR_CYCLES + 2);
    stop_run(s);
    wait_stopped();
  endtask

  task automatic test_readout();
    bit [31:0] classes [SLICES];
    longint s0;
    longint s;
    longint start_at;
    int low;
    int high;
    int middle;
    bit readout_won;
    int outcome [int];

    for (int s = 0; s < SLICES; s++) classes[s] = random_classes();
    configure(0, 0, classes);

    // A stop in IDLE is ignored
    stop_run(s);
    wait_cycles(20);
    if (run_active !== 1'b0 || model.state != IDLE) fail("stop in IDLE changed the state");

    // Refusals in IDLE, CLEAR, RUN and DRAIN
    refuse_readout("readout in IDLE");
    expect_events(2'b10, "EVENTS after a readout in IDLE");
    set_all_background(BEAT_FIT, 60);
    start_run(s0);
    refuse_readout("readout in CLEAR");
    if (reg_ack_cycle >= s0 + CLEAR_CYCLES) fail("bench: readout command did not land in CLEAR");
    expect_events(2'b10, "EVENTS after a readout in CLEAR");
    wait_until_cycle(s0 + CLEAR_CYCLES + 10);
    refuse_readout("readout in RUN");
    expect_events(2'b10, "EVENTS after a readout in RUN");
    start_run(start_at, 1'b0);
    expect_events(2'b01, "EVENTS after a start in RUN");

    // Long counted beats keep the run in DRAIN
    set_all_background(BEAT_IDLE);
    wait_cycles(4);
    for (int sl = 0; sl < SLICES; sl++) begin
      push_recipe(sl, BEAT_ALL, 0, 0);
      push_recipe(sl, BEAT_ALL, 0, 1);
    end
    wait_cycles(2);
    stop_run(s);
    wait_cycles(3);
    start_run(start_at, 1'b0);
    stop_run(start_at);
    if (model.state != DRAIN) fail("bench: start and stop did not land in DRAIN");
    refuse_readout("readout in DRAIN");
    expect_events(2'b11, "EVENTS after a start and a readout in DRAIN");
    wait_stopped();

    // Throttled readout with a start, a stop and a readout command inside
    start_at = random_range(500, 6000);
    dma_ready_pct = 60;
    fork
      readout(READOUT_WORDS, 60, "throttled readout");
      begin
        while (readout_index < start_at) @(cycle_done);
        start_run(s0, 1'b0);
        if (model.state != STOPPED) fail("start during a readout was taken");
        wait_cycles(5);
        stop_run(s);
        refuse_readout("readout during a readout");
      end
    join
    expect_events(2'b11, "EVENTS after a start and a readout during a readout");
    if (run_busy !== 1'b0) fail("run_busy high after the first readout");

    // Second readout of the same run
    readout(READOUT_WORDS, 100, "second readout");

    // Start against readout command at a sweep of offsets
    arbitration_trial(600, readout_won);
    if (!readout_won) fail("readout command never won against a late start");
    low = 0;
    high = arbitration_latency;
    arbitration_trial(0, readout_won);
    if (readout_won) fail("readout command won against a start in the cycle of its request");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      arbitration_trial(middle, readout_won);
      if (readout_won) high = middle;
      else low = middle;
    end
    note($sformatf("arbitration: readout command wins from offset %0d", high));
    for (int d = high - 2; d <= high + 2; d++) begin
      if (d < 0) continue;
      arbitration_trial(d, readout_won);
      outcome[d] = readout_won;
    end
    if (outcome.exists(high - 1) && outcome[high - 1] == 1 && outcome[high] == 0) note("arbitration: outcome is not monotonic in the offset");
  endtask

  // Register map
  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] pattern;
    bit [15:0] unmapped [10] = '{16'h0008, 16'h000C, 16'h001C, 16'h0028, 16'h002C, 16'h0030, 16'h003C, 16'h0060, 16'h0100, 16'hFFFC};
    longint s0;
    longint s;

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_read_word(ADDR_RESET_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("RESET_STATUS 0x%0h after reset, CLK_IN_RESET set", value));
    clear_reset_seen();
    reg_expect(ADDR_CONTROL, 0, "CONTROL reset");
    reg_expect(ADDR_STATUS, 0, "STATUS reset");
    reg_expect(ADDR_EVENTS, 0, "EVENTS reset");
    reg_expect(ADDR_WINDOW_OFFSET, 0, "WINDOW_OFFSET reset");
    reg_expect(ADDR_WINDOW_LENGTH, 0, "WINDOW_LENGTH reset");
    for (int s = 0; s < SLICES; s++) reg_expect(ADDR_CLASS0 + 16'(4 * s), 0, $sformatf("CLASS%0d reset", s));
    note("reset values read");

    // Read and write patterns
    for (int k = 0; k < 4; k++) begin
      pattern = k == 0 ? 32'hFFFF_FFFF : k == 1 ? 32'h5555_AAAA : $urandom;
      reg_write_word(ADDR_WINDOW_OFFSET, pattern);
      reg_write_word(ADDR_WINDOW_LENGTH, ~pattern);
      for (int s = 0; s < SLICES; s++) reg_write_word(ADDR_CLASS0 + 16'(4 * s), pattern ^ (32'h0101_0101 << s));
      reg_expect_model(ADDR_WINDOW_OFFSET, "WINDOW_OFFSET");
      reg_expect_model(ADDR_WINDOW_LENGTH, "WINDOW_LENGTH");
      for (int s = 0; s < SLICES; s++) reg_expect_model(ADDR_CLASS0 + 16'(4 * s), $sformatf("CLASS%0d", s));
    end
    note("read and write patterns checked");

    // Byte address bits 1:0 are ignored
    reg_expect(16'h0003, ID_VALUE, "ID at byte address 3");
    reg_write_word(16'h0022, 32'h1234_5678);
    reg_expect(ADDR_WINDOW_OFFSET, 32'h1234_5678, "WINDOW_OFFSET written at byte address 0x22");
    reg_expect(16'h0041, model.class_bits[0], "CLASS0 at byte address 0x41");

    // Unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hDEAD_BEEF);
      reg_expect(unmapped[i], 0, $sformatf("unmapped 0x%04h", unmapped[i]));
    end
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect_model(ADDR_WINDOW_OFFSET, "WINDOW_OFFSET after unmapped writes");
    reg_expect_model(ADDR_WINDOW_LENGTH, "WINDOW_LENGTH after unmapped writes");
    for (int s = 0; s < SLICES; s++) reg_expect_model(ADDR_CLASS0 + 16'(4 * s), $sformatf("CLASS%0d after unmapped writes", s));
    reg_expect(ADDR_STATUS, 0, "STATUS after writes");
    reg_expect(ADDR_EVENTS, 0, "EVENTS after CONTROL write without READOUT");
    note("unmapped addresses checked");

    // Status events and write 1 to clear
    readout(0, 100, "readout in IDLE");
    reg_expect(ADDR_EVENTS, 32'h2, "EVENTS after a refused readout");
    reg_write_word(ADDR_WINDOW_OFFSET, 3000);
    reg_write_word(ADDR_WINDOW_LENGTH, 0);
    for (int s = 0; s < SLICES; s++) reg_write_word(ADDR_CLASS0 + 16'(4 * s), 0);
    start_run(s0);
    wait_until_cycle(s0 + 20);
    start_run(s, 1'b0);
    reg_expect(ADDR_EVENTS, 32'h3, "EVENTS with both refusals");
    reg_write_word(ADDR_EVENTS, 32'h0);
    reg_expect(ADDR_EVENTS, 32'h3, "EVENTS after writing 0");
    reg_write_word(ADDR_EVENTS, 32'h1);
    reg_expect(ADDR_EVENTS, 32'h2, "EVENTS after clearing START_REFUSED");
    reg_write_word(ADDR_EVENTS, 32'h2);
    reg_expect(ADDR_EVENTS, 32'h0, "EVENTS after clearing READOUT_REFUSED");

    // STATUS in RUN with the window shut, then open
    wait_until_cycle(s0 + CLEAR_CYCLES + 10);
    reg_expect(ADDR_STATUS, 32'h12, "STATUS in RUN before the window");
    reg_write_word(ADDR_WINDOW_OFFSET, 0);
    wait_cycles(20);
    reg_expect(ADDR_STATUS, 32'h12, "STATUS in RUN after a window write");
    stop_run(s);
    wait_stopped();
    reg_expect(ADDR_STATUS, 32'h14, "STATUS in STOPPED");
    start_run(s0);
    if (run_busy !== 1'b1) fail("run_busy low after a start in STOPPED");
    wait_until_cycle(s0 + CLEAR_CYCLES + 10);
    reg_expect(ADDR_STATUS, 32'h32, "STATUS in RUN with the window open");
    stop_run(s);
    wait_stopped();

    // STATUS in DRAIN and during a readout
    start_run(s0);
    wait_until_cycle(s0 + CLEAR_CYCLES + 4);
    for (int sl = 0; sl < SLICES; sl++) begin
      push_recipe(sl, BEAT_ALL, 0, 0);
      push_recipe(sl, BEAT_ALL, 0, 1);
      push_recipe(sl, BEAT_ALL, 0, 0);
    end
    wait_cycles(2);
    stop_run(s);
    reg_expect(ADDR_STATUS, 32'h13, "STATUS in DRAIN");
    if (model.state != DRAIN) fail("bench: STATUS read did not land in DRAIN");
    wait_stopped();
    fork
      readout(1024, 100, "readout for STATUS");
      begin
        wait_cycles(100);
        reg_expect(ADDR_STATUS, 32'h1C, "STATUS during a readout");
      end
    join
    clk_reset(24.0, "abort the readout");
    reg_expect(ADDR_STATUS, 0, "STATUS after rst_n");
    reg_expect(ADDR_RESET_STATUS, 32'h2, "RESET_STATUS after rst_n");
    clear_reset_seen();
    reg_expect(ADDR_RESET_STATUS, 32'h0, "RESET_STATUS after write 1 to clear");
    reg_write_word(ADDR_RESET_STATUS, 32'h1);
    reg_expect(ADDR_RESET_STATUS, 32'h0, "RESET_STATUS after a write to CLK_IN_RESET");
  endtask

  // rst_n alone
  task automatic post_reset_checks(input string what);
    reg_expect(ADDR_STATUS, 0, {what, ": STATUS"});
    reg_expect(ADDR_EVENTS, 0, {what, ": EVENTS"});
    reg_expect(ADDR_WINDOW_OFFSET, 0, {what, ": WINDOW_OFFSET"});
    reg_expect(ADDR_WINDOW_LENGTH, 0, {what, ": WINDOW_LENGTH"});
    for (int s = 0; s < SLICES; s++) reg_expect(ADDR_CLASS0 + 16'(4 * s), 0, $sformatf("%s: CLASS%0d", what, s));
  endtask

  task automatic reset_sweep(input bit write, input int span);
    bit [31:0] value;
    bit [31:0] rdata;
    bit acknowledged;
    int stride;
    if (!$value$plusargs("stride=%d", stride)) stride = 1;
    for (int k = 0; k <= span; k += stride) begin
      value = 32'hA5C3_0000 | 32'(k);
      if (!write) reg_write_word(ADDR_WINDOW_OFFSET, value);
      fork
        reg_access(write, ADDR_WINDOW_OFFSET, value, rdata, acknowledged);
        begin
          @(reg_request_raised);
          wait_until_cycle(reg_req_cycle + k - 1);
          clk_reset(24.0, $sformatf("%s sweep %0d", pick(write, "write", "read"), k));
        end
      join
      if (!acknowledged) fail($sformatf("access not acknowledged around rst_n at offset %0d", k));
      if (!write && rdata !== value && rdata !== 0) fail($sformatf("read met rst_n at offset %0d: got 0x%08h, expected 0x%08h or 0", k, rdata, value));
      reg_read_word(ADDR_WINDOW_OFFSET, rdata);
      if (write && rdata !== value && rdata !== 0) fail($sformatf("write met rst_n at offset %0d: register 0x%08h", k, rdata));
      if (!write && rdata !== 0) fail($sformatf("WINDOW_OFFSET 0x%08h after rst_n", rdata));
      model.reset_clk();
      model.window_offset = rdata;
      reg_expect(ADDR_RESET_STATUS, 32'h2, "RESET_STATUS after rst_n");
      reg_write_word(ADDR_RESET_STATUS, 32'h2);
      clk_reset_seen_expected = 1'b0;
    end
  endtask

  task automatic test_reset_clk();
    bit [31:0] classes [SLICES];
    longint s0;
    longint s;
    int span;
    bit [31:0] value;
    bit acknowledged;
    bit [31:0] rdata;

    // rst_n in mid-traffic from a random state
    for (int s = 0; s < SLICES; s++) classes[s] = random_classes();
    configure(random_range(0, 20), 0, classes);
    set_all_background(BEAT_FIT, 80);
    start_run(s0);
    wait_cycles(random_range(1, 400));
    note($sformatf("rst_n from state %s", model.state.name()));
    clk_reset(24.0, "mid-traffic");
    post_reset_checks("after rst_n in mid-traffic");
    reg_expect(ADDR_RESET_STATUS, 32'h2, "RESET_STATUS after rst_n");
    clear_reset_seen();

    // rst_n during a readout
    configure(0, 0, classes);
    start_run(s0);
    wait_until_cycle(s0 + CLEAR_CYCLES + 200);
    stop_run(s);
    wait_stopped();
    set_all_background(BEAT_IDLE);
    readout(random_range(10, 3000), random_range(50, 100), "readout before rst_n");
    clk_reset(24.0, "during a readout");
    if (dma_valid !== 1'b0) fail("dma_valid high after rst_n during a readout");
    refuse_readout("readout in IDLE after rst_n");
    reg_expect(ADDR_EVENTS, 32'h2, "EVENTS after a readout in IDLE");
    reg_write_word(ADDR_EVENTS, 32'h3);
    clear_reset_seen();

    // A long rst_n: accesses wait, low addresses answer
    fork
      begin
        rst_n = 1'b0;
        #(400.0);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge reg_clk);
        reg_expect(ADDR_RESET_STATUS, 32'h3, "RESET_STATUS during rst_n");
        reg_expect(ADDR_ID, ID_VALUE, "ID during rst_n");
        reg_access(1'b0, ADDR_WINDOW_OFFSET, 0, rdata, acknowledged);
        if ($realtime < reset_rise_time || reset_rise_time < reset_fall_time) fail("clk-domain read acknowledged during rst_n");
        if (rdata !== 0) fail("clk-domain read during rst_n returned a nonzero value");
      end
    join
    wait_cycles(12);
    clear_reset_seen();

    // Access and beat in the first cycle after rst_n
    set_all_background(BEAT_FIT);
    fork
      begin
        #(real'($urandom % 1000) * clk_period / 1000.0);
        rst_n = 1'b0;
        #(24.0);
        rst_n = 1'b1;
      end
      begin
        @(posedge rst_n);
        reg_expect(ADDR_WINDOW_LENGTH, 0, "WINDOW_LENGTH in the first cycle after rst_n");
        reg_expect(ADDR_RESET_STATUS, 32'h2, "RESET_STATUS after rst_n");
      end
    join
    wait_cycles(12);
    clear_reset_seen();

    // rst_n in each cycle of a read and of a write
    span = 0;
    begin
      longint begin_cycle;
      longint end_cycle;
      reg_access(1'b0, ADDR_WINDOW_OFFSET, 0, rdata, acknowledged);
      begin_cycle = reg_req_cycle;
      end_cycle = cycle;
      span = int'(end_cycle - begin_cycle) + 4;
    end
    note($sformatf("a clk-domain access spans %0d clk cycles", span));
    set_all_background(BEAT_IDLE);
    reset_sweep(1'b0, span);
    reset_sweep(1'b1, span);

    // First beats after reset count with no edges
    for (int sl = 0; sl < SLICES; sl++) classes[sl] = random_classes();
    configure(0, 0, classes);
    for (int sl = 0; sl < 2; sl++) set_background(sl, BEAT_FIT, 100, 0);
    set_background(2, BEAT_FIT, 100, -1);
    start_run(s0);
    wait_until_cycle(s0 + CLEAR_CYCLES + COUNT_LATENCY + 2);
    for (int sl = 0; sl < 2; sl++) begin
      beat_t data;
      for (int chunk = 0; chunk < BEAT_BITS / 32; chunk++) data[chunk*32 +: 32] = $urandom;
      push_recipe(sl, BEAT_EXACT, 0, 1, 0, 0, 0, data);
    end
    wait_cycles(100);
    stop_run(s);
    wait_stopped();
    set_all_background(BEAT_IDLE);
    readout(3 * SLICE_LINES, 100, "first beats after reset");
    clk_reset(24.0, "end of the readout");
  endtask

  // Read met by reg_rst_n, with the host driving a write on the bus once its request is down
  task automatic reset_handover_trial(input bit [15:0] address, input int lead, input real fall_offset,
                                      input bit [15:0] next_address, input bit [31:0] next_data,
                                      output bit late_ack);
    bit [31:0] expected;
    real edge_time;
    real fall_time;
    real change_time;
    logic ack_before;

    expected = model.read_register(address);
    late_ack = 1'b0;
    while (reg_in_use) @(negedge reg_clk);
    reg_in_use = 1'b1;
    while (reg_ack !== 1'b0) @(negedge reg_clk);

    // Raise the read just after an edge
    @(posedge reg_clk);
    edge_time = $realtime;
    fall_time = edge_time + lead * reg_period + fall_offset;
    change_time = edge_time + lead * reg_period + 1.0;
    #(0.5);
    note($sformatf("read of 0x%04h %0d cycles ahead, reg_rst_n at %0.1f ns, then a write to 0x%04h",
                   address, lead, fall_offset, next_address));
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    reg_req = 1'b1;

    fork
      // Drop reg_rst_n for its minimum length
      begin
        #(fall_time - $realtime);
        reg_rst_n = 1'b0;
        #(32.0);
        reg_rst_n = 1'b1;
      end

      // Let go of the request and drive a write
      begin
        #(change_time - $realtime);
        reg_req = 1'b0;
        reg_write = 1'b1;
        reg_addr = next_address;
        reg_wdata = next_data;
      end

      // Check every acknowledge until the reset ends
      begin
        ack_before = 1'b0;
        while ($realtime < fall_time + 32.0 + reg_period) begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1 && reg_rdata !== expected) begin
            fail($sformatf("read of 0x%04h acknowledged with 0x%08h around reg_rst_n, expected 0x%08h %s",
                           address, reg_rdata, expected,
                           $sformatf("(request %0d cycles ahead, fall at %0.1f ns, bus then 0x%04h)", lead, fall_offset, next_address)));
          end
          if (reg_ack === 1'b1 && ack_before !== 1'b1 && $realtime - reg_period / 2.0 > change_time) late_ack = 1'b1;
          ack_before = reg_ack;
        end
      end
    join
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_in_use = 1'b0;

    // Read back what the bus could have written
    reg_expect_model(ADDR_WINDOW_OFFSET, $sformatf("WINDOW_OFFSET after a read of 0x%04h met reg_rst_n", address));
    clk_reset_seen_expected = 1'b0;
    reg_expect(ADDR_RESET_STATUS, 32'h0, "RESET_STATUS after a read met reg_rst_n");
  endtask

  // reg_rst_n alone
  task automatic test_reset_reg();
    bit [31:0] classes [SLICES];
    longint s0;
    longint s;
    bit [31:0] rdata;
    bit [31:0] length_before;
    bit acknowledged;
    bit [15:0] address;
    bit write;
    int span;
    real fall_offsets [4] = '{-7.0, -4.0, -1.0, 0.5};
    bit late_ack;
    int late_reads;

    for (int sl = 0; sl < SLICES; sl++) classes[sl] = random_classes();
    configure(0, 0, classes);
    set_all_background(BEAT_FIT, 90);
    start_run(s0);
    wait_until_cycle(s0 + CLEAR_CYCLES + 10);

    // Measure the length of an access
    reg_access(1'b0, ADDR_WINDOW_OFFSET, 0, rdata, acknowledged);
    span = int'((cycle - reg_req_cycle) / 8) + 2;

    // reg_rst_n in each reg_clk cycle of three kinds of access
    for (int kind = 0; kind < 3; kind++) begin
      address = kind == 0 ? ADDR_ID : ADDR_WINDOW_LENGTH;
      write = kind == 2;
      for (int k = 0; k <= span; k++) begin
        length_before = model.window_length;
        fork
          reg_access(write, address, 32'h0F0F_0000 | 32'(k), rdata, acknowledged);
          begin
            @(negedge reg_clk);
            repeat (k) @(negedge reg_clk);
            reg_reset(32.0, $sformatf("access %0d cycle %0d phase %0d", kind, k, reg_phase_now));
          end
        join
        if (acknowledged && !write && rdata !== model.read_register(address)) fail("read acknowledged with wrong data around reg_rst_n");
        // Access in the first reg_clk cycle after the reset
        reg_read_word(ADDR_WINDOW_LENGTH, rdata);
        if (write && rdata !== length_before && rdata !== (32'h0F0F_0000 | 32'(k))) begin
          fail($sformatf("WINDOW_LENGTH 0x%08h after a write met reg_rst_n", rdata));
        end
        if (!write && rdata !== length_before) fail("WINDOW_LENGTH changed by reg_rst_n");
        model.window_length = rdata;
        clk_reset_seen_expected = 1'b0;
        reg_expect(ADDR_RESET_STATUS, 32'h0, "RESET_STATUS after reg_rst_n");
        if (run_active !== 1'b1) fail("run stopped by reg_rst_n");
      end
    end
    note("reg_rst_n swept over every cycle of an access");

    // Reads met by reg_rst_n, around the edges where ID and a clk-domain read are acknowledged
    // The fall offsets are taken from the edge after which the host lets go, so the reset reaches the port
    // one or two edges after the host has driven a write on the bus.
    late_reads = 0;
    reg_write_word(ADDR_WINDOW_OFFSET, 32'h5D1F_E727);
    foreach (fall_offsets[i]) begin
      for (int lead = 1; lead <= 2; lead++) begin
        reset_handover_trial(ADDR_ID, lead, fall_offsets[i], ADDR_RESET_STATUS, 32'h2, late_ack);
        reset_handover_trial(ADDR_ID, lead, fall_offsets[i], ADDR_WINDOW_OFFSET, 32'hA2E0_18D8, late_ack);
      end
      for (int lead = 3; lead <= 6; lead++) begin
        reset_handover_trial(ADDR_WINDOW_OFFSET, lead, fall_offsets[i], ADDR_WINDOW_OFFSET, 32'hA2E0_18D8, late_ack);
        if (late_ack) late_reads++;
      end
    end
    note($sformatf("reg_rst_n swept around the acknowledge of reads, %0d clk-domain reads acknowledged after the host let go", late_reads));
    if (late_reads == 0) fail("bench: no clk-domain read was acknowledged after the host let go of it");
    stop_run(s);
    wait_stopped();
    set_all_background(BEAT_IDLE);
    readout(2 * SLICE_LINES, 100, "counts across reg_rst_n");
    clk_reset(24.0, "end of the readout");
  endtask

  // Both resets together
  task automatic enter_state(input int which);
    longint s0;
    longint s;
    case (which)
      0: begin
        wait_cycles(random_range(1, 50));
      end
      1: begin
        start_run(s0);
        wait_cycles(random_range(1, CLEAR_CYCLES - 2));
      end
      2: begin
        start_run(s0);
        wait_until_cycle(s0 + CLEAR_CYCLES + random_range(1, 100));
      end
      3: begin
        start_run(s0);
        wait_until_cycle(s0 + CLEAR_CYCLES + 2);
        for (int sl = 0; sl < SLICES; sl++) push_recipe(sl, BEAT_ALL, 0, 0);
        wait_cycles(2);
        stop_run(s);
        wait_cycles(random_range(1, 30));
      end
      4: begin
        quick_run();
      end
      default: begin
        quick_run();
        fork
          readout(random_range(10, 2000), 100, "readout before both resets");
        join
      end
    endcase
  endtask

  task automatic test_reset_both();
    bit [31:0] classes [SLICES];
    int order [6] = '{0, 1, 2, 3, 4, 5};
    longint s0;
    longint s;
    bit [31:0] rdata;
    bit acknowledged;

    order.shuffle();
    foreach (order[i]) begin
      for (int sl = 0; sl < SLICES; sl++) classes[sl] = random_classes();
      configure(random_range(0, 50), random_range(0, 100), classes);
      set_all_background(BEAT_FIT, 70);
      enter_state(order[i]);
      note($sformatf("both resets from state %s", model.state.name()));
      fork
        reg_access(1'b0, ADDR_CLASS0, 0, rdata, acknowledged);
        begin
          #(real'($urandom % 8000) / 1000.0);
          rst_n = 1'b0;
          reg_rst_n = 1'b0;
          fork
            begin #(24.0); rst_n = 1'b1; end
            begin #(32.0); reg_rst_n = 1'b1; end
          join
        end
      join
      wait_cycles(12);
      if (run_active !== 1'b0 || run_busy !== 1'b0 || dma_valid !== 1'b0 || reg_ack !== 1'b0 || probe_ready !== '1) begin
        fail($sformatf("after both resets: run_active %b run_busy %b dma_valid %b reg_ack %b probe_ready %b",
                       run_active, run_busy, dma_valid, reg_ack, probe_ready));
      end
      reg_read_word(ADDR_RESET_STATUS, rdata);
      if (rdata[0] !== 1'b0) fail("CLK_IN_RESET set after both resets");
      clk_reset_seen_expected = 1'b0;
      reg_write_word(ADDR_RESET_STATUS, 32'h2);
      post_reset_checks("after both resets");
      reg_expect(ADDR_ID, ID_VALUE, "ID after both resets");
    end

    // Count correctly after the resets
    for (int sl = 0; sl < SLICES; sl++) classes[sl] = random_classes();
    configure(0, 0, classes);
    set_all_background(BEAT_FIT, 90);
    start_run(s0);
    wait_until_cycle(s0 + CLEAR_CYCLES + 200);
    stop_run(s);
    wait_stopped();
    set_all_background(BEAT_IDLE);
    readout(2 * SLICE_LINES, 100, "counts after both resets");
    clk_reset(24.0, "end of the readout");
  endtask

  // Fall of run_active after a stop
  task automatic latency_case(input string what, input int last_offset, input int kind);
    longint s0;
    longint s;
    longint bound;
    start_run(s0);
    wait_until_cycle(s0 + CLEAR_CYCLES + 20);
    s = done_cycle + 10;
    case (kind)
      0: begin
        // Fitting beats until last_offset cycles after the stop
        for (int sl = 0; sl < SLICES; sl++) push_recipe(sl, BEAT_IDLE, s + last_offset + 1, 0, 0, 0, s + 200);
      end
      1: begin
        // A 17-event beat and then a one-event beat
        set_all_background(BEAT_IDLE);
        for (int sl = 0; sl < SLICES; sl++) begin
          push_recipe(sl, BEAT_RUN, s + last_offset - 1, 0, 8 * sl, 17);
          push_recipe(sl, BEAT_RUN, 0, 1, 8 * sl + 200, 1);
        end
      end
      2: begin
        // Width events on one bank and then a one-event beat
        set_all_background(BEAT_IDLE);
        for (int sl = 0; sl < SLICES; sl++) begin
          push_recipe(sl, BEAT_BANK, s + last_offset - 1, 0, sl, WIDTH);
          push_recipe(sl, BEAT_RUN, 0, 1, 8 * sl + 200 + ((sl + 1) % 8), 1);
        end
      end
      3: begin
        // One one-event beat on each slice, alone in the pipeline
        set_all_background(BEAT_IDLE);
        for (int sl = 0; sl < SLICES; sl++) push_recipe(sl, BEAT_RUN, s + last_offset, sl % 2, 8 * sl + 3, 1);
      end
      default: begin
        // Two beats with an event on every line of a half, alone in the pipeline
        // Their events outlast the 128 cycles of a clear that starts as run_active falls too early.
        set_all_background(BEAT_IDLE);
        for (int sl = 0; sl < SLICES; sl++) begin
          push_recipe(sl, BEAT_ALL, s + last_offset - 1, 0);
          push_recipe(sl, BEAT_ALL, 0, 1);
        end
      end
    endcase
    wait_until_cycle(s - 1);
    stop_run(s);
    wait_stopped();
    bound = drain_bound();
    note($sformatf("%s: stop %0d, last counted beat %0d, run_active fell at %0d, bound %0d",
                   what, s, model.last_counted_cycle, drain_fall_cycle, bound));
    if (kind == 0 && bound > s + COUNT_LATENCY + STOP_BOUND_CYCLES) fail("bench: bound for fitting traffic over s + 24");
    for (int sl = 0; sl < SLICES; sl++) recipes[sl].delete();
    set_all_background(BEAT_FIT);
  endtask

  task automatic test_latency();
    bit [31:0] classes [SLICES];
    longint s0;
    longint s;
    for (int sl = 0; sl < SLICES; sl++) classes[sl] = random_classes() & 32'h00FF_FF00;
    configure(0, 0, classes);
    set_all_background(BEAT_FIT);
    wait_cycles(10);
    latency_case("fitting traffic through the stop", 20, 0);
    for (int offset = -4; offset <= COUNT_LATENCY; offset += 2) begin
      latency_case($sformatf("fitting beats up to stop %0d", offset), offset, 0);
    end
    latency_case("17-event beat then one-event beat", COUNT_LATENCY - 1, 1);
    latency_case("17-event beat then one-event beat, early", 0, 1);
    latency_case("bank conflict then one-event beat", COUNT_LATENCY - 1, 2);

    // Lone beats up to the last counted cycle, with nothing ahead of them in the slices
    for (int offset = COUNT_LATENCY - 3; offset <= COUNT_LATENCY; offset++) begin
      latency_case($sformatf("lone one-event beat at stop %0d", offset), offset, 3);
    end

    // Start again as soon as run_active falls behind two lone 512-event beats
    // The counts of the stopped run must be final by then, so the new run's clear leaves every word at zero.
    latency_case("two lone 512-event beats at the last counted cycles", COUNT_LATENCY, 4);
    set_all_background(BEAT_IDLE);
    start_run(s0);
    note($sformatf("start %0d cycles after run_active fell", s0 - drain_fall_cycle));
    wait_until_cycle(s0 + CLEAR_CYCLES + 20);
    stop_run(s);
    wait_stopped();
    readout(READOUT_WORDS, 100, "readout of the run started as run_active fell");
    set_all_background(BEAT_FIT);

    // Start and stop in one cycle: the start is taken and the stop ignored
    start_request = 1'b1;
    stop_request = 1'b1;
    @(cycle_done);
    wait_cycles(CLEAR_CYCLES + 20);
    if (model.state != RUN || run_active !== 1'b1) fail("start with a stop in the same cycle did not run");
    quick_stop();

    // A stop in CLEAR lets no beat count
    start_run(s0);
    wait_cycles(random_range(1, CLEAR_CYCLES - 10));
    stop_run(s);
    wait_stopped();
    if (drain_fall_cycle <= s0 + CLEAR_CYCLES) fail("run_active fell before the clear finished");
    set_all_background(BEAT_IDLE);
    readout(READOUT_WORDS, 100, "readout after a stop in CLEAR");
  endtask

  // Half-0 beat k of the long counts on one slice
  function automatic beat_t rising_cover(int s, int k);
    beat_t data;
    data = '0;
    for (int b = 0; b < BANKS; b++) data[256 + 32 * s + b] = (b / 4) == (k % 2);
    return data;
  endfunction

  // Long counts, the input's cost of a hold, and a hold across the window end
  task automatic test_long();
    bit [31:0] classes [SLICES];
    longint s0;
    longint s;
    longint open_edge;
    longint close_edge;
    int length;

    // Lines 0 to 255 and 512 to 767 toggle, the rest cover
    for (int sl = 0; sl < SLICES; sl++) classes[sl] = 32'hFF00_FF00;
    length = 4700;
    configure(0, length, classes);
    set_all_background(BEAT_IDLE);
    set_strict(1'b0);

    // Load known previous values in both halves
    for (int sl = 0; sl < SLICES; sl++) begin
      push_recipe(sl, BEAT_EXACT, 0, 0);
      push_recipe(sl, BEAT_EXACT, 0, 1);
    end
    wait_cycles(20);
    start_run(s0);
    open_edge = s0 + CLEAR_CYCLES + COUNT_LATENCY;
    close_edge = open_edge + length;

    // Raise cover lines 256 + 32 s to 263 + 32 s, banks 0 to 3 and banks 4 to 7 in turn
    // Every line rises in 2,100 beats, so both counters of every bank pass 2^11.
    for (int sl = 0; sl < SLICES; sl++) begin
      for (int k = 0; k < 4200; k++) begin
        push_recipe(sl, BEAT_EXACT, open_edge, 0, 0, 0, 0, rising_cover(sl, k));
      end
    end
    wait_until_cycle(open_edge + 4200);
    wait_quiet_probes();
    note("long counts done on lines 256 + 32 s to 263 + 32 s of every slice");

    // Isolate holds between fitting beats and count the cycles that the input refuses
    // Outside the hold every beat fits and must be taken, so the input refuses no more cycles than the held beats' extra cycles.
    for (int sl = 0; sl < SLICES; sl++) begin
      hold_refused[sl] = 0;
      hold_extra[sl] = 0;
    end
    measure_holds = 1'b1;
    for (int sl = 0; sl < SLICES; sl++) begin
      for (int e = 0; e < 8; e++) begin
        case (e % 4)
          0: push_recipe(sl, BEAT_RUN, 0, 1, 16 * e, 2 * WIDTH + 1);
          1: push_recipe(sl, BEAT_BANK, 0, 1, (sl + e) % BANKS, WIDTH);
          2: push_recipe(sl, BEAT_RUN, 0, 1, 16 * e, 4 * WIDTH);
          default: push_recipe(sl, BEAT_BANK, 0, 1, (sl + e) % BANKS, 2);
        endcase
        for (int k = 0; k < 24; k++) push_recipe(sl, BEAT_EXACT, 0, 0, 0, 0, 0, rising_cover(sl, k));
      end
    end
    wait_quiet_probes();
    wait_cycles(20);
    measure_holds = 1'b0;
    for (int sl = 0; sl < SLICES; sl++) begin
      note($sformatf("slice %0d: %0d cycles refused for %0d extra cycles of held beats", sl, hold_refused[sl], hold_extra[sl]));
      if (hold_refused[sl] > hold_extra[sl]) fail($sformatf("slice %0d refused %0d cycles, more than the %0d extra cycles of its held beats",
                                                            sl, hold_refused[sl], hold_extra[sl]));
    end
    if (done_cycle > close_edge - 100) fail("bench: hold episodes ran into the window end");

    // Hold every slice across the window end, with one-event beats parked behind the hold
    for (int sl = 0; sl < SLICES; sl++) begin
      push_recipe(sl, BEAT_ALL, close_edge - 12 - 4 * sl, 1);
      for (int k = 0; k < 6; k++) push_recipe(sl, BEAT_RUN, 0, 0, 300 + 8 * k + sl, 1);
    end
    wait_until_cycle(close_edge + 20);
    wait_quiet_probes();
    set_all_background(BEAT_FIT);
    wait_cycles(50);
    stop_run(s);
    wait_stopped();
    set_all_background(BEAT_IDLE);
    readout(READOUT_WORDS, 100, "long counts readout");
    for (int sl = 0; sl < SLICES; sl++) begin
      note($sformatf("slice %0d line %0d: counter B %0d, counter A %0d", sl, 256 + 32 * sl,
                     dut_words[sl * SLICE_LINES + 256 + 32 * sl][63:32], dut_words[sl * SLICE_LINES + 256 + 32 * sl][31:0]));
      for (int b = 0; b < BANKS; b++) begin
        if (model.counter_a[sl][256 + 32 * sl + b] < 2048 || model.counter_b[sl][256 + 32 * sl + b] < 2048) begin
          fail($sformatf("bench: slice %0d line %0d did not reach 2048 counts", sl, 256 + 32 * sl + b));
        end
      end
    end
  endtask

  // Watchdog
  initial begin
    longint limit;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    limit = name == "reset_clk" ? 120000 : name == "readout" ? 80000 : 50000;
    #(real'(limit) * clk_period);
    fail($sformatf("watchdog: %0d cycles without finishing", limit));
    finish_bench();
  end

  // Test selection
  initial begin
    int self_failures;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clk %0.3f ns, reg_clk %0.1f ns, compaction width %0d", test_name, seed, clk_period, reg_period, WIDTH));
    if (WIDTH < 6 || WIDTH > 8) fail($sformatf("COMPACT_WIDTH %0d outside 6 to 8", WIDTH));
    self_failures = cov_model::self_check(WIDTH);
    if (self_failures != 0) fail($sformatf("reference model self-check: %0d failures", self_failures));
    model = new(WIDTH);
    bring_up();
    case (test_name)
      "workload": test_workload();
      "holds": test_holds();
      "hits": test_hits();
      "window": test_window();
      "readout": test_readout();
      "registers": test_registers();
      "reset_clk": test_reset_clk();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "latency": test_latency();
      "long": test_long();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d readout words compared", words_checked));
    finish_bench();
  end

endmodule
