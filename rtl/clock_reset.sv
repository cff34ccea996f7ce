module clock_reset (
  input  logic core_clk,
  input  logic rx_clk_pad,
  input  logic ul_clk_pad,
  input  logic rst_n_pad,
  input  logic test_mode,
  input  logic restart,
  output logic rx_clock,
  output logic rx_capture_clock,
  output logic rx_capture_clock_n,
  output logic ul_clock,
  output logic dl_clock,
  output logic dl_clk_out,
  output logic core_rst_n,
  output logic rx_rst_n,
  output logic ul_rst_n,
  output logic sample_path_clear,
  output logic restart_busy
);

  logic       rx_clock_root;
  logic       core_reset_synced;
  logic       rx_reset_synced;
  logic       ul_reset_synced;
  logic       rx_reset_request_n;
  logic       dl_divider;
  logic [5:0] restart_count;

  // clock selection
  clock_mux u_rx_clock_mux (
    .clock0    (rx_clk_pad),
    .clock1    (core_clk),
    .select    (test_mode),
    .clock_out (rx_clock_root)
  );

  // the capture registers at the pads get their own short tree, apart from the main rx_clk tree
  clock_buffer u_rx_tree_buffer (
    .clock     (rx_clock_root),
    .clock_out (rx_clock)
  );

  clock_buffer u_rx_capture_buffer (
    .clock     (rx_clock_root),
    .clock_out (rx_capture_clock)
  );

  clock_inverter u_rx_capture_inverter (
    .clock     (rx_clock_root),
    .clock_out (rx_capture_clock_n)
  );

  clock_mux u_ul_clock_mux (
    .clock0    (ul_clk_pad),
    .clock1    (core_clk),
    .select    (test_mode),
    .clock_out (ul_clock)
  );

  // downlink clock divider
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dl_divider <= 1'b0;
    end else begin
      dl_divider <= !dl_divider;
    end
  end

  clock_mux u_dl_clock_mux (
    .clock0    (dl_divider),
    .clock1    (core_clk),
    .select    (test_mode),
    .clock_out (dl_clock)
  );

  clock_buffer u_dl_clock_buffer (
    .clock     (dl_divider),
    .clock_out (dl_clk_out)
  );

  // reset synchronizers
  sync_cell u_core_reset_sync (
    .clock    (core_clk),
    .reset_n  (rst_n_pad),
    .data_in  (1'b1),
    .data_out (core_reset_synced)
  );

  // the restart request is blocked in test mode so that scan shift cannot reset the rx synchronizer
  assign rx_reset_request_n = rst_n_pad && !(restart_busy && !test_mode);

  sync_cell u_rx_reset_sync (
    .clock    (rx_clock),
    .reset_n  (rx_reset_request_n),
    .data_in  (1'b1),
    .data_out (rx_reset_synced)
  );

  sync_cell u_ul_reset_sync (
    .clock    (ul_clock),
    .reset_n  (rst_n_pad),
    .data_in  (1'b1),
    .data_out (ul_reset_synced)
  );

  // test mode reset bypass
  assign core_rst_n = test_mode ? rst_n_pad : core_reset_synced;
  assign rx_rst_n = test_mode ? rst_n_pad : rx_reset_synced;
  assign ul_rst_n = test_mode ? rst_n_pad : ul_reset_synced;

  // sample path restart
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart_count <= '0;
    end else if (restart) begin
      restart_count <= '0;
    end else if (restart_busy) begin
      restart_count <= restart_count + 6'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_path_clear <= 1'b0;
    end else if (restart) begin
      sample_path_clear <= 1'b1;
    end else if (restart_count == 6'd15) begin
      sample_path_clear <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart_busy <= 1'b0;
    end else if (restart) begin
      restart_busy <= 1'b1;
    end else if (restart_count == 6'd63) begin
      restart_busy <= 1'b0;
    end
  end

endmodule
