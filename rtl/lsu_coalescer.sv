// Lane coalescer
module lsu_coalescer
  import lsu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_core,
  input  logic          scan_en,

  input  logic          head_valid,
  input  logic [1535:0] head_addr,
  input  logic [1023:0] head_data,
  input  logic [31:0]   head_mask,
  input  logic [4:0]    head_wave,
  input  logic [3:0]    head_op,
  input  logic [1:0]    head_scope,
  output logic          head_pop,

  input  logic          line_hold,
  output logic          line_valid,
  output logic [3:0]    line_op,
  output logic [1:0]    line_scope,
  output logic [4:0]    line_wave,
  output logic          line_last,
  output logic [40:0]   line_addr,
  output logic [31:0]   line_lane_mask,
  output logic [159:0]  line_lane_word,
  output logic [127:0]  line_lane_be,
  output logic [1023:0] line_lane_data
);

  logic        memory_op;
  logic        config_op;
  logic        take_slot;
  logic        slot_first;
  logic [31:0] lanes_done;
  logic [31:0] lanes_left;
  logic [31:0] lower_any;
  logic [31:0] leader_hot;
  logic [40:0] lane_line [32];
  logic [40:0] leader_line;
  logic [31:0] same_line;
  logic [31:0] slot_lanes;
  logic        slot_last;
  logic [31:0] slot_mask;
  logic [3:0]  lane_be [32];

  // classify the head instruction
  assign memory_op = head_op[3:2] == 2'b00;
  assign config_op = head_op == OP_CONFIG;
  assign take_slot = head_valid && !line_hold;

  // collect the lanes still to emit
  assign lanes_left = head_mask & ~(lanes_done & {32{!slot_first}});

  // mark the lowest lane left by a prefix OR
  always_comb begin
    lower_any = {lanes_left[30:0], 1'b0};
    for (int step = 1; step < 32; step = step * 2) begin
      lower_any = lower_any | (lower_any << step);
    end
  end

  assign leader_hot = lanes_left & ~lower_any;

  // select the leader line one-hot, zero when no lane is left
  for (genvar lane = 0; lane < 32; lane++) begin : g_line
    assign lane_line[lane] = head_addr[48*lane+7 +: 41];
  end

  always_comb begin
    leader_line = 41'd0;
    for (int lane = 0; lane < 32; lane++) begin
      leader_line = leader_line | (lane_line[lane] & {41{leader_hot[lane]}});
    end
  end

  // compare every lane with the leader
  for (genvar lane = 0; lane < 32; lane++) begin : g_compare
    assign same_line[lane] = lane_line[lane] == leader_line;
  end

  assign slot_lanes = lanes_left & same_line & {32{memory_op}};
  assign slot_last = !memory_op || (lanes_left & ~same_line) == 32'd0;
  assign head_pop = take_slot && slot_last;

  // CONFIG reports only whether lane 0 is active
  assign slot_mask = config_op ? {31'd0, head_mask[0]} : slot_lanes;

  // The emitted lanes are cleared through slot_first at the next slot, so the
  // last-slot decision drives one flop and not all 32 lane flops.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      slot_first <= 1'b1;
      lanes_done <= 32'd0;
    end else if (take_slot) begin
      slot_first <= slot_last;
      lanes_done <= (lanes_done & {32{!slot_first}}) | slot_lanes;
    end
  end

  // decode store byte enables
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      case (head_op)
        OP_STORE_B: lane_be[lane] = 4'b0001 << head_addr[48*lane +: 2];
        OP_STORE_H: lane_be[lane] = head_addr[48*lane+1] ? 4'b1100 : 4'b0011;
        OP_STORE_W: lane_be[lane] = 4'b1111;
        default: lane_be[lane] = 4'b0000;
      endcase
    end
  end

  // register the line valid
  always_ff @(posedge clk) begin
    if (rst_core) begin
      line_valid <= 1'b0;
    end else if (!line_hold) begin
      line_valid <= head_valid;
    end
  end

  // register the line fields
  logic info_clk;

  lsu_clock_gate u_info_gate (
    .clk_in(clk),
    .enable(take_slot),
    .test_enable(scan_en),
    .clk_out(info_clk)
  );

  // A non-memory opcode carries lane 0's line address, which CONFIG needs.
  always_ff @(posedge info_clk) begin
    line_op <= head_op;
    line_scope <= head_scope;
    line_wave <= head_wave;
    line_last <= slot_last;
    line_addr <= memory_op ? leader_line : lane_line[0];
  end

  // register the lane fields in lane bands
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic        lane_clk;
    logic        lane_mask;
    logic [4:0]  lane_word;
    logic [3:0]  lane_enables;
    logic [31:0] lane_data;

    lsu_clock_gate u_gate (
      .clk_in(clk),
      .enable(take_slot),
      .test_enable(scan_en),
      .clk_out(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_mask <= slot_mask[lane];
      lane_word <= head_addr[48*lane+2 +: 5];
      lane_enables <= lane_be[lane];
      lane_data <= head_data[32*lane +: 32];
    end

    assign line_lane_mask[lane] = lane_mask;
    assign line_lane_word[5*lane +: 5] = lane_word;
    assign line_lane_be[4*lane +: 4] = lane_enables;
    assign line_lane_data[32*lane +: 32] = lane_data;
  end

endmodule
