module run_control #(
  parameter int COUNT_WIDTH = 7
) (
  input  logic        rx_clock,
  input  logic        port_clock,
  input  logic        rx_rst_n,
  input  logic        cfg_run,
  input  logic [23:0] cfg_int_length,
  input  logic [15:0] cfg_cal_period,
  input  logic [1:0]  cfg_obs_state,
  input  logic [1:0]  cfg_cal_state,
  input  logic [15:0] cfg_guard,
  input  logic        load_request,
  output logic        load_ack,
  output logic [2:0]  fe_ctrl,
  output logic        pair_valid,
  output logic [6:0]  pair_flags
);

  localparam logic [COUNT_WIDTH-1:0] SAMPLE_BEFORE_END = {{(COUNT_WIDTH - 2){1'b1}}, 2'b01};

  logic                   request_synced;
  logic                   load_take;
  logic                   taken_valid;
  logic                   taken_run;
  logic [23:0]            taken_int_length;
  logic [15:0]            taken_cal_period;
  logic [1:0]             taken_obs_state;
  logic [1:0]             taken_cal_state;
  logic [15:0]            taken_guard;
  logic                   waiting;
  logic                   waiting_run;
  logic [23:0]            waiting_int_length;
  logic [15:0]            waiting_cal_period;
  logic [1:0]             waiting_obs_state;
  logic [1:0]             waiting_cal_state;
  logic [15:0]            waiting_guard;
  logic                   loaded_run;
  logic [23:0]            loaded_int_length;
  logic [15:0]            loaded_cal_period;
  logic [1:0]             loaded_obs_state;
  logic [1:0]             loaded_cal_state;
  logic [15:0]            loaded_guard;
  logic                   next_run;
  logic [23:0]            next_int_length;
  logic [15:0]            next_cal_period;
  logic [1:0]             next_obs_state;
  logic [1:0]             next_cal_state;
  logic [15:0]            next_guard;
  logic [2:0]             fe_state;
  logic                   running;
  logic                   boundary;
  logic                   load_now;
  logic                   new_integration;
  logic                   stop_run;
  logic                   state_change;
  logic                   guard_end;
  logic                   integration_start;
  logic [16:0]            phase_step;
  logic [15:0]            phase_following;
  logic [15:0]            phase_next;
  logic [16:0]            phase_next_step;
  logic                   calibration_next;
  logic [1:0]             state_next;
  logic [15:0]            phase;
  logic [15:0]            guard_count;
  logic [COUNT_WIDTH-1:0] sample_count;
  logic [23:0]            dumps_left;
  logic                   pair_dump_end;
  logic                   pair_first;
  logic                   pair_last;
  logic                   pair_cal;

  // configuration load
  sync_cell u_request_sync (
    .clock    (rx_clock),
    .reset_n  (rx_rst_n),
    .data_in  (load_request),
    .data_out (request_synced)
  );

  // The load is taken and acknowledged as soon as the request is synchronized, running or not, so
  // that the core_clk side can start the next one at once. The taken copy waits for the next
  // integration boundary, or applies at once while the path is idle; a later load replaces it, so
  // the last value written is the one that applies.
  assign running = fe_state[2];
  assign boundary = pair_valid && pair_dump_end && pair_last;
  assign load_take = request_synced && !load_ack;

  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      load_ack <= 1'b0;
    end else if (load_take) begin
      load_ack <= 1'b1;
    end else if (!request_synced) begin
      load_ack <= 1'b0;
    end
  end

  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      taken_run <= 1'b0;
      taken_int_length <= '0;
      taken_cal_period <= '0;
      taken_obs_state <= '0;
      taken_cal_state <= '0;
      taken_guard <= '0;
    end else if (load_take) begin
      taken_run <= cfg_run;
      taken_int_length <= cfg_int_length;
      taken_cal_period <= cfg_cal_period;
      taken_obs_state <= cfg_obs_state;
      taken_cal_state <= cfg_cal_state;
      taken_guard <= cfg_guard;
    end
  end

  // the load that waits: the one taken at this edge, else the one taken before
  assign waiting = load_take || taken_valid;
  assign waiting_run = load_take ? cfg_run : taken_run;
  assign waiting_int_length = load_take ? cfg_int_length : taken_int_length;
  assign waiting_cal_period = load_take ? cfg_cal_period : taken_cal_period;
  assign waiting_obs_state = load_take ? cfg_obs_state : taken_obs_state;
  assign waiting_cal_state = load_take ? cfg_cal_state : taken_cal_state;
  assign waiting_guard = load_take ? cfg_guard : taken_guard;
  assign load_now = waiting && (!running || boundary);

  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      taken_valid <= 1'b0;
    end else if (load_now) begin
      taken_valid <= 1'b0;
    end else if (load_take) begin
      taken_valid <= 1'b1;
    end
  end

  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      loaded_run <= 1'b0;
      loaded_int_length <= '0;
      loaded_cal_period <= '0;
      loaded_obs_state <= '0;
      loaded_cal_state <= '0;
      loaded_guard <= '0;
    end else if (load_now) begin
      loaded_run <= waiting_run;
      loaded_int_length <= waiting_int_length;
      loaded_cal_period <= waiting_cal_period;
      loaded_obs_state <= waiting_obs_state;
      loaded_cal_state <= waiting_cal_state;
      loaded_guard <= waiting_guard;
    end
  end

  // a load at this edge applies to the integration that starts here
  assign next_run = load_now ? waiting_run : loaded_run;
  assign next_int_length = load_now ? waiting_int_length : loaded_int_length;
  assign next_cal_period = load_now ? waiting_cal_period : loaded_cal_period;
  assign next_obs_state = load_now ? waiting_obs_state : loaded_obs_state;
  assign next_cal_state = load_now ? waiting_cal_state : loaded_cal_state;
  assign next_guard = load_now ? waiting_guard : loaded_guard;

  // schedule
  assign phase_step = {1'b0, phase} + 17'd1;
  assign phase_following = phase_step >= {1'b0, loaded_cal_period} ? 16'd0 : phase_step[15:0];
  assign phase_next = running ? phase_following : 16'd0;
  assign phase_next_step = {1'b0, phase_next} + 17'd1;
  assign calibration_next = phase_next_step == {1'b0, next_cal_period};
  assign state_next = calibration_next ? next_cal_state : next_obs_state;

  // run events
  assign new_integration = next_run && (!running || boundary);
  assign stop_run = boundary && !next_run;
  assign state_change = new_integration && (!running || state_next != fe_state[1:0]);
  assign guard_end = running && !pair_valid && guard_count == 16'd0;
  assign integration_start = guard_end || (new_integration && !state_change);

  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      fe_state <= '0;
      phase <= '0;
      pair_cal <= 1'b0;
    end else if (stop_run) begin
      fe_state <= '0;
    end else if (new_integration) begin
      fe_state <= {1'b1, state_next};
      phase <= phase_next;
      pair_cal <= calibration_next;
    end
  end

  // The pads are driven by a copy of the state on the capture tree, so that every rx_clk port
  // register shares one short clock path.
  always_ff @(posedge port_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      fe_ctrl <= '0;
    end else if (stop_run) begin
      fe_ctrl <= '0;
    end else if (new_integration) begin
      fe_ctrl <= {1'b1, state_next};
    end
  end

  // guard
  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      guard_count <= '0;
    end else if (state_change) begin
      guard_count <= next_guard;
    end else if (running && !pair_valid && guard_count != 16'd0) begin
      guard_count <= guard_count - 16'd1;
    end
  end

  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pair_valid <= 1'b0;
    end else if (state_change || stop_run) begin
      pair_valid <= 1'b0;
    end else if (guard_end) begin
      pair_valid <= 1'b1;
    end
  end

  // sample numbering, one pair ahead
  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      sample_count <= '0;
      dumps_left <= '0;
      pair_dump_end <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
    end else if (integration_start) begin
      sample_count <= '0;
      dumps_left <= next_int_length;
      pair_dump_end <= 1'b0;
      pair_first <= 1'b1;
      pair_last <= next_int_length == 24'd1;
    end else if (pair_valid && pair_dump_end) begin
      sample_count <= '0;
      dumps_left <= dumps_left - 24'd1;
      pair_dump_end <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= dumps_left == 24'd2;
    end else if (pair_valid) begin
      sample_count <= sample_count + 1'b1;
      pair_dump_end <= sample_count == SAMPLE_BEFORE_END;
    end
  end

  assign pair_flags = {fe_state, pair_cal, pair_last, pair_first, pair_dump_end};

endmodule
