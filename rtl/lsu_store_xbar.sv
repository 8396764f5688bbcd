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

  logic [3:0]  lane_enables [32];
  logic [4:0]  lane_offset [32];
  logic [3:0]  lane_overridden [32];
  logic [3:0]  lane_wins [32];
  logic [31:0] lane_kept [32];

  logic [4:0]  held_offset [32];
  logic [3:0]  held_wins [32];
  logic [31:0] held_data [32];
  logic [31:0] held_hot [32];

  // collect each lane's byte writes
  for (genvar lane = 0; lane < 32; lane++) begin : g_enables
    assign lane_enables[lane] = lane_be[4*lane +: 4] & {4{lane_mask[lane]}};
    assign lane_offset[lane] = lane_word[5*lane +: 5];
  end

  // Resolve byte collisions on the lane side: a lane keeps a byte only if no
  // higher lane writes that byte of the same word. At most one lane then
  // drives each line byte, which makes every byte's lane select one-hot.
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_overridden[lane] = 4'd0;
      for (int other = lane + 1; other < 32; other++) begin
        if (lane_offset[other] == lane_offset[lane]) begin
          lane_overridden[lane] = lane_overridden[lane] | lane_enables[other];
        end
      end
    end
  end

  // keep only the winning bytes
  for (genvar lane = 0; lane < 32; lane++) begin : g_wins
    assign lane_wins[lane] = lane_enables[lane] & ~lane_overridden[lane];
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
      assign lane_kept[lane][8*byte_index +: 8] = lane_data[32*lane+8*byte_index +: 8] & {8{lane_wins[lane][byte_index]}};
    end
  end

  // register the first half in lane bands
  for (genvar lane = 0; lane < 32; lane++) begin : g_hold
    logic        lane_clk;
    logic [4:0]  offset_q;
    logic [3:0]  wins_q;
    logic [31:0] data_q;

    lsu_clock_gate u_gate (
      .clk_in(clk),
      .enable(issue),
      .test_enable(scan_en),
      .clk_out(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      offset_q <= lane_offset[lane];
      wins_q <= lane_wins[lane];
      data_q <= lane_kept[lane];
    end

    assign held_offset[lane] = offset_q;
    assign held_wins[lane] = wins_q;
    assign held_data[lane] = data_q;
  end

  // decode each held lane's word
  for (genvar lane = 0; lane < 32; lane++) begin : g_decode
    for (genvar word = 0; word < 32; word++) begin : g_word
      assign held_hot[lane][word] = held_offset[lane] == 5'(word);
    end
  end

  // merge the lanes into line bytes
  always_comb begin
    line_wdata = 1024'd0;
    line_wbe = 128'd0;
    for (int word = 0; word < 32; word++) begin
      for (int lane = 0; lane < 32; lane++) begin
        if (held_hot[lane][word]) begin
          line_wdata[32*word +: 32] = line_wdata[32*word +: 32] | held_data[lane];
          line_wbe[4*word +: 4] = line_wbe[4*word +: 4] | held_wins[lane];
        end
      end
    end
  end

  assign line_full = &line_wbe;

endmodule
