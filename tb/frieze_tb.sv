`timescale 1ns/1ps

module frieze_tb;
  import frieze_ref_pkg::*;

  localparam int MAX_EDGES = 1 << 17;
  // the interface gives no delay from the end of a packet to its effect, so the bench allows this
  // much and keeps writes away from the moments where the outcome would depend on it
  localparam real LINK_LATENCY = 1000.0;
  localparam real VIS_DEADLINE = 60000.0;
  localparam real IMAGE_DEADLINE = 260000.0;
  localparam real STATUS_DEADLINE = 40000.0;
  // a snapshot waits for the frame being sent and then for one dump
  localparam real SNAPSHOT_WAIT = 20000.0;
  // the downlink may commit to a frame this long before launching it
  localparam real FRAME_CHOICE = 300.0;
  localparam real RESET_LENGTH = 200.0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic rx_clk = 1'b0;
  logic [15:0] rx_sample = '0;
  logic ul_clk = 1'b0;
  logic ul_valid = 1'b0;
  logic [3:0] ul_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire [2:0] fe_ctrl;
  wire dl_clk;
  wire dl_valid;
  wire [7:0] dl_data;
  wire [3:0] scan_out;

  frieze_corr dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .rx_clk    (rx_clk),
    .rx_sample (rx_sample),
    .fe_ctrl   (fe_ctrl),
    .ul_clk    (ul_clk),
    .ul_valid  (ul_valid),
    .ul_data   (ul_data),
    .dl_clk    (dl_clk),
    .dl_valid  (dl_valid),
    .dl_data   (dl_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 8.68;
  real rx_period = 26.04;
  real ul_period = 33.33;
  real rx_phase = 0.0;
  real ul_phase = 0.0;
  real core_start = 0.0;
  real ul_start = 0.0;
  real watchdog_ns = 3.0e6;
  bit clocks_on = 1'b0;
  string activity = "setup";

  // check reporting
  int failures = 0;
  string first_failure = "";
  int passes [string];
  int fe_edges_checked = 0;
  int reset_samples_checked = 0;
  int idle_bytes_checked = 0;
  real shortest_reset = 1.0e9;
  real longest_reset = 0.0;

  function automatic void finish_bench();
    foreach (passes[name])
      $display("checked %-34s %0d", name, passes[name]);
    $display("checked %-34s %0d", "fe_ctrl_at_edge", fe_edges_checked);
    $display("checked %-34s %0d", "outputs_during_reset", reset_samples_checked);
    $display("checked %-34s %0d", "dl_data_zero_between_frames", idle_bytes_checked);
    $display("checked %-34s %0d", "image_pixel_values", pixels_checked);
    if (resets > 2)
      $display("rst_n pulses after the start: %0d, %0.2f to %0.2f ns long", resets - 2, shortest_reset, longest_reset);
    $display("visibility values without a known gain: %0d", vis_words_unchecked);
    $display("pixels without known coefficients: %0d", pixels_unchecked);
    $display("visibility words and pixels checked against racing table writes: %0d, %0d",
             raced_gain_words, raced_pixels);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks, first %s", failures, first_failure);
    $finish;
  endfunction

  function automatic void fail(string name, string detail);
    failures++;
    if (first_failure == "")
      first_failure = name;
    $display("[%0.3f us] CHECK FAIL %s: %s", $realtime / 1000.0, name, detail);
    if (failures >= 20)
      finish_bench();
  endfunction

  function automatic void check(bit ok, string name, string detail = "");
    if (!ok)
      fail(name, detail);
    else if (passes.exists(name))
      passes[name] = passes[name] + 1;
    else
      passes[name] = 1;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'($urandom % 100001) / 100000.0;
  endfunction

  initial begin
    while (!clocks_on)
      #0.1;
    while ($realtime < watchdog_ns)
      #1000.0;
    fail("watchdog", $sformatf("test %s did not finish, last step: %s", test_name, activity));
    finish_bench();
  end

  // clocks
  initial begin
    while (!clocks_on)
      #0.1;
    core_start = $realtime;
    forever
      #(core_period / 2.0) core_clk = ~core_clk;
  end

  // ul_clk also stops low or high on request, and its phase starts again when it resumes
  bit ul_hold = 1'b0;
  bit ul_hold_high = 1'b0;

  initial begin
    while (!clocks_on)
      #0.1;
    #(ul_phase);
    ul_start = $realtime;
    forever begin
      #(ul_period / 2.0);
      if (ul_hold && ul_clk == ul_hold_high) begin
        while (ul_hold)
          #1.0;
        ul_start = $realtime;
      end
      ul_clk = ~ul_clk;
    end
  end

  // rx_clk stops low or high on request. fe_ctrl is sampled just before each rising edge, so the
  // value seen there is the one set at the edge before.
  bit rx_hold = 1'b0;
  bit rx_hold_high = 1'b0;
  logic [2:0] fe_before_edge = '0;
  real rx_rise_time = -1.0;

  initial begin
    while (!clocks_on)
      #0.1;
    #(rx_phase);
    forever begin
      #(rx_period / 2.0 - 0.01);
      while (rx_hold && !rx_hold_high)
        #1.0;
      fe_before_edge = fe_ctrl;
      #0.01;
      rx_rise_time = $realtime;
      rx_clk = 1'b1;
      #(rx_period / 2.0);
      while (rx_hold && rx_hold_high)
        #1.0;
      rx_clk = 1'b0;
    end
  end

  function automatic real edge_distance(real t, real start, real half);
    real offset;
    offset = t - start - $floor((t - start) / half) * half;
    return (offset < half - offset) ? offset : half - offset;
  endfunction

  function automatic bit clear_of_edges(real t);
    return edge_distance(t, core_start, core_period / 2.0) >= 1.0
           && edge_distance(t, ul_start, ul_period / 2.0) >= 1.5;
  endfunction

  // sample source
  int mix_sky [ELEMENTS];
  int mix_noise [ELEMENTS];
  int bias_i [ELEMENTS];
  int bias_q [ELEMENTS];
  bit invert [ELEMENTS];
  int iq_mix = 128;

  function automatic void choose_sources();
    for (int e = 0; e < ELEMENTS; e++) begin
      mix_sky[e] = random_range(30, 170);
      mix_noise[e] = random_range(150, 250);
      bias_i[e] = random_range(70, 186);
      bias_q[e] = random_range(70, 186);
      invert[e] = ($urandom % 4) == 0;
    end
    mix_noise[random_range(0, 15)] = 256;
    iq_mix = random_range(60, 200);
  endfunction

  // noise on strengthens the common part, the matched load removes it
  function automatic logic [31:0] make_sample(logic [2:0] fe);
    logic common_i;
    logic common_q;
    logic [31:0] word;
    logic [31:0] bits;
    int mix;
    common_i = 1'($urandom);
    bits = $urandom;
    common_q = (int'(bits[7:0]) < iq_mix) ? common_i : bits[8];
    for (int e = 0; e < ELEMENTS; e++) begin
      bits = $urandom;
      mix = fe[1] ? 0 : (fe[0] ? mix_noise[e] : mix_sky[e]);
      word[2 * e] = (int'(bits[7:0]) < mix) ? common_i ^ invert[e] : (int'(bits[15:8]) < bias_i[e]);
      word[2 * e + 1] = (int'(bits[23:16]) < mix) ? common_q ^ invert[e] : (int'(bits[31:24]) < bias_q[e]);
    end
    return word;
  endfunction

  // sample paired at edge r: I launched after edge r - 1, Q after the falling edge that follows
  logic [31:0] sample_store [MAX_EDGES];
  real edge_time [MAX_EDGES];
  logic [2:0] fe_at_edge [MAX_EDGES];
  logic [7:0] dump_end_flags [MAX_EDGES];
  int rx_edges = 0;
  logic [15:0] drive_i = '0;
  logic [15:0] drive_q = '0;

  always @(posedge rx_clk) begin
    int edge_number;
    logic [31:0] word;
    edge_number = rx_edges;
    if (edge_number + 2 >= MAX_EDGES) begin
      fail("bench_capacity", "more rx_clk edges than the sample store holds");
      finish_bench();
    end
    edge_time[edge_number] = $realtime;
    fe_at_edge[edge_number] = fe_before_edge;
    path_edge(edge_number);
    word = make_sample(fe_before_edge);
    sample_store[edge_number + 1] = word;
    for (int e = 0; e < ELEMENTS; e++) begin
      drive_i[e] = word[2 * e];
      drive_q[e] = word[2 * e + 1];
    end
    rx_edges = edge_number + 1;
  end

  always @(posedge rx_clk) begin
    #(random_real(1.0, 5.5));
    rx_sample = drive_i;
  end

  always @(negedge rx_clk) begin
    #(random_real(1.0, 5.5));
    rx_sample = drive_q;
  end

  // uplink packets
  class uplink_packet;
    logic [7:0] bytes [12];
    int nibbles = 24;
    int first_edge = 0;
    bit ignored = 1'b0;
    bit expect_ignored = 1'b0;
    real end_time = 0.0;
  endclass

  uplink_packet ul_queue [$];
  uplink_packet ul_active = null;
  uplink_packet ul_ending = null;
  int ul_queued = 0;
  int ul_done = 0;
  int ul_edges_since_release = 0;
  int ul_end_countdown = 0;
  bit ul_busy = 1'b0;
  int ul_nibble_index = 0;
  // a sender that resets the chip may also cut its own burst short
  bit ul_cut_in_reset = 1'b0;

  function automatic logic [7:0] packet_crc(uplink_packet p);
    byte unsigned data [$];
    for (int i = 0; i < 11; i++)
      data.push_back(p.bytes[i]);
    return crc8(data, 11);
  endfunction

  function automatic uplink_packet make_packet(logic [7:0] kind, logic [15:0] address, logic [63:0] data);
    uplink_packet p;
    p = new;
    p.bytes[0] = kind;
    p.bytes[1] = address[15:8];
    p.bytes[2] = address[7:0];
    for (int i = 0; i < 8; i++)
      p.bytes[3 + i] = data[63 - 8 * i -: 8];
    p.bytes[11] = packet_crc(p);
    return p;
  endfunction

  // first_edge counts ul_clk edges from the release of rst_n, and -1 starts at the next edge, in reset or not
  function automatic bit ul_start_allowed(uplink_packet p, int idle_drives);
    if (p.first_edge < 0)
      return 1'b1;
    if (!rst_n)
      return 1'b0;
    if (p.first_edge != 0)
      return ul_edges_since_release == p.first_edge - 1;
    return idle_drives >= 1 && ul_edges_since_release >= 4;
  endfunction

  initial begin
    logic [3:0] nibble_list [$];
    int nibble_index;
    int idle_drives;
    nibble_index = 0;
    idle_drives = 0;
    while (!clocks_on)
      #0.1;
    forever begin
      @(posedge ul_clk);
      if (rst_n)
        ul_edges_since_release++;
      if (ul_ending != null) begin
        ul_end_countdown--;
        if (ul_end_countdown == 0) begin
          apply_packet(ul_ending);
          ul_ending = null;
          ul_done++;
        end
      end
      if (ul_active != null && ul_cut_in_reset && !rst_n) begin
        ul_active.end_time = $realtime;
        ul_active = null;
        ul_busy = 1'b0;
        ul_done++;
      end
      if (ul_active == null && ul_queue.size() > 0 && ul_start_allowed(ul_queue[0], idle_drives)) begin
        ul_active = ul_queue.pop_front();
        ul_busy = 1'b1;
        nibble_list.delete();
        for (int i = 0; i < 12; i++) begin
          nibble_list.push_back(ul_active.bytes[i][7:4]);
          nibble_list.push_back(ul_active.bytes[i][3:0]);
        end
        while (nibble_list.size() > ul_active.nibbles)
          void'(nibble_list.pop_back());
        while (nibble_list.size() < ul_active.nibbles)
          nibble_list.push_back(4'($urandom));
        nibble_index = 0;
      end
      #(random_real(1.5, 15.0));
      if (ul_active != null) begin
        ul_valid = 1'b1;
        ul_data = nibble_list[nibble_index];
        nibble_index++;
        ul_nibble_index = nibble_index;
        idle_drives = 0;
        if (nibble_index == nibble_list.size()) begin
          ul_ending = ul_active;
          ul_end_countdown = 2;
          ul_active = null;
          ul_busy = 1'b0;
        end
      end else begin
        ul_valid = 1'b0;
        ul_data = 4'($urandom);
        idle_drives++;
      end
    end
  end

  // link model
  config_t staging = '0;
  int uplink_errors = 0;
  int config_rejects = 0;
  real counter_time [$];
  int counter_errors [$];
  int counter_rejects [$];
  // gain entries first, then G-matrix words, each with every write and its time, because a
  // write that races calibration or imaging may or may not be used
  class table_history;
    real times [$];
    logic [63:0] values [$];
  endclass

  table_history tables [256 + 4096];
  bit snapshot_armed = 1'b0;
  real snapshot_cleared = -1.0;
  real arm_time = 0.0;
  bit status_waiting = 1'b0;
  real status_request_time = 0.0;
  int restarts = 0;
  logic [5:0] restart_phase_bins = '0;
  real last_write_time = -1.0e9;

  initial
    foreach (tables[i])
      tables[i] = new;

  // the handle is taken first, because Verilator rebuilds a queue that is pushed through an array index
  function automatic void table_write(int index, logic [63:0] value);
    table_history entry;
    entry = tables[index];
    entry.times.push_back($realtime);
    entry.values.push_back(value);
  endfunction

  // the value held at from_time, then every value written up to to_time; none if the first is unknown
  function automatic void table_choices(int index, real from_time, real to_time, output logic [63:0] choices [$]);
    bit known;
    logic [63:0] held;
    known = 1'b0;
    held = '0;
    choices.delete();
    foreach (tables[index].times[i]) begin
      if (tables[index].times[i] < from_time) begin
        held = tables[index].values[i];
        known = 1'b1;
      end else if (tables[index].times[i] <= to_time)
        choices.push_back(tables[index].values[i]);
    end
    if (known)
      choices.push_front(held);
    else
      choices.delete();
  endfunction

  function automatic void log_counters();
    counter_time.push_back($realtime);
    counter_errors.push_back(uplink_errors);
    counter_rejects.push_back(config_rejects);
  endfunction

  function automatic bit counters_seen(real from_time, real to_time, int errors, int rejects);
    for (int i = 0; i < counter_time.size(); i++) begin
      real valid_until;
      valid_until = (i + 1 < counter_time.size()) ? counter_time[i + 1] : 1.0e18;
      if (counter_time[i] <= to_time && valid_until >= from_time
          && counter_errors[i] == errors && counter_rejects[i] == rejects)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void count_error();
    if (uplink_errors < 65535)
      uplink_errors++;
    log_counters();
  endfunction

  function automatic void model_register_write(logic [15:0] address, logic [31:0] value);
    case (address)
      0: staging.run = value[0];
      1: begin
        if (value[23:0] < MIN_INT_LENGTH || value[23:0] > MAX_INT_LENGTH) begin
          if (config_rejects < 65535)
            config_rejects++;
          log_counters();
          return;
        end
        staging.int_length = value[23:0];
      end
      2: begin
        staging.cal_period = value[15:0];
        staging.obs_state = value[17:16];
        staging.cal_state = value[21:20];
      end
      default: staging.guard = value[15:0];
    endcase
    config_written();
  endfunction

  function automatic void apply_packet(uplink_packet p);
    logic [7:0] kind;
    logic [15:0] address;
    logic [63:0] data;
    bit valid;
    p.end_time = $realtime;
    if (p.ignored || p.expect_ignored)
      return;
    kind = p.bytes[0];
    address = {p.bytes[1], p.bytes[2]};
    for (int i = 0; i < 8; i++)
      data[63 - 8 * i -: 8] = p.bytes[3 + i];
    valid = p.nibbles == 24 && packet_crc(p) == p.bytes[11];
    if (valid) begin
      case (kind)
        1: begin
          if (address <= 3)
            model_register_write(address, data[31:0]);
          else
            valid = 1'b0;
        end
        2: begin
          if (address <= 255)
            table_write(int'(address), {32'b0, data[31:0]});
          else
            valid = 1'b0;
        end
        3: begin
          if (address <= 4095)
            table_write(256 + int'(address), data);
          else
            valid = 1'b0;
        end
        4: begin
          case (address)
            1: path_restart();
            2: begin
              if (!snapshot_armed) begin
                snapshot_armed = 1'b1;
                arm_time = $realtime;
              end
            end
            3: begin
              uplink_errors = 0;
              config_rejects = 0;
              log_counters();
            end
            4: begin
              if (!status_waiting)
                status_request_time = $realtime;
              status_waiting = 1'b1;
            end
            default: valid = 1'b0;
          endcase
        end
        default: valid = 1'b0;
      endcase
    end
    if (!valid)
      count_error();
  endfunction

  // sample path model
  typedef enum int {PATH_OFF, PATH_IDLE, PATH_GUARD, PATH_INTEGRATE, PATH_RESTART} path_state_t;

  class integration_record;
    int number;
    int dumps;
    bit cal;
    logic [2:0] fe;
    int last_edge;
    real end_time;
    longint re [128];
    longint im [128];
    longint v [VALUES];
    bit word_known [128];
    longint v_received [VALUES];
    bit vis_received;
  endclass

  path_state_t path_state = PATH_OFF;
  config_t loaded = '0;
  bit run_deadline_on = 1'b0;
  real run_deadline = 0.0;
  real run_request_time = 0.0;
  real restart_time = -1.0e9;
  real restart_fall = -1.0;
  bit after_restart = 1'b0;
  logic [2:0] fe_expected = '0;
  logic [2:0] fe_restart = '0;
  int guard_left = 0;
  longint sample_index = 0;
  int current_dumps = 0;
  bit current_cal = 1'b0;
  logic [2:0] current_fe = '0;
  int integration_number = 0;
  int schedule_phase = 0;
  longint unsigned acc [COUNTS];
  int run_starts = 0;
  int run_start_edge = 0;
  int integrations_ended = 0;
  int completed_edges [$];
  int dump_end_edges [$];
  integration_record vis_queue [$];
  integration_record last_record = null;
  integration_record image_queue [$];

  function automatic bit path_running();
    return path_state == PATH_GUARD || path_state == PATH_INTEGRATE;
  endfunction

  function automatic void config_written();
    last_write_time = $realtime;
    if (path_state == PATH_IDLE && staging.run && !run_deadline_on) begin
      run_deadline_on = 1'b1;
      run_request_time = $realtime;
      run_deadline = $realtime + LINK_LATENCY + 5.0 * rx_period + 4.0 * core_period;
    end
  endfunction

  function automatic void add_sample(logic [31:0] word);
    logic [15:0] i_bits;
    logic [15:0] q_bits;
    for (int e = 0; e < ELEMENTS; e++) begin
      i_bits[e] = word[2 * e];
      q_bits[e] = word[2 * e + 1];
    end
    for (int i = 0; i < ELEMENTS; i++) begin
      int b;
      b = baseline(i, i + 1);
      for (int j = i + 1; j < ELEMENTS; j++) begin
        if (i_bits[i] == i_bits[j])
          acc[b]++;
        if (q_bits[i] == i_bits[j])
          acc[120 + b]++;
        b++;
      end
    end
    for (int e = 0; e < ELEMENTS; e++) begin
      if (i_bits[e] == q_bits[e])
        acc[240 + e]++;
      if (i_bits[e])
        acc[256 + e]++;
      if (q_bits[e])
        acc[272 + e]++;
    end
  endfunction

  function automatic void begin_integration(bit cal, logic [2:0] fe);
    current_cal = cal;
    current_fe = fe;
    fe_expected = fe;
    current_dumps = int'(loaded.int_length);
    sample_index = 0;
    for (int n = 0; n < COUNTS; n++)
      acc[n] = 0;
  endfunction

  function automatic void compute_visibility(integration_record rec);
    correct(acc, rec.dumps, rec.re, rec.im);
    for (int k = 0; k < 128; k++) begin
      logic [63:0] choices [$];
      longint v_even;
      longint v_odd;
      table_choices(128 * rec.cal + k, rec.end_time - LINK_LATENCY, rec.end_time, choices);
      rec.word_known[k] = choices.size() == 1;
      if (choices.size() == 0)
        choices.push_back('0);
      apply_gain(rec.re[k], rec.im[k], choices[0][31:0], v_even, v_odd);
      rec.v[2 * k] = v_even;
      rec.v[2 * k + 1] = v_odd;
    end
  endfunction

  // E0 is the fifth to seventh rising edge of rx_clk after the rx_clk side's reset request ends
  function automatic void check_rx_release(int r, real request_end, string name);
    int edges;
    edges = 0;
    for (int e = r - 1; e >= 0 && edge_time[e] > request_end; e--)
      edges++;
    $display("run started at the rx_clk edge %0d after the rx_clk side's reset request ended", edges);
    check(edges >= 5 && edges <= 7, name, $sformatf("E0 at the rx_clk edge %0d after the reset request ended", edges));
  endfunction

  function automatic void model_run_start(int r);
    bit cal;
    logic [2:0] fe;
    if (!staging.run)
      fail("run_start_expected", $sformatf("fe_ctrl became %b at edge %0d with run 0", fe_at_edge[r], r - 1));
    if (after_restart && edge_time[r - 1] - restart_time < 64.0 * core_period)
      fail("restart_rx_side_hold", $sformatf("run started %0.1f ns after the restart command",
                                              edge_time[r - 1] - restart_time));
    if (!after_restart && run_deadline_on && last_write_time > run_request_time)
      fail("bench_schedule", "a register was written between the run request and the run start");
    if (after_restart && restart_fall >= 0.0 && last_write_time < restart_time)
      check_rx_release(r, restart_fall + 64.0 * core_period, "restart_run_start_edge");
    run_deadline_on = 1'b0;
    after_restart = 1'b0;
    loaded = staging;
    schedule_phase = 0;
    cal = loaded.cal_period == 1;
    fe = {1'b1, cal ? loaded.cal_state : loaded.obs_state};
    check(fe_at_edge[r] == fe, "fe_ctrl_at_run_start",
          $sformatf("E0 at edge %0d: fe_ctrl %b, expected %b", r - 1, fe_at_edge[r], fe));
    begin_integration(cal, fe);
    path_state = PATH_GUARD;
    guard_left = 1 + int'(loaded.guard);
    run_starts++;
    run_start_edge = r;
  endfunction

  function automatic void end_integration(int r);
    integration_record rec;
    config_t previous;
    bit cal;
    logic [2:0] fe;

    rec = new;
    rec.number = integration_number;
    rec.dumps = current_dumps;
    rec.cal = current_cal;
    rec.fe = current_fe;
    rec.last_edge = r;
    rec.end_time = edge_time[r];
    rec.vis_received = 1'b0;
    compute_visibility(rec);
    vis_queue.push_back(rec);
    image_queue.push_back(rec);
    last_record = rec;
    completed_edges.push_back(r);
    integrations_ended++;
    integration_number = (integration_number + 1) % 65536;

    // the last value written applies at the first end of an integration that follows its write by
    // 4 rx_clk cycles plus 4 core_clk cycles
    previous = loaded;
    if (staging != loaded) begin
      real since;
      since = edge_time[r] - last_write_time;
      if (since >= 4.0 * rx_period + 4.0 * core_period + LINK_LATENCY)
        loaded = staging;
      else if (since >= 0.0)
        fail("bench_schedule", $sformatf("a register write ended %0.1f ns before the end of an integration", since));
    end

    if (!loaded.run) begin
      path_state = PATH_IDLE;
      fe_expected = 3'b000;
      if (staging.run)
        fail("bench_schedule", "run written again while a stop was pending");
      return;
    end

    // the phase steps with the ending integration's CAL_PERIOD, the rest comes from the new load
    schedule_phase = (schedule_phase >= int'(previous.cal_period) - 1) ? 0 : schedule_phase + 1;
    cal = loaded.cal_period != 0 && schedule_phase == int'(loaded.cal_period) - 1;
    fe = {1'b1, cal ? loaded.cal_state : loaded.obs_state};
    if (fe != current_fe) begin
      begin_integration(cal, fe);
      path_state = PATH_GUARD;
      guard_left = 1 + int'(loaded.guard);
    end else begin
      begin_integration(cal, fe);
      path_state = PATH_INTEGRATE;
    end
  endfunction

  function automatic void path_restart();
    restarts++;
    if (snapshot_armed)
      snapshot_cleared = $realtime;
    snapshot_armed = 1'b0;
    if (path_state == PATH_OFF)
      return;
    if (path_running())
      fe_restart = current_fe;
    else if (path_state != PATH_RESTART)
      fe_restart = 3'b000;
    if (rx_edges > 0 && !rx_hold) begin
      real phase;
      phase = ($realtime - edge_time[rx_edges - 1]) / rx_period;
      $display("restart at %0.2f rx_clk periods after the last rising edge", phase);
      if (phase >= 0.0 && phase < 1.0)
        restart_phase_bins[int'($floor(phase * 6.0))] = 1'b1;
    end
    path_state = PATH_RESTART;
    restart_time = $realtime;
    restart_fall = -1.0;
    after_restart = 1'b1;
    integration_number = 0;
    schedule_phase = 0;
    completed_edges.delete();
    run_deadline_on = staging.run;
    run_deadline = $realtime + LINK_LATENCY + 68.0 * core_period + 10.0 * rx_period;
  endfunction

  function automatic void path_edge(int r);
    logic [2:0] seen;
    seen = fe_at_edge[r];
    case (path_state)
      PATH_OFF: ;
      PATH_RESTART: begin
        if (seen == 3'b000)
          path_state = PATH_IDLE;
        else if (seen != fe_restart) begin
          fail("fe_ctrl_before_restart", $sformatf("edge %0d: fe_ctrl %b, expected %b or 000", r, seen, fe_restart));
          path_state = PATH_IDLE;
        end else if ($realtime - restart_time > LINK_LATENCY + 2.0 * rx_period) begin
          fail("fe_ctrl_cleared_by_restart", $sformatf("fe_ctrl still %b %0.1f ns after the restart command",
                                                        seen, $realtime - restart_time));
          path_state = PATH_IDLE;
        end
      end
      PATH_IDLE: begin
        if (seen != 3'b000)
          model_run_start(r);
        else if (run_deadline_on && $realtime > run_deadline) begin
          fail("run_start_latency", $sformatf("no run start by %0.1f ns after the request", $realtime - run_request_time));
          run_deadline_on = 1'b0;
        end
      end
      default: begin
        fe_edges_checked++;
        if (seen != fe_expected)
          fail("fe_ctrl_at_edge", $sformatf("edge %0d (integration %0d, sample %0d): fe_ctrl %b, expected %b",
                                            r - 1, integration_number, sample_index, seen, fe_expected));
      end
    endcase

    if (path_state == PATH_GUARD) begin
      guard_left--;
      if (guard_left == 0)
        path_state = PATH_INTEGRATE;
    end else if (path_state == PATH_INTEGRATE) begin
      add_sample(sample_store[r]);
      sample_index++;
      if (sample_index % longint'(DUMP_LENGTH) == 0) begin
        longint dump;
        dump = sample_index / longint'(DUMP_LENGTH) - 1;
        dump_end_edges.push_back(r);
        dump_end_flags[r] = {1'b0, current_fe, current_cal, dump == longint'(current_dumps) - 1, dump == 0, 1'b1};
      end
      if (sample_index == longint'(current_dumps) * longint'(DUMP_LENGTH))
        end_integration(r);
    end
  endfunction

  // downlink monitor state
  int frame_byte_count = 0;
  byte unsigned frame_bytes [$];
  logic [7:0] frame_type = '0;
  real frame_launch = 0.0;
  real dl_fall_time = 0.0;
  real dl_last_rise = -1.0;
  real dl_change_time = -1.0;
  bit dl_monitor_on = 1'b0;
  bit status_waiting_at_start = 1'b0;
  int frames_started = 0;
  real frame_start_log [$];
  real frame_end_log [$];
  real frames_released = 0.0;

  int vis_frames_checked = 0;
  int vis_frames_with_counts = 0;
  logic [4:0] received_tags = '0;
  int image_frames_checked = 0;
  int status_frames_checked = 0;
  int snapshots_taken = 0;
  int vis_words_unchecked = 0;
  int pixels_checked = 0;
  int pixels_unchecked = 0;
  int pixels_high = 0;
  int pixels_low = 0;
  int raced_gain_words = 0;
  int raced_pixels = 0;
  int max_readout_latency = 0;
  int max_readout_cycles = 0;
  int max_image_cycles = 0;
  real max_sample_latency = 0.0;
  int first_snapshot_delay = -1;

  // chip reset
  real release_time = 0.0;
  int resets = 0;

  always @(negedge rst_n) begin
    reset_model();
    fork
      check_reset_outputs();
    join_none
  end

  real reset_fall_time = 0.0;

  always @(negedge rst_n)
    reset_fall_time = $realtime;

  always @(posedge rst_n) begin
    if (resets > 2) begin
      if ($realtime - reset_fall_time < shortest_reset)
        shortest_reset = $realtime - reset_fall_time;
      if ($realtime - reset_fall_time > longest_reset)
        longest_reset = $realtime - reset_fall_time;
    end
    if (resets >= 2 && !test_mode) begin
      path_state = PATH_IDLE;
      ul_edges_since_release = 0;
      release_time = $realtime;
      dl_last_rise = -1.0;
      dl_monitor_on = 1'b1;
      fork
        watch_dl_clk_start();
      join_none
    end
  end

  function automatic void reset_model();
    resets++;
    path_state = PATH_OFF;
    staging = reset_config();
    loaded = staging;
    run_deadline_on = 1'b0;
    after_restart = 1'b0;
    integration_number = 0;
    schedule_phase = 0;
    uplink_errors = 0;
    config_rejects = 0;
    counter_time.delete();
    counter_errors.delete();
    counter_rejects.delete();
    log_counters();
    vis_queue.delete();
    image_queue.delete();
    completed_edges.delete();
    snapshot_armed = 1'b0;
    snapshot_cleared = -1.0;
    status_waiting = 1'b0;
    if (frame_bytes.size() > 0)
      frame_end_log.push_back($realtime);
    frame_bytes.delete();
    frame_byte_count = 0;
    frame_type = 0;
    dl_monitor_on = 1'b0;
    frames_released = $realtime;
    // a table write just before the reset may be lost, so its entry is unknown until written again
    foreach (tables[i])
      if (tables[i].times.size() > 0 && tables[i].times[$] > $realtime - LINK_LATENCY) begin
        tables[i].times.delete();
        tables[i].values.delete();
      end
    if (ul_active != null)
      ul_active.ignored = 1'b1;
    if (ul_ending != null)
      ul_ending.ignored = 1'b1;
    ul_edges_since_release = 0;
  endfunction

  task automatic check_reset_outputs();
    if (resets < 2)
      return;
    #0.5;
    while (!rst_n) begin
      reset_samples_checked++;
      if (fe_ctrl !== 3'b000)
        fail("fe_ctrl_during_reset", $sformatf("fe_ctrl %b", fe_ctrl));
      if (dl_valid !== 1'b0)
        fail("dl_valid_during_reset", "dl_valid not 0");
      if (dl_data !== 8'h00)
        fail("dl_data_during_reset", $sformatf("dl_data %02h", dl_data));
      if (dl_clk !== 1'b0)
        fail("dl_clk_during_reset", "dl_clk not low");
      #2.9;
    end
  endtask

  task automatic watch_dl_clk_start();
    int edges;
    edges = 0;
    while (rst_n && edges < 12) begin
      @(posedge core_clk);
      edges++;
      #1.0;
      if (dl_clk)
        break;
    end
    if (rst_n) begin
      $display("dl_clk first rose at core_clk edge %0d after rst_n rose", edges);
      check(edges >= 3 && edges <= 4, "dl_clk_start_after_reset",
            $sformatf("dl_clk first rose at core_clk edge %0d after rst_n rose", edges));
    end
  endtask

  always @(negedge dl_clk)
    dl_fall_time = $realtime;

  initial
    forever begin
      @(dl_data or dl_valid);
      dl_change_time = $realtime;
    end

  // the restart clears fe_ctrl at once, so only the other changes are tied to rx_clk. That fall
  // marks the first core_clk cycle of the restart at the pads.
  initial
    forever begin
      @(fe_ctrl);
      if (rst_n && path_state == PATH_RESTART && fe_ctrl === 3'b000 && restart_fall < 0.0)
        restart_fall = $realtime;
      if (rst_n && path_state != PATH_OFF && path_state != PATH_RESTART
          && ($realtime - rx_rise_time > 0.5 || $realtime < rx_rise_time))
        fail("fe_ctrl_launch_edge", $sformatf("fe_ctrl changed to %b %0.2f ns after a rising edge of rx_clk",
                                              fe_ctrl, $realtime - rx_rise_time));
    end

  always @(posedge dl_clk) begin
    if (dl_monitor_on && rst_n) begin
      if (dl_last_rise >= 0.0 && ($realtime - dl_last_rise - 2.0 * core_period > 0.01
                                  || $realtime - dl_last_rise - 2.0 * core_period < -0.01))
        fail("dl_clk_period", $sformatf("dl_clk period %0.3f ns", $realtime - dl_last_rise));
      if (dl_last_rise >= 0.0 && dl_change_time > dl_last_rise
          && (dl_change_time - dl_fall_time > 0.5 || dl_fall_time - dl_change_time > 0.5))
        fail("dl_launch_edge", $sformatf("dl_data or dl_valid changed %0.2f ns after a falling edge of dl_clk",
                                         dl_change_time - dl_fall_time));
      dl_last_rise = $realtime;
      if (dl_valid) begin
        if (frame_bytes.size() == 0) begin
          frame_launch = dl_fall_time;
          frame_type = dl_data;
          frame_started();
        end
        frame_bytes.push_back(dl_data);
        frame_byte_count = frame_bytes.size();
        if (frame_bytes.size() > VIS_FRAME_BYTES) begin
          fail("frame_length", $sformatf("frame of type %02h longer than %0d bytes", frame_type, VIS_FRAME_BYTES));
          frame_bytes.delete();
        end
      end else begin
        idle_bytes_checked++;
        if (dl_data != 8'h00)
          fail("dl_data_zero_between_frames", $sformatf("dl_data %02h with dl_valid 0", dl_data));
        if (frame_bytes.size() > 0) begin
          frame_end_log.push_back($realtime);
          frame_ended();
          frame_bytes.delete();
          frame_byte_count = 0;
          frame_type = 0;
        end
      end
    end
  end

  // latest time at which the visibility vector of an integration is complete
  function automatic real vector_ready(integration_record rec);
    return rec.end_time + 6.0 * rx_period + (300.0 + 2304.0 + 32.0) * core_period;
  endfunction

  function automatic void frame_started();
    frames_started++;
    frame_start_log.push_back(frame_launch);
    if (frame_type == VIS_TYPE || frame_type == IMAGE_TYPE)
      check(!status_waiting || status_request_time + LINK_LATENCY + FRAME_CHOICE > frame_launch, "frame_priority",
            $sformatf("frame of type %02h started %0.1f ns after a status request", frame_type,
                      frame_launch - status_request_time));
    if (frame_type == IMAGE_TYPE && vis_queue.size() > 0)
      check(vector_ready(vis_queue[0]) + FRAME_CHOICE > frame_launch, "frame_priority",
            $sformatf("image frame started %0.1f ns after integration %0d ended, its visibility frame still due",
                      frame_launch - vis_queue[0].end_time, vis_queue[0].number));
    if (snapshot_armed && frame_type != SNAPSHOT_TYPE && frame_launch > arm_time + LINK_LATENCY)
      fail("no_frame_while_snapshot_armed", $sformatf("frame of type %02h started %0.1f ns after the arm",
                                                      frame_type, frame_launch - arm_time));
    if (frame_type == STATUS_TYPE) begin
      status_waiting_at_start = status_waiting;
      status_waiting = 1'b0;
    end
  endfunction

  function automatic void frame_ended();
    int length;
    int expected_length;
    length = frame_bytes.size();
    case (frame_type)
      VIS_TYPE: expected_length = VIS_FRAME_BYTES;
      IMAGE_TYPE: expected_length = IMAGE_FRAME_BYTES;
      SNAPSHOT_TYPE: expected_length = SNAPSHOT_FRAME_BYTES;
      STATUS_TYPE: expected_length = STATUS_FRAME_BYTES;
      default: begin
        fail("frame_type", $sformatf("frame of unknown type %02h, %0d bytes", frame_type, length));
        return;
      end
    endcase
    if (length != expected_length) begin
      fail("frame_length", $sformatf("frame of type %02h has %0d bytes, expected %0d", frame_type, length, expected_length));
      return;
    end
    check(crc8(frame_bytes, length - 1) == frame_bytes[length - 1], "frame_crc",
          $sformatf("frame of type %02h: CRC %02h, expected %02h", frame_type, frame_bytes[length - 1],
                    crc8(frame_bytes, length - 1)));
    case (frame_type)
      VIS_TYPE: check_visibility_frame();
      IMAGE_TYPE: check_image_frame();
      SNAPSHOT_TYPE: check_snapshot_frame();
      default: check_status_frame();
    endcase
  endfunction

  function automatic int frame_field(int first, int count);
    int value;
    value = 0;
    for (int i = 0; i < count; i++)
      value = (value << 8) | int'(frame_bytes[first + i]);
    return value;
  endfunction

  function automatic int frame_signed16(int first);
    return int'($signed(16'(frame_field(first, 2))));
  endfunction

  function automatic logic [7:0] header_flags(integration_record rec);
    return {4'(COUNT_WIDTH), rec.fe, rec.cal};
  endfunction

  function automatic void check_visibility_frame();
    integration_record rec;
    int number;
    int latency;
    int cycles;
    int mismatches;
    string first_mismatch;
    number = frame_field(2, 2);
    if (vis_queue.size() == 0) begin
      fail("visibility_frame_expected", $sformatf("visibility frame for integration %0d with none due", number));
      return;
    end
    rec = vis_queue.pop_front();
    check(number == rec.number, "visibility_integration_number",
          $sformatf("frame for integration %0d, expected %0d", number, rec.number));
    check(frame_bytes[1] == header_flags(rec), "visibility_flags",
          $sformatf("integration %0d: flags %02h, expected %02h", rec.number, frame_bytes[1], header_flags(rec)));
    check(frame_field(4, 3) == rec.dumps, "visibility_dumps",
          $sformatf("integration %0d: dumps %0d, expected %0d", rec.number, frame_field(4, 3), rec.dumps));
    latency = frame_field(7, 1);
    cycles = frame_field(8, 2);
    check(latency >= 1 && latency <= 8, "readout_latency_bound",
          $sformatf("integration %0d: readout_latency_cycles %0d", rec.number, latency));
    check(cycles >= 288 && cycles <= 300, "readout_cycles_bound",
          $sformatf("integration %0d: readout_cycles %0d", rec.number, cycles));
    if (latency > max_readout_latency)
      max_readout_latency = latency;
    if (cycles > max_readout_cycles)
      max_readout_cycles = cycles;
    check(counters_seen(frame_launch - LINK_LATENCY, frame_launch, frame_field(10, 2), frame_field(12, 2)),
          "visibility_counters", $sformatf("integration %0d: uplink_errors %0d, config_rejects %0d, expected %0d, %0d",
                                           rec.number, frame_field(10, 2), frame_field(12, 2), uplink_errors, config_rejects));
    if (frame_field(10, 2) != 0 && frame_field(12, 2) != 0)
      vis_frames_with_counts++;

    mismatches = 0;
    first_mismatch = "";
    for (int k = 0; k < 128; k++) begin
      logic [63:0] choices [$];
      longint got_even;
      longint got_odd;
      bit matched;
      got_even = longint'(frame_signed16(14 + 4 * k));
      got_odd = longint'(frame_signed16(16 + 4 * k));
      rec.v_received[2 * k] = got_even;
      rec.v_received[2 * k + 1] = got_odd;
      table_choices(128 * rec.cal + k, rec.end_time - LINK_LATENCY, frame_launch, choices);
      if (choices.size() == 0) begin
        vis_words_unchecked += 2;
        continue;
      end
      if (choices.size() > 1)
        raced_gain_words++;
      matched = 1'b0;
      foreach (choices[c]) begin
        longint v_even;
        longint v_odd;
        apply_gain(rec.re[k], rec.im[k], choices[c][31:0], v_even, v_odd);
        if (got_even == v_even && got_odd == v_odd)
          matched = 1'b1;
      end
      if (!matched) begin
        if (mismatches == 0)
          first_mismatch = $sformatf("V(%0d), V(%0d) = %0d, %0d, expected %0d, %0d", 2 * k, 2 * k + 1,
                                     got_even, got_odd, rec.v[2 * k], rec.v[2 * k + 1]);
        mismatches++;
      end
    end
    check(mismatches == 0, "visibility_values",
          $sformatf("integration %0d: %0d words differ, first %s", rec.number, mismatches, first_mismatch));
    rec.vis_received = 1'b1;
    received_tags = {received_tags[3:0], frame_bytes[1][0]};
    vis_frames_checked++;
  endfunction

  function automatic void check_image_frame();
    integration_record rec;
    int number;
    int cycles;
    int mismatches;
    string first_mismatch;
    bit values_known;
    number = frame_field(2, 2);
    if (image_queue.size() == 0) begin
      fail("image_frame_expected", $sformatf("image frame for integration %0d with none due", number));
      return;
    end
    rec = image_queue.pop_front();
    check(number == rec.number, "image_integration_number",
          $sformatf("frame for integration %0d, expected %0d", number, rec.number));
    check(frame_bytes[1] == header_flags(rec), "image_flags",
          $sformatf("integration %0d: flags %02h, expected %02h", rec.number, frame_bytes[1], header_flags(rec)));
    cycles = frame_field(4, 2);
    check(cycles <= 8192, "image_cycles_bound", $sformatf("integration %0d: image_cycles %0d", rec.number, cycles));
    check(cycles == 8192, "image_cycles_exact", $sformatf("integration %0d: image_cycles %0d", rec.number, cycles));
    if (cycles > max_image_cycles)
      max_image_cycles = cycles;

    values_known = rec.vis_received;
    if (!values_known) begin
      values_known = 1'b1;
      for (int k = 0; k < 128; k++)
        if (!rec.word_known[k])
          values_known = 1'b0;
    end
    mismatches = 0;
    first_mismatch = "";
    if (values_known) begin
      for (int p = 0; p < PIXELS; p++) begin
        longint sum;
        longint got;
        longint deltas [$];
        int options [$];
        int combinations;
        bit known;
        bit matched;
        got = longint'(frame_signed16(6 + 2 * p));

        // the sum with the values held when imaging could start, and the change each racing word may add
        sum = 0;
        known = 1'b1;
        combinations = 1;
        for (int word = 0; word < 64 && known; word++) begin
          logic [63:0] choices [$];
          longint partial [$];
          table_choices(256 + 64 * p + word, rec.end_time - LINK_LATENCY, frame_launch, choices);
          if (choices.size() == 0) begin
            known = 1'b0;
            break;
          end
          foreach (choices[c]) begin
            longint part;
            part = 0;
            for (int lane = 0; lane < 4; lane++)
              part += longint'($signed(choices[c][16 * lane +: 16]))
                      * (rec.vis_received ? rec.v_received[4 * word + lane] : rec.v[4 * word + lane]);
            partial.push_back(part);
          end
          sum += partial[0];
          if (choices.size() > 1) begin
            options.push_back(choices.size());
            for (int c = 1; c < choices.size(); c++)
              deltas.push_back(partial[c] - partial[0]);
            combinations *= choices.size();
            if (combinations > 4096)
              known = 1'b0;
          end
        end
        if (!known) begin
          pixels_unchecked++;
          continue;
        end

        matched = 1'b0;
        for (int combination = 0; combination < combinations && !matched; combination++) begin
          longint total;
          int rest;
          int first;
          total = sum;
          rest = combination;
          first = 0;
          foreach (options[w]) begin
            if (rest % options[w] != 0)
              total += deltas[first + rest % options[w] - 1];
            first += options[w] - 1;
            rest = rest / options[w];
          end
          if (got == sat16(total >>> 15))
            matched = 1'b1;
        end
        pixels_checked++;
        if (got == 32767)
          pixels_high++;
        if (got == -32768)
          pixels_low++;
        if (options.size() > 0)
          raced_pixels++;
        if (!matched) begin
          if (mismatches == 0)
            first_mismatch = $sformatf("P(%0d) = %0d, expected %0d", p, got, sat16(sum >>> 15));
          mismatches++;
        end
      end
    end
    check(mismatches == 0, "image_pixels",
          $sformatf("integration %0d: %0d pixels differ, first %s", rec.number, mismatches, first_mismatch));
    image_frames_checked++;
  endfunction

  function automatic void check_status_frame();
    int low;
    int high;
    int completed;
    check(status_waiting_at_start, "status_frame_requested", "status frame without a request");
    check(frame_bytes[1] == 8'(COUNT_WIDTH << 4), "status_width", $sformatf("width byte %02h", frame_bytes[1]));
    check(counters_seen(frame_launch - LINK_LATENCY, frame_launch, frame_field(2, 2), frame_field(4, 2)),
          "status_counters", $sformatf("uplink_errors %0d, config_rejects %0d, expected %0d, %0d",
                                       frame_field(2, 2), frame_field(4, 2), uplink_errors, config_rejects));
    check(frame_bytes[6] == {7'b0, staging.run}, "status_control",
          $sformatf("CONTROL %02h, expected %0d", frame_bytes[6], staging.run));
    check(frame_field(7, 3) == int'(staging.int_length), "status_int_length",
          $sformatf("INT_LENGTH %0d, expected %0d", frame_field(7, 3), staging.int_length));
    check(frame_field(10, 2) == int'(staging.cal_period), "status_cal_period",
          $sformatf("CAL_PERIOD %0d, expected %0d", frame_field(10, 2), staging.cal_period));
    check(frame_bytes[12] == {2'b00, staging.cal_state, 2'b00, staging.obs_state}, "status_states",
          $sformatf("states %02h, expected %02h", frame_bytes[12], {2'b00, staging.cal_state, 2'b00, staging.obs_state}));
    check(frame_field(13, 2) == int'(staging.guard), "status_guard",
          $sformatf("GUARD %0d, expected %0d", frame_field(13, 2), staging.guard));
    // an integration counts by the time its vector is complete, and not before its last edge
    low = 0;
    high = 0;
    foreach (completed_edges[i]) begin
      int settled;
      settled = completed_edges[i] + 6;
      if (settled < rx_edges && edge_time[settled] + (300.0 + 2304.0 + 40.0) * core_period <= frame_launch)
        low++;
      if (edge_time[completed_edges[i]] <= frame_launch)
        high++;
    end
    completed = frame_field(15, 2);
    check(completed >= low % 65536 && completed <= high % 65536, "status_integrations",
          $sformatf("integrations %0d, expected %0d to %0d", completed, low, high));
    status_frames_checked++;
    frames_released = $realtime;
  endfunction

  function automatic void check_snapshot_frame();
    real capture;
    real latency;
    real bound;
    int delay;
    int position;
    int edge_number;
    logic [31:0] word;
    logic [7:0] flags;
    delay = frame_field(6, 1);
    capture = frame_launch - delay * core_period;

    // A restart clears the arm, but a snapshot that the chip captured before it decoded the command
    // is a queued frame, which a restart lets through.
    if (!snapshot_armed && !(snapshot_cleared >= 0.0 && capture < snapshot_cleared + LINK_LATENCY)) begin
      fail("snapshot_frame_requested", "snapshot frame without an armed snapshot");
      return;
    end
    snapshot_armed = 1'b0;
    snapshot_cleared = -1.0;
    snapshots_taken++;
    frames_released = $realtime;
    if (first_snapshot_delay < 0)
      first_snapshot_delay = delay;
    check(delay >= first_snapshot_delay - 1 && delay <= first_snapshot_delay + 1, "snapshot_delay_fixed",
          $sformatf("snapshot_delay %0d, first seen %0d", delay, first_snapshot_delay));

    position = -1;
    for (int i = dump_end_edges.size() - 1; i >= 0; i--)
      if (edge_time[dump_end_edges[i] - 1] <= capture + 0.001) begin
        position = i;
        break;
      end
    if (position < 0) begin
      fail("snapshot_samples", "no dump end was launched before the capture");
      return;
    end
    edge_number = dump_end_edges[position];
    word = frame_field(2, 4);
    flags = frame_bytes[1];
    latency = (capture - edge_time[edge_number - 1]) / rx_period;
    check(word == sample_store[edge_number], "snapshot_samples",
          $sformatf("captured %08h, dump end sample at edge %0d is %08h", word, edge_number, sample_store[edge_number]));
    check(flags[6:0] == dump_end_flags[edge_number][6:0], "snapshot_flags",
          $sformatf("word flags %02h, expected %02h", flags, dump_end_flags[edge_number]));
    check(latency >= 1.0 && latency <= 5.0, "sample_latency_bound",
          $sformatf("pad-to-counter latency %0.2f rx_clk periods", latency));
    $display("snapshot of edge %0d: pad-to-counter latency %0.2f rx_clk periods, snapshot_delay %0d",
             edge_number, latency, delay);
    if (latency > max_sample_latency)
      max_sample_latency = latency;
    check(capture >= arm_time, "snapshot_after_arm",
          $sformatf("capture %0.1f ns before the arm command ended", arm_time - capture));

    bound = arm_time + LINK_LATENCY;
    foreach (frame_start_log[i])
      if (frame_start_log[i] < bound && i < frame_end_log.size() && frame_end_log[i] > bound)
        bound = frame_end_log[i];
    if (position > 0)
      check(edge_time[dump_end_edges[position - 1] - 1] + latency * rx_period < bound + 2.0 * core_period,
            "snapshot_first_dump_end", "an earlier dump end after the arm was passed over");
  endfunction

  // frame deadlines
  initial begin
    while (!clocks_on)
      #0.1;
    forever begin
      real since;
      #2000.0;
      if (dl_monitor_on && !snapshot_armed) begin
        if (vis_queue.size() > 0) begin
          since = vis_queue[0].end_time > frames_released ? vis_queue[0].end_time : frames_released;
          if ($realtime - since > VIS_DEADLINE) begin
            fail("visibility_frame_sent", $sformatf("no visibility frame for integration %0d", vis_queue[0].number));
            void'(vis_queue.pop_front());
          end
        end
        if (image_queue.size() > 0) begin
          since = image_queue[0].end_time > frames_released ? image_queue[0].end_time : frames_released;
          if ($realtime - since > IMAGE_DEADLINE) begin
            fail("image_frame_sent", $sformatf("no image frame for integration %0d", image_queue[0].number));
            void'(image_queue.pop_front());
          end
        end
        since = status_request_time > frames_released ? status_request_time : frames_released;
        if (status_waiting && $realtime - since > STATUS_DEADLINE) begin
          fail("status_frame_sent", "no status frame after command 4");
          status_waiting = 1'b0;
        end
      end
      if (snapshot_armed && path_state == PATH_INTEGRATE && sample_index > 2 * DUMP_LENGTH
          && $realtime - arm_time > SNAPSHOT_WAIT + 2.0 * DUMP_LENGTH * rx_period) begin
        fail("snapshot_frame_sent", "no snapshot frame while samples flow");
        snapshot_armed = 1'b0;
      end
    end
  end

  bit test_chosen;

  `include "frieze_tests.svh"

  initial begin
    real rx_override;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", core_period));
    if (test_name == "restart" || test_name == "snapshot" || seed != 1)
      rx_period = 26.1;
    if ($value$plusargs("rx_period_ns=%f", rx_override))
      rx_period = rx_override;
    rx_phase = random_real(0.0, rx_period);
    watchdog_ns = 1.0e6 + 16.0 * (MIN_INT_LENGTH + 5) * DUMP_LENGTH * rx_period;
    if (test_name == "config")
      watchdog_ns += 2.0 * (65536.0 + DUMP_LENGTH) * rx_period;
    if (test_name == "resetcycles")
      watchdog_ns += 16.0 * (MIN_INT_LENGTH + 12) * DUMP_LENGTH * rx_period;
    ul_phase = random_real(0.0, ul_period);
    clocks_on = 1'b1;
    $display("test %s, seed %0d, core_clk %0.3f ns, rx_clk %0.3f ns, ul_clk %0.3f ns",
             test_name, seed, core_period, rx_period, ul_period);
    if (!(test_name inside {"workload", "snapshot", "reset", "restart", "rxstop", "uplink", "config",
                            "schedule", "resetcycles", "domains", "randomreset"})) begin
      fail("test_name", $sformatf("unknown test %s", test_name));
      finish_bench();
    end
    test_chosen = 1'b1;
  end

  // one process a test, so that Verilator gives each its own routine: inlined into one process the
  // tests make a routine that takes the C++ compiler ten minutes
  `define BENCH_TEST(NAME, TASK) \
    initial begin \
      wait (test_chosen); \
      if (test_name == NAME) begin \
        TASK(); \
        finish_bench(); \
      end \
    end

  `BENCH_TEST("workload", test_workload)
  `BENCH_TEST("snapshot", test_snapshot)
  `BENCH_TEST("reset", test_reset)
  `BENCH_TEST("restart", test_restart)
  `BENCH_TEST("rxstop", test_rx_stop)
  `BENCH_TEST("uplink", test_uplink)
  `BENCH_TEST("config", test_config)
  `BENCH_TEST("schedule", test_schedule)
  `BENCH_TEST("resetcycles", test_reset_cycles)
  `BENCH_TEST("domains", test_domains)
  `BENCH_TEST("randomreset", test_random_reset)

endmodule
