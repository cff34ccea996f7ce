`timescale 1ns / 1ps

module scan_shift_tb;

  logic core_clk = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire [3:0] scan_out;

  frieze_corr dut (
    .core_clk  (core_clk),
    .rst_n     (1'b1),
    .rx_clk    (1'b0),
    .rx_sample (16'h0000),
    .fe_ctrl   (),
    .ul_clk    (1'b0),
    .ul_valid  (1'b0),
    .ul_data   (4'h0),
    .dl_clk    (),
    .dl_valid  (),
    .dl_data   (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #20 core_clk = !core_clk;

  int length [4];
  int inverted [4];
  int longest;
  int pattern_length;
  int cycles;
  bit sent [4][$];
  bit received [4][$];
  logic [31:0] state [4] = '{32'h1f2e3d4c, 32'h5b6a7988, 32'h9706a5b4, 32'hd3c2e1f0};
  int failures = 0;

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // the delay at which the out stream repeats the in stream, or -1
  function automatic int measured_delay(int chain);
    bit matched;
    for (int delay = 1; delay < cycles - 64; delay++) begin
      matched = 1'b1;
      for (int cycle = delay; cycle < cycles && matched; cycle++)
        matched = received[chain][cycle] == (sent[chain][cycle - delay] ^ inverted[chain]);
      if (matched) return delay;
    end
    return -1;
  endfunction

  initial begin
    string lengths;
    string parities;
    if (!$value$plusargs("lengths=%s", lengths) || !$value$plusargs("inverted=%s", parities))
      $fatal(1, "FAIL no +lengths= or +inverted= given");
    if ($sscanf(lengths, "%d,%d,%d,%d", length[0], length[1], length[2], length[3]) != 4)
      $fatal(1, "FAIL cannot read +lengths=%s", lengths);
    if ($sscanf(parities, "%d,%d,%d,%d", inverted[0], inverted[1], inverted[2], inverted[3]) != 4)
      $fatal(1, "FAIL cannot read +inverted=%s", parities);
    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    pattern_length = 2 * longest;
    cycles = pattern_length + longest;

    // scan_in set a quarter cycle after the rising edge, scan_out sampled before the next one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #10;
      for (int chain = 0; chain < 4; chain++) begin
        scan_in[chain] = cycle < pattern_length ? next_bit(chain) : 1'b0;
        sent[chain].push_back(scan_in[chain]);
      end
      #25;
      for (int chain = 0; chain < 4; chain++) received[chain].push_back(scan_out[chain]);
    end

    for (int chain = 0; chain < 4; chain++) begin
      int errors;
      int first;
      int delay;
      errors = 0;
      first = -1;
      for (int cycle = 0; cycle < pattern_length; cycle++)
        if (received[chain][cycle + length[chain]] !== (sent[chain][cycle] ^ inverted[chain])) begin
          errors++;
          if (first < 0) first = cycle;
        end
      if (errors == 0)
        $display("chain %0d: %0d pattern bits out after %0d cycles", chain, pattern_length, length[chain]);
      else begin
        delay = measured_delay(chain);
        failures++;
        if (delay < 0)
          $display("FAIL chain %0d: %0d of %0d bits differ after %0d cycles (first at pattern bit %0d), no delay reproduces the pattern",
                   chain, errors, pattern_length, length[chain], first);
        else
          $display("FAIL chain %0d: %0d of %0d bits differ after %0d cycles (first at pattern bit %0d), the pattern comes out after %0d",
                   chain, errors, pattern_length, length[chain], first, delay);
      end
    end

    if (failures == 0)
      $display("PASS scan shift: %0d-bit pattern through chains of %0d, %0d, %0d and %0d cycles",
               pattern_length, length[0], length[1], length[2], length[3]);
    else
      $fatal(1, "FAIL scan shift: %0d of 4 chains", failures);
    $finish;
  end

endmodule

// The kit's clock gate is a latch ahead of an AND gate that read_liberty does not model, so it is
// written here with the enable latched while CLK is low.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
