module readout_unit #(
  parameter int COUNT_WIDTH = 7
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   dump_loaded,
  input  logic                   readout_start,
  input  logic                   count_valid,
  input  logic [8:0]             count_index,
  input  logic [COUNT_WIDTH-1:0] count_value,
  input  logic [5:0]             dump_flags,
  input  logic                   calibration_read_enable,
  input  logic [8:0]             calibration_read_address,
  output logic [1:0][31:0]       bank_read_data,
  output logic                   bank_done,
  output logic                   bank,
  output logic [23:0]            dumps,
  output logic [15:0]            integration,
  output logic [3:0]             bank_flags,
  output logic [7:0]             readout_latency,
  output logic [15:0]            readout_cycles,
  output logic [15:0]            integrations
);

  // edges from the select of count 0 to readout_start in the input register
  localparam logic [7:0] SELECT_TO_START = 8'd3;

  // edges from the holding-register load to dump_loaded in the input register
  localparam logic [15:0] LOAD_TO_LOADED = 16'd1;

  localparam logic [8:0] LAST_INDEX = 9'd287;

  logic                   clear_in;
  logic                   loaded_in;
  logic                   start_in;
  logic                   valid_in;
  logic [8:0]             index_in;
  logic [COUNT_WIDTH-1:0] value_in;
  logic [5:0]             flags_in;

  logic                   integrating;
  logic                   dump_accepted;
  logic                   dump_first;
  logic                   dump_last;
  logic [3:0]             dump_tag;
  logic [23:0]            dump_count;
  logic                   accumulating_bank;

  logic                   read_running;
  logic [8:0]             read_counter;
  logic                   read_enable;
  logic [8:0]             read_address;
  logic                   accept;

  logic                   align_valid;
  logic [8:0]             align_index;
  logic [COUNT_WIDTH-1:0] align_value;

  logic                   write_valid;
  logic [8:0]             write_address;
  logic [31:0]            write_data;
  logic [31:0]            accumulated;
  logic                   write_first;
  logic                   write_last;

  logic [7:0]             latency_counter;
  logic [15:0]            cycles_counter;
  logic [7:0]             latency_max;
  logic [15:0]            cycles_max;
  logic [7:0]             latency_now;
  logic [15:0]            cycles_now;
  logic [15:0]            cycles_next;
  logic                   finish;

  logic [1:0]             bank_read_enable;
  logic [1:0][8:0]        bank_read_address;
  logic [1:0]             bank_write_enable;
  logic [1:0][31:0]       macro_read_data;

  // input registers, the clear among them since it comes from across the core
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_in <= 1'b0;
      loaded_in <= 1'b0;
      start_in <= 1'b0;
      valid_in <= 1'b0;
      index_in <= 9'd0;
      value_in <= '0;
      flags_in <= 6'd0;
    end else begin
      clear_in <= clear;
      loaded_in <= dump_loaded;
      start_in <= readout_start;
      valid_in <= count_valid;
      index_in <= count_index;
      value_in <= count_value;
      flags_in <= dump_flags;
    end
  end

  // dump acceptance
  assign accept = start_in && !clear_in && (flags_in[0] || integrating);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_accepted <= 1'b0;
      dump_first <= 1'b0;
      dump_last <= 1'b0;
      dump_tag <= 4'd0;
      dump_count <= 24'd0;
      integrating <= 1'b0;
    end else if (clear_in) begin
      dump_accepted <= 1'b0;
      integrating <= 1'b0;
    end else if (start_in) begin
      dump_accepted <= accept;
      dump_first <= flags_in[0];
      dump_last <= flags_in[1];
      dump_tag <= flags_in[5:2];
      if (accept) begin
        dump_count <= flags_in[0] ? 24'd1 : dump_count + 24'd1;
        integrating <= 1'b1;
      end
    end else if (finish) begin
      integrating <= 1'b0;
    end
  end

  // read address runs one cycle ahead of the counts
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_running <= 1'b0;
      read_counter <= 9'd0;
    end else if (clear_in) begin
      read_running <= 1'b0;
    end else if (accept) begin
      read_running <= 1'b1;
      read_counter <= 9'd1;
    end else if (read_running) begin
      read_running <= read_counter != LAST_INDEX;
      read_counter <= read_counter + 9'd1;
    end
  end

  assign read_enable = accept || read_running;
  assign read_address = read_running ? read_counter : 9'd0;

  // count aligned with the read data
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_index <= 9'd0;
      align_value <= '0;
    end else begin
      align_valid <= valid_in && dump_accepted && !clear_in;
      align_index <= index_in;
      align_value <= value_in;
    end
  end

  // sum
  assign accumulated = bank_read_data[accumulating_bank] + 32'(align_value);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_address <= 9'd0;
      write_data <= 32'd0;
    end else begin
      write_valid <= align_valid && !clear_in;
      write_address <= align_index;
      write_data <= dump_first ? 32'(align_value) : accumulated;
    end
  end

  assign write_first = write_valid && write_address == 9'd0;
  assign write_last = write_valid && write_address == LAST_INDEX;
  assign finish = write_last && dump_last && !clear_in;

  // readout figures, in edges since the select or the load
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_counter <= 8'd0;
      cycles_counter <= 16'd0;
    end else begin
      if (start_in) begin
        latency_counter <= SELECT_TO_START + 8'd1;
      end else if (latency_counter != 8'hfe) begin
        latency_counter <= latency_counter + 8'd1;
      end
      if (loaded_in) begin
        cycles_counter <= LOAD_TO_LOADED + 16'd1;
      end else if (cycles_counter != 16'hfffe) begin
        cycles_counter <= cycles_counter + 16'd1;
      end
    end
  end

  // the write takes place on the edge that ends the write cycle
  assign latency_now = latency_counter + 8'd1;
  assign cycles_now = cycles_counter + 16'd1;
  assign cycles_next = (dump_first || cycles_now > cycles_max) ? cycles_now : cycles_max;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max <= 8'd0;
      cycles_max <= 16'd0;
    end else begin
      if (write_first && (dump_first || latency_now > latency_max)) begin
        latency_max <= latency_now;
      end
      if (write_last) begin
        cycles_max <= cycles_next;
      end
    end
  end

  // completed integration
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_done <= 1'b0;
      bank <= 1'b0;
      dumps <= 24'd0;
      integration <= 16'd0;
      bank_flags <= 4'd0;
      readout_latency <= 8'd0;
      readout_cycles <= 16'd0;
      integrations <= 16'd0;
      accumulating_bank <= 1'b0;
    end else begin
      bank_done <= finish;
      if (finish) begin
        bank <= accumulating_bank;
        dumps <= dump_count;
        integration <= integrations;
        bank_flags <= dump_tag;
        readout_latency <= latency_max;
        readout_cycles <= cycles_next;
        accumulating_bank <= !accumulating_bank;
      end
      if (clear_in) begin
        integrations <= 16'd0;
      end else if (finish) begin
        integrations <= integrations + 16'd1;
      end
    end
  end

  // accumulator banks
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (accumulating_bank == index[0]) begin
        bank_read_enable[index] = read_enable;
        bank_read_address[index] = read_address;
        bank_write_enable[index] = write_valid;
      end else begin
        bank_read_enable[index] = calibration_read_enable;
        bank_read_address[index] = calibration_read_address;
        bank_write_enable[index] = 1'b0;
      end
    end
  end

  sram_2p_512x32 u_bank0 (
    .clock         (core_clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (macro_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  sram_2p_512x32 u_bank1 (
    .clock         (core_clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (macro_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // read data capture at the macro pins
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_data <= '0;
    end else begin
      bank_read_data <= macro_read_data;
    end
  end

endmodule
