`timescale 1ns / 1ps

module corr_array_tb;

  localparam int COUNT_WIDTH = 7;
  localparam int DUMP_LENGTH = (1 << COUNT_WIDTH) - 1;
  localparam int ELEMENTS = 16;
  localparam int BASELINES = 120;
  localparam int COUNTS = 288;
  localparam int CLEAR_CYCLES = 16;
  localparam int DUMP_SPACING = 340;
  localparam int READOUT_BOUND = 300;
  localparam real RESET_LENGTH = 200.0;
  localparam int LATENCY_LIMIT = 64;
  // the capture is placed at the counters of row 17, but the arm's own delay into the array is
  // not given, so an arm this close to a dump_end word may take that word or the next one
  localparam int ARM_MARGIN = 5;
  // the readout stages put readout_start at the array's output two cycles after the select of
  // index 0, so a readout whose readout_start comes this late after a clear's first edge had
  // already begun when the clear arrived
  localparam int SELECT_LEAD = 2;
  localparam int RECORDS = 8;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int PLAIN = 0;
  localparam int AFTER_CLEAR = 1;
  localparam int AFTER_RESET = 2;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic clear = 1'b0;
  logic sample_valid = 1'b0;
  logic [38:0] sample_word = '0;
  logic snapshot_arm = 1'b0;
  wire [3:0] scan_out;
  wire dump_loaded;
  wire readout_start;
  wire count_valid;
  wire [8:0] count_index;
  wire [COUNT_WIDTH-1:0] count_value;
  wire [5:0] dump_flags;
  wire snapshot_hit;
  wire [38:0] snapshot_word;

  corr_array dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .scan_en       (1'b0),
    .scan_in       (4'h0),
    .scan_out      (scan_out),
    .sample_valid  (sample_valid),
    .sample_word   (sample_word),
    .dump_loaded   (dump_loaded),
    .readout_start (readout_start),
    .count_valid   (count_valid),
    .count_index   (count_index),
    .count_value   (count_value),
    .dump_flags    (dump_flags),
    .snapshot_arm  (snapshot_arm),
    .snapshot_hit  (snapshot_hit),
    .snapshot_word (snapshot_word)
  );

  // run settings
  string test_name = "counts";
  int seed = 1;
  real core_period = 8.68;
  real watchdog_ns = 1.0e6;
  bit clock_on = 1'b0;
  bit judging = 1'b0;
  string activity = "setup";

  // events at the array's inputs
  int edge_count = 0;
  int clear_edge = -NEVER;
  int clears_seen = 0;
  int arm_edge = -NEVER;
  int arms_seen = 0;
  int reset_pulses = 0;
  real reset_fall_time = 0.0;

  // check reporting
  int failures = 0;
  string first_failure = "";
  int passes [string];
  int dumps_checked = 0;
  int clears_checked = 0;
  int clears_partly_checked = 0;
  int resets_checked = 0;
  int snapshots_checked = 0;
  int offsets_swept = 0;
  int lowest_offset = NEVER;
  int highest_offset = -NEVER;
  int longest_readout = 0;
  int flags_set [3];
  int loaded_latency = -1;
  int start_latency = -1;
  int hit_latency = -1;

  function automatic string latency_text(int latency);
    return latency >= 0 ? $sformatf("%0d", latency) : $sformatf("1 to %0d", LATENCY_LIMIT);
  endfunction

  function automatic void finish_bench();
    foreach (passes[name])
      $display("checked %-32s %0d", name, passes[name]);
    $display("latency from the edge that takes in the dump_end word: dump_loaded %s, readout_start %s, snapshot_hit %s cycles",
             loaded_latency >= 0 ? $sformatf("%0d", loaded_latency) : "unseen",
             start_latency >= 0 ? $sformatf("%0d", start_latency) : "unseen",
             hit_latency >= 0 ? $sformatf("%0d", hit_latency) : "unseen");
    $display("summary: %0d dumps checked in full, %0d clears (first dump after it checked in full %0d, in part %0d), %0d resets (first dump after it checked in full %0d), %0d snapshots, %0d clear offsets swept%s, last count at most %0d cycles after dump_loaded",
             dumps_checked, clears_seen, clears_checked, clears_partly_checked,
             reset_pulses > 0 ? reset_pulses - 1 : 0, resets_checked, snapshots_checked, offsets_swept,
             offsets_swept > 0 ? $sformatf(" (%0d to %0d cycles from the dump_end word)", lowest_offset, highest_offset) : "",
             longest_readout);
    $display("dumps checked in full with first set %0d, with last set %0d, with cal set %0d",
             flags_set[0], flags_set[1], flags_set[2]);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d failed checks, first %s", failures, first_failure);
      $error("BENCH FAIL: %0d failed checks, first %s", failures, first_failure);
    end
    $finish;
  endfunction

  function automatic void fail(string name, string detail);
    failures++;
    if (first_failure == "")
      first_failure = name;
    $display("[cycle %0d, %0.3f us] CHECK FAIL %s: %s", edge_count, $realtime / 1000.0, name, detail);
  endfunction

  function automatic void pass(string name);
    if (passes.exists(name))
      passes[name] = passes[name] + 1;
    else
      passes[name] = 1;
  endfunction

  initial begin
    wait (failures >= 20);
    finish_bench();
  end

  initial begin
    wait (clock_on);
    #(watchdog_ns);
    fail("watchdog", $sformatf("test %s did not finish, last step: %s", test_name, activity));
    finish_bench();
  end

  initial begin
    wait (clock_on);
    forever
      #(core_period / 2.0) core_clk = ~core_clk;
  end

  // baseline table
  int baseline_low [BASELINES];
  int baseline_high [BASELINES];

  initial begin
    int b;
    b = 0;
    for (int i = 0; i < ELEMENTS; i++)
      for (int j = i + 1; j < ELEMENTS; j++) begin
        baseline_low[b] = i;
        baseline_high[b] = j;
        b++;
      end
  end

  // reference model, fed from the array's inputs at each rising edge
  int running [COUNTS];
  int running_words = 0;
  int next_kind = PLAIN;
  bit clear_before = 1'b0;
  bit arm_before = 1'b0;
  int record_slot = 0;
  bit record_live [RECORDS];
  int record_end [RECORDS];
  logic [38:0] record_word [RECORDS];
  int record_counts [RECORDS][COUNTS];
  int record_kind [RECORDS];
  int record_cut [RECORDS];
  int record_loaded [RECORDS];
  int record_start [RECORDS];

  function automatic void drop_running();
    foreach (running[n])
      running[n] = 0;
    running_words = 0;
  endfunction

  function automatic void take_word(logic [38:0] word);
    logic [31:0] s;
    int r;
    s = word[31:0];
    for (int b = 0; b < BASELINES; b++) begin
      running[b] += int'(s[2 * baseline_low[b]] == s[2 * baseline_high[b]]);
      running[BASELINES + b] += int'(s[2 * baseline_low[b] + 1] == s[2 * baseline_high[b]]);
    end
    for (int e = 0; e < ELEMENTS; e++) begin
      running[240 + e] += int'(s[2 * e] == s[2 * e + 1]);
      running[256 + e] += int'(s[2 * e]);
      running[272 + e] += int'(s[2 * e + 1]);
    end
    running_words++;
    if (word[32]) begin
      if (running_words != DUMP_LENGTH)
        fail("dump_length", $sformatf("the bench sent %0d words in the dump ending at cycle %0d", running_words, edge_count));
      r = record_slot;
      record_slot = (record_slot + 1) % RECORDS;
      record_live[r] = 1'b1;
      record_end[r] = edge_count;
      record_word[r] = word;
      record_counts[r] = running;
      record_kind[r] = next_kind;
      record_cut[r] = NEVER;
      record_loaded[r] = -1;
      record_start[r] = -1;
      next_kind = PLAIN;
      drop_running();
    end
  endfunction

  always @(posedge core_clk) begin
    edge_count++;
    if (judging) begin
      if (!rst_n) begin
        drop_running();
        next_kind = reset_pulses > 1 ? AFTER_RESET : PLAIN;
        foreach (record_live[r])
          record_live[r] = 1'b0;
        clear_before = 1'b0;
        arm_before = 1'b0;
      end else begin
        if (clear && !clear_before) begin
          clear_edge = edge_count;
          clears_seen++;
          foreach (record_live[r])
            if (record_live[r] && record_cut[r] == NEVER)
              record_cut[r] = edge_count;
        end
        clear_before = clear;
        if (clear) begin
          drop_running();
          next_kind = AFTER_CLEAR;
        end
        if (snapshot_arm && !arm_before) begin
          arm_edge = edge_count;
          arms_seen++;
        end
        arm_before = snapshot_arm;
        if (sample_valid && !clear)
          take_word(sample_word);
      end
    end
  end

  // output monitor at each falling edge, where cycle k shows what rising edge k registered
  int reading = -1;
  bit readout_pending = 1'b0;
  bit readout_active = 1'b0;
  int readout_began = 0;
  int next_index = 0;
  int values_compared = 0;
  int value_errors = 0;
  string first_value_error = "";
  int flag_errors = 0;
  string first_flag_error = "";
  bit in_reset = 1'b0;
  int arms_served = 0;
  bit hit_before = 1'b0;
  bit holding = 1'b0;
  logic [38:0] held_word = '0;
  int held_since = 0;
  int held_arms = 0;
  int held_cycles = 0;

  function automatic bit matches_latency(int delay, int latency);
    return latency >= 0 ? delay == latency : delay > 0 && delay <= LATENCY_LIMIT;
  endfunction

  function automatic int due(int latency);
    return latency >= 0 ? latency : LATENCY_LIMIT + 1;
  endfunction

  // a clear may stop a readout that had begun by its first edge
  function automatic bit clear_since(int began, int now);
    return clear_edge >= began - SELECT_LEAD && clear_edge <= now;
  endfunction

  function automatic string count_text();
    return count_valid ? $sformatf("count_valid with index %0d", count_index) : "no count_valid";
  endfunction

  function automatic void compare_flags(int k);
    if (reading < 0 || k >= record_cut[reading])
      return;
    if (dump_flags !== record_word[reading][38:33]) begin
      if (flag_errors == 0)
        first_flag_error = $sformatf("cycle %0d: %b, expected %b", k, dump_flags, record_word[reading][38:33]);
      flag_errors++;
    end
  endfunction

  function automatic void compare_count(int k);
    if (reading < 0 || k >= record_cut[reading])
      return;
    values_compared++;
    if (count_value !== COUNT_WIDTH'(record_counts[reading][count_index])) begin
      if (value_errors == 0)
        first_value_error = $sformatf("index %0d in cycle %0d: %0d, expected %0d",
                                      count_index, k, count_value, record_counts[reading][count_index]);
      value_errors++;
    end
    compare_flags(k);
  endfunction

  function automatic void close_readout(bit complete, int k);
    string name;
    readout_active = 1'b0;
    if (reading < 0)
      return;
    name = record_kind[reading] == AFTER_CLEAR ? "count_value_after_clear"
         : record_kind[reading] == AFTER_RESET ? "count_value_after_reset" : "count_value";
    if (value_errors > 0)
      fail(name, $sformatf("dump ending at cycle %0d: %0d of %0d counts differ, first %s",
                           record_end[reading], value_errors, values_compared, first_value_error));
    else if (values_compared == COUNTS) begin
      pass(name);
      dumps_checked++;
      if (record_kind[reading] == AFTER_CLEAR)
        clears_checked++;
      if (record_kind[reading] == AFTER_RESET)
        resets_checked++;
    end else if (values_compared > 0 && record_kind[reading] == AFTER_CLEAR)
      clears_partly_checked++;
    if (flag_errors > 0)
      fail("dump_flags", $sformatf("dump ending at cycle %0d: %0d cycles differ, first %s",
                                   record_end[reading], flag_errors, first_flag_error));
    else if (values_compared == COUNTS) begin
      pass("dump_flags");
      for (int f = 0; f < 3; f++)
        flags_set[f] += int'(record_word[reading][33 + f]);
    end
    if (complete) begin
      pass("count_order");
      if (record_loaded[reading] >= 0) begin
        if (k - record_loaded[reading] > READOUT_BOUND)
          fail("readout_length", $sformatf("last count of the dump ending at cycle %0d came %0d cycles after dump_loaded",
                                           record_end[reading], k - record_loaded[reading]));
        else
          pass("readout_length");
        if (k - record_loaded[reading] > longest_readout)
          longest_readout = k - record_loaded[reading];
      end
    end
    reading = -1;
  endfunction

  function automatic void watch_loads(int k);
    int found;
    found = -1;
    if (dump_loaded) begin
      foreach (record_live[r])
        if (record_live[r] && record_loaded[r] == -1 && matches_latency(k - record_end[r], loaded_latency)
            && (found < 0 || record_end[r] < record_end[found]))
          found = r;
      if (found < 0)
        fail("dump_loaded_once", $sformatf("dump_loaded with no dump_end word %s cycles before", latency_text(loaded_latency)));
      else begin
        if (loaded_latency < 0)
          loaded_latency = k - record_end[found];
        record_loaded[found] = k;
        pass("dump_loaded_once");
        pass("dump_loaded_latency");
      end
    end
    foreach (record_live[r])
      if (record_live[r] && record_loaded[r] == -1 && k - record_end[r] >= due(loaded_latency)) begin
        if (record_end[r] + due(loaded_latency) < record_cut[r])
          fail("dump_loaded_latency", $sformatf("no dump_loaded %s cycles after the dump_end word of cycle %0d",
                                                latency_text(loaded_latency), record_end[r]));
        record_loaded[r] = -2;
      end
  endfunction

  function automatic void watch_readout(int k);
    int found;
    bit taken;
    taken = 1'b0;

    // count of this cycle
    if (readout_pending) begin
      readout_pending = 1'b0;
      if (count_valid && count_index == 0) begin
        readout_active = 1'b1;
        next_index = 0;
        pass("readout_start_ahead");
      end else if (!count_valid && clear_since(readout_began, k)) begin
        close_readout(1'b0, k);
      end else begin
        fail("readout_start_ahead", $sformatf("readout_start in cycle %0d, then %s", readout_began, count_text()));
        close_readout(1'b0, k);
        taken = 1'b1;
      end
    end else if (readout_active && !count_valid) begin
      if (!clear_since(readout_began, k))
        fail("count_order", $sformatf("readout begun in cycle %0d stopped after index %0d", readout_began, next_index - 1));
      close_readout(1'b0, k);
    end
    if (count_valid && !taken) begin
      if (!readout_active)
        fail("count_without_start", $sformatf("%s without a readout_start", count_text()));
      else if (count_index != next_index) begin
        fail("count_order", $sformatf("readout begun in cycle %0d: %s after index %0d",
                                      readout_began, count_text(), next_index - 1));
        close_readout(1'b0, k);
      end else begin
        compare_count(k);
        next_index++;
        if (next_index == COUNTS)
          close_readout(1'b1, k);
      end
    end

    // readout_start of this cycle
    if (readout_start) begin
      if (readout_active) begin
        if (!clear_since(readout_began, k))
          fail("readout_start_during_readout", $sformatf("readout begun in cycle %0d is at index %0d",
                                                         readout_began, next_index - 1));
        close_readout(1'b0, k);
      end
      found = -1;
      foreach (record_live[r])
        if (record_live[r] && record_start[r] == -1 && matches_latency(k - record_end[r], start_latency)
            && (found < 0 || record_end[r] < record_end[found]))
          found = r;
      if (found < 0)
        fail("readout_start_per_dump", $sformatf("readout_start with no dump_end word %s cycles before",
                                                 latency_text(start_latency)));
      else begin
        if (start_latency < 0)
          start_latency = k - record_end[found];
        record_start[found] = k;
        pass("readout_start_per_dump");
        pass("readout_start_latency");
      end
      reading = found;
      readout_pending = 1'b1;
      readout_began = k;
      values_compared = 0;
      value_errors = 0;
      flag_errors = 0;
      compare_flags(k);
    end

    // missed readout_start
    foreach (record_live[r])
      if (record_live[r] && record_start[r] == -1 && k - record_end[r] >= due(start_latency)) begin
        if (record_end[r] + due(start_latency) < record_cut[r])
          fail("readout_start_latency", $sformatf("no readout_start %s cycles after the dump_end word of cycle %0d",
                                                  latency_text(start_latency), record_end[r]));
        record_start[r] = -2;
      end
  endfunction

  // dump_end words that an arm may take, the first after it and the next one if the first came close to the arm
  function automatic void capture_choices(output int first, output int second);
    first = -1;
    second = -1;
    foreach (record_live[r])
      if (record_live[r] && record_end[r] > arm_edge - ARM_MARGIN) begin
        if (first < 0 || record_end[r] < record_end[first]) begin
          second = first;
          first = r;
        end else if (second < 0 || record_end[r] < record_end[second])
          second = r;
      end
    if (first >= 0 && record_end[first] >= arm_edge + ARM_MARGIN)
      second = -1;
  endfunction

  function automatic void end_hold();
    if (holding && held_cycles > 0)
      pass("snapshot_word_held");
    holding = 1'b0;
  endfunction

  function automatic void start_hold(int k);
    holding = 1'b1;
    held_word = snapshot_word;
    held_since = k;
    held_arms = arms_seen;
    held_cycles = 0;
  endfunction

  function automatic void watch_snapshot(int k);
    int first;
    int second;
    int found;
    int required;
    if (snapshot_hit || arms_seen != arms_served)
      capture_choices(first, second);
    if (snapshot_hit) begin
      if (hit_before)
        fail("snapshot_hit_once", "snapshot_hit high for more than one cycle");
      else if (arms_seen == arms_served)
        fail("snapshot_hit_once", arm_before ? "a second snapshot_hit for one arm" : "snapshot_hit without an arm");
      else begin
        found = -1;
        foreach (record_live[r])
          if (record_live[r] && matches_latency(k - record_end[r], hit_latency)
              && (hit_latency >= 0 || r == first || r == second))
            found = r;
        if (found < 0)
          fail("snapshot_hit_latency", $sformatf("snapshot_hit with no dump_end word %s cycles before, armed in cycle %0d",
                                                 latency_text(hit_latency), arm_edge));
        else if (found != first && found != second)
          fail("snapshot_capture", $sformatf("armed in cycle %0d, took the dump_end word of cycle %0d",
                                             arm_edge, record_end[found]));
        else begin
          if (hit_latency < 0)
            hit_latency = k - record_end[found];
          pass("snapshot_hit_latency");
          pass("snapshot_capture");
          if (snapshot_word !== record_word[found])
            fail("snapshot_word", $sformatf("%h, expected %h, the dump_end word of cycle %0d",
                                            snapshot_word, record_word[found], record_end[found]));
          else
            pass("snapshot_word");
          snapshots_checked++;
        end
        arms_served = arms_seen;
        end_hold();
        start_hold(k);
      end
    end else if (arms_seen != arms_served) begin
      required = second >= 0 ? record_end[second] : first >= 0 && record_end[first] >= arm_edge + ARM_MARGIN ? record_end[first] : -NEVER;
      if (required != -NEVER && k - required >= due(hit_latency)) begin
        fail("snapshot_hit_once", $sformatf("no snapshot_hit for the dump_end word of cycle %0d, armed in cycle %0d",
                                            required, arm_edge));
        arms_served = arms_seen;
      end
    end
    hit_before = snapshot_hit;

    // held until the next arm, unless a clear empties it
    if (holding && k > held_since) begin
      if (arms_seen != held_arms)
        end_hold();
      else if (clear_edge > held_since)
        holding = 1'b0;
      else if (snapshot_word !== held_word) begin
        fail("snapshot_word_held", $sformatf("%h, held since cycle %0d as %h", snapshot_word, held_since, held_word));
        holding = 1'b0;
      end else
        held_cycles++;
    end
  endfunction

  function automatic void watch_outputs();
    int k;
    k = edge_count;
    if (!rst_n) begin
      if (!in_reset) begin
        close_readout(1'b0, k);
        readout_pending = 1'b0;
        arms_served = arms_seen;
        hit_before = 1'b0;
        end_hold();
      end
      in_reset = 1'b1;
      // a netlist's reset tree may take a little while after the fall
      if ($realtime - reset_fall_time >= 1.0) begin
        if ({dump_loaded, readout_start, count_valid, count_index, count_value, dump_flags, snapshot_hit,
             snapshot_word} !== '0)
          fail("outputs_during_reset",
               $sformatf("dump_loaded %b readout_start %b count_valid %b count_index %0d count_value %0d dump_flags %b snapshot_hit %b snapshot_word %h",
                         dump_loaded, readout_start, count_valid, count_index, count_value, dump_flags,
                         snapshot_hit, snapshot_word));
        else
          pass("outputs_during_reset");
      end
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      start_hold(k);
      held_word = '0;
    end
    watch_loads(k);
    watch_readout(k);
    watch_snapshot(k);
  endfunction

  always @(negedge core_clk)
    if (judging)
      watch_outputs();

  // stimulus, set at each falling edge for the next rising edge
  bit stream_on = 1'b0;
  bit arm_level = 1'b0;
  int clear_request = -NEVER;
  int clear_left = 0;
  int restart_gap = 0;
  bit restart_pending = 1'b1;
  int restart_serial = 1;
  int next_word_edge = NEVER;
  int word_edges [DUMP_LENGTH];
  int word_number = 0;
  bit dump_open = 1'b0;
  int dumps_opened = 0;
  int planned_ends [int];
  int last_end_edge = -NEVER;
  int bias [32];
  bit shared_source = 1'b0;
  bit uniform_bits = 1'b1;
  logic [5:0] dump_flag_bits = '0;
  int integration_length = 29;
  int dump_of_integration = 0;
  bit calibration = 1'b0;
  logic [1:0] obs_state = 2'b00;
  logic [1:0] cal_state = 2'b01;

  // mean 3 cycles, as the FIFO reader gives
  function automatic int word_gap();
    int r;
    r = $urandom % 20;
    if (r == 0)
      return 1;
    if (r < 5)
      return 2;
    if (r < 14)
      return 3;
    return 4;
  endfunction

  function automatic void choose_bias();
    int mode;
    int levels [5] = '{0, 1, 4, 7, 8};
    mode = $urandom % 10;
    uniform_bits = mode < 6;
    shared_source = mode == 9;
    foreach (bias[b])
      bias[b] = mode < 6 ? 4 : mode == 9 ? int'($urandom % 2) : levels[$urandom % 5];
  endfunction

  // with a shared source every I bit follows one common bit and every Q bit another, each flipped now and then
  function automatic logic [31:0] draw_samples();
    logic [31:0] s;
    logic [1:0] common;
    if (uniform_bits)
      return $urandom;
    common = 2'($urandom);
    for (int b = 0; b < 32; b++)
      if (shared_source)
        s[b] = common[b % 2] ^ (int'($urandom % 8) < bias[b]);
      else
        s[b] = int'($urandom % 8) < bias[b];
    return s;
  endfunction

  function automatic void open_dump(int first_edge);
    logic [2:0] fe;
    if (dump_of_integration == 0) begin
      integration_length = 29 + int'($urandom % 3);
      calibration = ($urandom % 4) == 0;
    end
    fe = {1'b1, calibration ? cal_state : obs_state};
    dump_flag_bits = {fe, calibration, dump_of_integration == integration_length - 1, dump_of_integration == 0};
    word_edges[0] = first_edge;
    for (int w = 1; w < DUMP_LENGTH; w++)
      word_edges[w] = word_edges[w - 1] + word_gap();
    if (word_edges[DUMP_LENGTH - 1] < last_end_edge + DUMP_SPACING)
      word_edges[DUMP_LENGTH - 1] = last_end_edge + DUMP_SPACING;
    choose_bias();
    word_number = 0;
    dump_open = 1'b1;
    dumps_opened++;
    planned_ends[dumps_opened] = word_edges[DUMP_LENGTH - 1];
  endfunction

  // between words the bus holds the last word or carries noise, dump_end included
  function automatic void idle_bus();
    sample_valid = 1'b0;
    if ($urandom % 2)
      sample_word = {$urandom, $urandom};
  endfunction

  function automatic void drive_inputs();
    int k;
    k = edge_count;
    if (!judging)
      return;
    if (!rst_n) begin
      sample_valid = 1'b0;
      sample_word = '0;
      clear = 1'b0;
      snapshot_arm = 1'b0;
      clear_left = 0;
      dump_open = 1'b0;
      dump_of_integration = 0;
      restart_pending = 1'b1;
      return;
    end
    if (restart_pending) begin
      restart_pending = 1'b0;
      next_word_edge = k + 1 + restart_gap;
      restart_serial = dumps_opened + 1;
    end

    // clear, exactly 16 cycles, with the input station emptied as the restart leaves it
    if (clear_left == 0 && clear_request == k + 1)
      clear_left = CLEAR_CYCLES;
    snapshot_arm = arm_level;
    if (clear_left > 0) begin
      clear = 1'b1;
      sample_valid = 1'b0;
      sample_word = '0;
      clear_left--;
      dump_open = 1'b0;
      dump_of_integration = 0;
      if (clear_left == 0) begin
        next_word_edge = k + 2 + restart_gap;
        restart_serial = dumps_opened + 1;
      end
      return;
    end
    clear = 1'b0;

    // words
    if (!dump_open && stream_on && k + 1 >= next_word_edge)
      open_dump(k + 1);
    if (dump_open && word_edges[word_number] == k + 1) begin
      sample_valid = 1'b1;
      sample_word = {dump_flag_bits, word_number == DUMP_LENGTH - 1, draw_samples()};
      word_number++;
      if (word_number == DUMP_LENGTH) begin
        dump_open = 1'b0;
        last_end_edge = k + 1;
        next_word_edge = k + 1 + word_gap();
        dump_of_integration = dump_of_integration == integration_length - 1 ? 0 : dump_of_integration + 1;
      end
    end else
      idle_bus();
  endfunction

  always @(negedge core_clk)
    drive_inputs();

  // waits and steps
  task automatic wait_edge(int target);
    do
      @(negedge core_clk);
    while (edge_count < target);
  endtask

  task automatic wait_cycles(int cycles);
    wait_edge(edge_count + cycles);
  endtask

  task automatic wait_dump_open(int number);
    while (dumps_opened < number)
      @(negedge core_clk);
  endtask

  // the end of the first dump since the last restart that still lies far enough ahead
  task automatic wait_target(int offset, int skip, output int target);
    int serial;
    serial = restart_serial + skip;
    forever begin
      wait_dump_open(serial);
      if (planned_ends[serial] + offset > edge_count + 2)
        break;
      serial++;
    end
    target = planned_ends[serial] + offset;
  endtask

  function automatic int reset_cycles();
    return int'($ceil(RESET_LENGTH / core_period)) + 2 + int'($urandom % 12);
  endfunction

  function automatic int draw_restart_gap();
    case ($urandom % 4)
      0: return 0;
      1, 2: return 1 + int'($urandom % 3);
      default: return 4 + int'($urandom % 17);
    endcase
  endfunction

  // rst_n falls at any point of the cycle, off the edges, and rises just after a rising edge as a
  // synchronizer output does
  task automatic pulse_reset(int low_cycles, bit at_once = 1'b0);
    real phase;
    phase = core_period * (0.02 + 0.46 * real'($urandom % 1001) / 1000.0);
    if ($urandom % 2)
      phase += core_period / 2.0;
    if (!at_once)
      #(phase);
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    reset_pulses++;
    judging = 1'b1;
    repeat (low_cycles)
      @(posedge core_clk);
    #(core_period / 20.0);
    rst_n = 1'b1;
  endtask

  task automatic start_bench();
    activity = "first reset";
    stream_on = 1'b1;
    restart_gap = 0;
    wait_cycles(3);
    pulse_reset(reset_cycles());
    activity = "first readout";
    for (int t = 0; t < 2000 && (loaded_latency < 0 || start_latency < 0); t++)
      @(negedge core_clk);
    if (loaded_latency < 0 || start_latency < 0) begin
      fail("first_readout", "no dump_loaded or readout_start after the first dump");
      finish_bench();
    end
  endtask

  task automatic finish_traffic();
    activity = "last readouts";
    stream_on = 1'b0;
    while (dump_open)
      @(negedge core_clk);
    wait_cycles(LATENCY_LIMIT + COUNTS + 50);
    end_hold();
  endtask

  task automatic clear_step(int offset, int skip);
    int target;
    activity = $sformatf("clear %0d cycles from a dump_end word", offset);
    wait_target(offset, skip, target);
    restart_gap = draw_restart_gap();
    clear_request = target;
    wait_edge(target + CLEAR_CYCLES + restart_gap + 2);
  endtask

  task automatic reset_step(int offset, bit during_clear);
    int target;
    activity = $sformatf("rst_n %0d cycles from a dump_end word", offset);
    wait_target(offset, 1, target);
    restart_gap = (reset_pulses % 2 == 0) ? 0 : 1 + int'($urandom % 20);
    if (during_clear) begin
      clear_request = target;
      target += int'($urandom % CLEAR_CYCLES);
    end
    wait_edge(target - 1);
    pulse_reset(reset_cycles());
    wait_cycles(restart_gap + 2);
  endtask

  // rst_n falls early in a cycle in which a pulse output is high, so that the check at the falling
  // edge sees the output before the next rising edge could clear it
  task automatic reset_on_pulse(string name);
    bit found;
    activity = $sformatf("rst_n in a cycle of %s", name);
    found = 1'b0;
    for (int t = 0; t < 2000 && !found; t++) begin
      @(posedge core_clk);
      #(core_period / 10.0);
      case (name)
        "dump_loaded": found = dump_loaded === 1'b1;
        "readout_start": found = readout_start === 1'b1;
        default: found = snapshot_hit === 1'b1;
      endcase
    end
    if (!found) begin
      fail("reset_on_pulse", $sformatf("no %s to put rst_n on", name));
      return;
    end
    restart_gap = 0;
    pulse_reset(reset_cycles(), 1'b1);
    pass("reset_on_pulse");
  endtask

  task automatic snapshot_step(int number);
    int serial;
    int offset;
    int target;
    int arms;
    serial = dumps_opened + 1;
    wait_dump_open(serial);
    case (number == 0 ? 0 : $urandom % 5)
      0, 1: offset = -20 - int'($urandom % 340);
      2: offset = -ARM_MARGIN - 2 + int'($urandom % (2 * ARM_MARGIN + 5));
      default: offset = 10 + int'($urandom % 311);
    endcase
    activity = $sformatf("snapshot armed %0d cycles from a dump_end word", offset);
    target = planned_ends[serial] + offset;
    wait_edge(target - 2);
    arms = arms_seen;
    arm_level = 1'b1;
    for (int t = 0; t < 1200 && (arms_seen == arms || arms_served < arms_seen); t++)
      @(negedge core_clk);
    // now and then the arm stays up past the next dump_end word, which must not be taken
    wait_cycles(number % 4 == 3 ? 400 + int'($urandom % 400) : 1 + int'($urandom % 20));
    arm_level = 1'b0;
    wait_cycles(int'($urandom % 300));
  endtask

  // tests
  task automatic test_counts();
    start_bench();
    activity = "dumps";
    wait_dump_open(130);
    finish_traffic();
  endtask

  // one offset a dump, from 10 cycles ahead of the dump_end word to 10 cycles after its last count,
  // then clears among the words of a dump, each followed by a dump that runs alone
  task automatic test_clear();
    int last_offset;
    start_bench();
    last_offset = start_latency + COUNTS + 11;
    for (int offset = -10; offset <= last_offset; offset++) begin
      clear_step(offset, 0);
      offsets_swept++;
      lowest_offset = offset < lowest_offset ? offset : lowest_offset;
      highest_offset = offset > highest_offset ? offset : highest_offset;
    end
    repeat (4)
      clear_step(-20 - int'($urandom % 281), 1);
    finish_traffic();
  endtask

  task automatic test_reset();
    start_bench();
    repeat (12)
      reset_step(-10 + int'($urandom % (start_latency + COUNTS + 22)), 1'b0);
    repeat (4)
      reset_step(-10 + int'($urandom % (start_latency + COUNTS + 22)), 1'b1);
    reset_on_pulse("dump_loaded");
    wait_cycles(2);
    reset_on_pulse("readout_start");
    wait_cycles(2);
    finish_traffic();
  endtask

  task automatic test_snapshot();
    start_bench();
    for (int number = 0; number < 12; number++)
      snapshot_step(number);
    repeat (3) begin
      arm_level = 1'b1;
      reset_on_pulse("snapshot_hit");
      arm_level = 1'b0;
      wait_cycles(2 + int'($urandom % 300));
    end
    finish_traffic();
  endtask

  initial begin
    int budget;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "counts";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($test$plusargs("period_ns=") && (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)) begin
      fail("period_ns", "the +period_ns value cannot be read");
      finish_bench();
    end
    obs_state = 2'($urandom);
    cal_state = 2'($urandom);
    budget = test_name == "clear" ? 400000 : 100000;
    watchdog_ns = budget * core_period;
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
    clock_on = 1'b1;
    case (test_name)
      "counts": test_counts();
      "clear": test_clear();
      "reset": test_reset();
      "snapshot": test_snapshot();
      default: fail("test_name", $sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
