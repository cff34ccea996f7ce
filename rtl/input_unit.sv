module input_unit #(
  parameter int COUNT_WIDTH = 7
) (
  input  logic        rx_clock,
  input  logic        capture_clock,
  input  logic        capture_clock_n,
  input  logic        rx_rst_n,
  input  logic [15:0] rx_sample,
  output logic [2:0]  fe_ctrl,
  input  logic        cfg_run,
  input  logic [23:0] cfg_int_length,
  input  logic [15:0] cfg_cal_period,
  input  logic [1:0]  cfg_obs_state,
  input  logic [1:0]  cfg_cal_state,
  input  logic [15:0] cfg_guard,
  input  logic        load_request,
  output logic        load_ack,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        clear,
  output logic        sample_valid,
  output logic [38:0] sample_word
);

  logic [31:0] pair_samples;
  logic        pair_valid;
  logic [6:0]  pair_flags;
  logic        write_valid;
  logic [6:0]  write_flags;
  logic        read_valid;
  logic [38:0] read_word;

  ddr_capture u_ddr_capture (
    .capture_clock   (capture_clock),
    .capture_clock_n (capture_clock_n),
    .rx_clock        (rx_clock),
    .rx_rst_n        (rx_rst_n),
    .rx_sample       (rx_sample),
    .pair_samples    (pair_samples)
  );

  run_control #(
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_run_control (
    .rx_clock       (rx_clock),
    .port_clock     (capture_clock),
    .rx_rst_n       (rx_rst_n),
    .cfg_run        (cfg_run),
    .cfg_int_length (cfg_int_length),
    .cfg_cal_period (cfg_cal_period),
    .cfg_obs_state  (cfg_obs_state),
    .cfg_cal_state  (cfg_cal_state),
    .cfg_guard      (cfg_guard),
    .load_request   (load_request),
    .load_ack       (load_ack),
    .fe_ctrl        (fe_ctrl),
    .pair_valid     (pair_valid),
    .pair_flags     (pair_flags)
  );

  // the capture stage delays the samples by one rx_clk cycle, so their number and flags follow
  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_valid <= 1'b0;
      write_flags <= '0;
    end else begin
      write_valid <= pair_valid;
      write_flags <= pair_flags;
    end
  end

  sample_fifo u_sample_fifo (
    .write_clock   (rx_clock),
    .write_reset_n (rx_rst_n),
    .write_enable  (write_valid),
    .write_word    ({write_flags, pair_samples}),
    .read_clock    (core_clk),
    .read_reset_n  (rst_n),
    .clear         (clear),
    .read_valid    (read_valid),
    .read_word     (read_word)
  );

  // output station
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_word <= '0;
    end else begin
      sample_valid <= read_valid && !clear;
      sample_word <= read_word;
    end
  end

endmodule
