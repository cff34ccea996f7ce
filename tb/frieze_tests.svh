  // uplink helpers
  task automatic send_packet(uplink_packet p, bit urgent = 1'b0);
    if (urgent)
      ul_queue.push_front(p);
    else
      ul_queue.push_back(p);
    ul_queued++;
  endtask

  task automatic flush_uplink();
    activity = "waiting for the uplink queue to drain";
    while (ul_done != ul_queued)
      #100.0;
  endtask

  task automatic send_register(logic [15:0] address, logic [31:0] value);
    send_packet(make_packet(8'd1, address, {$urandom, value}));
  endtask

  task automatic send_command(logic [15:0] command, bit urgent = 1'b0);
    send_packet(make_packet(8'd4, command, {$urandom, $urandom}), urgent);
  endtask

  function automatic logic [31:0] noise_schedule(config_t c);
    return {10'b0, c.cal_state, 2'b00, c.obs_state, c.cal_period};
  endfunction

  task automatic write_config(config_t c);
    send_register(16'd1, 32'(c.int_length));
    send_register(16'd2, noise_schedule(c));
    send_register(16'd3, 32'(c.guard));
  endtask

  function automatic logic [15:0] random_gain_part();
    case ($urandom % 10)
      0: return 16'h8000;
      1: return 16'h7fff;
      default: return 16'(random_range(-24000, 24000));
    endcase
  endfunction

  task automatic write_gain_table(int table_index, int first = 0, int count = 128);
    for (int k = first; k < first + count; k++)
      send_packet(make_packet(8'd2, 16'(128 * table_index + k),
                              {$urandom, random_gain_part(), random_gain_part()}));
  endtask

  task automatic write_gain_entry(int entry);
    send_packet(make_packet(8'd2, 16'(entry), {$urandom, random_gain_part(), random_gain_part()}));
  endtask

  task automatic write_g_word(int row, int word, int scale);
    logic [63:0] data;
    for (int c = 0; c < 4; c++)
      data[16 * c +: 16] = 16'(random_range(-scale - 1, scale));
    send_packet(make_packet(8'd3, 16'(64 * row + word), data));
  endtask

  task automatic write_g_signs(int row, integration_record rec, bit negate);
    for (int word = 0; word < 64; word++) begin
      logic [63:0] data;
      for (int c = 0; c < 4; c++)
        data[16 * c +: 16] = ((rec.v_received[4 * word + c] >= 0) ^ negate) ? 16'h7fff : 16'h8000;
      send_packet(make_packet(8'd3, 16'(64 * row + word), data));
    end
  endtask

  task automatic write_g_row(int row, int scale);
    for (int word = 0; word < 64; word++) begin
      logic [63:0] data;
      for (int c = 0; c < 4; c++)
        data[16 * c +: 16] = 16'(random_range(-scale - 1, scale));
      send_packet(make_packet(8'd3, 16'(64 * row + word), data));
    end
  endtask

  task automatic request_status();
    send_command(16'd4);
  endtask

  task automatic expect_status();
    int frames_before;
    frames_before = status_frames_checked;
    flush_uplink();
    request_status();
    activity = "waiting for a status frame";
    while (status_frames_checked <= frames_before)
      #100.0;
  endtask

  // chip helpers
  // A simulation that starts from random values has reset nets that may start low and so never
  // see the edge that resets their flip-flops. The first pulse gives them that edge, and the
  // outputs are judged from the second.
  task automatic start_chip();
    activity = "first reset";
    choose_sources();
    #2.0;
    rst_n = 1'b0;
    #400.0;
    rst_n = 1'b1;
    #400.0;
    pulse_reset(400.0);
  endtask

  // The edges are kept clear of core_clk and ul_clk edges, so that the bench counts their edges as the
  // chip does. A reset placed at an exact time keeps its fall there, clear only of coincidence, and is
  // lengthened by up to a few ns instead.
  task automatic pulse_reset(real length, real earliest = -1.0, bit exact = 1'b0);
    real t;
    t = (earliest >= $realtime) ? earliest : $realtime + random_real(1.0, 40.0);
    if (exact) begin
      while (edge_distance(t, core_start, core_period / 2.0) < 0.05 || edge_distance(t, ul_start, ul_period / 2.0) < 0.05)
        t += 0.1;
      while (!clear_of_edges(t + length))
        length += 0.1;
    end else begin
      while (!clear_of_edges(t) || !clear_of_edges(t + length))
        t += 0.37;
    end
    #(t - $realtime);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic start_run();
    int starts;
    starts = run_starts;
    flush_uplink();
    send_register(16'd0, {$urandom} | 32'h1);
    activity = "waiting for the run to start";
    while (run_starts <= starts)
      #100.0;
  endtask

  // middle of an integration: at least done samples in and left samples to go
  task automatic wait_mid_integration(int done, int left);
    activity = "waiting for the middle of an integration";
    forever begin
      int ended;
      ended = integrations_ended;
      while (!(path_state == PATH_INTEGRATE && sample_index >= longint'(done) || integrations_ended != ended))
        #100.0;
      if (path_state == PATH_INTEGRATE && integrations_ended == ended
          && longint'(current_dumps) * longint'(DUMP_LENGTH) - sample_index >= longint'(left))
        return;
      while (integrations_ended == ended)
        #100.0;
    end
  endtask

  task automatic stop_run();
    flush_uplink();
    wait_mid_integration(100, 300);
    send_register(16'd0, {$urandom} & 32'hffff_fffe);
    activity = "waiting for the run to end";
    while (path_state != PATH_IDLE)
      #100.0;
  endtask

  // waits for the frames of every integration that has ended so far
  task automatic wait_frames();
    int vis_target;
    int image_target;
    vis_target = vis_frames_checked + vis_queue.size();
    image_target = image_frames_checked + image_queue.size();
    activity = "waiting for the frames of the ended integrations";
    while (vis_frames_checked < vis_target || image_frames_checked < image_target)
      #100.0;
  endtask

  task automatic stop_rx_clk(bit high);
    rx_hold_high = high;
    rx_hold = 1'b1;
    while (rx_clk != high)
      #1.0;
    #(rx_period);
  endtask

  task automatic resume_rx_clk();
    rx_hold = 1'b0;
    if (run_deadline_on)
      run_deadline = $realtime + LINK_LATENCY + 10.0 * rx_period + 8.0 * core_period;
  endtask

  function automatic config_t run_config(int int_length, int cal_period, int obs_state, int cal_state, int guard);
    config_t c;
    c = reset_config();
    c.int_length = 24'(int_length);
    c.cal_period = 16'(cal_period);
    c.obs_state = 2'(obs_state);
    c.cal_state = 2'(cal_state);
    c.guard = 16'(guard);
    return c;
  endfunction

  // sustained minimum-length integrations with calibration
  task automatic test_workload();
    config_t c;
    int obs;
    int rows [4];
    int status_before;
    obs = random_range(0, 3);
    rows = '{random_range(1, 31), 0, 63, random_range(32, 62)};
    start_chip();
    c = run_config(MIN_INT_LENGTH, 4, obs, obs ^ random_range(1, 3), random_range(0, 6));
    write_config(c);
    write_gain_table(0);
    start_run();
    write_g_row(rows[0], 3000);

    // void packets and rejected writes, so that the frames carry counts other than 0
    send_void(make_packet(8'd1, 16'd4, {$urandom, $urandom}));
    send_register(16'd1, MIN_INT_LENGTH - 1);
    write_g_row(rows[1], 32767);
    write_g_row(rows[2], 400);
    send_void(make_packet(8'd2, 16'(random_range(0, 255)), {$urandom, $urandom}), 24, 1'b1);
    write_gain_table(1);
    send_register(16'd1, 32'h0100_0000);
    write_g_row(rows[3], 1500);

    activity = "sustained integrations";
    while (integrations_ended < 4)
      #100.0;

    // table writes during the calibration and the image of the integration that just ended
    flush_uplink();
    for (int i = 0; i < 12; i++)
      write_gain_entry(128 * last_record.cal + random_range(0, 127));
    for (int i = 0; i < 24; i++)
      write_g_word(rows[i % 4], random_range(0, 63), 2000);

    // two status requests during a visibility frame make one status frame
    activity = "waiting for a visibility frame to request status during it";
    while (!(frame_type == VIS_TYPE && frame_byte_count > 20))
      #100.0;
    status_before = status_frames_checked;
    send_command(16'd4, 1'b1);
    send_command(16'd4, 1'b1);
    stop_run();
    wait_frames();
    check(status_frames_checked == status_before + 1, "status_requests_merged",
          $sformatf("%0d status frames after two requests during a frame", status_frames_checked - status_before));

    check(integrations_ended == 5 && vis_frames_checked == 5 && image_frames_checked == 5, "frame_rate",
          $sformatf("%0d integrations, %0d visibility and %0d image frames",
                    integrations_ended, vis_frames_checked, image_frames_checked));
    check(vis_words_unchecked == 0, "visibility_fully_checked",
          $sformatf("%0d values without a known gain", vis_words_unchecked));
    check(uplink_errors == 2 && config_rejects == 2 && vis_frames_with_counts == vis_frames_checked,
          "visibility_counters_nonzero",
          $sformatf("modelled %0d errors and %0d rejects, %0d of %0d visibility frames with both above 0",
                    uplink_errors, config_rejects, vis_frames_with_counts, vis_frames_checked));
    check(raced_gain_words > 0 && raced_pixels > 0, "table_races_checked",
          $sformatf("%0d visibility words and %0d pixels met a racing write", raced_gain_words, raced_pixels));
    $display("FIGURE readout_latency_cycles %0d", max_readout_latency);
    $display("FIGURE readout_cycles %0d", max_readout_cycles);
    $display("FIGURE image_cycles %0d", max_image_cycles);
  endtask

  task automatic arm_and_wait_snapshot();
    int taken;
    taken = snapshots_taken;
    send_command(16'd2, 1'b1);
    activity = "waiting for a snapshot frame";
    while (snapshots_taken <= taken)
      #100.0;
  endtask

  task automatic test_snapshot();
    int frames_before;
    int status_before;
    int snapshots_before;
    real hold_until;
    start_chip();
    write_config(run_config(MIN_INT_LENGTH, 2, 1, 3, random_range(0, 3)));
    start_run();
    for (int i = 0; i < 5; i++) begin
      if (i == 1)
        wait_mid_integration((MIN_INT_LENGTH - 1) * DUMP_LENGTH + DUMP_LENGTH / 8, DUMP_LENGTH / 2);
      else
        #(random_real(1000.0, 9000.0));
      arm_and_wait_snapshot();
    end

    activity = "waiting for a visibility frame to arm during it";
    while (!(frame_type == VIS_TYPE && frame_byte_count > 20))
      #100.0;
    arm_and_wait_snapshot();
    #(random_real(1000.0, 9000.0));
    arm_and_wait_snapshot();

    // an idle path holds every frame behind an armed snapshot, here the last integration's
    // visibility and image frames and a status request, which then leave in their order
    stop_run();
    send_command(16'd2, 1'b1);
    send_command(16'd2);
    request_status();
    request_status();
    flush_uplink();
    #(LINK_LATENCY);
    frames_before = frames_started;
    status_before = status_frames_checked;
    snapshots_before = snapshots_taken;
    activity = "holding frames behind an armed snapshot";
    hold_until = vector_ready(last_record) + 8192.0 * core_period + 20000.0;
    if (hold_until > $realtime)
      #(hold_until - $realtime);
    check(frames_started == frames_before, "snapshot_holds_frames", "a frame started while an idle snapshot was armed");
    if (vis_queue.size() == 0 || image_queue.size() == 0)
      fail("bench_schedule", "no visibility or image frame waited behind the snapshot");
    start_run();
    activity = "waiting for the held frames";
    while (!(snapshots_taken > snapshots_before && status_frames_checked > status_before))
      #100.0;
    wait_frames();
    check(snapshots_taken == snapshots_before + 1, "second_arm_ignored",
          $sformatf("%0d snapshot frames after two arms", snapshots_taken - snapshots_before));
    check(status_frames_checked == status_before + 1, "status_requests_merged",
          $sformatf("%0d status frames after two requests", status_frames_checked - status_before));
    stop_run();
    wait_frames();

    // a restart clears an armed snapshot
    send_command(16'd2);
    send_command(16'd1);
    expect_status();
    $display("FIGURE sample_latency_cycles %0.2f", max_sample_latency);
  endtask

  task automatic test_reset();
    uplink_packet p;
    int ended;
    start_chip();
    write_config(run_config(MIN_INT_LENGTH, 0, 1, 0, 1));
    write_gain_table(0);
    start_run();
    write_g_row(random_range(0, 63), 2000);
    write_gain_table(1);
    write_g_row(random_range(0, 63), 2000);

    // mid-integration, mid-packet, mid-frame
    activity = "waiting for a visibility frame to reset during it";
    while (!(frame_type == VIS_TYPE && frame_byte_count > 40))
      #100.0;
    while (!(ul_busy && ul_nibble_index >= 4 && ul_nibble_index <= 10))
      #10.0;
    check(path_state == PATH_INTEGRATE, "reset_mid_integration", "the reset does not fall in an integration");
    pulse_reset(RESET_LENGTH);
    flush_uplink();
    expect_status();

    // a burst from the third edge is ignored. One from the fourth may be taken when the
    // synchronizer releases at the second edge, so it proves nothing.
    p = make_packet(8'd1, 16'd3, {$urandom, 32'h0000_0055});
    p.first_edge = 3;
    p.expect_ignored = 1'b1;
    send_packet(p);
    pulse_reset(RESET_LENGTH);
    flush_uplink();
    expect_status();

    // a packet whose first nibble is at the fifth edge is taken
    p = make_packet(8'd1, 16'd3, {$urandom, 32'h0000_0066});
    p.first_edge = 5;
    send_packet(p);
    pulse_reset(RESET_LENGTH);
    flush_uplink();
    expect_status();
    check(staging.guard == 16'h0066, "uplink_after_reset", "the packet at the fifth ul_clk edge was not modelled as taken");

    // the chip integrates again, with the gain table it kept
    ended = integrations_ended;
    write_config(run_config(MIN_INT_LENGTH, 0, 2, 0, 2));
    start_run();
    activity = "first integration after reset";
    while (integrations_ended <= ended)
      #100.0;
    wait_frames();
  endtask

  task automatic test_restart();
    int starts;
    int ended;
    int restarts_before;
    start_chip();
    send_void(make_packet(8'd1, 16'd3, 64'h1234), 24, 1'b1);
    send_register(16'd1, MIN_INT_LENGTH - 1);
    write_config(run_config(MIN_INT_LENGTH + 1, 2, 1, 3, 2));
    start_run();
    write_gain_table(0);
    write_gain_table(1);

    // restarts at many phases within an integration, until every sixth of an rx_clk period has one
    for (int i = 0; i < 12 || ul_done != ul_queued || (restart_phase_bins != '1 && i < 40); i++) begin
      wait_mid_integration(random_range(60, 1200), 300);
      #(random_real(0.0, rx_period));
      starts = run_starts;
      send_command(16'd1, 1'b1);
      activity = "waiting for the run to start after a restart";
      while (run_starts <= starts)
        #100.0;
    end
    check(restart_phase_bins == '1, "restart_phase_sweep",
          $sformatf("restart phases covered %b in sixths of an rx_clk period", restart_phase_bins));
    check(integrations_ended == 0 && vis_frames_checked == 0, "restart_drops_integration",
          $sformatf("%0d integrations ended during the restarts", integrations_ended));
    write_g_row(random_range(0, 31), 2000);
    write_g_row(random_range(32, 63), 2000);

    activity = "integrations after the restarts";
    while (integrations_ended < 2)
      #100.0;
    wait_frames();

    // restart and chip reset together
    wait_mid_integration(500, 1000);
    restarts_before = restarts;
    send_command(16'd1, 1'b1);
    while (restarts <= restarts_before)
      #10.0;
    #(random_real(0.0, 60.0 * core_period));
    pulse_reset(RESET_LENGTH);
    flush_uplink();
    expect_status();
    ended = integrations_ended;
    write_config(run_config(MIN_INT_LENGTH, 0, 2, 0, 0));
    start_run();
    activity = "first integration after restart and reset";
    while (integrations_ended <= ended)
      #100.0;
    wait_frames();
  endtask

  task automatic test_rx_stop();
    int ended;
    int starts;
    int restarts_before;
    start_chip();
    write_config(run_config(MIN_INT_LENGTH, 0, 1, 0, 1));
    write_gain_table(0);
    start_run();
    write_g_row(random_range(0, 63), 2000);

    // rx_clk stops mid-integration with a load in flight
    wait_mid_integration(1500, 1500);
    send_register(16'd1, MIN_INT_LENGTH + 2);
    flush_uplink();
    #(random_real(0.0, 150.0));
    // the pause is longer than a 16-bit readout_cycles count can hold
    activity = "rx_clk stopped low";
    stop_rx_clk(1'b0);
    #(70000.0 * core_period);
    resume_rx_clk();
    activity = "integration after the pause";
    while (integrations_ended < 1)
      #100.0;

    // restart while rx_clk is stopped
    wait_mid_integration(1000, 2000);
    activity = "rx_clk stopped high";
    stop_rx_clk(1'b1);
    restarts_before = restarts;
    starts = run_starts;
    send_command(16'd1, 1'b1);
    while (restarts <= restarts_before)
      #10.0;
    #(LINK_LATENCY + 100.0);
    check(fe_ctrl == 3'b000, "fe_ctrl_cleared_with_rx_clk_stopped", $sformatf("fe_ctrl %b", fe_ctrl));
    #5000.0;
    check(fe_ctrl == 3'b000, "fe_ctrl_cleared_with_rx_clk_stopped", $sformatf("fe_ctrl %b", fe_ctrl));
    resume_rx_clk();
    activity = "run start after rx_clk resumes";
    while (run_starts <= starts)
      #100.0;
    ended = integrations_ended;
    while (integrations_ended <= ended)
      #100.0;
    wait_frames();

    // a chip reset acts while rx_clk is stopped
    stop_rx_clk(1'b0);
    pulse_reset(RESET_LENGTH);
    #2000.0;
    resume_rx_clk();
    expect_status();
  endtask

  task automatic send_void(uplink_packet p, int nibbles = 24, bit bad_crc = 1'b0);
    p.nibbles = nibbles;
    if (bad_crc)
      p.bytes[11] = p.bytes[11] ^ 8'h01;
    send_packet(p);
  endtask

  task automatic test_uplink();
    start_chip();
    expect_status();
    send_register(16'd3, 32'h0000_1234);
    expect_status();

    // void packets
    send_void(make_packet(8'd1, 16'd3, 64'h5555), 24, 1'b1);
    send_void(make_packet(8'd1, 16'd3, 64'h6666), 23);
    send_void(make_packet(8'd1, 16'd3, 64'h6666), 25);
    send_void(make_packet(8'd1, 16'd3, 64'h7777), 48);
    send_void(make_packet(8'd0, 16'd3, 64'h6666));
    send_void(make_packet(8'd5, 16'd3, 64'h6666));
    send_void(make_packet(8'hff, 16'd3, 64'h6666));
    send_void(make_packet(8'd1, 16'd4, 64'h6666));
    send_void(make_packet(8'd1, 16'h0103, 64'h6666));
    send_void(make_packet(8'd4, 16'd0, 64'h0));
    send_void(make_packet(8'd4, 16'd5, 64'h0));
    send_void(make_packet(8'd4, 16'hffff, 64'h0));
    send_void(make_packet(8'd2, 16'd256, 64'h0));
    send_void(make_packet(8'd2, 16'hffff, 64'h0));
    send_void(make_packet(8'd3, 16'd4096, 64'h0));
    send_void(make_packet(8'd3, 16'hffff, 64'h0));
    send_register(16'd1, MIN_INT_LENGTH - 1);
    send_register(16'd1, 32'h0100_0000);
    send_register(16'd1, 32'h0000_0000);
    expect_status();
    check(uplink_errors == 16 && config_rejects == 3, "uplink_error_model",
          $sformatf("modelled %0d errors and %0d rejects", uplink_errors, config_rejects));

    // limits and unlisted bits
    send_register(16'd1, MAX_INT_LENGTH);
    expect_status();
    send_register(16'd1, MIN_INT_LENGTH);
    send_register(16'd2, 32'hffff_ffff);
    send_register(16'd0, 32'hffff_fffe);
    send_register(16'd3, 32'habcd_0042);
    expect_status();

    // bits 31:24 of INT_LENGTH are ignored, also when judging the range
    send_register(16'd1, 32'ha500_0000 | (MIN_INT_LENGTH + 3));
    expect_status();
    send_register(16'd1, 32'h5a00_0000 | (MIN_INT_LENGTH - 1));
    expect_status();

    // valid packets after the errors
    send_register(16'd3, 32'h0000_4321);
    send_register(16'd2, 32'h0012_0005);
    expect_status();
    send_command(16'd3);
    expect_status();
    send_void(make_packet(8'd9, 16'd0, 64'h0));
    send_register(16'd1, MAX_INT_LENGTH + 1);
    expect_status();
    test_mode_capture();
  endtask

  // nibbles launched after rising edges of core_clk, which clocks the uplink in test mode
  task automatic send_packet_on_core_clk(uplink_packet p);
    repeat (4)
      @(posedge core_clk);
    for (int i = 0; i < 24; i++) begin
      #1.5;
      ul_valid = 1'b1;
      ul_data = i[0] ? p.bytes[i / 2][3:0] : p.bytes[i / 2][7:4];
      @(posedge core_clk);
    end
    #1.5;
    ul_valid = 1'b0;
    ul_data = '0;
  endtask

  // Test mode clocks every register from core_clk and takes every reset straight from rst_n. rx_clk
  // and ul_clk are held throughout, so the run below can only start and count on core_clk edges.
  task automatic test_mode_capture();
    int obs;
    int guard;
    int edges;
    int run_edges;
    int run_expected;
    real sent;
    flush_uplink();
    activity = "test mode";
    obs = random_range(1, 3);
    guard = random_range(0, 7);
    stop_rx_clk(1'($urandom));
    stop_ul_clk(1'($urandom));
    @(negedge core_clk);
    rst_n = 1'b0;
    #(RESET_LENGTH / 2.0);
    test_mode = 1'b1;
    #(RESET_LENGTH / 2.0);
    @(negedge core_clk);
    rst_n = 1'b1;

    // no reset synchronizer, so dl_clk rises at the first core_clk edge
    edges = 0;
    while (edges < 8) begin
      @(posedge core_clk);
      edges++;
      #1.0;
      if (dl_clk)
        break;
    end
    check(edges == 1, "test_mode_dl_clk_start",
          $sformatf("dl_clk first rose at core_clk edge %0d after rst_n rose in test mode", edges));

    send_packet_on_core_clk(make_packet(8'd1, 16'd2,
                                        {$urandom, noise_schedule(run_config(MIN_INT_LENGTH, 0, obs, 0, 0))}));
    send_packet_on_core_clk(make_packet(8'd1, 16'd3, {$urandom, 32'(guard)}));
    send_packet_on_core_clk(make_packet(8'd1, 16'd0, {$urandom, 32'h1}));
    sent = $realtime;
    while (fe_ctrl === 3'b000 && $realtime - sent < LINK_LATENCY) begin
      @(posedge core_clk);
      #0.5;
    end
    check(fe_ctrl === {1'b1, 2'(obs)}, "test_mode_run_start",
          $sformatf("fe_ctrl %b %0.1f ns after run was written with rx_clk held, expected %b", fe_ctrl,
                    $realtime - sent, {1'b1, 2'(obs)}));

    // a stop written early in the first integration ends the run at its last edge, 1 + GUARD + M x D
    // core_clk edges after E0
    run_expected = 1 + guard + MIN_INT_LENGTH * DUMP_LENGTH;
    run_edges = 0;
    fork
      send_packet_on_core_clk(make_packet(8'd1, 16'd0, {$urandom, 32'h0}));
      while (fe_ctrl === {1'b1, 2'(obs)} && run_edges <= run_expected) begin
        @(posedge core_clk);
        run_edges++;
        #0.5;
      end
    join
    check(run_edges == run_expected && fe_ctrl === 3'b000, "test_mode_run_length",
          $sformatf("fe_ctrl %b after %0d core_clk edges of the run, expected 000 after %0d", fe_ctrl, run_edges,
                    run_expected));

    // back to operation through a reset
    resume_rx_clk();
    resume_ul_clk();
    fork
      pulse_reset(RESET_LENGTH);
    join_none
    @(negedge rst_n);
    #1.0;
    test_mode = 1'b0;
    @(posedge rst_n);
    expect_status();
  endtask

  task automatic test_config();
    int long_length;
    int guard;
    int first;
    bit stopped;
    long_length = (65536 + DUMP_LENGTH - 1) / DUMP_LENGTH + random_range(0, 3);
    start_chip();
    write_config(run_config(MIN_INT_LENGTH, 0, 1, 0, 2));
    write_gain_table(0);
    start_run();
    write_g_row(random_range(0, 31), 2000);
    write_g_row(random_range(32, 63), 2000);

    // GUARD and then a new state in consecutive packets: both apply at the next end
    guard = random_range(3, 9);
    flush_uplink();
    wait_mid_integration(300, 2500);
    first = integrations_ended;
    send_register(16'd3, 32'(guard));
    send_register(16'd2, noise_schedule(run_config(MIN_INT_LENGTH, 0, 2, 0, guard)));
    activity = "integration after GUARD and NOISE_SCHEDULE";
    while (integrations_ended < first + 1)
      #100.0;
    repeat (2)
      @(posedge rx_clk);
    #1.0;
    check(fe_ctrl == 3'b110, "consecutive_writes_state",
          $sformatf("fe_ctrl %b two edges after the end of the integration in which both were written, expected 110",
                    fe_ctrl));

    // CONTROL 0 and then 1 in one integration: the run goes on
    flush_uplink();
    wait_mid_integration(300, 2500);
    first = integrations_ended;
    send_register(16'd0, {$urandom} & 32'hffff_fffe);
    send_register(16'd0, {$urandom} | 32'h1);
    stopped = 1'b0;
    activity = "integration after CONTROL 0 and 1";
    while (integrations_ended < first + 1 || path_state != PATH_INTEGRATE) begin
      @(posedge rx_clk);
      #1.0;
      stopped |= fe_ctrl == 3'b000;
    end
    check(!stopped, "control_rewritten", "fe_ctrl fell to 000 after CONTROL was written 0 and then 1");
    first = integrations_ended;

    // a state change and a length change, one per integration
    wait_mid_integration(1000, 1000);
    send_register(16'd2, noise_schedule(run_config(MIN_INT_LENGTH, 0, 3, 0, 2)));
    while (integrations_ended < first + 1)
      #100.0;
    wait_mid_integration(1000, 1000);
    send_register(16'd1, 32'hc300_0000 | (MIN_INT_LENGTH + 5));
    while (integrations_ended < first + 2)
      #100.0;

    // writes in one integration: the last value of each applies at its end
    wait_mid_integration(1500, 2500);
    send_register(16'd1, MIN_INT_LENGTH + 2);
    #5000.0;
    send_register(16'd2, noise_schedule(run_config(MIN_INT_LENGTH, 0, 1, 0, 2)));
    #5000.0;
    send_register(16'd1, MIN_INT_LENGTH + 4);
    write_gain_table(0, 0, 16);
    activity = "integrations after the writes";
    while (integrations_ended < first + 4)
      #100.0;

    // a restart while a load is pending
    wait_mid_integration(1000, 1500);
    send_register(16'd1, MIN_INT_LENGTH + 1);
    flush_uplink();
    #3000.0;
    send_command(16'd1, 1'b1);
    activity = "integration after the restart";
    while (integrations_ended < first + 5)
      #100.0;

    // an integration of at least 2^16 samples, so that normalization shifts
    wait_mid_integration(1000, 1000);
    send_register(16'd1, long_length);
    activity = "waiting for the long integration";
    while (integrations_ended < first + 6)
      #100.0;

    // a G-matrix row in every eighth of the matrix, imaged at the end of the long integration. The
    // last two follow the signs of the last visibility vector, so that their pixels saturate.
    for (int part = 0; part < 6; part++)
      write_g_row(8 * part + random_range(0, 7), 2000);
    activity = "waiting for a visibility frame to align G-matrix rows with";
    while (!last_record.vis_received)
      #100.0;
    write_g_signs(48 + random_range(0, 7), last_record, 1'b0);
    write_g_signs(56 + random_range(0, 7), last_record, 1'b1);
    stop_run();
    wait_frames();
    check(last_record.dumps == long_length && vis_frames_checked == first + 7 && vis_words_unchecked == 0,
          "long_integration", $sformatf("last integration of %0d dumps, %0d visibility frames, %0d values unchecked",
                                        last_record.dumps, vis_frames_checked, vis_words_unchecked));
    check(pixels_high > 0 && pixels_low > 0, "pixels_saturated",
          $sformatf("%0d checked pixels at 32767 and %0d at -32768", pixels_high, pixels_low));
  endtask

  task automatic test_schedule();
    int guard;
    int first;
    start_chip();
    write_config(run_config(MIN_INT_LENGTH, 2, 1, 2, random_range(20, 60)));
    write_gain_table(0);
    start_run();
    write_gain_table(1);
    write_g_row(random_range(0, 31), 2000);
    write_g_row(random_range(32, 63), 2000);
    activity = "calibration schedule";
    while (integrations_ended < 2)
      #100.0;
    stop_run();

    // equal states: tags alternate without a front-end change
    write_config(run_config(MIN_INT_LENGTH, 2, 3, 3, 0));
    start_run();
    while (integrations_ended < 4)
      #100.0;
    stop_run();

    // CAL_PERIOD and GUARD written during a run. The phase steps with the old period, so 5 cut
    // to 2 at phase 2 gives phase 3, which the next step clears.
    guard = random_range(0, 8);
    write_config(run_config(MIN_INT_LENGTH, 5, 1, 2, guard));
    start_run();
    first = integrations_ended;
    schedule_write(first + 2, 16'd2, noise_schedule(run_config(MIN_INT_LENGTH, 2, 1, 2, guard)));
    schedule_write(first + 4, 16'd3, 32'(guard + random_range(1, 40)));
    schedule_write(first + 5, 16'd2, noise_schedule(run_config(MIN_INT_LENGTH, 0, 1, 2, guard)));
    schedule_write(first + 6, 16'd2, noise_schedule(run_config(MIN_INT_LENGTH, 1, 1, 2, guard)));
    while (integrations_ended < first + 7)
      #100.0;
    stop_run();
    wait_frames();
    check(received_tags == 5'b00101, "schedule_after_period_change",
          $sformatf("calibration tags %b in the last five visibility frames, expected 00101", received_tags));
  endtask

  // a register write in the middle of the integration that follows the first index ones
  task automatic schedule_write(int index, logic [15:0] address, logic [31:0] value);
    activity = $sformatf("waiting for integration %0d", index);
    while (integrations_ended < index)
      #100.0;
    wait_mid_integration(1000, 1000);
    send_register(address, value);
  endtask

  // reset helpers
  task automatic stop_ul_clk(bit high);
    ul_hold_high = high;
    ul_hold = 1'b1;
    while (ul_clk != high)
      #1.0;
    #(ul_period);
  endtask

  task automatic resume_ul_clk();
    ul_hold = 1'b0;
  endtask

  task automatic wait_run_start(int starts);
    activity = "waiting for the run to start";
    while (run_starts <= starts)
      #100.0;
  endtask

  // The earliest packet that the uplink must take after a reset starts a run. A snapshot of its first
  // dump then checks the sample path, and a status frame the registers and the error counters.
  // first_edge 5 is the first edge allowed after rst_n, and 0 the edge after the next gap.
  task automatic access_after_reset(int first_edge);
    uplink_packet p;
    int starts;
    starts = run_starts;
    p = make_packet(8'd1, 16'd0, {$urandom, $urandom | 32'h1});
    p.first_edge = first_edge;
    send_packet(p);
    wait_run_start(starts);
    arm_and_wait_snapshot();
    expect_status();
  endtask

  // rst_n falls at offset after an edge of rx_clk or ul_clk, while a status frame, an uplink packet and
  // a run are under way. The sender cuts its burst at the reset or finishes it.
  task automatic reset_in_traffic(bit on_uplink, real offset, bit cut);
    real reference;
    ul_cut_in_reset = cut;
    request_status();
    send_register(16'd3, random_range(0, 15));
    activity = "waiting for a status frame and an uplink packet together";
    while (!(frame_type == STATUS_TYPE && frame_byte_count >= 1 && frame_byte_count <= 12
             && ul_busy && ul_nibble_index >= 2 && ul_nibble_index <= 16))
      @(posedge dl_clk or posedge ul_clk);
    if (!(path_state == PATH_INTEGRATE || path_state == PATH_GUARD))
      fail("bench_schedule", "the reset does not fall in a run");
    if (on_uplink)
      @(posedge ul_clk);
    else
      @(posedge rx_clk);
    reference = $realtime;
    pulse_reset(RESET_LENGTH, reference + offset, 1'b1);
    ul_cut_in_reset = 1'b0;
    $display("rst_n fell %0.2f ns after a rising edge of %s", reset_fall_time - reference,
             on_uplink ? "ul_clk" : "rx_clk");
  endtask

  // rst_n at its minimum length in every cycle of a sample FIFO transfer, an uplink FIFO transfer and a
  // configuration load, each followed by the first access that the uplink must take
  task automatic test_reset_cycles();
    int steps;
    int ended;
    int vis_expected;
    int images_before;
    uplink_packet p;
    steps = 16;
    start_chip();
    write_gain_table(0);
    write_g_row(random_range(0, 63), 2000);
    access_after_reset(0);

    // samples written every rx_clk cycle, so one period holds the write and both synchronizer stages.
    // The first integration after each of these resets is checked, so a sample held over the reset
    // would show in its values.
    vis_expected = 0;
    for (int i = 0; i < steps; i++) begin
      reset_in_traffic(1'b0, (real'(i) + random_real(0.0, 1.0)) * rx_period / real'(steps), i % 2 == 0);
      access_after_reset(i % 2 == 0 ? 5 : 0);
      ended = integrations_ended;
      activity = "first integration after a reset in traffic";
      while (integrations_ended <= ended)
        #100.0;
      vis_expected++;
      while (vis_frames_checked < vis_expected)
        #100.0;
    end

    // nibbles written every ul_clk cycle of a burst
    for (int i = 0; i < steps; i++) begin
      reset_in_traffic(1'b1, (real'(i) + random_real(0.0, 1.0)) * ul_period / real'(steps), i % 2 == 1);
      access_after_reset(i % 2 == 1 ? 5 : 0);
    end

    // the load that starts a run, from its request through the acknowledge and its return to 0
    pulse_reset(RESET_LENGTH);
    for (int i = 0; i < 20; i++) begin
      p = make_packet(8'd1, 16'd0, {$urandom, 32'h1});
      p.first_edge = 5;
      send_packet(p);
      activity = "waiting for the packet that starts a run";
      while (p.end_time == 0.0)
        @(posedge ul_clk);
      pulse_reset(RESET_LENGTH, p.end_time + (real'(i) + random_real(0.0, 1.0)) * 25.0, 1'b1);
      $display("rst_n fell %0.1f ns after the run request, %0d runs started", reset_fall_time - p.end_time,
               run_starts);
    end

    // a whole integration after the last reset
    access_after_reset(5);
    images_before = image_frames_checked;
    ended = integrations_ended;
    activity = "integration after the resets";
    while (integrations_ended <= ended)
      #100.0;
    wait_frames();
    check(vis_frames_checked == vis_expected + 1 && image_frames_checked == images_before + 1
          && vis_words_unchecked == 0, "integration_after_resets",
          $sformatf("%0d visibility and %0d image frames, %0d values unchecked", vis_frames_checked,
                    image_frames_checked, vis_words_unchecked));
  endtask

  // each clock domain alone in reset, and rst_n in every phase of a restart
  task automatic test_domains();
    uplink_packet p;
    real resumed;
    int starts;
    int ended;
    int restarts_before;
    int offsets [24] = '{0, 1, 2, 4, 8, 12, 15, 16, 17, 24, 40, 56, 63, 64, 65, 66, 68, 70, 72, 74, 76, 78, 80, 84};
    start_chip();
    write_config(run_config(MIN_INT_LENGTH, 0, random_range(0, 3), 0, random_range(0, 4)));
    write_gain_table(0);
    start_run();
    write_g_row(random_range(0, 31), 2000);
    write_g_row(random_range(32, 63), 2000);

    // ul_clk stops in the middle of a packet and rst_n comes meanwhile. The core_clk and rx_clk
    // domains run on while the ul_clk domain stays in reset. The rest of the burst after ul_clk
    // resumes is ignored whole, and the packet after the next gap is taken.
    flush_uplink();
    wait_mid_integration(500, 1000);
    send_register(16'd3, random_range(0, 15));
    activity = "waiting for an uplink packet to stop ul_clk in";
    while (!(ul_busy && ul_nibble_index >= 4 && ul_nibble_index <= 10))
      @(posedge ul_clk);
    stop_ul_clk(1'($urandom));
    pulse_reset(RESET_LENGTH);
    activity = "ul_clk stopped after a reset";
    for (int i = 0; i < 20; i++) begin
      #(random_real(100.0, 200.0));
      check(fe_ctrl === 3'b000 && dl_valid === 1'b0, "idle_with_ul_clk_stopped",
            $sformatf("fe_ctrl %b, dl_valid %b", fe_ctrl, dl_valid));
    end
    resume_ul_clk();
    access_after_reset(0);

    // a packet that starts while rst_n is low is ignored, though most of it comes after the release
    flush_uplink();
    fork
      pulse_reset(RESET_LENGTH);
    join_none
    @(negedge rst_n);
    p = make_packet(8'd1, 16'd3, {$urandom, 32'h0000_0077});
    p.first_edge = -1;
    p.expect_ignored = 1'b1;
    send_packet(p);
    access_after_reset(0);

    // rx_clk stops in a run and rst_n comes meanwhile. The rx_clk side stays in reset while the uplink
    // and the downlink work, and a run written meanwhile starts once rx_clk resumes.
    wait_mid_integration(500, 1000);
    stop_rx_clk(1'($urandom));
    pulse_reset(RESET_LENGTH);
    starts = run_starts;
    send_register(16'd0, 32'h1);
    expect_status();
    check(fe_ctrl === 3'b000, "fe_ctrl_with_rx_clk_stopped", $sformatf("fe_ctrl %b", fe_ctrl));
    #(random_real(500.0, 2000.0));
    check(fe_ctrl === 3'b000, "fe_ctrl_with_rx_clk_stopped", $sformatf("fe_ctrl %b", fe_ctrl));
    resumed = $realtime;
    resume_rx_clk();
    wait_run_start(starts);
    check_rx_release(run_start_edge, resumed, "rx_release_run_start_edge");
    arm_and_wait_snapshot();

    // rst_n in each phase of a restart, from its first cycle to past the rx_clk side's release
    foreach (offsets[i]) begin
      activity = "waiting for samples to restart in";
      while (path_state != PATH_INTEGRATE)
        #100.0;
      restarts_before = restarts;
      send_command(16'd1, 1'b1);
      activity = "waiting for the restart at the pads";
      while (!(restarts > restarts_before && restart_fall >= 0.0))
        @(fe_ctrl or posedge ul_clk);
      pulse_reset(RESET_LENGTH, restart_fall + (real'(offsets[i]) + random_real(0.1, 0.9)) * core_period, 1'b1);
      $display("rst_n fell %0.2f core_clk cycles into a restart", (reset_fall_time - restart_fall) / core_period);
      access_after_reset(5);
    end

    // a restart during a visibility frame lets the frame and the image of that integration go out
    write_config(run_config(MIN_INT_LENGTH, 0, random_range(0, 3), 0, random_range(0, 4)));
    write_gain_table(0, 0, 32);
    ended = integrations_ended;
    activity = "waiting for a visibility frame to restart during it";
    while (!(frame_type == VIS_TYPE && frame_byte_count > 20))
      #100.0;
    check(integrations_ended == ended + 1, "bench_schedule", "not the first integration after the resets");
    starts = run_starts;
    send_command(16'd1, 1'b1);
    wait_run_start(starts);
    wait_frames();
    check(vis_frames_checked == 1 && image_frames_checked == 1, "frames_through_restart",
          $sformatf("%0d visibility and %0d image frames", vis_frames_checked, image_frames_checked));
  endtask

  // a run with random settings and traffic, hit by resets of random kind and time
  task automatic test_random_reset();
    int kind;
    int ended;
    int starts;
    int kinds [6];
    int order [8];
    string names [6] = '{"rst_n", "restart", "restart and rst_n", "rst_n with rx_clk stopped",
                         "rst_n with ul_clk stopped", "rst_n in a frame"};
    start_chip();
    write_gain_table(0);
    write_gain_table(1);
    write_config(run_config(MIN_INT_LENGTH + random_range(0, 2), random_range(0, 3), random_range(0, 3),
                            random_range(0, 3), random_range(0, 8)));
    start_run();
    write_g_row(random_range(0, 31), 2000);
    write_g_row(random_range(32, 63), 2000);
    kinds = '{0, 0, 0, 0, 0, 0};

    // every kind once in random order, then two more of any kind
    for (int i = 0; i < 8; i++)
      order[i] = (i < 6) ? i : random_range(0, 5);
    for (int i = 5; i > 0; i--) begin
      int j;
      j = random_range(0, i);
      kind = order[i];
      order[i] = order[j];
      order[j] = kind;
    end

    for (int event_index = 0; event_index < 8; event_index++) begin
      kind = order[event_index];
      kinds[kind]++;
      flush_uplink();
      activity = "random traffic before a reset";
      #(random_real(1000.0, 30000.0));
      for (int i = random_range(0, 3); i > 0; i--)
        case (random_range(0, 3))
          0: request_status();
          1: send_command(16'd2);
          2: write_gain_entry(random_range(0, 255));
          default: write_g_word(random_range(0, 63), random_range(0, 63), 2000);
        endcase
      #(random_real(0.0, 3000.0));
      $display("reset %0d: %s", event_index, names[kind]);
      starts = run_starts;
      case (kind)
        0: pulse_reset(RESET_LENGTH);
        1: send_command(16'd1, 1'b1);
        2: begin
          send_command(16'd1, 1'b1);
          flush_uplink();
          #(random_real(0.0, 90.0 * core_period));
          pulse_reset(RESET_LENGTH);
        end
        3: begin
          stop_rx_clk(1'($urandom));
          pulse_reset(RESET_LENGTH);
          #(random_real(0.0, 3000.0));
          resume_rx_clk();
        end
        4: begin
          stop_ul_clk(1'($urandom));
          pulse_reset(RESET_LENGTH);
          #(random_real(0.0, 3000.0));
          resume_ul_clk();
        end
        default: begin
          activity = "waiting for a frame to reset in";
          request_status();
          while (frame_byte_count < 2)
            #10.0;
          pulse_reset(RESET_LENGTH);
        end
      endcase

      // a new configuration and run after a chip reset; a restart keeps both
      flush_uplink();
      if (kind != 1) begin
        write_config(run_config(MIN_INT_LENGTH + random_range(0, 2), random_range(0, 3), random_range(0, 3),
                                random_range(0, 3), random_range(0, 8)));
        start_run();
      end else
        wait_run_start(starts);
      arm_and_wait_snapshot();
      expect_status();
    end

    ended = integrations_ended;
    activity = "integration after the resets";
    while (integrations_ended <= ended)
      #100.0;
    stop_run();
    wait_frames();
    $display("reset kinds: %0d rst_n, %0d restart, %0d together, %0d rx_clk stopped, %0d ul_clk stopped, %0d in a frame",
             kinds[0], kinds[1], kinds[2], kinds[3], kinds[4], kinds[5]);
  endtask
