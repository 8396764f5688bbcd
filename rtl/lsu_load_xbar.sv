// Line-to-lane load crossbar
module lsu_load_xbar (
  input  logic          clk,
  input  logic          rst_core,
  input  logic          scan_en,

  input  logic          in_valid,
  input  logic [1:0]    in_kind,
  input  logic          in_last,
  input  logic [4:0]    in_wave,
  input  logic [31:0]   in_mask,
  input  logic [159:0]  in_word,
  input  logic [1023:0] in_line,

  output logic          out_valid,
  output logic [1:0]    out_kind,
  output logic          out_last,
  output logic [4:0]    out_wave,
  output logic [31:0]   out_mask,
  output logic [1023:0] out_data
);

  logic          beat_valid;
  logic [1:0]    beat_kind;
  logic          beat_last;
  logic [4:0]    beat_wave;
  logic [31:0]   beat_mask;
  logic [159:0]  beat_word;
  logic [1023:0] beat_line;
  logic [31:0]   beat_hot [32];
  logic [31:0]   lane_word [32];

  // register the beat valid at n+5
  always_ff @(posedge clk) begin
    if (rst_core) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  // register the lane fields at n+5
  logic beat_clk;

  lsu_clock_gate u_beat_gate (
    .clk_in(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .clk_out(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_kind <= in_kind;
    beat_last <= in_last;
    beat_wave <= in_wave;
    beat_mask <= in_mask;
    beat_word <= in_word;
  end

  // register the line at n+5, one gate per bank slice
  for (genvar slice = 0; slice < 16; slice++) begin : g_slice
    logic        slice_clk;
    logic [63:0] slice_line;

    lsu_clock_gate u_gate (
      .clk_in(clk),
      .enable(in_valid),
      .test_enable(scan_en),
      .clk_out(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_line <= in_line[64*slice +: 64];
    end

    assign beat_line[64*slice +: 64] = slice_line;
  end

  // select each active lane's word
  for (genvar lane = 0; lane < 32; lane++) begin : g_select
    for (genvar word = 0; word < 32; word++) begin : g_word
      assign beat_hot[lane][word] = beat_mask[lane] && beat_word[5*lane +: 5] == 5'(word);
    end

    always_comb begin
      lane_word[lane] = 32'd0;
      for (int word = 0; word < 32; word++) begin
        lane_word[lane] = lane_word[lane] | (beat_line[32*word +: 32] & {32{beat_hot[lane][word]}});
      end
    end
  end

  // register the valid at n+6
  always_ff @(posedge clk) begin
    if (rst_core) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= beat_valid;
    end
  end

  // register the sideband at n+6
  logic info_clk;

  lsu_clock_gate u_info_gate (
    .clk_in(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .clk_out(info_clk)
  );

  always_ff @(posedge info_clk) begin
    out_kind <= beat_kind;
    out_last <= beat_last;
    out_wave <= beat_wave;
  end

  // register the lane data at n+6 in lane bands
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic        lane_clk;
    logic        mask_q;
    logic [31:0] data_q;

    lsu_clock_gate u_gate (
      .clk_in(clk),
      .enable(beat_valid),
      .test_enable(scan_en),
      .clk_out(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      mask_q <= beat_mask[lane];
      data_q <= lane_word[lane];
    end

    assign out_mask[lane] = mask_q;
    assign out_data[32*lane +: 32] = data_q;
  end

endmodule
