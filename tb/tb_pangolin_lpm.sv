// ============================================================================
// tb_pangolin_lpm.sv : self-checking block testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_pangolin_lpm;

  import lpm_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CONTEXTS         = 24;
  localparam int  SCAN_CHAINS      = 96;
  localparam int  RESULT_CREDITS   = 16;
  localparam int  TCAM_DELAY       = 8;
  // A table write counts as landed this many core cycles after its frame
  // ends, or earlier when a later ring response arrives
  localparam int  WRITE_SETTLE     = 400;
  localparam int  LOOKUP_TIMEOUT   = 3000;
  localparam int  RESPONSE_TIMEOUT = 300;
  localparam int  MAX_ERRORS       = 10;
  localparam real RING_PERIOD_NS   = 10.0;
  localparam real RING_PHASE_NS    = 3.217;
  localparam int  LATENCY_LIMIT    = 36;
  // No result can leave sooner: the TCAM result is sampled 10 edges after
  // the lookup, written to the tag SRAM at the next edge at the earliest and
  // read at least 2 edges after that, and the action stage takes the result
  // 3 edges after the read
  localparam int  LATENCY_FLOOR    = 16;
  // Lookups that the block takes for one slice while no result credit comes
  // back: the action stage, the spine result queue, the walk contexts, the
  // slice input queue and the spine request queue, each filled to its depth
  localparam int  SLICE_HOLD       = RESULT_CREDITS + 4 + CONTEXTS + 4 + 2;
  // Credits come back this far apart when the order of single results
  // against a ring response is checked: far more than the 3 core edges from
  // a result to a FENCE commit plus up to 4 ring edges to rg_out
  localparam int  CREDIT_SPACING   = 100;
  localparam real WATCHDOG_NS      = 60000.0;

  // Ring opcodes
  localparam bit [3:0] OP_TABLE_WRITE = 4'h1;
  localparam bit [3:0] OP_TABLE_READ  = 4'h2;
  localparam bit [3:0] OP_REG_WRITE   = 4'h3;
  localparam bit [3:0] OP_REG_READ    = 4'h4;
  localparam bit [3:0] OP_FENCE       = 4'h5;
  localparam bit [3:0] OP_TABLE_DATA  = 4'hA;
  localparam bit [3:0] OP_REG_DATA    = 4'hC;
  localparam bit [3:0] OP_FENCE_DONE  = 4'hD;

  // Registers
  localparam bit [7:0] REG_HASH_KEY     = 8'h00;
  localparam bit [7:0] REG_BIST         = 8'h01;
  localparam bit [7:0] REG_BIST_FAIL_LO = 8'h02;
  localparam bit [7:0] REG_BIST_FAIL_HI = 8'h03;
  localparam bit [7:0] REG_ERROR        = 8'h04;

  // BIST states
  localparam int BIST_IDLE     = 0;
  localparam int BIST_DRAINING = 1;
  localparam int BIST_RUNNING  = 2;
  localparam int BIST_DONE     = 3;

  // TCAM faults
  localparam int FAULT_LATE    = 1;
  localparam int FAULT_MISSING = 2;

  // Lookup offer modes
  localparam int MODE_OFF    = 0;
  localparam int MODE_STREAM = 1;
  localparam int MODE_MANUAL = 2;

  // Lookup record states
  localparam int STATE_LIVE     = 0;
  localparam int STATE_OPTIONAL = 1;
  localparam int STATE_ENDED    = 2;
  localparam int STATE_REPORTED = 3;

  typedef struct packed {
    bit [31:0]       first_cycle;
    bit [4:0]        length;
    bit [15:0][31:0] words;
  } frame_t;

  typedef struct packed {
    bit        valid;
    bit        reset_low;
    bit [31:0] data;
  } ring_slot_t;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  real  period_ns = 0.889;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at a phase that is not a multiple of the core
  // period, and the period ratio is not an integer, so edges drift.
  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                   rst_n           = 1'b0;
  logic                   ring_rst_n      = 1'b0;
  logic                   lk_valid        = 1'b0;
  logic [63:0]            lk_data         = '0;
  logic                   lk_ready;
  logic                   rs_valid;
  logic [39:0]            rs_data;
  logic                   rs_credit       = 1'b0;
  logic                   tc_key_valid;
  logic [47:0]            tc_key;
  logic                   tc_result_valid = 1'b0;
  logic [27:0]            tc_result       = '0;
  logic                   rg_in_valid     = 1'b0;
  logic [31:0]            rg_in_data      = '0;
  logic                   rg_out_valid;
  logic [31:0]            rg_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  pangolin_lpm dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .scan_in         ({SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out),
    .lk_valid        (lk_valid),
    .lk_data         (lk_data),
    .lk_ready        (lk_ready),
    .rs_valid        (rs_valid),
    .rs_data         (rs_data),
    .rs_credit       (rs_credit),
    .tc_key_valid    (tc_key_valid),
    .tc_key          (tc_key),
    .tc_result_valid (tc_result_valid),
    .tc_result       (tc_result),
    .rg_in_valid     (rg_in_valid),
    .rg_in_data      (rg_in_data),
    .rg_out_valid    (rg_out_valid),
    .rg_out_data     (rg_out_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string  test_name;
  int     errors = 0;
  string  first_error;
  bit     run_over = 1'b0;

  longint cycle = 0;
  longint ring_cycle = 0;

  lpm_tables  model;
  lpm_history history;

  // Core reset control
  int     reset_request = 0;
  int     reset_low_left = 0;
  longint reset_fall = 0;
  longint reset_rise = 0;
  bit     reset_seen = 1'b0;

  // Lookup driver
  int        offer_mode = 0;
  int        offer_interval = 0;
  bit        offer_valid = 1'b0;
  bit [47:0] offer_key = '0;
  bit [15:0] offer_tag = '0;
  int        stream_slices [$];
  int        stream_order  [$];
  bit        stream_shuffle = 1'b0;
  bit [47:0] slice_keys    [SLICES][$];
  bit [47:0] manual_keys   [$];
  int        manual_gap = 0;
  longint    manual_next = 0;
  int        next_tag = 0;

  // Scoreboard
  bit [47:0] flight_key    [int];
  longint    flight_cycle  [int];
  lpm_tables flight_tables [int];
  bit        flight_fault  [int];
  int        flight_state  [int];
  longint    accepted_count = 0;
  longint    results_count = 0;
  longint    accept_log    [$];
  bit        log_accepts = 1'b0;
  bit        log_order = 1'b0;
  bit [15:0] order_accepted [$];
  bit [15:0] order_returned [$];
  bit        track_latency = 1'b0;
  longint    max_latency = 0;
  longint    min_latency = 1 << 30;

  // Action stage
  int     outstanding = 0;
  longint credit_due [$];
  int     credit_delay_min = 0;
  int     credit_delay_max = 0;
  bit     credit_hold = 1'b0;
  longint credit_release = 0;
  int     credit_spacing = 0;
  longint credit_last = 0;

  // TCAM
  bit [27:0] tcam_due      [longint];
  bit [47:0] tcam_expected [$];
  bit        tcam_suspended = 1'b0;
  int        tcam_fault    [bit [47:0]];
  longint    tcam_extra_at = -1;

  // Ring host
  ring_slot_t ring_tx [$];
  longint     ring_tx_pushed = 0;
  longint     ring_tx_done = 0;
  bit         ring_reset_hold = 1'b1;
  int         ring_reset_seen = 0;
  frame_t     rx_current = '0;
  frame_t     rx_frames [$];
  longint     rx_count = 0;
  bit         tx_logging = 1'b0;
  bit         tx_last_valid = 1'b0;
  longint     tx_starts [$];

  // BIST
  longint bist_draining_seen = 0;

  // Measurement window
  longint window_cycle = 0;
  longint window_accepted = 0;
  longint window_results = 0;
  real    window_time = 0.0;

  // Table sets
  bit [31:0] spread_base     [SLICES];
  bit [15:0] spread_low      [SLICES];
  int        spread_middle   [SLICES][$];
  bit [31:0] spread_hash_key = 32'h0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void end_run();
    if (run_over)
      return;
    run_over = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d lookups accepted, %0d results checked, %0d errors", test_name,
             accepted_count, results_count, errors);
    $display("%s: shortest latency %0d cycles", test_name, min_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors == 10 * MAX_ERRORS)
      end_run();
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
    end_run();
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Time of the latest rising clk edge, and the period seen
  real clk_rise_ns = 0.0;
  real clk_step_ns = 0.0;

  always @(posedge clk) begin
    clk_step_ns = $realtime - clk_rise_ns;
    clk_rise_ns = $realtime;
  end

  // ==========================================================================
  // Core side, every falling clk edge
  // ==========================================================================

  // Every core-side input is driven here at the falling edge and every output
  // sampled here, so the dut takes each value at the next rising edge and the
  // order of the steps below fixes the bench's view of each cycle.
  always @(negedge clk) begin
    if (!run_over) begin
      core_reset_step();
      result_step();
      credit_step();
      tcam_step();
      lookup_step();
      watch_step();
    end
  end

  // Core reset
  function automatic void core_reset_step();
    if (!rst_n) begin
      if (reset_low_left > 0)
        reset_low_left--;
      if (reset_low_left == 0) begin
        rst_n      = 1'b1;
        reset_rise = cycle + 1;
      end
    end else if (reset_request > 0) begin
      rst_n          = 1'b0;
      reset_fall     = cycle + 1;
      reset_low_left = reset_request;
      reset_request  = 0;
      reset_seen     = 1'b1;
      core_reset_begins();
    end
  endfunction

  // Lookups in flight end without results, and the action stage restarts
  // with every credit.
  function automatic void core_reset_begins();
    foreach (flight_state[tag])
      if (flight_state[tag] == STATE_LIVE || flight_state[tag] == STATE_OPTIONAL)
        flight_state[tag] = STATE_ENDED;
    outstanding = 0;
    credit_due.delete();
    rs_credit = 1'b0;
    tcam_expected.delete();
    tcam_suspended = 1'b1;
  endfunction

  // Result port and action stage
  function automatic void result_step();
    longint    transfer = cycle + 1;
    bit        ignore   = !rst_n || transfer < reset_rise + 4;
    bit [15:0] tag;
    bit [39:0] results [$];
    bit        unknown;
    bit        matched;
    bit [47:0] key;

    // Outputs stay low while the core is held in reset
    if (reset_seen && cycle >= reset_fall + 3 && (!rst_n || cycle <= reset_rise + 15))
      if (rs_valid !== 1'b0 || lk_ready !== 1'b0 || tc_key_valid !== 1'b0)
        fail($sformatf("core reset: rs_valid %b lk_ready %b tc_key_valid %b, expected all low",
                       rs_valid, lk_ready, tc_key_valid));

    if (rs_valid !== 1'b1 || ignore)
      return;

    tag = rs_data[15:0];
    outstanding++;
    if (log_order)
      order_returned.push_back(tag);
    if (outstanding > RESULT_CREDITS)
      fail($sformatf("result tag %h leaves with %0d results outstanding at the action stage",
                     tag, outstanding));
    credit_due.push_back(cycle + longint'($urandom_range(credit_delay_max, credit_delay_min)));

    if (!flight_key.exists(int'(tag))) begin
      fail($sformatf("result %h has no matching accepted lookup", rs_data));
      return;
    end
    if (flight_state[int'(tag)] == STATE_ENDED) begin
      fail($sformatf("result %h belongs to a lookup that a core reset ended", rs_data));
      return;
    end

    key = flight_key[int'(tag)];
    possible_results(flight_tables[int'(tag)], history, flight_cycle[int'(tag)], key[47:32],
                     key[31:0], tag, flight_fault[int'(tag)], results, unknown);
    matched = 1'b0;
    foreach (results[i])
      if (results[i] == rs_data)
        matched = 1'b1;
    if (results.size() == 0)
      fail($sformatf("bench: key %h reads a table word that was never written", key));
    else if (!matched)
      fail($sformatf("tag %h key %h accepted at cycle %0d: rs_data %h, expected %h (%0d allowed)",
                     tag, key, flight_cycle[int'(tag)], rs_data, results[0], results.size()));
    if (track_latency && transfer - flight_cycle[int'(tag)] > max_latency)
      max_latency = transfer - flight_cycle[int'(tag)];
    if (transfer - flight_cycle[int'(tag)] < min_latency)
      min_latency = transfer - flight_cycle[int'(tag)];
    if (transfer - flight_cycle[int'(tag)] < LATENCY_FLOOR)
      fail($sformatf("tag %h key %h accepted at cycle %0d leaves %0d cycles later, at least %0d expected",
                     tag, key, flight_cycle[int'(tag)], transfer - flight_cycle[int'(tag)],
                     LATENCY_FLOOR));
    results_count++;
    flight_key.delete(int'(tag));
    flight_cycle.delete(int'(tag));
    flight_tables.delete(int'(tag));
    flight_fault.delete(int'(tag));
    flight_state.delete(int'(tag));
  endfunction

  // Up to 200 cycles for every result to leave and every credit to return
  task automatic credits_settle();
    repeat (200) begin
      if (outstanding == 0 && credit_due.size() == 0)
        break;
      @(negedge clk);
    end
  endtask

  // One credit goes back per cycle with rs_credit high, or one every
  // credit_spacing cycles when that is set
  function automatic void credit_step();
    int pick = -1;
    rs_credit = 1'b0;
    if (!rst_n || credit_hold)
      return;
    if (credit_spacing > 0 && cycle < credit_last + credit_spacing)
      return;
    foreach (credit_due[i])
      if (pick < 0 && credit_due[i] <= cycle)
        pick = i;
    if (pick >= 0) begin
      credit_due.delete(pick);
      rs_credit   = 1'b1;
      credit_last = cycle;
      outstanding--;
    end
  endfunction

  // TCAM: answers the key seen in cycle k during cycle k + 8, so the dut
  // samples the result exactly eight rising edges after it sampled the key.
  function automatic void tcam_step();
    bit [47:0] key;
    bit [27:0] answer;
    int        fault;
    longint    due;

    tc_result_valid = 1'b0;
    tc_result       = 28'($urandom());
    if (tcam_due.exists(cycle)) begin
      tc_result_valid = 1'b1;
      tc_result       = tcam_due[cycle];
      tcam_due.delete(cycle);
    end
    if (tcam_extra_at == cycle) begin
      if (tc_result_valid)
        fail("bench: extra TCAM result collides with a due one");
      tc_result_valid = 1'b1;
      tc_result       = {1'b0, 1'b1, 6'd8, 20'hEEEEE};
    end

    if (tc_key_valid !== 1'b1)
      return;
    key = tc_key;
    if (!tcam_suspended) begin
      if (tcam_expected.size() == 0)
        fail($sformatf("TCAM key %h without an accepted lookup", key));
      else if (tcam_expected[0] != key)
        fail($sformatf("TCAM key %h, expected %h next", key, tcam_expected[0]));
      if (tcam_expected.size() > 0)
        void'(tcam_expected.pop_front());
    end
    fault  = tcam_fault.exists(key) ? tcam_fault[key] : 0;
    answer = tcam_search(model, key[47:32], key[31:0]);
    if (fault == FAULT_MISSING)
      return;
    due = cycle + TCAM_DELAY + (fault == FAULT_LATE ? 1 : 0);
    if (tcam_due.exists(due))
      fail("bench: two TCAM results due in one cycle");
    tcam_due[due] = answer;
  endfunction

  // Lookup port: a lookup stays offered until it is taken
  function automatic void lookup_step();
    longint transfer = cycle + 1;

    if (!offer_valid) begin
      if (offer_mode == MODE_STREAM && (offer_interval <= 1 || cycle % offer_interval == 0)) begin
        offer_key   = next_stream_key();
        offer_tag   = new_tag();
        offer_valid = 1'b1;
      end else if (offer_mode == MODE_MANUAL && manual_keys.size() > 0 && cycle >= manual_next) begin
        offer_key   = manual_keys.pop_front();
        offer_tag   = new_tag();
        offer_valid = 1'b1;
      end
    end

    lk_valid = offer_valid;
    lk_data  = offer_valid ? {offer_tag, offer_key} : {$urandom(), $urandom()};
    if (offer_valid && lk_ready === 1'b1) begin
      accept(offer_tag, offer_key, transfer);
      offer_valid = 1'b0;
      manual_next = transfer + manual_gap;
    end
  endfunction

  function automatic void accept(bit [15:0] tag, bit [47:0] key, longint transfer);
    int state = STATE_LIVE;

    // The internal reset starts two edges after rst_n is sampled low and
    // lk_ready is registered, so the edge after that may still take one.
    if (reset_seen && transfer >= reset_fall && transfer <= reset_fall + 3)
      state = STATE_OPTIONAL;
    else if (!rst_n)
      fail($sformatf("lookup tag %h accepted at cycle %0d while rst_n is low (sampled low from cycle %0d)",
                     tag, transfer, reset_fall));

    if (state == STATE_LIVE && tcam_suspended) begin
      tcam_expected.delete();
      tcam_suspended = 1'b0;
    end
    if (state == STATE_LIVE && !tcam_suspended)
      tcam_expected.push_back(key);

    flight_key[int'(tag)]    = key;
    flight_cycle[int'(tag)]  = transfer;
    flight_tables[int'(tag)] = model;
    flight_fault[int'(tag)]  = tcam_fault.exists(key);
    flight_state[int'(tag)]  = state;
    accepted_count++;
    if (log_accepts)
      accept_log.push_back(transfer);
    if (log_order)
      order_accepted.push_back(tag);
  endfunction

  function automatic bit [15:0] new_tag();
    bit [15:0] tag;
    do begin
      tag = 16'(next_tag);
      next_tag++;
    end while (flight_key.exists(int'(tag)));
    return tag;
  endfunction

  function automatic bit [47:0] next_stream_key();
    int slice;
    int pick;
    if (stream_order.size() == 0) begin
      stream_order = stream_slices;
      if (stream_shuffle)
        for (int i = stream_order.size() - 1; i > 0; i--) begin
          int j    = $urandom_range(i, 0);
          int swap = stream_order[i];
          stream_order[i] = stream_order[j];
          stream_order[j] = swap;
        end
    end
    // Slices without loaded tables are skipped
    slice = stream_order.pop_front();
    while (slice_keys[slice].size() == 0 && stream_order.size() > 0)
      slice = stream_order.pop_front();
    if (slice_keys[slice].size() == 0)
      foreach (slice_keys[s])
        if (slice_keys[s].size() > 0)
          slice = s;
    pick = $urandom_range(slice_keys[slice].size() - 1, 0);
    return slice_keys[slice][pick];
  endfunction

  // Lookups that never return, and history no lookup can still read
  function automatic void watch_step();
    longint oldest = cycle;
    if (cycle % 64 != 0)
      return;
    foreach (flight_state[tag]) begin
      if (flight_state[tag] == STATE_LIVE) begin
        longint since = flight_cycle[tag] > credit_release ? flight_cycle[tag] : credit_release;
        if (flight_cycle[tag] < oldest)
          oldest = flight_cycle[tag];
        if (!credit_hold && cycle - since > LOOKUP_TIMEOUT) begin
          fail($sformatf("lookup tag %h key %h accepted at cycle %0d never returned",
                         16'(tag), flight_key[tag], flight_cycle[tag]));
          flight_state[tag] = STATE_REPORTED;
        end
      end
    end
    history.prune(oldest);
  endfunction

  // ==========================================================================
  // Ring side, every falling ring_clk edge
  // ==========================================================================

  always @(negedge ring_clk) begin
    ring_slot_t slot;
    if (!run_over) begin
      ring_cycle++;

      // Transmit
      if (ring_tx.size() > 0) begin
        slot        = ring_tx.pop_front();
        rg_in_valid = slot.valid;
        rg_in_data  = slot.valid ? slot.data : $urandom();
        ring_rst_n  = !slot.reset_low && !ring_reset_hold;
        ring_tx_done++;
      end else begin
        rg_in_valid = 1'b0;
        rg_in_data  = $urandom();
        ring_rst_n  = !ring_reset_hold;
      end
      if (tx_logging && rg_in_valid && !tx_last_valid)
        tx_starts.push_back(ring_cycle);
      tx_last_valid = rg_in_valid;

      // Receive, from four ring cycles after the first ring reset: a
      // gate-level run starts every register at random, so rg_out_valid
      // means nothing before that reset has acted.
      if (!ring_rst_n && ring_reset_seen == 0)
        ring_reset_seen = 1;
      else if (ring_rst_n && ring_reset_seen > 0 && ring_reset_seen < 5)
        ring_reset_seen++;
      if (ring_reset_seen < 5) begin
        rx_current = '0;
      end else if (rg_out_valid === 1'b1) begin
        if (rx_current.length == 0)
          rx_current.first_cycle = 32'(ring_cycle);
        if (rx_current.length < 16)
          rx_current.words[rx_current.length] = rg_out_data;
        rx_current.length++;
      end else if (rx_current.length > 0) begin
        rx_frames.push_back(rx_current);
        rx_count++;
        rx_current = '0;
      end
    end
  end

  function automatic frame_t make_frame(bit [31:0] header);
    frame_t frame = '0;
    frame.words[0] = header;
    frame.length   = 1;
    return frame;
  endfunction

  function automatic frame_t frame_add(frame_t frame, bit [31:0] word);
    frame.words[frame.length] = word;
    frame.length++;
    return frame;
  endfunction

  function automatic string frame_text(frame_t frame);
    string text = "";
    for (int i = 0; i < frame.length && i < 16; i++)
      text = {text, $sformatf(" %h", frame.words[i])};
    return text;
  endfunction

  function automatic bit [23:0] table_address(int slice, int memory, int word);
    return {4'h0, 3'(slice), 3'(memory), 6'h0, 8'(word)};
  endfunction

  // Sends a frame and the idle cycles after it; reset_word >= 0 pulses
  // ring_rst_n for one ring cycle with that word.
  task automatic ring_send(frame_t frame, int gap, int reset_word = -1);
    ring_slot_t slot;
    longint     target;
    for (int i = 0; i < frame.length; i++) begin
      slot.valid     = 1'b1;
      slot.reset_low = (i == reset_word);
      slot.data      = frame.words[i];
      ring_tx.push_back(slot);
    end
    for (int i = 0; i < gap; i++) begin
      slot = '0;
      ring_tx.push_back(slot);
    end
    ring_tx_pushed += frame.length + gap;
    target = ring_tx_pushed;
    wait (ring_tx_done >= target);
  endtask

  // One idle ring cycle with ring_rst_n low
  task automatic ring_reset_pulse();
    ring_idle(1, 1'b1);
  endtask

  task automatic ring_idle(int count, bit reset_low = 1'b0);
    ring_slot_t slot = '0;
    longint     target;
    slot.reset_low = reset_low;
    repeat (count)
      ring_tx.push_back(slot);
    ring_tx_pushed += count;
    target = ring_tx_pushed;
    wait (ring_tx_done >= target);
  endtask

  // Takes the first received frame with this header
  task automatic ring_receive(bit [31:0] header, int timeout, output frame_t frame, output bit found);
    longint deadline = ring_cycle + timeout;
    int     pick;
    found = 1'b0;
    frame = '0;
    forever begin
      pick = -1;
      foreach (rx_frames[i])
        if (pick < 0 && rx_frames[i].words[0] == header)
          pick = i;
      if (pick >= 0) begin
        frame = rx_frames[pick];
        rx_frames.delete(pick);
        found = 1'b1;
        return;
      end
      if (ring_cycle >= deadline)
        return;
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_expect_nothing(string context_text, int ring_cycles = 20);
    repeat (ring_cycles) @(negedge ring_clk);
    while (rx_frames.size() > 0) begin
      fail($sformatf("%s: unexpected ring frame%s", context_text, frame_text(rx_frames[0])));
      void'(rx_frames.pop_front());
    end
  endtask

  // ==========================================================================
  // Ring accesses
  // ==========================================================================

  // A response proves that every access before it has completed, so every
  // table write sent before the request has landed.
  function automatic void writes_landed(longint before_index);
    foreach (history.index[i])
      if (history.index[i] < before_index && history.certain[i] > cycle)
        history.certain[i] = cycle;
  endfunction

  task automatic table_write(int slice, int memory, int word, bit [127:0] data);
    frame_t frame = make_frame({OP_TABLE_WRITE, 4'h0, table_address(slice, memory, word)});
    int     event_index;
    for (int i = 0; i < word_count(memory); i++)
      frame = frame_add(frame, data[32 * i +: 32]);
    event_index = history.record(model, slice, memory, word);
    model.put(slice, memory, word, data);
    ring_send(frame, 1);
    history.set_certain(event_index, cycle + WRITE_SETTLE);
  endtask

  task automatic table_read(int slice, int memory, int word, output bit [127:0] data, output bit ok);
    bit [23:0] address = table_address(slice, memory, word);
    longint    prior  = history.next_index;
    frame_t    frame;
    data = '0;
    ring_send(make_frame({OP_TABLE_READ, 4'h0, address}), 8);
    ring_receive({OP_TABLE_DATA, 4'h0, address}, RESPONSE_TIMEOUT, frame, ok);
    if (!ok) begin
      fail($sformatf("no response to TABLE_READ %h", address));
      return;
    end
    if (frame.length != 1 + word_count(memory)) begin
      fail($sformatf("TABLE_READ %h response has %0d words:%s", address, frame.length,
                     frame_text(frame)));
      ok = 1'b0;
    end
    for (int i = 0; i < word_count(memory); i++)
      data[32 * i +: 32] = frame.words[1 + i];
    writes_landed(prior);
  endtask

  task automatic table_check(int slice, int memory, int word);
    bit [127:0] data;
    bit         ok;
    table_read(slice, memory, word, data, ok);
    if (ok && model.written[slice][memory][word] && data != model.get(slice, memory, word))
      fail($sformatf("TABLE_READ slice %0d memory %0d word %0d: %h, expected %h", slice, memory,
                     word, data, model.get(slice, memory, word)));
  endtask

  // Reads sent back to back, each followed by the idle gap, and the
  // responses checked in order
  task automatic table_check_many(table_write_t items [$]);
    frame_t    frame;
    bit        ok;
    bit [23:0] address;
    longint    prior = history.next_index;
    foreach (items[i])
      ring_send(make_frame({OP_TABLE_READ, 4'h0, table_address(items[i].slice, items[i].memory,
                                                              items[i].word)}), 8);
    foreach (items[i]) begin
      bit [127:0] data = '0;
      address = table_address(items[i].slice, items[i].memory, items[i].word);
      ring_receive({OP_TABLE_DATA, 4'h0, address}, RESPONSE_TIMEOUT, frame, ok);
      if (!ok) begin
        fail($sformatf("no response to TABLE_READ %h", address));
        continue;
      end
      if (frame.length != 1 + word_count(items[i].memory))
        fail($sformatf("TABLE_READ %h response has %0d words:%s", address, frame.length,
                       frame_text(frame)));
      for (int w = 0; w < word_count(items[i].memory); w++)
        data[32 * w +: 32] = frame.words[1 + w];
      if (model.written[items[i].slice][items[i].memory][items[i].word] &&
          data != model.get(items[i].slice, items[i].memory, items[i].word))
        fail($sformatf("TABLE_READ slice %0d memory %0d word %0d: %h, expected %h", items[i].slice,
                       items[i].memory, items[i].word, data,
                       model.get(items[i].slice, items[i].memory, items[i].word)));
    end
    writes_landed(prior);
  endtask

  function automatic table_write_t place(int slice, int memory, int word);
    table_write_t item = '0;
    item.slice  = 3'(slice);
    item.memory = 3'(memory);
    item.word   = 8'(word);
    return item;
  endfunction

  task automatic reg_write(bit [7:0] address, bit [31:0] value);
    ring_send(frame_add(make_frame({OP_REG_WRITE, 4'h0, 16'h0, address}), value), 1);
  endtask

  task automatic reg_read_maybe(bit [7:0] address, int timeout, output bit [31:0] value,
                                output bit ok);
    frame_t frame;
    longint prior = history.next_index;
    value = '0;
    ring_send(make_frame({OP_REG_READ, 4'h0, 16'h0, address}), 8);
    ring_receive({OP_REG_DATA, 4'h0, 16'h0, address}, timeout, frame, ok);
    if (ok && frame.length != 2) begin
      fail($sformatf("REG_READ %h response has %0d words:%s", address, frame.length,
                     frame_text(frame)));
      ok = 1'b0;
    end
    if (ok) begin
      value = frame.words[1];
      writes_landed(prior);
    end
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] value);
    bit ok;
    reg_read_maybe(address, RESPONSE_TIMEOUT, value, ok);
    if (!ok)
      fail($sformatf("no response to REG_READ %h", address));
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value & mask,
                     expected & mask));
  endtask

  // Sticky error bits read as expected, then clear
  task automatic error_expect(bit [5:0] expected, string what);
    reg_expect(REG_ERROR, 32'(expected), 32'h3F, what);
    if (expected != 0) begin
      reg_write(REG_ERROR, 32'h3F);
      reg_expect(REG_ERROR, 32'h0, 32'h3F, {what, ", after clearing"});
    end
  endtask

  task automatic set_hash_key(bit [31:0] value);
    reg_write(REG_HASH_KEY, value);
    model.hash_key = value;
  endtask

  // ==========================================================================
  // Lookup control
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic stream_start(int slices [$], int interval, bit shuffle = 1'b1);
    stream_slices  = slices;
    stream_order.delete();
    stream_shuffle = shuffle;
    offer_interval = interval;
    offer_mode     = MODE_STREAM;
  endtask

  task automatic stream_stop();
    offer_mode = MODE_OFF;
    while (offer_valid)
      @(negedge clk);
  endtask

  function automatic int live_lookups();
    int count = 0;
    foreach (flight_state[tag])
      if (flight_state[tag] == STATE_LIVE)
        count++;
    return count;
  endfunction

  task automatic wait_quiet(string what, int timeout = LOOKUP_TIMEOUT);
    longint deadline = cycle + timeout;
    while ((live_lookups() > 0 || offer_valid || manual_keys.size() > 0) && cycle < deadline)
      @(negedge clk);
    if (live_lookups() > 0 || offer_valid)
      fail($sformatf("%s: %0d lookups still in flight after %0d cycles", what, live_lookups(),
                     timeout));
  endtask

  task automatic run_keys(bit [47:0] keys [$], int gap, string what);
    manual_keys = keys;
    manual_gap  = gap;
    manual_next = cycle;
    offer_mode  = MODE_MANUAL;
    wait_quiet(what, LOOKUP_TIMEOUT + gap * keys.size());
    offer_mode  = MODE_OFF;
  endtask

  function automatic void set_credit_delay(int low, int high);
    credit_delay_min = low;
    credit_delay_max = high;
  endfunction

  task automatic credits_hold();
    credit_hold = 1'b1;
  endtask

  task automatic credits_release();
    credit_hold    = 1'b0;
    credit_release = cycle;
  endtask

  // ==========================================================================
  // Measurement window
  // ==========================================================================

  task automatic window_open();
    window_cycle    = cycle;
    window_accepted = accepted_count;
    window_results  = results_count;
    window_time     = $realtime;
  endtask

  // Returns lookups accepted per 1000 cycles over the window
  task automatic window_close(string label, output real rate);
    longint length = cycle - window_cycle;
    real    end_time = $realtime;
    rate = 1000.0 * real'(accepted_count - window_accepted) / real'(length);
    $display("FIGURE window_start_ns %0d", longint'($ceil(window_time)));
    $display("FIGURE window_end_ns %0d", longint'($floor(end_time)));
    $display("%s window: %0d cycles, %0d lookups accepted, %0d results", label, length,
             accepted_count - window_accepted, results_count - window_results);
  endtask

  // ==========================================================================
  // Table sets
  // ==========================================================================

  // One /16 per slice, placed by the inverse hash; full-depth keys are the
  // /32 and its neighbour that differs in the last bit.
  function automatic void spread_bases(bit [31:0] hash_key);
    spread_hash_key = hash_key;
    spread_lengths();
    for (int s = 0; s < SLICES; s++) begin
      spread_base[s] = place_to_key(s, (37 * s + 11) % 256, 21'h0ACE1 + 21'(s * 4099), hash_key);
      spread_low[s]  = (16'h9E37 * 16'(s + 1)) ^ 16'h5A5A;
    end
  endfunction

  function automatic void spread_routes(lpm_builder builder, bit [19:0] hop_offset,
                                        bit [7:0] slices = 8'hFF);
    for (int s = 0; s < SLICES; s++) begin
      bit [15:0] vrf  = spread_base[s][31:16];
      bit [31:0] full = {spread_base[s][15:0], spread_low[s]};
      bit [19:0] hop  = 20'h10000 + 20'(s * 16) + hop_offset;
      if (!slices[s])
        continue;
      builder.add(vrf, full, 32, hop + 1);
      builder.add(vrf, full ^ 32'h1, 31, hop + 2);
      if (s % 2 == 1)
        builder.add(vrf, full ^ spread_branch(s), 32, hop + 7);
      foreach (spread_middle[s][n])
        builder.add(vrf, full, spread_middle[s][n], hop + 8 + 20'(n));
      if (s % 2 == 0) begin
        bit [47:0] miss = spread_miss_fixed(s);
        builder.add_tcam(miss[47:32], miss[31:0], 32, 20'hE0000 + 20'(s));
      end
      if (s % 4 == 0)
        builder.add(vrf, full, 24, hop + 3);
      if (s % 4 == 2)
        builder.add(vrf, full, 16, hop + 4);
      case (s)
        0:       builder.add_tcam(vrf, full ^ 32'h1, 31, 20'hF0000);
        2:       builder.add(vrf, full, 12, 20'hF0002, 1'b1);
        3:       builder.add(vrf, full, 15, 20'hF0003);
        4:       builder.add_tcam(vrf, full ^ 32'h1, 32, 20'hF0004);
        5:       builder.add(vrf, full, 8, 20'hF0005);
        6:       builder.add(vrf, full, 28, 20'hF0006, 1'b1);
        default: builder.add(vrf, full, 0, 20'hF0007);
      endcase
    end
  endfunction

  // Two more prefixes on the path of each /32, at lengths that differ by
  // slice, so that walks also end on the levels in between
  function automatic void spread_lengths();
    for (int s = 0; s < SLICES; s++) begin
      int first  = 17 + (s * 5) % 14;
      int second = 17 + (s * 3 + 7) % 14;
      spread_middle[s].delete();
      if (!(first inside {16, 24, 31, 32}))
        spread_middle[s].push_back(first);
      if (second != first && !(second inside {16, 24, 31, 32}))
        spread_middle[s].push_back(second);
    end
  endfunction

  // A key that reaches the root bucket of a spread /16 and matches no way;
  // even slices give it a TCAM entry of its own
  function automatic bit [47:0] spread_miss_fixed(int s);
    bit [31:0] upper = place_to_key(s, (37 * s + 11) % 256, (21'h0ACE1 + 21'(s * 4099)) ^ 21'h1,
                                    spread_hash_key);
    return {upper, 16'h0F0F ^ 16'(s)};
  endfunction

  // Odd slices hold a second /32 that leaves the first at level s / 2, so
  // that node has two children and the walk takes the child rank.
  function automatic bit [31:0] spread_branch(int s);
    return 32'h1 << (13 - 3 * (s / 2) + (s % 3));
  endfunction

  function automatic bit [47:0] spread_key(int s, bit flip);
    return {spread_base[s], spread_low[s] ^ 16'(flip)};
  endfunction

  // Full-depth keys of the spread /16s, sorted by the slice the hash picks
  function automatic void spread_pools(bit [31:0] hash_key, bit [7:0] slices = 8'hFF,
                                       bit extras = 1'b0);
    foreach (slice_keys[s])
      slice_keys[s].delete();
    for (int s = 0; s < SLICES; s++)
      for (int flip = 0; flip < 2; flip++)
        if (slices[s]) begin
          bit [47:0] key = spread_key(s, flip[0]);
          slice_keys[slice_of(key[47:32], key[31:0], hash_key)].push_back(key);
          if (s % 2 == 1)
            slice_keys[slice_of(key[47:32], key[31:0], hash_key)].push_back(
                key ^ {16'h0, spread_branch(s)});
        end
    // Walks that end early: on the prefixes in between, and root misses
    if (extras)
      for (int s = 0; s < SLICES; s++)
        if (slices[s]) begin
          bit [47:0] key = spread_key(s, 1'b0);
          foreach (spread_middle[s][n])
            slice_keys[s].push_back(key ^ (48'h1 << (31 - spread_middle[s][n])));
          slice_keys[s].push_back(spread_miss_fixed(s));
          slice_keys[s].push_back(spread_miss_fixed(s) ^ 48'h10);
        end
  endfunction

  // Keys that reach a written root bucket and miss both ways
  function automatic bit [47:0] spread_miss_key(int s, bit [31:0] hash_key);
    bit [31:0] upper = place_to_key(s, (37 * s + 11) % 256, (21'h0ACE1 + 21'(s * 4099)) ^ 21'h1,
                                    hash_key);
    return {upper, 16'($urandom())};
  endfunction

  // Tables placed away from word 0 when offset is set, so that more pointer
  // bits are used
  function automatic lpm_builder spread_image(bit [31:0] hash_key, bit [7:0] slices = 8'hFF,
                                              bit offset = 1'b0);
    lpm_builder builder = new(hash_key);
    if (offset) begin
      builder.node_start = int'(hash_key[7:0]) % 200;
      builder.leaf_start = int'(hash_key[15:8]) % 200;
    end
    spread_routes(builder, 20'h0, slices);
    builder.build();
    return builder;
  endfunction

  task automatic load_image(lpm_builder builder, string what, bit with_tcam = 1'b1);
    table_write_t item;
    int           sent = 0;
    if (self_check(builder, 8) != 0)
      fail($sformatf("model self-check failed for the %s tables", what));
    if (with_tcam)
      model.tcam = builder.image.tcam;
    foreach (builder.writes[i]) begin
      item = builder.writes[i];
      if (!model.written[item.slice][item.memory][item.word] ||
          model.get(item.slice, item.memory, item.word) != item.data) begin
        table_write(item.slice, item.memory, item.word, item.data);
        sent++;
      end
    end
    if (sent > 0)
      table_check(item.slice, item.memory, item.word);
    note($sformatf("%s tables: %0d of %0d words written over the ring", what, sent,
                   builder.writes.size()));
  endtask

  // Last matching write; for a leaf that is the deepest one of its /16
  function automatic int find_write(lpm_builder builder, int slice, int memory, int level);
    int pick = -1;
    foreach (builder.writes[i])
      if (builder.writes[i].slice == slice && builder.writes[i].memory == memory &&
          (memory == MEMORY_LEAF || builder.writes[i].level == level))
        pick = i;
    return pick;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  int every_slice [$] = '{0, 1, 2, 3, 4, 5, 6, 7};

  // Spread tables on the given slices, with their full-depth keys as pools
  task automatic load_spread(bit [31:0] hash_key, bit [7:0] slices = 8'hFF, bit offset = 1'b1,
                             bit extras = 1'b0);
    set_hash_key(hash_key);
    spread_bases(hash_key);
    load_image(spread_image(hash_key, slices, offset), "spread");
    spread_pools(hash_key, slices, extras);
  endtask

  task automatic test_workload();
    real rate;
    load_spread(32'h2545_F491);
    set_credit_delay(2, 2);
    stream_start(every_slice, 1);
    cycles(300);
    window_open();
    cycles(3000);
    window_close("workload", rate);
    $display("FIGURE lookups_per_kcycle %0d", longint'(rate + 0.5));
    stream_stop();
  endtask

  // The slot pool is filled with results held back and drained, and root
  // misses follow on the idle block. With 102 lookups held, each half has
  // taken its slots 0 to 50 in order and keeps 51 as its next slot, so the
  // root miss takes slot 51, and in the second round takes it again. A root
  // miss reaches the spine before its TCAM result is paired, so its result
  // must wait for the slot's flag of this use, not the last one.
  task automatic slot_refill();
    bit [47:0] keys [$];
    longint    prior;
    longint    deadline;
    for (int round = 0; round < 2; round++) begin
      wait_quiet("slot refill");
      credits_settle();
      credits_hold();

      // The block's own 16 credits are spent first
      keys.delete();
      for (int i = 0; i < RESULT_CREDITS; i++)
        keys.push_back(spread_key(1 + i % 7, i[3]));
      prior       = results_count;
      deadline    = cycle + 1000;
      manual_keys = keys;
      manual_gap  = 0;
      manual_next = cycle;
      offer_mode  = MODE_MANUAL;
      while (results_count - prior < RESULT_CREDITS && cycle < deadline)
        @(negedge clk);
      cycles(20);

      // 102 lookups held, 51 in each half
      keys.delete();
      for (int i = 0; i < 102; i++)
        keys.push_back(spread_key(1 + i % 7, i[0]));
      prior       = accepted_count;
      deadline    = cycle + 1000;
      manual_keys = keys;
      manual_next = cycle;
      while (accepted_count - prior < 102 && cycle < deadline)
        @(negedge clk);
      if (accepted_count - prior != 102)
        fail($sformatf("slot refill: %0d of 102 lookups taken with results held",
                       accepted_count - prior));
      cycles(50);
      credits_release();
      wait_quiet("slot refill");
      offer_mode = MODE_OFF;

      // One root miss in each half on the idle block
      keys.delete();
      keys.push_back(spread_miss_fixed(0));
      keys.push_back(spread_miss_fixed(0) ^ 48'h10);
      run_keys(keys, 40, "root misses after a full slot pool");
    end
  endtask

  task automatic test_idle();
    real       rate;
    bit [47:0] keys [$];
    load_spread(32'h7F4A_7C15);
    cycles(200);
    window_open();
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      if (lk_ready !== 1'b1) begin
        fail("idle: lk_ready low with no lookups");
        break;
      end
    end
    window_close("idle", rate);

    // Every slice wakes for lookups after the idle window
    for (int s = 0; s < SLICES; s++) begin
      keys.push_back(spread_key(s, 0));
      keys.push_back(spread_key(s, 1));
    end
    set_credit_delay(1, 4);
    run_keys(keys, 0, "idle wake");

    // Latency without contention, from the edge that takes a lookup to the
    // edge that takes its result
    track_latency = 1'b1;
    run_keys(keys, 48, "latency");
    track_latency = 1'b0;
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("a lookup without contention took %0d cycles, limit %0d", max_latency,
                     LATENCY_LIMIT));

    slot_refill();
  endtask

  // The block holds exactly 16 results when no credit comes back
  task automatic credit_conservation(string what);
    bit [47:0] keys [$];
    longint    prior;
    wait_quiet(what);
    credits_settle();
    credits_hold();
    prior = results_count;
    for (int i = 0; i < 24; i++)
      keys.push_back(spread_key(i % SLICES, i[3]));
    manual_keys = keys;
    manual_gap  = 0;
    offer_mode  = MODE_MANUAL;
    cycles(300);
    if (results_count - prior != RESULT_CREDITS)
      fail($sformatf("%s: %0d results left with credits held, expected %0d", what,
                     results_count - prior, RESULT_CREDITS));
    credits_release();
    wait_quiet(what);
    offer_mode = MODE_OFF;
    if (results_count - prior != 24)
      fail($sformatf("%s: %0d of 24 results after credits came back", what, results_count - prior));
  endtask

  task automatic test_quarter();
    real rate;
    load_spread(32'h9E37_79B9);
    set_credit_delay(1, 12);
    stream_start(every_slice, 4);
    cycles(300);
    window_open();
    cycles(3000);
    window_close("quarter", rate);
    $display("FIGURE quarter_lookups_per_kcycle %0d", longint'(rate + 0.5));
    stream_stop();
    credit_conservation("quarter");
  endtask

  // Rate with every key on the given slices
  task automatic slice_rate(int slices [$], int window, output real rate);
    set_credit_delay(2, 2);
    stream_start(slices, 1, 1'b0);
    cycles(300);
    window_open();
    cycles(window);
    window_close(test_name, rate);
    stream_stop();
  endtask

  // A second /16 on every slice, at the complement of its spread bucket and
  // with its own full-depth /32, so that every bucket bit is carried both ways
  function automatic bit [31:0] twin_upper(int s);
    return place_to_key(s, 255 - (37 * s + 11) % 256, 21'h0BEEF + 21'(s * 1531),
                        spread_hash_key);
  endfunction

  function automatic void twin_routes(lpm_builder builder);
    for (int s = 0; s < SLICES; s++) begin
      bit [31:0] upper = twin_upper(s);
      bit [31:0] full  = {upper[15:0], ~spread_low[s]};
      builder.add(upper[31:16], full, 32, 20'h40000 + 20'(s * 16) + 1);
      builder.add(upper[31:16], full ^ 32'h1, 31, 20'h40000 + 20'(s * 16) + 2);
    end
  endfunction

  function automatic bit [47:0] twin_key(int s, bit flip);
    return {twin_upper(s), ~spread_low[s] ^ 16'(flip)};
  endfunction

  // Results held back while one slice takes full-depth walks that all end
  // with a leaf read, until the block stops taking lookups. The walks take
  // the same steps and every grant goes to the oldest, so they finish and
  // leave in the order they were accepted.
  task automatic slice_fill(int slice, string what);
    int slices [$];
    int held;
    slices.push_back(slice);
    wait_quiet(what);
    credits_settle();
    order_accepted.delete();
    order_returned.delete();
    log_order = 1'b1;
    credits_hold();
    held = int'(accepted_count);
    stream_start(slices, 1, 1'b0);
    cycles(250);
    held = int'(accepted_count) - held;
    offer_mode = MODE_OFF;
    credits_release();
    stream_stop();
    wait_quiet(what);
    log_order = 1'b0;

    if (held != SLICE_HOLD)
      fail($sformatf("%s: %0d lookups taken with results held, expected %0d", what, held,
                     SLICE_HOLD));
    if (order_returned.size() != order_accepted.size())
      fail($sformatf("%s: %0d results for %0d lookups", what, order_returned.size(),
                     order_accepted.size()));
    else
      foreach (order_returned[i])
        if (order_returned[i] != order_accepted[i]) begin
          fail($sformatf("%s: result %0d has tag %h, expected %h in acceptance order", what, i,
                         order_returned[i], order_accepted[i]));
          break;
        end
  endtask

  task automatic test_one_slice();
    bit [31:0]  hash_key = 32'h3C6E_F372;
    int         slices [$] = '{0};
    real        rate;
    real        floor_rate = CONTEXTS / 26.0 < 0.5 ? CONTEXTS / 26.0 : 0.5;
    int         window = 2000;
    lpm_builder image;

    set_hash_key(hash_key);
    spread_bases(hash_key);
    image = new(hash_key);
    image.node_start = int'(hash_key[7:0]) % 200;
    image.leaf_start = int'(hash_key[15:8]) % 200;
    spread_routes(image, 20'h0);
    twin_routes(image);
    image.build();
    load_image(image, "spread and twin");
    spread_pools(hash_key);

    slice_rate(slices, window, rate);
    $display("FIGURE slice_lookups_per_kcycle %0d", longint'(rate + 0.5));
    // Two lookups of allowance for where the window edges fall
    if (rate * window < floor_rate * 1000.0 * window - 2000.0)
      fail($sformatf("slice 0 sustains %0.1f lookups per 1000 cycles, required %0.1f", rate,
                     floor_rate * 1000.0));

    // Every slice in turn: all its contexts fill while results are held,
    // once with each root bucket, then its rate is measured over a shorter
    // window
    for (int s = 0; s < SLICES; s++) begin
      real       slice_only;
      bit [47:0] spread [$] = slice_keys[s];
      bit [47:0] twins [$];
      twins.push_back(twin_key(s, 1'b0));
      twins.push_back(twin_key(s, 1'b1));
      slices[0] = s;
      slice_keys[s] = '{spread_key(s, 1'b0), spread_key(s, 1'b1)};
      slice_fill(s, $sformatf("slice %0d, bucket %h", s, (37 * s + 11) % 256));
      slice_keys[s] = twins;
      slice_fill(s, $sformatf("slice %0d, bucket %h", s, 255 - (37 * s + 11) % 256));
      slice_keys[s] = {spread, twins};

      stream_start(slices, 1, 1'b0);
      cycles(100);
      window_open();
      cycles(600);
      slice_only = 1000.0 * real'(accepted_count - window_accepted) / 600.0;
      stream_stop();
      $display("slice %0d: %0.1f lookups per 1000 cycles", s, slice_only);
      if (slice_only * 600 < floor_rate * 1000.0 * 600 - 2000.0)
        fail($sformatf("slice %0d sustains %0.1f lookups per 1000 cycles, required %0.1f", s,
                       slice_only, floor_rate * 1000.0));
    end
  endtask

  task automatic test_two_slices();
    int  slices [$] = '{0, 4};
    real rate;
    load_spread(32'hA54F_F53A, 8'h11);
    slice_rate(slices, 2000, rate);
    $display("FIGURE two_slice_lookups_per_kcycle %0d", longint'(rate + 0.5));
    if (rate < 950.0)
      fail($sformatf("slices 0 and 4 sustain %0.1f lookups per 1000 cycles, required 950", rate));
  endtask

  // Three /16s on slice 0 whose tables change between two versions
  function automatic lpm_builder writes_image(bit [31:0] hash_key, bit version);
    lpm_builder builder = new(hash_key);
    for (int n = 0; n < 3; n++) begin
      bit [31:0] upper = place_to_key(0, 200 + n, 21'h1F00 + 21'(n), hash_key);
      bit [31:0] full  = {upper[15:0], 16'hC3A5 ^ 16'(n * 771)};
      bit [19:0] hop   = 20'h20000 + 20'(n * 64) + (version ? 20'h20 : 20'h0);
      builder.add(upper[31:16], full, 32, hop + 1);
      builder.add(upper[31:16], full, 20, hop + 2);
      if (!version)
        builder.add(upper[31:16], full, 24, hop + 3);
      else begin
        builder.add(upper[31:16], full, 28, hop + 4);
        builder.add(upper[31:16], full, 18, hop + 5);
        builder.add(upper[31:16], full ^ 32'h0000_4000, 18, hop + 6);
      end
    end
    builder.build();
    return builder;
  endfunction

  function automatic bit [47:0] writes_key(int n, bit flip, bit [31:0] hash_key);
    bit [31:0] upper = place_to_key(0, 200 + n, 21'h1F00 + 21'(n), hash_key);
    return {upper, 16'hC3A5 ^ 16'(n * 771) ^ 16'(flip)};
  endfunction

  // Ring cycles from the end of a TABLE_READ frame to the end of its
  // response, started at the same phase of the ring against the core clock
  task automatic read_round_trip(int slice, int memory, int word, output int trip);
    bit [23:0] address = table_address(slice, memory, word);
    frame_t    frame;
    bit        ok;
    longint    start;
    while (ring_cycle % 4 != 0)
      @(negedge ring_clk);
    ring_send(make_frame({OP_TABLE_READ, 4'h0, address}), 0);
    start = ring_cycle;
    ring_receive({OP_TABLE_DATA, 4'h0, address}, RESPONSE_TIMEOUT, frame, ok);
    trip = int'(ring_cycle - start);
    if (!ok)
      fail($sformatf("no response to TABLE_READ %h", address));
    else if (frame.words[1] != model.get(slice, memory, word))
      fail($sformatf("TABLE_READ %h returns %h, expected %h", address, frame.words[1],
                     model.get(slice, memory, word)));
  endtask

  task automatic test_writes();
    bit [31:0]    hash_key = 32'h510E_527F;
    lpm_builder   versions [2];
    lpm_builder   sleeping;
    bit [47:0]    keys [$];
    int           slices [$] = '{0};
    table_write_t items [$];
    int           index;
    int           idle_trip;
    int           busy_trip;
    set_hash_key(hash_key);
    versions[0] = writes_image(hash_key, 1'b0);
    versions[1] = writes_image(hash_key, 1'b1);
    load_image(versions[0], "writes A");

    // Every key on slice 0 at full depth while its node banks are written
    foreach (slice_keys[s])
      slice_keys[s].delete();
    for (int n = 0; n < 3; n++) begin
      slice_keys[0].push_back(writes_key(n, 1'b0, hash_key));
      slice_keys[0].push_back(writes_key(n, 1'b1, hash_key));
    end
    // A read of node bank 0 waits 16 cycles for the bank once slice 0 is
    // saturated, which is 14.2 ns, so its response comes at least one ring
    // cycle later than on an idle slice and at most three
    set_credit_delay(1, 3);
    index = find_write(versions[0], 0, 1, 0);
    read_round_trip(0, 1, versions[0].writes[index].word, idle_trip);
    stream_start(slices, 1);
    cycles(200);
    read_round_trip(0, 1, versions[0].writes[index].word, busy_trip);
    $display("TABLE_READ of a saturated bank: %0d ring cycles, %0d when idle", busy_trip,
             idle_trip);
    if (busy_trip < idle_trip + 1 || busy_trip > idle_trip + 3)
      fail($sformatf("TABLE_READ of a saturated bank takes %0d ring cycles, %0d when idle",
                     busy_trip, idle_trip));
    load_image(versions[1], "writes B");
    load_image(versions[0], "writes A");
    cycles(300);
    stream_stop();
    wait_quiet("writes under traffic");
    foreach (versions[0].writes[i])
      if (versions[0].writes[i].memory == MEMORY_ROOT || versions[0].writes[i].level >= 4 ||
          versions[0].writes[i].memory == MEMORY_LEAF)
        items.push_back(versions[0].writes[i]);
    table_check_many(items);

    // Sleeping slices take a new table and read it back
    cycles(300);
    sleeping = new(hash_key);
    for (int s = 1; s < SLICES; s++) begin
      bit [31:0] upper = place_to_key(s, 250, 21'h00777 + 21'(s), hash_key);
      sleeping.add(upper[31:16], {upper[15:0], 16'h1234}, 18, 20'h30000 + 20'(s));
      keys.push_back({upper, 16'h1230});
      keys.push_back({upper, 16'h9F00});
    end
    sleeping.build();
    load_image(sleeping, "sleeping slices", 1'b0);
    table_check_many(sleeping.writes);
    keys.push_back(writes_key(0, 1'b0, hash_key));
    run_keys(keys, 2, "lookups on new tables");
  endtask

  // Polls the BIST state until done
  task automatic bist_follow(int first_state, output bit saw_running);
    bit [31:0] value;
    int        state = first_state;
    longint    sent;
    saw_running = 1'b0;
    repeat (200) begin
      sent = cycle;
      reg_read(REG_BIST, value);
      if (int'(value[1:0]) < state)
        fail($sformatf("BIST state went from %0d back to %0d", state, value[1:0]));
      state = int'(value[1:0]);
      if (state == BIST_RUNNING)
        saw_running = 1'b1;
      if (state == BIST_DONE)
        break;
      // No lookup is taken while the block drains or runs its marches
      foreach (accept_log[i])
        if (accept_log[i] <= sent && accept_log[i] > bist_draining_seen + 2)
          fail($sformatf("lookup accepted at cycle %0d while BIST was draining or running",
                         accept_log[i]));
      accept_log.delete();
    end
    if (state != BIST_DONE)
      fail("BIST never reported done");
  endtask

  task automatic test_bist();
    bit [31:0]    value;
    bit           saw_running;
    lpm_tables    cleared;
    table_write_t items [$];
    load_spread(32'h1234_5678, 8'hFF, 1'b1, 1'b1);
    reg_expect(REG_BIST, BIST_IDLE, 32'h3, "BIST state after reset");

    // Results are held back so that the request finds lookups in flight
    set_credit_delay(2, 2);
    stream_start(every_slice, 1);
    cycles(300);
    credits_hold();
    cycles(60);
    reg_write(REG_BIST, 32'h1);
    reg_read(REG_BIST, value);
    if (value[1:0] != BIST_DRAINING)
      fail($sformatf("BIST state %0d with results held, expected draining", value[1:0]));

    // Lookups taken from here on see the cleared tables
    bist_draining_seen = cycle;
    cleared = model.copy();
    cleared.fill_zero();
    model = cleared;
    accept_log.delete();
    log_accepts = 1'b1;
    cycles(100);
    credits_release();
    bist_follow(BIST_DRAINING, saw_running);
    log_accepts = 1'b0;
    if (!saw_running)
      fail("BIST never reported running");

    reg_expect(REG_BIST_FAIL_LO, 32'h0, 32'hFFFF_FFFF, "BIST fail bits 0 to 31");
    reg_expect(REG_BIST_FAIL_HI, 32'h0, 32'h0001_FFFF, "BIST fail bits 32 to 48");
    bist_listing("BIST with results held");
    cycles(200);
    stream_stop();
    wait_quiet("after BIST");

    // Every root way reads back invalid, and sleeping slices take writes again
    for (int s = 0; s < SLICES; s++)
      items.push_back(place(s, MEMORY_ROOT, (37 * s + 11) % 256));
    items.push_back(place(3, 1, 0));
    items.push_back(place(6, MEMORY_LEAF, 1));
    table_check_many(items);
    cycles(200);
    table_write(5, MEMORY_ROOT, 9, {64'h0, 32'h8000_1234, 32'h0});
    table_check(5, MEMORY_ROOT, 9);

    bist_last_accept();
  endtask

  // Sends a BIST write whose last word leaves at a fixed phase of the ring
  // against the core clock, and returns the core cycle at that edge
  task automatic bist_request(output longint sent);
    real phase;
    do begin
      @(negedge ring_clk);
      phase = $realtime / period_ns - $floor($realtime / period_ns);
    end while (phase < 0.4 || phase >= 0.65);
    ring_send(frame_add(make_frame({OP_REG_WRITE, 4'h0, 16'h0, REG_BIST}), 32'h1), 0);
    sent = cycle;
  endtask

  // Returns the cycle at whose falling edge lk_ready is first seen low
  task automatic ready_fall(longint sent, output longint low);
    do
      @(negedge clk);
    while (lk_ready === 1'b1 && cycle < sent + 500);
    low = cycle;
    if (lk_ready === 1'b1)
      fail("lk_ready still high 500 cycles after a BIST write");
  endtask

  task automatic bist_clean(string what);
    reg_expect(REG_BIST_FAIL_LO, 32'h0, 32'hFFFF_FFFF, {what, ", fail bits 0 to 31"});
    reg_expect(REG_BIST_FAIL_HI, 32'h0, 32'h0001_FFFF, {what, ", fail bits 32 to 48"});
    bist_listing(what);
  endtask

  function automatic string bist_sram_name(int index);
    int slice = index / 6;
    int memory = index % 6;
    if (index == 6 * SLICES)
      return "u_tag_sram";
    if (memory == 0)
      return $sformatf("u_slice_%0d.u_root_sram", slice);
    if (memory == 5)
      return $sformatf("u_slice_%0d.u_leaf_sram", slice);
    return $sformatf("u_slice_%0d.g_node[%0d].u_node_sram", slice, memory - 1);
  endfunction

  // One line for each SRAM's fail bit. The checks stay with bist_clean, and a
  // register that gives no response lists its SRAMs as unread.
  task automatic bist_listing(string what);
    int        srams = 6 * SLICES + 1;
    bit [31:0] low;
    bit [31:0] high;
    bit        low_ok;
    bit        high_ok;
    bit [63:0] bits;
    bit        read_ok;
    string     outcome;
    int        failed = 0;
    int        unread = 0;

    reg_read_maybe(REG_BIST_FAIL_LO, RESPONSE_TIMEOUT, low, low_ok);
    if (!low_ok)
      fail($sformatf("no response to REG_READ %h", REG_BIST_FAIL_LO));
    reg_read_maybe(REG_BIST_FAIL_HI, RESPONSE_TIMEOUT, high, high_ok);
    if (!high_ok)
      fail($sformatf("no response to REG_READ %h", REG_BIST_FAIL_HI));
    bits = {high, low};

    $display("BIST listing: %s", what);
    for (int index = 0; index < srams; index++) begin
      read_ok = index < 32 ? low_ok : high_ok;
      if (!read_ok) begin
        outcome = "unread";
        unread++;
      end else if (bits[index]) begin
        outcome = "fail";
        failed++;
      end else begin
        outcome = "pass";
      end
      $display("BIST sram %0d %s %s", index, bist_sram_name(index), outcome);
    end
    if (unread == 0)
      $display("BIST summary: %0d SRAMs, %0d failed", srams, failed);
    else
      $display("BIST summary: %0d SRAMs, %0d failed, %0d unread", srams, failed, unread);
  endtask

  // Lookups taken at the edge of the BIST write or the one after it, on an
  // otherwise idle block, must finish before the march starts. The edge is
  // found from lk_ready on a first request, then the offer is swept across
  // it to cover a cycle of jitter in the ring crossing.
  task automatic bist_last_accept();
    bit [47:0] keys [$] = '{spread_key(2, 1'b0), spread_key(5, 1'b1)};
    lpm_tables cleared;
    bit        saw_running;
    bit        last_edge = 1'b0;
    longint    sent;
    longint    low;
    longint    first;
    int        delay;

    // Drain time of the idle block
    wait_quiet("before BIST on the idle block");
    cycles(100);
    accept_log.delete();
    bist_request(sent);
    ready_fall(sent, low);
    bist_draining_seen = low - 1;
    delay = int'(low - sent);
    note($sformatf("lk_ready seen low %0d cycles after the BIST write", delay));
    bist_follow(BIST_IDLE, saw_running);
    bist_clean("BIST on the idle block");
    cleared = model.copy();
    cleared.fill_zero();
    model = cleared;

    // Offers that start before and after the edge
    for (int offset = delay - 3; offset <= delay; offset++) begin
      accept_log.delete();
      log_accepts = 1'b1;
      bist_request(sent);
      manual_gap  = 0;
      manual_next = sent + offset;
      manual_keys = keys;
      offer_mode  = MODE_MANUAL;
      ready_fall(sent, low);
      first = accept_log.size() > 0 ? accept_log[0] : -1;
      bist_draining_seen = low - 1;
      if (first == low)
        last_edge = 1'b1;
      if (first >= 0 && first <= low)
        note($sformatf("BIST write at cycle %0d, first lookup taken at cycle %0d", low - 1, first));
      bist_follow(BIST_IDLE, saw_running);
      log_accepts = 1'b0;
      if (!saw_running)
        fail("BIST never reported running");
      wait_quiet("lookups around the BIST write");
      offer_mode = MODE_OFF;
      bist_clean($sformatf("BIST with lookups offered %0d cycles after the write", offset));
    end

    if (!last_edge)
      fail("no lookup was taken at the last edge before lk_ready fell");
  endtask

  // Core reset in mid-traffic, followed by a lookup and a ring access in the
  // first cycle after it. A frame that starts in the first ring cycle may be
  // dropped whole, and one that starts 8 ring cycles later must be taken.
  // The ring is idle when the reset comes, so every frame on rg_out after it
  // must answer one of the accesses that follow.
  task automatic core_reset_in_traffic(int length, bit clogged, table_write_t reset_items [$]);
    bit [31:0] value;
    bit        ok;
    longint    frames;
    int        asked;
    stream_start(every_slice, 1);
    cycles(400);

    // With results held, every queue and context in the block is full when
    // the reset comes
    if (clogged) begin
      credits_hold();
      cycles(200);
    end
    ring_expect_nothing("before a core reset in traffic", 0);
    frames        = rx_count;
    reset_request = length;
    wait (!rst_n);
    credits_release();
    wait (rst_n);
    if (rx_count != frames || rx_current.length > 0)
      fail($sformatf("ring frame%s started on rg_out during a core reset with no access sent",
                     frame_text(rx_current.length > 0 ? rx_current : rx_frames[$])));
    reg_read_maybe(REG_HASH_KEY, 40, value, ok);
    if (ok && value != model.hash_key)
      fail($sformatf("HASH_KEY reads %h after a core reset, expected %h", value, model.hash_key));
    if (!ok)
      note("ring access in the first cycle after the core reset was dropped");
    reg_expect(REG_HASH_KEY, model.hash_key, 32'hFFFF_FFFF, "ring access after core reset");
    cycles(300);
    stream_stop();
    wait_quiet("after core reset");

    // Tables survive the reset, and no response appears that was not asked for
    table_check_many(reset_items);
    ring_expect_nothing("after core reset");
    asked = reset_items.size() + 1 + (ok ? 1 : 0);
    if (rx_count - frames != asked)
      fail($sformatf("%0d ring frames on rg_out after a core reset, for %0d responses",
                     rx_count - frames, asked));
  endtask

  // Core reset while a leaf response is on rg_out. A first core reset empties
  // the response crossing, so the response is the first frame that it passes
  // and the reset falls on a commit count of 1 with no frame yet read. No
  // ring access is made between the two resets, because a response there
  // would keep the reset from stepping the count back to the frames read.
  // The second reset is a one-cycle pulse taken after the header has left,
  // and the frame must still leave whole, with nothing behind it.
  task automatic response_across_reset(int slice, int word);
    bit [23:0] address = table_address(slice, MEMORY_LEAF, word);
    bit [31:0] header  = {OP_TABLE_DATA, 4'h0, address};
    frame_t    frame;
    bit        seen;
    bit        ok;
    longint    deadline;

    // Empty crossing
    wait_quiet("before a core reset in a response");
    ring_expect_nothing("before a core reset in a response", 0);
    reset_request = 1;
    wait (!rst_n);
    wait (rst_n);
    ring_idle(20);
    ring_expect_nothing("core reset with the ring idle", 0);

    // Reset pulse behind the header
    ring_send(make_frame({OP_TABLE_READ, 4'h0, address}), 0);
    seen     = 1'b0;
    deadline = ring_cycle + RESPONSE_TIMEOUT;
    while (!seen && ring_cycle < deadline) begin
      @(negedge ring_clk);
      seen = rg_out_valid === 1'b1 && rg_out_data == header;
    end
    if (!seen)
      fail($sformatf("no response to TABLE_READ %h before a core reset", address));
    reset_request = 1;
    wait (!rst_n);
    wait (rst_n);

    ring_receive(header, RESPONSE_TIMEOUT, frame, ok);
    if (!ok || frame.length != 1 + word_count(MEMORY_LEAF))
      fail($sformatf("leaf response with a core reset after its header arrives as%s",
                     frame_text(frame)));
    else if (model.written[slice][MEMORY_LEAF][word] &&
             {frame.words[4], frame.words[3], frame.words[2], frame.words[1]} !=
             model.get(slice, MEMORY_LEAF, word))
      fail($sformatf("leaf response with a core reset after its header returns%s",
                     frame_text(frame)));
    ring_expect_nothing("leaf response across a core reset", 30);
    reg_expect(REG_HASH_KEY, model.hash_key, 32'hFFFF_FFFF, "HASH_KEY after a core reset in a response");
    table_check(slice, MEMORY_LEAF, word);
  endtask

  task automatic test_core_reset();
    table_write_t items [$];
    lpm_builder   image;

    // Hash key 0 is also the reset value, so the tables stay valid
    set_hash_key(32'h0);
    spread_bases(32'h0);
    image = spread_image(32'h0, 8'hFF, 1'b1);
    load_image(image, "spread");
    spread_pools(32'h0, 8'hFF, 1'b1);
    for (int s = 0; s < SLICES; s++)
      for (int m = 0; m < MEMORIES; m++)
        items.push_back(image.writes[find_write(image, s, m, m == 0 ? 0 : m - 1)]);
    set_credit_delay(10, 40);
    core_reset_in_traffic(1, 1'b0, items);
    core_reset_in_traffic(100, 1'b1, items);
    core_reset_in_traffic(1, 1'b1, items);
    response_across_reset(2, image.writes[find_write(image, 2, MEMORY_LEAF, 0)].word);
    set_credit_delay(1, 5);
    credit_conservation("core reset");
  endtask

  // Ring reset while a frame for another node passes through. The frame
  // leaves cut short after the word sampled with ring_rst_n low, since the
  // node is in reset from the third edge after it and a word takes two edges
  // from rg_in to rg_out. The tail repeats a header for a node further on,
  // which would be forwarded if any of it were taken as a frame start. The
  // leaf write that follows has its header sampled 7 ring cycles after
  // ring_rst_n rises, so it must be taken.
  task automatic forwarded_frame_reset(int leaf_word);
    int         reset_word = 4;
    frame_t     frame = make_frame({OP_REG_WRITE, 4'h2, 16'h0, REG_ERROR});
    frame_t     expected;
    frame_t     seen;
    bit [127:0] data;
    bit         ok;

    reg_write(REG_ERROR, 32'h3F);
    for (int i = 1; i <= reset_word; i++)
      frame = frame_add(frame, 32'hC0DE_0000 + 32'(i));
    expected = frame;
    expected.words[0][27:24] = 4'h1;
    for (int i = 0; i < 6; i++)
      frame = frame_add(frame, {OP_REG_READ, 4'h2, 24'h000004});
    ring_send(frame, 1, reset_word);

    data = model.get(1, MEMORY_LEAF, leaf_word);
    data[19:0] = 20'h0BEEF;
    table_write(1, MEMORY_LEAF, leaf_word, data);
    table_check(1, MEMORY_LEAF, leaf_word);

    ring_receive(expected.words[0], RESPONSE_TIMEOUT, seen, ok);
    if (!ok)
      fail("frame cut by a ring reset: nothing forwarded");
    else if (seen.length != expected.length || seen.words != expected.words)
      fail($sformatf("frame cut by a ring reset after word %0d arrives as%s, expected%s",
                     reset_word, frame_text(seen), frame_text(expected)));
    ring_expect_nothing("ring reset in a forwarded frame");
    reg_expect(REG_HASH_KEY, model.hash_key, 32'hFFFF_FFFF, "HASH_KEY after a ring reset in a forwarded frame");
    error_expect(6'h00, "ring reset in a forwarded frame");
  endtask

  // A ring reset abandons a FENCE that waits for held results (interface,
  // sections 10.2 and 11), so the frames after the reset do not queue behind
  // it. Twelve two-word register writes, the first header sampled 7 ring
  // cycles after ring_rst_n rises, would overflow the request crossing if
  // they did.
  task automatic fence_ring_reset();
    int        slices [$] = '{1, 2, 5, 6};
    bit [47:0] keys [$];
    bit [31:0] value;
    bit        ok;
    longint    prior;
    longint    deadline;

    wait_quiet("before a FENCE across a ring reset");
    credits_hold();
    for (int i = 0; i < 40; i++)
      keys.push_back(spread_key(slices[i % 4], i[2]));
    prior       = accepted_count;
    deadline    = cycle + 1000;
    manual_keys = keys;
    manual_gap  = 0;
    manual_next = cycle;
    offer_mode  = MODE_MANUAL;
    while (accepted_count - prior < 40 && cycle < deadline)
      @(negedge clk);
    offer_mode = MODE_OFF;
    if (accepted_count - prior != 40)
      fail($sformatf("bench: %0d of 40 lookups taken with results held", accepted_count - prior));
    cycles(50);

    ring_send(make_frame({OP_FENCE, 4'h0, 24'h0}), 8);
    ring_expect_nothing("FENCE while results are held, before a ring reset", 10);

    // Two reset cycles, then 7 idle cycles from the rise
    ring_idle(2, 1'b1);
    ring_idle(7);
    for (int i = 0; i < 12; i++)
      ring_send(frame_add(make_frame({OP_REG_WRITE, 4'h0, 16'h0, REG_HASH_KEY}),
                          32'h7E5E_7000 + 32'(i)), 1);

    // Results are still held back
    reg_read_maybe(REG_HASH_KEY, RESPONSE_TIMEOUT, value, ok);
    if (!ok)
      fail("no response to REG_READ after a ring reset, with a FENCE waiting before the reset");
    else if (value != 32'h7E5E_700B)
      fail($sformatf("HASH_KEY reads %h after twelve writes behind a ring reset, expected 7e5e700b",
                     value));
    credits_release();
    wait_quiet("FENCE across a ring reset");
    ring_expect_nothing("FENCE abandoned by a ring reset", 30);
    reg_expect(REG_HASH_KEY, 32'h7E5E_700B, 32'hFFFF_FFFF, "HASH_KEY after writes behind a ring reset");
    error_expect(6'h00, "writes behind a ring reset");
  endtask

  task automatic test_ring_reset();
    bit [31:0]  hash_key = 32'hA5A5_1234;
    lpm_builder image;
    int         index;
    int         leaf_word;
    bit [127:0] data;
    bit [127:0] spare;
    bit [127:0] seen;
    bit [31:0]  value;
    bit         ok;
    frame_t     frame;

    set_hash_key(hash_key);
    spread_bases(hash_key);
    image = spread_image(hash_key, 8'h66);
    load_image(image, "spread");
    spread_pools(hash_key, 8'h66, 1'b1);
    spare = {2'b00, 42'h0, 42'h0, 1'b1, 5'd16, 16'h1111, 20'h11111};
    table_write(2, MEMORY_LEAF, 250, spare);
    set_credit_delay(2, 4);
    stream_start(every_slice, 1);
    cycles(200);

    // Reset in the middle of the leaf frame that the /32 of slice 1 uses;
    // the frame and its tail are lost
    index     = find_write(image, 1, MEMORY_LEAF, 0);
    leaf_word = image.writes[index].word;
    data      = model.get(1, MEMORY_LEAF, leaf_word);
    frame     = make_frame({OP_TABLE_WRITE, 4'h0, table_address(1, MEMORY_LEAF, leaf_word)});
    for (int i = 0; i < 4; i++)
      frame = frame_add(frame, {12'hBAD, 20'(i)});
    ring_send(frame, 9, 3);
    table_check(1, MEMORY_LEAF, leaf_word);

    // Frames after it work
    data[19:0] = 20'h0600D;
    table_write(1, MEMORY_LEAF, leaf_word, data);
    table_check(1, MEMORY_LEAF, leaf_word);
    ring_send(frame_add(make_frame({OP_REG_WRITE, 4'h2, 16'h0, REG_HASH_KEY}), 32'hFFFF_0000), 1);
    ring_receive({OP_REG_WRITE, 4'h1, 16'h0, REG_HASH_KEY}, RESPONSE_TIMEOUT, frame, ok);
    if (!ok)
      fail("frame for another node not forwarded after a ring reset");

    // A write in the first ring cycle after a reset lands whole or not at all
    ring_reset_pulse();
    frame = make_frame({OP_TABLE_WRITE, 4'h0, table_address(2, MEMORY_LEAF, 250)});
    data  = {2'b00, 42'h0, 42'h0, 1'b1, 5'd16, 16'h2222, 20'h22222};
    for (int i = 0; i < 4; i++)
      frame = frame_add(frame, data[32 * i +: 32]);
    ring_send(frame, 8);
    table_read(2, MEMORY_LEAF, 250, seen, ok);
    if (ok && seen != spare && seen != data)
      fail($sformatf("leaf written across a ring reset reads %h", seen));
    if (ok)
      model.put(2, MEMORY_LEAF, 250, seen);
    if (ok && seen == spare)
      note("write in the first ring cycle after the reset was dropped");

    // A read in the first ring cycle after a reset
    ring_reset_pulse();
    reg_read_maybe(REG_HASH_KEY, 40, value, ok);
    if (ok && value != hash_key)
      fail($sformatf("HASH_KEY reads %h after a ring reset", value));
    if (!ok)
      note("read in the first ring cycle after the reset was dropped");
    reg_expect(REG_HASH_KEY, hash_key, 32'hFFFF_FFFF, "HASH_KEY after ring resets");

    // Reset in a forwarded frame, then a write, a read and lookups
    forwarded_frame_reset(leaf_word);
    cycles(200);
    stream_stop();

    fence_ring_reset();
    set_hash_key(hash_key);
    reg_expect(REG_HASH_KEY, hash_key, 32'hFFFF_FFFF, "HASH_KEY restored");

    // The reset empties the response crossing, so the leaf response takes
    // its words 0 to 4 and the register response words 5 and 6
    ring_idle(2, 1'b1);
    ring_idle(7);
    queued_responses(2, 250);
  endtask

  // Lookups well apart, so each TCAM result pairs only with its own key
  task automatic isolated_lookup(bit [47:0] key, int fault, string what);
    bit [47:0] keys [$];
    keys.push_back(key);
    if (fault != 0)
      tcam_fault[key] = fault;
    cycles(20);
    run_keys(keys, 0, what);
    cycles(20);
    tcam_fault.delete(key);
  endtask

  // A dropped frame sends no response and sets error bit 2
  task automatic malformed(frame_t frame, string what);
    bit [31:0] value;
    ring_send(frame, 8);
    reg_read(REG_ERROR, value);
    if (rx_frames.size() > 0)
      fail($sformatf("%s: answered with%s", what, frame_text(rx_frames[0])));
    rx_frames.delete();
    if (value[5:0] != 6'h04)
      fail($sformatf("%s: error bits %h, expected 04", what, value[5:0]));
    reg_write(REG_ERROR, 32'h3F);
  endtask

  // A leaf read followed by forwarded frames after two idle cycles instead of
  // eight, so that its response is inserted while frames keep arriving and
  // their words queue in the forwarding FIFO. Every frame must pass whole and
  // in order, and ERROR[4] is set exactly when a forwarded frame was dropped.
  task automatic forward_stress();
    bit [23:0] address = table_address(3, MEMORY_LEAF, 0);
    frame_t    sent [$];
    frame_t    frame;
    frame_t    seen;
    bit        ok;
    int        lost = 0;
    longint    delay;
    longint    fastest = -1;
    longint    slowest = -1;
    bit [31:0] value;

    for (int k = 0; k < 8; k++) begin
      if (k % 2 == 0)
        frame = make_frame({OP_TABLE_WRITE, 4'(1 + k % 3), table_address(7, 1, 8'h70 + 8'(k))});
      else
        frame = make_frame({OP_TABLE_DATA, 4'h0, table_address(7, MEMORY_LEAF, 8'h70 + 8'(k))});
      for (int i = 1; i < 12; i++)
        frame = frame_add(frame, {8'hF0, 8'(k), 16'(i)});
      sent.push_back(frame);
    end

    rx_frames.delete();
    tx_starts.delete();
    tx_logging = 1'b1;
    ring_send(make_frame({OP_TABLE_READ, 4'h0, address}), 2);
    foreach (sent[k])
      ring_send(sent[k], 2);
    tx_logging = 1'b0;

    ring_receive({OP_TABLE_DATA, 4'h0, address}, RESPONSE_TIMEOUT, seen, ok);
    if (!ok || seen.length != 5)
      fail($sformatf("leaf read among forwarded frames: response%s", frame_text(seen)));
    else if (model.written[3][MEMORY_LEAF][0] &&
             {seen.words[4], seen.words[3], seen.words[2], seen.words[1]} !=
             model.get(3, MEMORY_LEAF, 0))
      fail($sformatf("leaf read among forwarded frames returns%s", frame_text(seen)));

    foreach (sent[k]) begin
      frame = sent[k];
      if (!frame.words[0][31])
        frame.words[0][27:24] = frame.words[0][27:24] - 4'h1;
      ring_receive(frame.words[0], 40, seen, ok);
      if (!ok) begin
        lost++;
        continue;
      end
      if (seen.length != frame.length || seen.words != frame.words)
        fail($sformatf("forwarded frame %0d arrives as%s", k, frame_text(seen)));
      if (tx_starts.size() == sent.size() + 1) begin
        delay = longint'(seen.first_cycle) - tx_starts[k + 1];
        if (fastest < 0 || delay < fastest)
          fastest = delay;
        if (delay > slowest)
          slowest = delay;
      end
    end
    if (tx_starts.size() != sent.size() + 1)
      fail($sformatf("bench: %0d frame starts logged for %0d frames", tx_starts.size(),
                     sent.size() + 1));
    note($sformatf("forwarded frames behind a response: %0d lost, delay %0d to %0d ring cycles",
                   lost, fastest, slowest));

    // The response makes the frames behind it wait, which is what fills the FIFO
    if (lost == 0 && slowest - fastest < 5)
      fail($sformatf("forwarded frames waited at most %0d ring cycles behind the response",
                     slowest - fastest));
    reg_read(REG_ERROR, value);
    if (value[5:0] != (lost > 0 ? 6'h10 : 6'h00))
      fail($sformatf("forwarding with %0d frames lost: error bits %h", lost, value[5:0]));
    reg_write(REG_ERROR, 32'h3F);
    ring_expect_nothing("forwarding behind a response");
  endtask

  // A FENCE that waits for held results keeps the configuration engine busy,
  // so register writes sent after it fill the 16-word request crossing. The
  // ninth two-word frame finds no room, is dropped and sets ERROR[4]. Slice
  // 0 is left out, since its tables now give depth errors.
  task automatic crossing_overflow(bit [31:0] hash_key);
    int        slices [$] = '{3, 4, 5};
    frame_t    frame;
    bit        ok;

    set_credit_delay(1, 3);
    credits_hold();
    stream_start(slices, 2);
    cycles(150);
    stream_stop();
    if (live_lookups() <= RESULT_CREDITS)
      fail($sformatf("bench: %0d lookups in flight before the FENCE", live_lookups()));

    ring_send(make_frame({OP_FENCE, 4'h0, 24'h0}), 8);
    for (int i = 0; i < 12; i++)
      ring_send(frame_add(make_frame({OP_REG_WRITE, 4'h0, 16'h0, REG_HASH_KEY}),
                          32'h5EED_0000 + 32'(i)), 1);
    ring_expect_nothing("FENCE while results are held", 10);
    credits_release();
    ring_receive({OP_FENCE_DONE, 4'h0, 24'h0}, RESPONSE_TIMEOUT, frame, ok);
    if (!ok)
      fail("no FENCE response after results were released");
    wait_quiet("request crossing overflow");

    // Writes run in ring order, so the key shows the last frame that fitted
    reg_expect(REG_HASH_KEY, 32'h5EED_0007, 32'hFFFF_FFFF, "HASH_KEY after a full request crossing");
    error_expect(6'h10, "request crossing overflow");

    // The key must be back before the next lookup
    set_hash_key(hash_key);
    reg_expect(REG_HASH_KEY, hash_key, 32'hFFFF_FFFF, "HASH_KEY restored");
  endtask

  task automatic test_errors();
    bit [31:0]  hash_key = 32'h0BAD_F00D;
    lpm_builder image;
    int         index;
    bit [127:0] data;
    bit         saw_running;
    frame_t     frame;

    set_hash_key(hash_key);
    spread_bases(hash_key);
    image = spread_image(hash_key, 8'h39);
    load_image(image, "spread");
    spread_pools(hash_key, 8'h39);
    set_credit_delay(1, 3);
    reg_write(REG_ERROR, 32'h3F);
    error_expect(6'h00, "error register at start");

    // TCAM result late, missing and extra
    isolated_lookup(spread_key(4, 1), FAULT_LATE, "late TCAM result");
    error_expect(6'h03, "late TCAM result");
    isolated_lookup(spread_key(5, 0), FAULT_MISSING, "missing TCAM result");
    error_expect(6'h01, "missing TCAM result");
    tcam_extra_at = cycle + 20;
    cycles(40);
    isolated_lookup(spread_key(3, 0), 0, "lookup after the extra TCAM result");
    error_expect(6'h02, "extra TCAM result");

    // Walk past level 5
    index = find_write(image, 0, 1 + 5 % 4, 5);
    data  = image.writes[index].data;
    data[17 + (spread_low[0][0] ? 4 : 0)] = 1'b1;
    table_write(0, image.writes[index].memory, image.writes[index].word, data);
    table_check(0, image.writes[index].memory, image.writes[index].word);
    isolated_lookup(spread_key(0, 0), 0, "depth error");
    error_expect(6'h20, "depth error");

    // Frames for other nodes pass untouched
    frame = frame_add(make_frame({OP_TABLE_WRITE, 4'h3, table_address(3, 1, 0)}), 32'h1234_5678);
    ring_send(frame, 1);
    frame.words[0][27:24] = 4'h2;
    ring_receive(frame.words[0], RESPONSE_TIMEOUT, frame, saw_running);
    if (!saw_running)
      fail("unaddressed TABLE_WRITE not forwarded");

    // Malformed frames for this node are dropped
    malformed(make_frame({4'h7, 4'h0, 24'h0}), "unknown opcode 7");
    malformed(make_frame({4'h0, 4'h0, 24'h0}), "unknown opcode 0");
    malformed(frame_add(frame_add(make_frame({OP_TABLE_WRITE, 4'h0, table_address(3, 2, 0)}),
                                  32'hDEAD_0001), 32'hDEAD_0002),
              "node write with two data words");
    frame = make_frame({OP_TABLE_WRITE, 4'h0, table_address(3, MEMORY_LEAF, 0)});
    for (int i = 0; i < 3; i++)
      frame = frame_add(frame, 32'hDEAD_0000 + 32'(i));
    malformed(frame, "leaf write with three data words");
    malformed(frame_add(make_frame({OP_TABLE_WRITE, 4'h0, 4'h0, 3'd3, 3'd6, 14'h0}), 32'h1),
              "table write to memory 6");
    malformed(make_frame({OP_TABLE_READ, 4'h0, 4'h0, 3'd3, 3'd1, 6'h01, 8'h0}),
              "table read with reserved address bits");
    malformed(frame_add(make_frame({OP_TABLE_READ, 4'h0, table_address(3, 1, 0)}), 32'h0),
              "table read with a data word");
    malformed(make_frame({OP_REG_READ, 4'h0, 24'h000005}), "read of register 5");
    malformed(make_frame({OP_REG_WRITE, 4'h0, 24'h000000}), "register write without data");
    begin
      table_write_t items [$];
      items.push_back(place(3, 1, 0));
      items.push_back(place(3, 2, 0));
      items.push_back(place(3, MEMORY_LEAF, 0));
      table_check_many(items);
    end

    // Forwarding FIFO and request crossing
    forward_stress();
    crossing_overflow(hash_key);
    isolated_lookup(spread_key(3, 1), 0, "lookup after ring overflows");
    table_check(3, MEMORY_LEAF, 0);
    error_expect(6'h00, "after ring overflows");

    // Table accesses while BIST runs are dropped
    wait_quiet("before BIST");
    reg_write(REG_BIST, 32'h1);
    table_write(1, MEMORY_ROOT, 3, {64'h0, 32'h8765_4321, 32'h8123_4567});
    ring_send(make_frame({OP_TABLE_READ, 4'h0, table_address(1, MEMORY_ROOT, 3)}), 8);
    model.fill_zero();
    bist_draining_seen = cycle;
    bist_follow(BIST_IDLE, saw_running);
    ring_expect_nothing("table read during BIST");
    error_expect(6'h08, "table access during BIST");
    table_check(1, MEMORY_ROOT, 3);
  endtask

  // Routes and keys typed into a case file
  function automatic void read_case(string path, lpm_builder builder, bit [19:0] hop_offset,
                                    ref bit [47:0] keys [$]);
    int        file;
    string     line;
    int        vrf;
    int        octet [4];
    int        length;
    bit [19:0] next_hop;
    int        override;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "route %d %d.%d.%d.%d %d %h %d", vrf, octet[0], octet[1], octet[2],
                  octet[3], length, next_hop, override) == 8) begin
        if (builder != null)
          builder.add(16'(vrf), {8'(octet[0]), 8'(octet[1]), 8'(octet[2]), 8'(octet[3])}, length,
                      next_hop + hop_offset, override[0]);
      end else if ($sscanf(line, "key %d %d.%d.%d.%d", vrf, octet[0], octet[1], octet[2],
                           octet[3]) == 5)
        keys.push_back({16'(vrf), 8'(octet[0]), 8'(octet[1]), 8'(octet[2]), 8'(octet[3])});
    end
    $fclose(file);
  endfunction

  // The case file's split node, three /16s on one root bucket, and part of
  // the spread set; all of it is loaded again under a new hash key.
  function automatic void tables_routes(lpm_builder builder, bit [19:0] hop_offset,
                                        bit [31:0] place_key);
    bit [47:0] unused [$];
    read_case("tests/cases/tables.routes", builder, hop_offset, unused);
    for (int n = 0; n < 3; n++) begin
      bit [31:0] upper = place_to_key(3, 77, 21'h15555 + 21'(n), place_key);
      builder.add(upper[31:16], {upper[15:0], 16'h0}, 16, 20'h00200 + 20'(n) + hop_offset);
      builder.add(upper[31:16], {upper[15:0], 16'h5500}, 24, 20'h00210 + 20'(n) + hop_offset);
    end
    spread_routes(builder, hop_offset, 8'h0F);
  endfunction

  function automatic void tables_keys(ref bit [47:0] keys [$], input bit [31:0] place_key);
    read_case("tests/cases/tables.routes", null, 20'h0, keys);
    for (int n = 0; n < 3; n++) begin
      bit [31:0] upper = place_to_key(3, 77, 21'h15555 + 21'(n), place_key);
      keys.push_back({upper, 16'h0001});
      keys.push_back({upper, 16'h5510});
    end
    for (int s = 0; s < 4; s++) begin
      keys.push_back(spread_key(s, 0));
      keys.push_back(spread_key(s, 1));
      keys.push_back(spread_key(s, 0) ^ 48'h8000);
      foreach (spread_middle[s][n])
        keys.push_back(spread_key(s, 0) ^ (48'h1 << (31 - spread_middle[s][n])));
    end
  endfunction

  // Rich tries
  // One /16 on every slice with a node of eight children at levels 0 to 3
  // and three at level 4. The children of each full node carry the internal
  // bitmaps below, indexed by the child's value, so that every internal bit
  // is the only match of some key in every lane, and leaf buckets whose last
  // entry is the longest or the only match. Child 3 is the next full node.
  localparam bit [6:0] RICH_INTERNAL [8] = '{7'b0000001, 7'b0000110, 7'b1111000, 7'b0000000,
                                             7'b1010001, 7'b0111000, 7'b0000010, 7'b0000100};
  localparam bit [6:0] RICH_LAST     [8] = '{7'b0000110, 7'b0000000, 7'b0000000, 7'b0000000,
                                             7'b0000001, 7'b0000000, 7'b0000000, 7'b0000011};

  function automatic bit [31:0] rich_upper(int s, bit [31:0] hash_key);
    return place_to_key(s, ((37 * s + 11) % 256) ^ 8'hA5, 21'h1B00D + 21'(s * 977), hash_key);
  endfunction

  // Path of child v of the full node at level L, as dst[15:0] bits
  function automatic bit [15:0] rich_path(int level, int v);
    bit [15:0] path = '0;
    for (int l = 0; l < level; l++)
      path = path | (16'd3 << (13 - 3 * l));
    return path | (16'(v) << (13 - 3 * level));
  endfunction

  function automatic bit [6:0] rich_internal(int level, int v);
    return level == 4 ? RICH_LAST[v] : RICH_INTERNAL[v];
  endfunction

  function automatic void rich_routes(lpm_builder builder, bit [31:0] hash_key);
    for (int s = 0; s < SLICES; s++) begin
      bit [31:0] upper = rich_upper(s, hash_key);
      builder.add(upper[31:16], {upper[15:0], 16'h0}, 16, 20'h50000 + 20'(s << 12));
      for (int level = 0; level < 5; level++)
        for (int v = 0; v < 8; v++) begin
          bit [15:0] path  = rich_path(level, v);
          int        depth = 3 * level + 3;
          bit [6:0]  bits  = rich_internal(level, v);
          bit [19:0] hop   = 20'h50000 + 20'(s << 12) + 20'(level << 8) + 20'(v << 4);
          for (int b = 0; b < 7; b++)
            if (bits[b]) begin
              int j = b >= 3 ? 2 : (b >= 1 ? 1 : 0);
              int x = b - ((1 << j) - 1);
              builder.add(upper[31:16], {upper[15:0], path | 16'(x << (16 - depth - j))},
                          16 + depth + j, hop + 20'(b));
            end
        end
    end
  endfunction

  // Every value of a child's own key bits, slices interleaved
  function automatic void rich_keys(ref bit [47:0] keys [$], input bit [31:0] hash_key);
    bit [47:0] per_slice [SLICES][$];
    for (int s = 0; s < SLICES; s++) begin
      bit [31:0] upper = rich_upper(s, hash_key);
      for (int level = 0; level < 5; level++)
        for (int v = 0; v < 8; v++)
          if (rich_internal(level, v) != 0)
            for (int u = 0; u < 8; u++) begin
              bit [15:0] low = rich_path(level, v);
              if (level == 4) begin
                if (u % 4 != 0)
                  continue;
                low = low | 16'(u / 4);
              end else
                low = low | 16'(u << (10 - 3 * level)) |
                      (16'($urandom()) & ((16'd1 << (10 - 3 * level)) - 16'd1));
              per_slice[s].push_back({upper, low});
            end
    end
    for (int i = 0; i < per_slice[0].size(); i++)
      for (int s = 0; s < SLICES; s++)
        keys.push_back(per_slice[s][i]);
  endfunction

  task automatic test_tables();
    bit [31:0]  first_key  = 32'h6A09_E667;
    bit [31:0]  second_key = 32'hBB67_AE85;
    lpm_builder image;
    bit [47:0]  keys [$];
    int         moved = 0;

    set_hash_key(first_key);
    spread_bases(first_key);
    image = new(first_key);
    tables_routes(image, 20'h0, first_key);
    image.build();
    if (image.split_nodes < 1 || image.spilled != 1)
      fail($sformatf("tables: %0d split nodes and %0d spilled /16s, expected at least 1 and 1",
                     image.split_nodes, image.spilled));
    load_image(image, "tables");
    tables_keys(keys, first_key);
    for (int s = 0; s < 4; s++) begin
      keys.push_back(spread_miss_key(s, first_key));
      keys.push_back(spread_miss_fixed(s));
    end
    set_credit_delay(1, 6);
    run_keys(keys, 1, "tables");

    // New hash key, tables loaded again with new next hops
    set_hash_key(second_key);
    image = new(second_key);
    tables_routes(image, 20'h00800, first_key);
    image.build();
    load_image(image, "tables under a new hash key");
    reg_expect(REG_HASH_KEY, second_key, 32'hFFFF_FFFF, "new hash key");
    keys.delete();
    tables_keys(keys, first_key);
    foreach (keys[i])
      if (slice_of(keys[i][47:32], keys[i][31:0], first_key) !=
          slice_of(keys[i][47:32], keys[i][31:0], second_key))
        moved++;
    note($sformatf("%0d of %0d keys change slice with the new hash key", moved, keys.size()));
    run_keys(keys, 1, "tables under a new hash key");

    // Rich tries on every slice, placed high in the node banks and leaf
    // memories so that the upper pointer bits are used
    image = new(second_key);
    image.node_start = 150;
    image.leaf_start = 140;
    rich_routes(image, second_key);
    image.build();
    load_image(image, "rich tries");
    keys.delete();
    rich_keys(keys, second_key);
    run_keys(keys, 0, "rich tries");
  endtask

  // Deepest matching node of a key in the model, and the leaf word it selects
  function automatic bit trie_path(bit [47:0] key, output int memory, output int word,
                                   output int leaf);
    bit [31:0] place   = hash_forward(key[47:16], model.hash_key);
    int        slice   = int'(place[2:0]);
    bit [63:0] root    = model.root[slice][place[10:3]];
    bit [31:0] way;
    bit [7:0]  pointer;
    memory = -1;
    word   = -1;
    leaf   = -1;
    if (root[31] && root[30:10] == place[31:11])
      way = root[31:0];
    else if (root[63] && root[62:42] == place[31:11])
      way = root[63:32];
    else
      return 1'b0;
    pointer = way[9:2];
    for (int level = 0; level < LEVELS; level++) begin
      bit [31:0] node = model.node[slice][level % 4][pointer];
      bit [2:0]  v    = level_bits(key[15:0], level);
      if (node[25] || node[26 + v[2]] || (level < 5 && node[28 + v[2:1]])) begin
        memory = 1 + level % 4;
        word   = int'(pointer);
        leaf   = int'(node[8:1] + (node[0] ? 8'(v[2]) : 8'd0));
      end
      if (!node[17 + v] || level == 5)
        break;
      pointer = node[16:9] + 8'(popcount8(node[24:17] & ((8'd1 << v) - 8'd1)));
    end
    return memory >= 0;
  endfunction

  // A leaf bucket is unlinked, fenced, rewritten and linked again while
  // lookups run against it and results are held back. Before the fence a
  // walk may end in the old bucket or its copy; after the rewrite, in the
  // copy or the rewritten bucket, never in the old entries.
  task automatic fence_reuse();
    bit [47:0]  keys [$] = '{spread_key(0, 1'b0), spread_key(0, 1'b1)};
    int         slices [$] = '{0};
    int         memory;
    int         word;
    int         leaf;
    int         spare = 240;
    bit [31:0]  node;
    bit [127:0] bucket;
    bit [127:0] moved;
    bit [127:0] reused;
    frame_t     frame;
    bit         ok;
    longint     prior;
    longint     fence_cycle;
    int         missing;
    table_write_t items [$];

    if (!trie_path(keys[0], memory, word, leaf) || model.node[0][memory - 1][word][0]) begin
      fail("bench: no unsplit leaf bucket for the FENCE test");
      return;
    end
    node   = model.node[0][memory - 1][word];
    bucket = model.get(0, MEMORY_LEAF, leaf);
    moved  = bucket;
    reused = bucket;
    for (int e = 0; e < 3; e++) begin
      moved[42 * e +: 20]  = moved[42 * e +: 20] ^ 20'h0F0F0;
      reused[42 * e +: 20] = 20'h7E570 + 20'(e);
    end

    foreach (slice_keys[s])
      slice_keys[s].delete();
    slice_keys[0] = keys;
    set_credit_delay(2, 8);
    stream_start(slices, 1);
    cycles(100);
    credits_hold();
    cycles(100);

    // Unlink: the copy first, then the node that points to it
    table_write(0, MEMORY_LEAF, spare, moved);
    node[8:1] = 8'(spare);
    table_write(0, memory, word, {96'h0, node});
    table_check(0, memory, word);
    cycles(50);

    // The FENCE waits for every lookup before it, so none holds the old pointer after it
    if (live_lookups() <= RESULT_CREDITS)
      fail($sformatf("bench: %0d lookups in flight at the FENCE", live_lookups()));
    prior       = history.next_index;
    fence_cycle = cycle;
    ring_send(make_frame({OP_FENCE, 4'h0, 24'h0}), 8);
    ring_expect_nothing("FENCE before a bucket is reused", 30);
    set_credit_delay(4, 12);
    credits_release();
    ring_receive({OP_FENCE_DONE, 4'h0, 24'h0}, RESPONSE_TIMEOUT, frame, ok);
    if (!ok || frame.length != 1)
      fail($sformatf("FENCE before a bucket is reused: response%s", frame_text(frame)));
    writes_landed(prior);
    missing = 0;
    foreach (flight_cycle[tag])
      if (flight_state[tag] == STATE_LIVE && flight_cycle[tag] < fence_cycle)
        missing++;
    if (missing > 0)
      fail($sformatf("FENCE answered with %0d earlier lookups still in flight", missing));

    // Reuse: new entries in the freed bucket, then the node points back to it
    credits_hold();
    cycles(60);
    table_write(0, MEMORY_LEAF, leaf, reused);
    node[8:1] = 8'(leaf);
    table_write(0, memory, word, {96'h0, node});
    cycles(100);
    credits_release();
    cycles(200);
    stream_stop();
    wait_quiet("bucket reuse after a FENCE");
    items.push_back(place(0, MEMORY_LEAF, leaf));
    items.push_back(place(0, MEMORY_LEAF, spare));
    items.push_back(place(0, memory, word));
    table_check_many(items);
  endtask

  // Lookups to one slice are accepted on consecutive edges around the edge
  // at which the core side takes a FENCE, while the block holds no result
  // credit. That edge c is the third clk edge after ring edge r + 2, or the
  // fourth (interface, section 7.5), so every lookup accepted up to the third
  // is covered whichever it is. Credits then come back one at a time, and
  // FENCE_DONE must not reach rg_out before the last covered result has left.
  task automatic fence_take_edge();
    bit [47:0] key    = spread_key(3, 1'b0);
    bit [31:0] header = {OP_FENCE, 4'h0, 24'h0};
    bit [47:0] keys [$];
    longint    prior;
    longint    predicted;
    longint    earliest;
    longint    deadline;
    real       ring_edge_ns;
    real       rise_ns;
    int        rises;
    int        missing;
    int        later;
    bit        accepted;
    bit        seen;
    bit        ok;
    frame_t    frame;

    wait_quiet("before the FENCE take edge");
    credits_settle();

    // The action stage takes 16 results and returns no credit
    credits_hold();
    for (int i = 0; i < RESULT_CREDITS; i++)
      keys.push_back(key);
    prior = results_count;
    run_keys(keys, 0, "results held before the FENCE take edge");
    if (results_count - prior != RESULT_CREDITS)
      fail($sformatf("bench: %0d of %0d results left before the FENCE take edge",
                     results_count - prior, RESULT_CREDITS));

    keys.delete();
    for (int i = 0; i < 6; i++)
      keys.push_back(key);
    accept_log.delete();
    log_accepts = 1'b1;
    fork
      ring_send(make_frame(header), 8);
      begin
        // Ring edge r samples the header
        do
          @(posedge ring_clk);
        while (!(rg_in_valid === 1'b1 && rg_in_data == header));
        ring_edge_ns = $realtime + 2.0 * RING_PERIOD_NS;

        // Offers from three edges before the predicted c to two after it
        @(negedge clk);
        predicted = cycle;
        rise_ns   = clk_rise_ns;
        while (rise_ns <= ring_edge_ns + 0.0005) begin
          rise_ns += clk_step_ns;
          predicted++;
        end
        predicted  += 2;
        manual_keys = keys;
        manual_gap  = 0;
        manual_next = predicted - 4;
        offer_mode  = MODE_MANUAL;

        // The third rising clk edge after ring edge r + 2, counted as it happens
        repeat (2)
          @(posedge ring_clk);
        ring_edge_ns = $realtime;
        rises = 0;
        while (rises < 3) begin
          @(posedge clk);
          if ($realtime > ring_edge_ns)
            rises++;
        end
        @(negedge clk);
        earliest = cycle;
      end
    join
    deadline = cycle + 200;
    while ((manual_keys.size() > 0 || offer_valid) && cycle < deadline)
      @(negedge clk);
    offer_mode  = MODE_OFF;
    log_accepts = 1'b0;
    if (predicted != earliest)
      fail($sformatf("bench: FENCE take edge predicted at %0d, found at %0d", predicted, earliest));
    for (longint wanted = earliest - 2; wanted <= earliest + 1; wanted++) begin
      accepted = 1'b0;
      foreach (accept_log[i])
        if (accept_log[i] == wanted)
          accepted = 1'b1;
      if (!accepted)
        fail($sformatf("bench: no lookup accepted at edge %0d, around the FENCE take edge %0d",
                       wanted, earliest));
    end

    // One credit every CREDIT_SPACING cycles, then the response header on rg_out
    credit_spacing = CREDIT_SPACING;
    credits_release();
    seen     = 1'b0;
    deadline = ring_cycle + RESPONSE_TIMEOUT;
    while (!seen && ring_cycle < deadline) begin
      @(negedge ring_clk);
      seen = rg_out_valid === 1'b1 && rg_out_data == {OP_FENCE_DONE, 28'h0};
    end
    missing = 0;
    later   = 0;
    foreach (flight_cycle[tag])
      if (flight_state[tag] == STATE_LIVE && flight_cycle[tag] <= earliest)
        missing++;
      else if (flight_state[tag] == STATE_LIVE && flight_cycle[tag] == earliest + 1)
        later++;
    if (!seen)
      fail("FENCE at the take edge: no response after the results were released");
    else if (missing > 0)
      fail($sformatf("FENCE_DONE on rg_out while %0d of the lookups accepted up to edge %0d are in flight; the FENCE was taken at edge %0d or %0d",
                     missing, earliest, earliest, earliest + 1));
    else if (later > 0)
      note($sformatf("FENCE taken at edge %0d or %0d answered after the lookups up to edge %0d left, before the next one",
                     earliest, earliest + 1, earliest));
    else
      note($sformatf("FENCE taken at edge %0d or %0d answered after the lookups up to edge %0d left, and the next one",
                     earliest, earliest + 1, earliest));
    credit_spacing = 0;
    ring_receive({OP_FENCE_DONE, 4'h0, 24'h0}, RESPONSE_TIMEOUT, frame, ok);
    if (ok && frame.length != 1)
      fail($sformatf("FENCE at the take edge: response%s", frame_text(frame)));
    wait_quiet("FENCE take edge");
  endtask

  // A leaf read and a register read sent close together, so the register
  // response is committed while the leaf response is still in the response
  // crossing or on rg_out. Both must leave whole.
  task automatic queued_responses(int slice, int word);
    bit [23:0] address = table_address(slice, MEMORY_LEAF, word);
    frame_t    frame;
    bit        ok;

    ring_send(make_frame({OP_TABLE_READ, 4'h0, address}), 1);
    ring_send(make_frame({OP_REG_READ, 4'h0, 16'h0, REG_HASH_KEY}), 8);
    ring_receive({OP_TABLE_DATA, 4'h0, address}, RESPONSE_TIMEOUT, frame, ok);
    if (!ok || frame.length != 5)
      fail($sformatf("leaf read ahead of a register read: response%s", frame_text(frame)));
    else if (model.written[slice][MEMORY_LEAF][word] &&
             {frame.words[4], frame.words[3], frame.words[2], frame.words[1]} !=
             model.get(slice, MEMORY_LEAF, word))
      fail($sformatf("leaf read ahead of a register read returns%s", frame_text(frame)));
    ring_receive({OP_REG_DATA, 4'h0, 16'h0, REG_HASH_KEY}, RESPONSE_TIMEOUT, frame, ok);
    if (!ok || frame.length != 2 || frame.words[1] != model.hash_key)
      fail($sformatf("register read behind a leaf read: response%s", frame_text(frame)));
    ring_expect_nothing("responses queued in the response crossing");
  endtask

  task automatic test_ring();
    bit [31:0]    hash_key = 32'hC0FF_EE01;
    frame_t       frame;
    frame_t       sent [$];
    bit           ok;
    longint       fence_cycle;
    int           missing;
    table_write_t items [$];

    // Register reset values
    reg_expect(REG_HASH_KEY, 32'h0, 32'hFFFF_FFFF, "HASH_KEY after reset");
    reg_expect(REG_ERROR, 32'h0, 32'h3F, "ERROR after reset");
    reg_expect(REG_BIST, BIST_IDLE, 32'h3, "BIST after reset");
    reg_expect(REG_BIST_FAIL_LO, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL_LO after reset");
    reg_expect(REG_BIST_FAIL_HI, 32'h0, 32'h0001_FFFF, "BIST_FAIL_HI after reset");
    load_spread(hash_key, 8'h49, 1'b0, 1'b1);
    reg_expect(REG_HASH_KEY, hash_key, 32'hFFFF_FFFF, "HASH_KEY written");

    // Table reads of each memory
    for (int s = 0; s < SLICES; s += 3) begin
      items.push_back(place(s, MEMORY_ROOT, (37 * s + 11) % 256));
      for (int m = 1; m < MEMORIES; m++)
        items.push_back(place(s, m, 0));
    end
    table_check_many(items);

    // Requests for other nodes lose one hop; responses pass unchanged
    sent.push_back(frame_add(make_frame({OP_TABLE_WRITE, 4'h1, table_address(3, 1, 0)}), 32'hFFFF_FFFF));
    sent.push_back(make_frame({OP_REG_READ, 4'hF, 24'h000004}));
    sent.push_back(make_frame({OP_FENCE, 4'h5, 24'h0}));
    frame = make_frame({OP_TABLE_DATA, 4'h0, table_address(0, MEMORY_LEAF, 7)});
    for (int i = 0; i < 4; i++)
      frame = frame_add(frame, 32'hA0A0_0000 + 32'(i));
    sent.push_back(frame);
    sent.push_back(frame_add(make_frame({OP_REG_DATA, 4'h7, 24'h000000}), 32'h1357_9BDF));
    sent.push_back(make_frame({4'h9, 4'h3, 24'hABCDEF}));
    foreach (sent[i])
      ring_send(sent[i], 8);
    foreach (sent[i]) begin
      frame = sent[i];
      if (!frame.words[0][31])
        frame.words[0][27:24] = frame.words[0][27:24] - 4'h1;
      ring_receive(frame.words[0], RESPONSE_TIMEOUT, frame, ok);
      if (!ok)
        fail($sformatf("frame%s not forwarded", frame_text(sent[i])));
      else if (frame.length != sent[i].length || frame.words[4:1] != sent[i].words[4:1])
        fail($sformatf("frame%s forwarded as%s", frame_text(sent[i]), frame_text(frame)));
    end
    items.delete();
    items.push_back(place(3, 1, 0));
    table_check_many(items);

    // A response starts between forwarded frames, never inside one
    ring_send(make_frame({OP_REG_READ, 4'h0, 16'h0, REG_HASH_KEY}), 8);
    for (int i = 0; i < 3; i++)
      ring_send(frame_add(frame_add(make_frame({OP_REG_WRITE, 4'h4, 16'h0, 8'(i)}), 32'(i)),
                          32'h0), 1);
    ring_receive({OP_REG_DATA, 4'h0, 16'h0, REG_HASH_KEY}, RESPONSE_TIMEOUT, frame, ok);
    if (!ok || frame.length != 2 || frame.words[1] != hash_key)
      fail($sformatf("REG_READ response among forwarded frames:%s", frame_text(frame)));
    for (int i = 0; i < 3; i++) begin
      if (rx_frames.size() == 0)
        ring_receive({OP_REG_WRITE, 4'h3, 16'h0, 8'(i)}, RESPONSE_TIMEOUT, frame, ok);
      else begin
        frame = rx_frames.pop_front();
        ok = frame.words[0] == {OP_REG_WRITE, 4'h3, 16'h0, 8'(i)};
      end
      if (!ok || frame.length != 3)
        fail($sformatf("forwarded frame %0d arrives as%s", i, frame_text(frame)));
    end

    // FENCE answers after every earlier lookup has left
    set_credit_delay(1, 4);
    stream_start(every_slice, 1);
    cycles(200);
    fence_cycle = cycle;
    ring_send(make_frame({OP_FENCE, 4'h0, 24'h0}), 8);
    ring_receive({OP_FENCE_DONE, 4'h0, 24'h0}, RESPONSE_TIMEOUT, frame, ok);
    if (!ok || frame.length != 1)
      fail($sformatf("FENCE response:%s", frame_text(frame)));
    missing = 0;
    foreach (flight_cycle[tag])
      if (flight_state[tag] == STATE_LIVE && flight_cycle[tag] < fence_cycle)
        missing++;
    if (missing > 0)
      fail($sformatf("FENCE answered with %0d earlier lookups still in flight", missing));

    // With results held back, the FENCE waits for them
    credits_hold();
    cycles(100);
    fence_cycle = cycle;
    ring_send(make_frame({OP_FENCE, 4'h0, 24'h0}), 8);
    ring_expect_nothing("FENCE while results are held", 30);
    credits_release();
    ring_receive({OP_FENCE_DONE, 4'h0, 24'h0}, RESPONSE_TIMEOUT, frame, ok);
    if (!ok)
      fail("no FENCE response after results were released");
    missing = 0;
    foreach (flight_cycle[tag])
      if (flight_state[tag] == STATE_LIVE && flight_cycle[tag] < fence_cycle)
        missing++;
    if (missing > 0)
      fail($sformatf("FENCE answered with %0d earlier lookups still in flight", missing));
    stream_stop();
    wait_quiet("ring");

    fence_reuse();
    fence_take_edge();
    queued_responses(3, 0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed = 1;
    model          = new;
    history        = new;
    next_tag       = 16'h1000;
    tcam_extra_at  = -1;
    tcam_suspended = 1'b1;
    reset_fall     = 1;
    reset_rise     = 1 << 30;
    reset_seen     = 1'b1;
    reset_low_left = 40;
    set_credit_delay(2, 2);
    ring_reset_hold = 1'b1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_pangolin_lpm: test=%s seed=%0d period %0.3f ns", test_name, seed, period_ns);

    // Both resets from time zero; the core one ends after 40 cycles
    repeat (5) @(negedge ring_clk);
    ring_reset_hold = 1'b0;
    wait (rst_n);
    cycles(120);

    case (test_name)
      "workload":   test_workload();
      "idle":       test_idle();
      "quarter":    test_quarter();
      "one_slice":  test_one_slice();
      "two_slices": test_two_slices();
      "writes":     test_writes();
      "bist":       test_bist();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "errors":     test_errors();
      "tables":     test_tables();
      "ring":       test_ring();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    stream_stop();
    offer_mode = MODE_OFF;
    wait_quiet("end of run");
    ring_expect_nothing("end of run");
    end_run();
  end

endmodule
