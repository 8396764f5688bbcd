// Lane-to-line store crossbar
module lsu_store_xbar (
  input  logic          clk,
  input  logic          scan_en,

  input  logic          issue,
  input  logic [31:0]   lane_mask,
  input  logic [159:0]  lane_word,
  input  logic [127:0]  lane_be,
  input  logic [1023:0] lane_data,

  output logic [1023:0] line_wdata,
  output logic [127:0]  line_wbe,
  output logic          line_full
);

  logic [3:0]    lane_enables [32];
  logic [4:0]    lane_offset [32];
  logic [3:0]    lane_overridden [32];
  logic [3:0]    lane_wins [32];
  logic [31:0]   lane_kept [32];
  logic [31:0]   lane_hot [32];

  logic [1023:0] group_data [2];
  logic [127:0]  group_wbe [2];

  logic [1023:0] held_data [2];
  logic [127:0]  held_wbe [2];

  // collect each lane's byte writes
  for (genvar lane = 0; lane < 32; lane++) begin : g_enables
    assign lane_enables[lane] = lane_be[4*lane +: 4] & {4{lane_mask[lane]}};
    assign lane_offset[lane] = lane_word[5*lane +: 5];
  end

  // Lanes 0 to 15 and 16 to 31 form two groups, each merged into a line of its
  // own before the register. Inside a group a lane keeps a byte only if no
  // higher lane of the group writes that byte, so its lane selects are one-hot.
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_overridden[lane] = 4'd0;
      for (int other = lane + 1; other < (lane / 16 + 1) * 16; other++) begin
        if (lane_offset[other] == lane_offset[lane]) begin
          lane_overridden[lane] = lane_overridden[lane] | lane_enables[other];
        end
      end
    end
  end

  // keep the winning bytes and decode the word
  for (genvar lane = 0; lane < 32; lane++) begin : g_wins
    assign lane_wins[lane] = lane_enables[lane] & ~lane_overridden[lane];

    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
      assign lane_kept[lane][8*byte_index +: 8] = lane_data[32*lane+8*byte_index +: 8] & {8{lane_wins[lane][byte_index]}};
    end

    for (genvar word = 0; word < 32; word++) begin : g_word
      assign lane_hot[lane][word] = lane_offset[lane] == 5'(word);
    end
  end

  // merge each group into line bytes
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      group_data[group] = 1024'd0;
      group_wbe[group] = 128'd0;
      for (int word = 0; word < 32; word++) begin
        for (int lane = 16 * group; lane < 16 * group + 16; lane++) begin
          if (lane_hot[lane][word]) begin
            group_data[group][32*word +: 32] = group_data[group][32*word +: 32] | lane_kept[lane];
            group_wbe[group][4*word +: 4] = group_wbe[group][4*word +: 4] | lane_wins[lane];
          end
        end
      end
    end
  end

  // register both group lines by bank slice
  for (genvar slice = 0; slice < 16; slice++) begin : g_hold
    logic        slice_clk;
    logic [63:0] low_data_q;
    logic [63:0] high_data_q;
    logic [7:0]  low_wbe_q;
    logic [7:0]  high_wbe_q;

    lsu_clock_gate u_gate (
      .clk_in(clk),
      .enable(issue),
      .test_enable(scan_en),
      .clk_out(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      low_data_q <= group_data[0][64*slice +: 64];
      high_data_q <= group_data[1][64*slice +: 64];
      low_wbe_q <= group_wbe[0][8*slice +: 8];
      high_wbe_q <= group_wbe[1][8*slice +: 8];
    end

    assign held_data[0][64*slice +: 64] = low_data_q;
    assign held_data[1][64*slice +: 64] = high_data_q;
    assign held_wbe[0][8*slice +: 8] = low_wbe_q;
    assign held_wbe[1][8*slice +: 8] = high_wbe_q;
  end

  // let the high group win each byte it writes
  for (genvar line_byte = 0; line_byte < 128; line_byte++) begin : g_line_byte
    assign line_wdata[8*line_byte +: 8] = held_wbe[1][line_byte] ? held_data[1][8*line_byte +: 8] : held_data[0][8*line_byte +: 8];
  end

  assign line_wbe = held_wbe[0] | held_wbe[1];
  assign line_full = &line_wbe;

endmodule
