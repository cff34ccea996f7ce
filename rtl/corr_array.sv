module corr_array #(
  parameter int COUNT_WIDTH = frieze_settings_pkg::COUNT_WIDTH
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,
  input  logic                   sample_valid,
  input  logic [38:0]            sample_word,
  output logic                   dump_loaded,
  output logic                   readout_start,
  output logic                   count_valid,
  output logic [8:0]             count_index,
  output logic [COUNT_WIDTH-1:0] count_value,
  output logic [5:0]             dump_flags,
  input  logic                   snapshot_arm,
  output logic                   snapshot_hit,
  output logic [38:0]            snapshot_word
);

  logic                   entry_valid;
  logic                   entry_clear;
  logic [38:0]            entry_word;
  logic                   trunk_valid;
  logic                   trunk_clear;
  logic [38:0]            trunk_word;
  logic                   control_valid;
  logic                   control_clear;
  logic [38:0]            control_word;
  logic                   sequencer_active;
  logic [4:0]             sequencer_row;
  logic [3:0]             sequencer_column;
  logic [COUNT_WIDTH-1:0] row_count [18];
  logic [COUNT_WIDTH-1:0] group_count [3];

  // chains are stitched after synthesis
  assign scan_out = '0;

  // array entry
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_clear <= 1'b0;
      entry_word <= '0;
    end else begin
      entry_valid <= sample_valid;
      entry_clear <= clear;
      entry_word <= sample_word;
    end
  end

  // trunk
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      trunk_valid <= 1'b0;
      trunk_clear <= 1'b0;
      trunk_word <= '0;
    end else begin
      trunk_valid <= entry_valid;
      trunk_clear <= entry_clear;
      trunk_word <= entry_word;
    end
  end

  // rows
  for (genvar row = 0; row < 18; row++) begin : g_row
    array_row #(
      .COUNT_WIDTH (COUNT_WIDTH),
      .ROW         (row)
    ) u_row (
      .core_clk         (core_clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .trunk_valid      (trunk_valid),
      .trunk_clear      (trunk_clear),
      .trunk_word       (trunk_word[32:0]),
      .sequencer_active (sequencer_active),
      .sequencer_row    (sequencer_row),
      .sequencer_column (sequencer_column),
      .row_count        (row_count[row])
    );
  end

  // control station, level with the row stations
  (* keep *)
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_valid <= 1'b0;
      control_clear <= 1'b0;
      control_word <= '0;
    end else begin
      control_valid <= trunk_valid;
      control_clear <= trunk_clear;
      control_word <= trunk_word;
    end
  end

  readout_sequencer u_sequencer (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .station_valid    (control_valid),
    .station_clear    (control_clear),
    .station_flags    (control_word[38:32]),
    .sequencer_active (sequencer_active),
    .sequencer_row    (sequencer_row),
    .sequencer_column (sequencer_column),
    .dump_loaded      (dump_loaded),
    .readout_start    (readout_start),
    .count_valid      (count_valid),
    .count_index      (count_index),
    .dump_flags       (dump_flags)
  );

  // column stage, three groups of six rows
  for (genvar group = 0; group < 3; group++) begin : g_group
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_count[group] <= '0;
      end else begin
        group_count[group] <= row_count[6 * group] | row_count[6 * group + 1] | row_count[6 * group + 2] | row_count[6 * group + 3] | row_count[6 * group + 4] | row_count[6 * group + 5];
      end
    end
  end

  // output register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_value <= '0;
    end else begin
      count_value <= group_count[0] | group_count[1] | group_count[2];
    end
  end

  snapshot_capture u_snapshot (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .snapshot_arm  (snapshot_arm),
    .station_valid (control_valid),
    .station_clear (control_clear),
    .station_word  (control_word),
    .snapshot_hit  (snapshot_hit),
    .snapshot_word (snapshot_word)
  );

endmodule
