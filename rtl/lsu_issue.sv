// Line issue and replay
module lsu_issue
  import lsu_pkg::*;
#(
  parameter int DATA_BANKS = 16
) (
  input  logic          clk,
  input  logic          rst_core,
  input  logic          scan_en,

  // coalesced line register
  input  logic          line_valid,
  input  logic [3:0]    line_op,
  input  logic [1:0]    line_scope,
  input  logic [4:0]    line_wave,
  input  logic          line_last,
  input  logic [40:0]   line_addr,
  input  logic [31:0]   line_lane_mask,
  input  logic [159:0]  line_lane_word,
  input  logic [127:0]  line_lane_be,
  input  logic [1023:0] line_lane_data,
  output logic          line_hold,

  // stops, all registered
  input  logic          squash,
  input  logic          gap_hold,
  input  logic          held_stop,
  input  logic          miss_busy,
  input  logic          store_hold,

  // entry to tag read
  output logic          issue,
  output logic          issue_store_line,
  output logic          tag_read,
  output logic [5:0]    tag_set,
  output logic [31:0]   xbar_lane_mask,
  output logic [159:0]  xbar_lane_word,
  output logic [127:0]  xbar_lane_be,
  output logic [1023:0] xbar_lane_data,

  // line at tag compare
  output logic          cmp_valid,
  output logic          cmp_load,
  output logic          cmp_load_go,
  output logic          cmp_store_go,
  output logic          cmp_fence,
  output logic          cmp_acquire,
  output logic          cmp_release,
  output logic          cmp_ctrl_write,
  output logic          cmp_ctrl_value,
  output logic          cmp_done,
  output logic [1:0]    cmp_scope,
  output logic [4:0]    cmp_wave,
  output logic          cmp_last,
  output logic [40:0]   cmp_addr,
  output logic [31:0]   cmp_lane_mask,
  output logic [159:0]  cmp_lane_word,

  // held line
  output logic          held_load,
  output logic          held_acquire,
  output logic          held_release,
  output logic [1:0]    held_scope,
  output logic [40:0]   held_addr
);

  // replay copy of the latest line taken from the coalescer
  logic [3:0]    replay_op;
  logic [1:0]    replay_scope;
  logic [4:0]    replay_wave;
  logic          replay_last;
  logic [40:0]   replay_addr;
  logic [31:0]   replay_lane_mask;
  logic [159:0]  replay_lane_word;
  logic [127:0]  replay_lane_be;
  logic [1023:0] replay_lane_data;
  logic          replay_pending;

  // line stopped at tag compare
  logic [3:0]    held_op;
  logic [4:0]    held_wave;
  logic          held_last;
  logic [31:0]   held_lane_mask;
  logic [159:0]  held_lane_word;
  logic          held_pending;

  logic          cmp_may_hold;

  logic          bank_turn;
  logic          can_issue;
  logic          from_held;
  logic          from_replay;
  logic          from_line;

  logic [3:0]    next_op;
  logic [1:0]    next_scope;
  logic [4:0]    next_wave;
  logic          next_last;
  logic [40:0]   next_addr;
  logic [31:0]   next_lane_mask;
  logic [159:0]  next_lane_word;
  logic          next_data_bit;
  logic          next_load;
  logic          next_store;
  logic          next_nonzero;

  logic          replay_clk;
  logic          cmp_clk;
  logic          held_clk;
  logic          held_capture;

  // choose the source of the next issue
  assign can_issue = !squash && !gap_hold && !bank_turn && !miss_busy && !store_hold;
  assign from_held = can_issue && held_pending;
  assign from_replay = can_issue && !held_pending && replay_pending;
  assign from_line = can_issue && !held_pending && !replay_pending && line_valid;
  assign issue = from_held || from_replay || from_line;
  assign line_hold = line_valid && !from_line;

  // select the issued line
  always_comb begin
    if (held_pending) begin
      next_op = held_op;
      next_scope = held_scope;
      next_wave = held_wave;
      next_last = held_last;
      next_addr = held_addr;
      next_lane_mask = held_lane_mask;
      next_lane_word = held_lane_word;
      next_data_bit = 1'b0;
    end else if (replay_pending) begin
      next_op = replay_op;
      next_scope = replay_scope;
      next_wave = replay_wave;
      next_last = replay_last;
      next_addr = replay_addr;
      next_lane_mask = replay_lane_mask;
      next_lane_word = replay_lane_word;
      next_data_bit = replay_lane_data[0];
    end else begin
      next_op = line_op;
      next_scope = line_scope;
      next_wave = line_wave;
      next_last = line_last;
      next_addr = line_addr;
      next_lane_mask = line_lane_mask;
      next_lane_word = line_lane_word;
      next_data_bit = line_lane_data[0];
    end
  end

  assign next_load = next_op == OP_LOAD;
  assign next_store = (next_op == OP_STORE_B) || (next_op == OP_STORE_H) || (next_op == OP_STORE_W);
  assign next_nonzero = |next_lane_mask;

  // read the tag row only for lines with lanes
  assign tag_read = issue && (next_load || next_store) && next_nonzero;
  assign issue_store_line = issue && next_store && next_nonzero;
  assign tag_set = next_addr[5:0];

  // feed the store crossbar from the replay copy while it is re-issued
  assign xbar_lane_mask = replay_pending ? replay_lane_mask : line_lane_mask;
  assign xbar_lane_word = replay_pending ? replay_lane_word : line_lane_word;
  assign xbar_lane_be = replay_pending ? replay_lane_be : line_lane_be;
  assign xbar_lane_data = replay_pending ? replay_lane_data : line_lane_data;

  // At 8 banks a line holds the banks for two cycles, so no line follows at once.
  if (DATA_BANKS == 16) begin : g_direct
    assign bank_turn = 1'b0;
  end else begin : g_paired
    always_ff @(posedge clk) begin
      if (rst_core) begin
        bank_turn <= 1'b0;
      end else begin
        bank_turn <= issue;
      end
    end
  end

  // keep a copy of every line taken from the coalescer
  lsu_clock_gate u_replay_gate (
    .clk_in(clk),
    .enable(from_line),
    .test_enable(scan_en),
    .clk_out(replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_op <= line_op;
    replay_scope <= line_scope;
    replay_wave <= line_wave;
    replay_last <= line_last;
    replay_addr <= line_addr;
    replay_lane_mask <= line_lane_mask;
    replay_lane_word <= line_lane_word;
    replay_lane_be <= line_lane_be;
    replay_lane_data <= line_lane_data;
  end

  // register the line entering tag compare
  always_ff @(posedge clk) begin
    if (rst_core) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= issue;
    end
  end

  lsu_clock_gate u_cmp_gate (
    .clk_in(clk),
    .enable(issue),
    .test_enable(scan_en),
    .clk_out(cmp_clk)
  );

  always_ff @(posedge cmp_clk) begin
    cmp_load <= next_load;
    cmp_load_go <= next_load && next_nonzero;
    cmp_store_go <= next_store && next_nonzero;
    cmp_fence <= next_op == OP_FENCE;
    cmp_acquire <= next_op == OP_ACQUIRE;
    cmp_release <= next_op == OP_RELEASE;
    cmp_ctrl_write <= (next_op == OP_CONFIG) && next_lane_mask[0] && ({next_addr[0], next_lane_word[4:0]} == CFG_CTRL);
    cmp_ctrl_value <= next_data_bit;
    cmp_done <= held_pending;
    cmp_may_hold <= (next_load && next_nonzero) || (next_op == OP_FENCE) || (next_op == OP_ACQUIRE) || (next_op == OP_RELEASE);
    cmp_scope <= next_scope;
    cmp_wave <= next_wave;
    cmp_last <= next_last;
    cmp_addr <= next_addr;
    cmp_lane_mask <= next_lane_mask;
    cmp_lane_word <= next_lane_word;
  end

  // copy each line that may stop at tag compare
  assign held_capture = cmp_valid && cmp_may_hold && !squash;

  lsu_clock_gate u_held_gate (
    .clk_in(clk),
    .enable(held_capture),
    .test_enable(scan_en),
    .clk_out(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_op <= cmp_load ? OP_LOAD : (cmp_fence ? OP_FENCE : (cmp_acquire ? OP_ACQUIRE : OP_RELEASE));
    held_scope <= cmp_scope;
    held_wave <= cmp_wave;
    held_last <= cmp_last;
    held_addr <= cmp_addr;
    held_lane_mask <= cmp_lane_mask;
    held_lane_word <= cmp_lane_word;
  end

  assign held_load = held_op == OP_LOAD;
  assign held_acquire = held_op == OP_ACQUIRE;
  assign held_release = held_op == OP_RELEASE;

  // track lines that wait for re-issue
  always_ff @(posedge clk) begin
    if (rst_core) begin
      held_pending <= 1'b0;
      replay_pending <= 1'b0;
    end else begin
      if (held_stop) begin
        held_pending <= 1'b1;
      end else if (from_held) begin
        held_pending <= 1'b0;
      end

      if (squash && cmp_valid) begin
        replay_pending <= 1'b1;
      end else if (from_replay) begin
        replay_pending <= 1'b0;
      end
    end
  end

endmodule
