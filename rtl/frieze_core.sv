module frieze_core #(
  parameter int COUNT_WIDTH = frieze_settings_pkg::COUNT_WIDTH
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        rx_clk,
  input  logic [15:0] rx_sample,
  output logic [2:0]  fe_ctrl,
  input  logic        ul_clk,
  input  logic        ul_valid,
  input  logic [3:0]  ul_data,
  output logic        dl_clk,
  output logic        dl_valid,
  output logic [7:0]  dl_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic                   rx_clock;
  logic                   rx_capture_clock;
  logic                   rx_capture_clock_n;
  logic                   ul_clock;
  logic                   dl_clock;
  logic                   core_rst_n;
  logic                   rx_rst_n;
  logic                   ul_rst_n;
  logic                   sample_path_clear;
  logic                   restart;
  logic                   restart_busy;

  logic                   cfg_run;
  logic [23:0]            cfg_int_length;
  logic [15:0]            cfg_cal_period;
  logic [1:0]             cfg_obs_state;
  logic [1:0]             cfg_cal_state;
  logic [15:0]            cfg_guard;
  logic                   load_request;
  logic                   load_ack;

  logic                   sample_valid;
  logic [38:0]            sample_word;
  logic                   dump_loaded;
  logic                   readout_start;
  logic                   count_valid;
  logic [8:0]             count_index;
  logic [COUNT_WIDTH-1:0] count_value;
  logic [5:0]             dump_flags;
  logic                   snapshot_arm;
  logic                   snapshot_hit;
  logic [38:0]            snapshot_word;

  logic                   calibration_read_enable;
  logic [8:0]             calibration_read_address;
  logic [1:0][31:0]       bank_read_data;
  logic                   bank_done;
  logic                   bank;
  logic [23:0]            dumps;
  logic [15:0]            integration;
  logic [3:0]             bank_flags;
  logic [7:0]             readout_latency;
  logic [15:0]            readout_cycles;
  logic [15:0]            integrations;

  logic                   gain_write_valid;
  logic [7:0]             gain_write_address;
  logic [31:0]            gain_write_data;
  logic                   vector_done;
  logic                   vector_half;
  logic [15:0]            vector_integration;
  logic [3:0]             vector_flags;
  logic [23:0]            vector_dumps;
  logic [7:0]             vector_readout_latency;
  logic [15:0]            vector_readout_cycles;
  logic                   vis_read_request;
  logic [7:0]             vis_read_address;
  logic                   vis_read_accept;
  logic                   vis_read_valid;
  logic [31:0]            vis_read_data;
  logic                   imaging_read_enable;
  logic [7:0]             imaging_read_address;

  logic                   gmatrix_write_valid;
  logic [11:0]            gmatrix_write_address;
  logic [63:0]            gmatrix_write_data;
  logic                   image_done;
  logic [15:0]            image_integration;
  logic [3:0]             image_flags;
  logic [15:0]            image_cycles;
  logic                   image_frame_started;
  logic [5:0]             pixel_address;
  logic [15:0]            pixel_data;

  // clocks and resets
  clock_reset u_clock_reset (
    .core_clk           (core_clk),
    .rx_clk_pad         (rx_clk),
    .ul_clk_pad         (ul_clk),
    .rst_n_pad          (rst_n),
    .test_mode          (test_mode),
    .restart            (restart),
    .rx_clock           (rx_clock),
    .rx_capture_clock   (rx_capture_clock),
    .rx_capture_clock_n (rx_capture_clock_n),
    .ul_clock           (ul_clock),
    .dl_clock           (dl_clock),
    .dl_clk_out         (dl_clk),
    .core_rst_n         (core_rst_n),
    .rx_rst_n           (rx_rst_n),
    .ul_rst_n           (ul_rst_n),
    .sample_path_clear  (sample_path_clear),
    .restart_busy       (restart_busy)
  );

  // sample path
  input_unit #(
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_input (
    .rx_clock        (rx_clock),
    .capture_clock   (rx_capture_clock),
    .capture_clock_n (rx_capture_clock_n),
    .rx_rst_n        (rx_rst_n),
    .rx_sample       (rx_sample),
    .fe_ctrl         (fe_ctrl),
    .cfg_run         (cfg_run),
    .cfg_int_length  (cfg_int_length),
    .cfg_cal_period  (cfg_cal_period),
    .cfg_obs_state   (cfg_obs_state),
    .cfg_cal_state   (cfg_cal_state),
    .cfg_guard       (cfg_guard),
    .load_request    (load_request),
    .load_ack        (load_ack),
    .core_clk        (core_clk),
    .rst_n           (core_rst_n),
    .clear           (sample_path_clear),
    .sample_valid    (sample_valid),
    .sample_word     (sample_word)
  );

  // The array takes its width from the build settings rather than an override, because sign-off
  // tests it inside the chip and allows no override of its parameters there. The top's synthesis
  // reads the hardened array as its Liberty view and defines CORR_ARRAY_VIEW_WIDTH as the width of
  // that view's count_value.
  if (COUNT_WIDTH != frieze_settings_pkg::COUNT_WIDTH) begin : g_array_width
    $error("corr_array counts %0d bits and the top %0d", frieze_settings_pkg::COUNT_WIDTH, COUNT_WIDTH);
  end
`ifdef CORR_ARRAY_VIEW_WIDTH
  if (`CORR_ARRAY_VIEW_WIDTH != COUNT_WIDTH) begin : g_view_width
    $error("the hardened corr_array counts %0d bits and the top %0d", `CORR_ARRAY_VIEW_WIDTH, COUNT_WIDTH);
  end
`endif

  corr_array u_array (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .clear         (sample_path_clear),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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

  readout_unit #(
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_readout (
    .core_clk                 (core_clk),
    .rst_n                    (core_rst_n),
    .clear                    (sample_path_clear),
    .dump_loaded              (dump_loaded),
    .readout_start            (readout_start),
    .count_valid              (count_valid),
    .count_index              (count_index),
    .count_value              (count_value),
    .dump_flags               (dump_flags),
    .calibration_read_enable  (calibration_read_enable),
    .calibration_read_address (calibration_read_address),
    .bank_read_data           (bank_read_data),
    .bank_done                (bank_done),
    .bank                     (bank),
    .dumps                    (dumps),
    .integration              (integration),
    .bank_flags               (bank_flags),
    .readout_latency          (readout_latency),
    .readout_cycles           (readout_cycles),
    .integrations             (integrations)
  );

  // calibration and imaging
  calibration_unit #(
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_calibration (
    .core_clk                 (core_clk),
    .rst_n                    (core_rst_n),
    .bank_done                (bank_done),
    .bank                     (bank),
    .dumps                    (dumps),
    .integration              (integration),
    .bank_flags               (bank_flags),
    .readout_latency          (readout_latency),
    .readout_cycles           (readout_cycles),
    .calibration_read_enable  (calibration_read_enable),
    .calibration_read_address (calibration_read_address),
    .bank_read_data           (bank_read_data),
    .gain_write_valid         (gain_write_valid),
    .gain_write_address       (gain_write_address),
    .gain_write_data          (gain_write_data),
    .vector_done              (vector_done),
    .vector_half              (vector_half),
    .vector_integration       (vector_integration),
    .vector_flags             (vector_flags),
    .vector_dumps             (vector_dumps),
    .vector_readout_latency   (vector_readout_latency),
    .vector_readout_cycles    (vector_readout_cycles),
    .vis_read_request         (vis_read_request),
    .vis_read_address         (vis_read_address),
    .vis_read_accept          (vis_read_accept),
    .vis_read_valid           (vis_read_valid),
    .vis_read_data            (vis_read_data),
    .imaging_read_enable      (imaging_read_enable),
    .imaging_read_address     (imaging_read_address)
  );

  imaging_unit u_imaging (
    .core_clk              (core_clk),
    .rst_n                 (core_rst_n),
    .gmatrix_write_valid   (gmatrix_write_valid),
    .gmatrix_write_address (gmatrix_write_address),
    .gmatrix_write_data    (gmatrix_write_data),
    .image_done            (image_done),
    .image_integration     (image_integration),
    .image_flags           (image_flags),
    .image_cycles          (image_cycles),
    .image_frame_started   (image_frame_started),
    .pixel_address         (pixel_address),
    .pixel_data            (pixel_data),
    .vector_done           (vector_done),
    .vector_half           (vector_half),
    .vector_integration    (vector_integration),
    .vector_flags          (vector_flags),
    .imaging_read_enable   (imaging_read_enable),
    .imaging_read_address  (imaging_read_address),
    .vis_read_data         (vis_read_data)
  );

  // uplink and downlink
  link_unit #(
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_link (
    .ul_clock               (ul_clock),
    .ul_rst_n               (ul_rst_n),
    .ul_data                (ul_data),
    .ul_valid               (ul_valid),
    .core_clk               (core_clk),
    .rst_n                  (core_rst_n),
    .dl_clock               (dl_clock),
    .dl_data                (dl_data),
    .dl_valid               (dl_valid),
    .restart                (restart),
    .restart_busy           (restart_busy),
    .cfg_run                (cfg_run),
    .cfg_int_length         (cfg_int_length),
    .cfg_cal_period         (cfg_cal_period),
    .cfg_obs_state          (cfg_obs_state),
    .cfg_cal_state          (cfg_cal_state),
    .cfg_guard              (cfg_guard),
    .load_request           (load_request),
    .load_ack               (load_ack),
    .snapshot_arm           (snapshot_arm),
    .snapshot_hit           (snapshot_hit),
    .snapshot_word          (snapshot_word),
    .gain_write_valid       (gain_write_valid),
    .gain_write_address     (gain_write_address),
    .gain_write_data        (gain_write_data),
    .gmatrix_write_valid    (gmatrix_write_valid),
    .gmatrix_write_address  (gmatrix_write_address),
    .gmatrix_write_data     (gmatrix_write_data),
    .vector_done            (vector_done),
    .vector_half            (vector_half),
    .vector_integration     (vector_integration),
    .vector_flags           (vector_flags),
    .vector_dumps           (vector_dumps),
    .vector_readout_latency (vector_readout_latency),
    .vector_readout_cycles  (vector_readout_cycles),
    .vis_read_request       (vis_read_request),
    .vis_read_address       (vis_read_address),
    .vis_read_accept        (vis_read_accept),
    .vis_read_valid         (vis_read_valid),
    .vis_read_data          (vis_read_data),
    .image_done             (image_done),
    .image_integration      (image_integration),
    .image_flags            (image_flags),
    .image_cycles           (image_cycles),
    .image_frame_started    (image_frame_started),
    .pixel_address          (pixel_address),
    .pixel_data             (pixel_data),
    .integrations           (integrations)
  );

endmodule
