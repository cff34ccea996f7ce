module imaging_unit (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        gmatrix_write_valid,
  input  logic [11:0] gmatrix_write_address,
  input  logic [63:0] gmatrix_write_data,
  output logic        image_done,
  output logic [15:0] image_integration,
  output logic [3:0]  image_flags,
  output logic [15:0] image_cycles,
  input  logic        image_frame_started,
  input  logic [5:0]  pixel_address,
  output logic [15:0] pixel_data,
  input  logic        vector_done,
  input  logic        vector_half,
  input  logic [15:0] vector_integration,
  input  logic [3:0]  vector_flags,
  output logic        imaging_read_enable,
  output logic [7:0]  imaging_read_address,
  input  logic [31:0] vis_read_data
);

  // reads run this many cycles ahead of the operand registers
  localparam logic [13:0] FETCH_LEAD = 14'd5;
  localparam logic [13:0] PRODUCTS = 14'd8192;
  localparam logic [13:0] LAST_STEP = PRODUCTS + FETCH_LEAD - 14'd1;
  localparam logic [12:0] LAST_PRODUCT = 13'd8191;

  logic        pending;
  logic        pending_half;
  logic [15:0] pending_integration;
  logic [3:0]  pending_flags;
  logic        frame_seen;
  logic        busy;
  logic        start;

  logic        running;
  logic [13:0] step;
  logic        image_half;
  logic [15:0] work_integration;
  logic [3:0]  work_flags;
  logic        fetch;
  logic        multiply;
  logic [1:0]  select_index;
  logic [12:0] product_index;
  logic        product_first;
  logic        product_last;

  logic [3:0]  read_select;
  logic [3:0]  read_select_next;
  logic [8:0]  read_address;
  logic [7:0][63:0] macro_data;
  logic [7:0][63:0] capture;
  logic [7:0][15:0] chosen;

  logic        arrive_first;
  logic        arrive_second;
  logic [31:0] visibility_pair;
  logic signed [15:0] visibility;
  logic [1:0][15:0] coefficient;

  logic        write_pending;
  logic [11:0] write_address;
  logic [63:0] write_data;
  logic        write_go;
  logic        pending_next;
  logic [11:0] address_next;
  logic [7:0]  write_now;

  logic [1:0]  pixel_valid;
  logic [1:0][15:0] pixel;
  logic [4:0]  pixel_count;
  logic [63:0][15:0] pixels;

  logic        timing;
  logic [15:0] cycle_count;

  // start on the newest complete vector
  assign start = pending && !busy && frame_seen;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_half <= 1'b0;
      pending_integration <= 16'd0;
      pending_flags <= 4'd0;
      frame_seen <= 1'b1;
    end else begin
      if (vector_done) begin
        pending <= 1'b1;
        pending_half <= vector_half;
        pending_integration <= vector_integration;
        pending_flags <= vector_flags;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (start) begin
        frame_seen <= 1'b0;
      end else if (image_frame_started) begin
        frame_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      running <= 1'b0;
      step <= 14'd0;
      image_half <= 1'b0;
      work_integration <= 16'd0;
      work_flags <= 4'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        running <= 1'b1;
        step <= 14'd0;
        image_half <= pending_half;
        work_integration <= pending_integration;
        work_flags <= pending_flags;
      end else if (running) begin
        running <= step != LAST_STEP;
        step <= step + 14'd1;
      end
      if (image_done) begin
        busy <= 1'b0;
      end
    end
  end

  assign fetch = running && step < PRODUCTS;

  // operand select registered one cycle ahead for its fanout; the coefficient within a word is
  // chosen one cycle earlier still, next to each memory
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_index <= 2'd0;
      multiply <= 1'b0;
      product_index <= 13'd0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      select_index <= 2'(step - (FETCH_LEAD - 14'd2));
      multiply <= running && step >= FETCH_LEAD - 14'd1 && step != LAST_STEP;
      product_index <= 13'(step - (FETCH_LEAD - 14'd1));
      product_first <= step[7:0] == 8'(FETCH_LEAD - 14'd1);
      product_last <= step[7:0] == 8'(FETCH_LEAD - 14'd2);
    end
  end

  // visibility word every second cycle, G-matrix word every fourth
  assign read_select_next = (fetch && step[1:0] == 2'd1) ? 4'(1 << step[12:11]) : 4'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      imaging_read_enable <= 1'b0;
      imaging_read_address <= 8'd0;
      read_select <= 4'd0;
      read_address <= 9'd0;
    end else begin
      imaging_read_enable <= fetch && !step[0];
      imaging_read_address <= {image_half, step[7:1]};
      read_select <= read_select_next;
      read_address <= step[10:2];
    end
  end

  // visibility word arrives two cycles after the read
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_first <= 1'b0;
      arrive_second <= 1'b0;
      visibility_pair <= 32'd0;
    end else begin
      arrive_first <= imaging_read_enable;
      arrive_second <= arrive_first;
      if (arrive_second) begin
        visibility_pair <= vis_read_data;
      end
    end
  end

  // G-matrix writes wait for a cycle without a read of their memory. The choice is registered one
  // cycle ahead, from the next read select, so that each memory's enable comes from a register.
  assign write_go = |write_now;
  assign pending_next = gmatrix_write_valid || (write_pending && !write_go);
  assign address_next = gmatrix_write_valid ? gmatrix_write_address : write_address;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_now <= 8'd0;
    end else if (pending_next && !read_select_next[address_next[10:9]]) begin
      write_now <= 8'(1 << address_next[11:9]);
    end else begin
      write_now <= 8'd0;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= 12'd0;
      write_data <= 64'd0;
    end else if (gmatrix_write_valid) begin
      write_pending <= 1'b1;
      write_address <= gmatrix_write_address;
      write_data <= gmatrix_write_data;
    end else if (write_go) begin
      write_pending <= 1'b0;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : memory
    logic read;
    logic write;

    assign read = read_select[index % 4];
    assign write = write_now[index];

    sram_1p_512x64 u_gmatrix (
      .clock        (core_clk),
      .enable       (read || write),
      .write_enable (write),
      .read_enable  (read),
      .address      (read ? read_address : write_address[8:0]),
      .write_data   (write_data),
      .read_data    (macro_data[index])
    );
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= macro_data;
    end
  end

  // coefficient and visibility of the next product
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen <= '0;
      visibility <= 16'd0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        chosen[index] <= capture[index][16 * select_index +: 16];
      end
      visibility <= select_index[0] ? visibility_pair[31:16] : visibility_pair[15:0];
    end
  end

  // lanes
  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    assign coefficient[lane] = chosen[4 * lane + 32'(product_index[12:11])];

    mac_lane u_lane (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .enable      (multiply),
      .first       (product_first),
      .last        (product_last),
      .coefficient (coefficient[lane]),
      .visibility  (visibility),
      .pixel_valid (pixel_valid[lane]),
      .pixel       (pixel[lane])
    );
  end

  // pixel buffer, lane 1 holds pixels 32 to 63
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count <= 5'd0;
      pixels <= '0;
    end else begin
      if (start) begin
        pixel_count <= 5'd0;
      end else if (pixel_valid[0]) begin
        pixel_count <= pixel_count + 5'd1;
      end
      if (pixel_valid[0]) begin
        pixels[{1'b0, pixel_count}] <= pixel[0];
      end
      if (pixel_valid[1]) begin
        pixels[{1'b1, pixel_count}] <= pixel[1];
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_data <= 16'd0;
    end else begin
      pixel_data <= pixels[pixel_address];
    end
  end

  // first multiply to last, inclusive
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing <= 1'b0;
      cycle_count <= 16'd0;
    end else if (multiply && product_index == 13'd0) begin
      timing <= 1'b1;
      cycle_count <= 16'd1;
    end else if (timing) begin
      timing <= !(multiply && product_index == LAST_PRODUCT);
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // completed image
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      image_done <= 1'b0;
      image_integration <= 16'd0;
      image_flags <= 4'd0;
      image_cycles <= 16'd0;
    end else begin
      image_done <= pixel_valid[0] && pixel_count == 5'd31;
      if (pixel_valid[0] && pixel_count == 5'd31) begin
        image_integration <= work_integration;
        image_flags <= work_flags;
        image_cycles <= cycle_count;
      end
    end
  end

endmodule
