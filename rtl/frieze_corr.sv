module frieze_corr #(
  parameter int COUNT_WIDTH = frieze_settings_pkg::COUNT_WIDTH
) (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         rx_clk,
  input  wire  [15:0] rx_sample,
  output wire  [2:0]  fe_ctrl,
  input  wire         ul_clk,
  input  wire         ul_valid,
  input  wire  [3:0]  ul_data,
  output wire         dl_clk,
  output wire         dl_valid,
  output wire  [7:0]  dl_data,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire  [3:0]  scan_in,
  output wire  [3:0]  scan_out
);

  logic        core_clk_p2c;
  logic        rst_n_p2c;
  logic        rx_clk_p2c;
  logic [15:0] rx_sample_p2c;
  logic [2:0]  fe_ctrl_c2p;
  logic        ul_clk_p2c;
  logic        ul_valid_p2c;
  logic [3:0]  ul_data_p2c;
  logic        dl_clk_c2p;
  logic        dl_valid_c2p;
  logic [7:0]  dl_data_c2p;
  logic        scan_en_p2c;
  logic        test_mode_p2c;
  logic [3:0]  scan_in_p2c;
  logic [3:0]  scan_out_c2p;

  // signal pads
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_p2c)
  );

  sg13g2_IOPadIn u_pad_rx_clk (
    .pad (rx_clk),
    .p2c (rx_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_rx_sample_0 (
    .pad (rx_sample[0]),
    .p2c (rx_sample_p2c[0])
  );

  sg13g2_IOPadIn u_pad_rx_sample_1 (
    .pad (rx_sample[1]),
    .p2c (rx_sample_p2c[1])
  );

  sg13g2_IOPadIn u_pad_rx_sample_2 (
    .pad (rx_sample[2]),
    .p2c (rx_sample_p2c[2])
  );

  sg13g2_IOPadIn u_pad_rx_sample_3 (
    .pad (rx_sample[3]),
    .p2c (rx_sample_p2c[3])
  );

  sg13g2_IOPadIn u_pad_rx_sample_4 (
    .pad (rx_sample[4]),
    .p2c (rx_sample_p2c[4])
  );

  sg13g2_IOPadIn u_pad_rx_sample_5 (
    .pad (rx_sample[5]),
    .p2c (rx_sample_p2c[5])
  );

  sg13g2_IOPadIn u_pad_rx_sample_6 (
    .pad (rx_sample[6]),
    .p2c (rx_sample_p2c[6])
  );

  sg13g2_IOPadIn u_pad_rx_sample_7 (
    .pad (rx_sample[7]),
    .p2c (rx_sample_p2c[7])
  );

  sg13g2_IOPadIn u_pad_rx_sample_8 (
    .pad (rx_sample[8]),
    .p2c (rx_sample_p2c[8])
  );

  sg13g2_IOPadIn u_pad_rx_sample_9 (
    .pad (rx_sample[9]),
    .p2c (rx_sample_p2c[9])
  );

  sg13g2_IOPadIn u_pad_rx_sample_10 (
    .pad (rx_sample[10]),
    .p2c (rx_sample_p2c[10])
  );

  sg13g2_IOPadIn u_pad_rx_sample_11 (
    .pad (rx_sample[11]),
    .p2c (rx_sample_p2c[11])
  );

  sg13g2_IOPadIn u_pad_rx_sample_12 (
    .pad (rx_sample[12]),
    .p2c (rx_sample_p2c[12])
  );

  sg13g2_IOPadIn u_pad_rx_sample_13 (
    .pad (rx_sample[13]),
    .p2c (rx_sample_p2c[13])
  );

  sg13g2_IOPadIn u_pad_rx_sample_14 (
    .pad (rx_sample[14]),
    .p2c (rx_sample_p2c[14])
  );

  sg13g2_IOPadIn u_pad_rx_sample_15 (
    .pad (rx_sample[15]),
    .p2c (rx_sample_p2c[15])
  );

  sg13g2_IOPadOut16mA u_pad_fe_ctrl_0 (
    .pad (fe_ctrl[0]),
    .c2p (fe_ctrl_c2p[0])
  );

  sg13g2_IOPadOut16mA u_pad_fe_ctrl_1 (
    .pad (fe_ctrl[1]),
    .c2p (fe_ctrl_c2p[1])
  );

  sg13g2_IOPadOut16mA u_pad_fe_ctrl_2 (
    .pad (fe_ctrl[2]),
    .c2p (fe_ctrl_c2p[2])
  );

  sg13g2_IOPadIn u_pad_ul_clk (
    .pad (ul_clk),
    .p2c (ul_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_ul_valid (
    .pad (ul_valid),
    .p2c (ul_valid_p2c)
  );

  sg13g2_IOPadIn u_pad_ul_data_0 (
    .pad (ul_data[0]),
    .p2c (ul_data_p2c[0])
  );

  sg13g2_IOPadIn u_pad_ul_data_1 (
    .pad (ul_data[1]),
    .p2c (ul_data_p2c[1])
  );

  sg13g2_IOPadIn u_pad_ul_data_2 (
    .pad (ul_data[2]),
    .p2c (ul_data_p2c[2])
  );

  sg13g2_IOPadIn u_pad_ul_data_3 (
    .pad (ul_data[3]),
    .p2c (ul_data_p2c[3])
  );

  sg13g2_IOPadOut30mA u_pad_dl_clk (
    .pad (dl_clk),
    .c2p (dl_clk_c2p)
  );

  sg13g2_IOPadOut30mA u_pad_dl_valid (
    .pad (dl_valid),
    .c2p (dl_valid_c2p)
  );

  sg13g2_IOPadOut30mA u_pad_dl_data_0 (
    .pad (dl_data[0]),
    .c2p (dl_data_c2p[0])
  );

  sg13g2_IOPadOut30mA u_pad_dl_data_1 (
    .pad (dl_data[1]),
    .c2p (dl_data_c2p[1])
  );

  sg13g2_IOPadOut30mA u_pad_dl_data_2 (
    .pad (dl_data[2]),
    .c2p (dl_data_c2p[2])
  );

  sg13g2_IOPadOut30mA u_pad_dl_data_3 (
    .pad (dl_data[3]),
    .c2p (dl_data_c2p[3])
  );

  sg13g2_IOPadOut30mA u_pad_dl_data_4 (
    .pad (dl_data[4]),
    .c2p (dl_data_c2p[4])
  );

  sg13g2_IOPadOut30mA u_pad_dl_data_5 (
    .pad (dl_data[5]),
    .c2p (dl_data_c2p[5])
  );

  sg13g2_IOPadOut30mA u_pad_dl_data_6 (
    .pad (dl_data[6]),
    .c2p (dl_data_c2p[6])
  );

  sg13g2_IOPadOut30mA u_pad_dl_data_7 (
    .pad (dl_data[7]),
    .c2p (dl_data_c2p[7])
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_p2c)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_p2c)
  );

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_p2c[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_p2c[1])
  );

  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (scan_in_p2c[2])
  );

  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (scan_in_p2c[3])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (scan_out_c2p[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (scan_out_c2p[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (scan_out_c2p[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (scan_out_c2p[3])
  );

  // supply pads
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south1 ();

  // core
  frieze_core #(
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_core (
    .core_clk  (core_clk_p2c),
    .rst_n     (rst_n_p2c),
    .rx_clk    (rx_clk_p2c),
    .rx_sample (rx_sample_p2c),
    .fe_ctrl   (fe_ctrl_c2p),
    .ul_clk    (ul_clk_p2c),
    .ul_valid  (ul_valid_p2c),
    .ul_data   (ul_data_p2c),
    .dl_clk    (dl_clk_c2p),
    .dl_valid  (dl_valid_c2p),
    .dl_data   (dl_data_c2p),
    .scan_en   (scan_en_p2c),
    .test_mode (test_mode_p2c),
    .scan_in   (scan_in_p2c),
    .scan_out  (scan_out_c2p)
  );

endmodule
