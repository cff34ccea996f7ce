module ddr_capture (
  input  logic        capture_clock,
  input  logic        capture_clock_n,
  input  logic        rx_clock,
  input  logic        rx_rst_n,
  input  logic [15:0] rx_sample,
  output logic [31:0] pair_samples
);

  logic [15:0] in_phase;
  logic [15:0] quadrature;
  logic [15:0] in_phase_aligned;
  logic [15:0] quadrature_aligned;

  // I on the falling edge and Q on the next rising edge, one register each beside its pad, on the
  // short capture tree that starts at the rx_clk pad
  always_ff @(posedge capture_clock_n or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_phase <= '0;
    end else begin
      in_phase <= rx_sample;
    end
  end

  always_ff @(posedge capture_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      quadrature <= '0;
    end else begin
      quadrature <= rx_sample;
    end
  end

  // The pair moves onto the main rx tree, which arrives later than the capture tree. Each bit is
  // taken half a period after it was captured, so the difference between the trees cannot break
  // hold and no delay cell is needed.
  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_phase_aligned <= '0;
    end else begin
      in_phase_aligned <= in_phase;
    end
  end

  always_ff @(negedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      quadrature_aligned <= '0;
    end else begin
      quadrature_aligned <= quadrature;
    end
  end

  for (genvar element = 0; element < 16; element++) begin : g_element
    assign pair_samples[2 * element] = in_phase_aligned[element];
    assign pair_samples[2 * element + 1] = quadrature_aligned[element];
  end

endmodule
