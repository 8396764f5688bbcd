// Data banks and the bank-out stage
module lsu_data_banks
  import lsu_pkg::*;
#(
  parameter int DATA_BANKS = 16
) (
  input  logic          clk,
  input  logic          rst_core,
  input  logic          scan_en,

  // line at tag compare
  input  logic          cmp_valid,
  input  logic          squash,
  input  logic          cmp_load,
  input  logic          cmp_fence,
  input  logic          cmp_acquire,
  input  logic          cmp_release,
  input  logic          cmp_last,
  input  logic [4:0]    cmp_wave,
  input  logic [5:0]    cmp_set,
  input  logic [31:0]   cmp_lane_mask,
  input  logic [159:0]  cmp_lane_word,

  // lines entering tag read
  input  logic          issue_line,
  input  logic          issue_store_line,

  // bank drive at tag compare
  input  logic          bank_store,
  input  logic          bank_enable,
  input  logic          bank_write,
  input  logic [1:0]    bank_way,
  input  logic [1023:0] line_wdata,
  input  logic [127:0]  line_wbe,

  // registered outcome of tag compare
  input  logic          held_stop,
  input  logic          hit_partial,
  input  logic          hit_local,
  input  logic [5:0]    hit_set,
  input  logic [1:0]    hit_way,

  // miss unit
  input  logic          miss_read,
  input  logic          miss_write,
  input  logic [7:0]    miss_address,
  input  logic [1023:0] fill_data,

  // return slot at the bank-out stage
  output logic          in_valid,
  output logic [1:0]    in_kind,
  output logic          in_last,
  output logic [4:0]    in_wave,
  output logic [31:0]   in_mask,
  output logic [159:0]  in_word,
  output logic [1023:0] in_line,

  // stores
  output logic [1023:0] store_data,
  output logic [127:0]  store_be,
  output logic          local_retire,
  output logic [4:0]    local_wave
);

  localparam int HALVES = 16 / DATA_BANKS;
  localparam int WIDTH = 64 * HALVES;

  logic         part_write;
  logic [7:0]   part_address;

  logic         slot_live;
  logic         slot_valid;
  logic [1:0]   slot_kind;
  logic         slot_last;
  logic [4:0]   slot_wave;
  logic [31:0]  slot_mask;
  logic [159:0] slot_word;
  logic         slot_clk;
  logic         out_clk;

  // bank b holds bytes 8b to 8b+7 of every line, or 16b to 16b+15 at 8 banks
  for (genvar b = 0; b < DATA_BANKS; b++) begin : g_bank
    lsu_data_bank #(
      .HALVES(HALVES)
    ) u_bank (
      .clk(clk),
      .rst_core(rst_core),
      .scan_en(scan_en),
      .issue_line(issue_line),
      .issue_store_line(issue_store_line),
      .cmp_store(bank_store),
      .cmp_enable(bank_enable),
      .cmp_write(bank_write),
      .cmp_set(cmp_set),
      .cmp_way(bank_way),
      .cmp_wdata(line_wdata[WIDTH*b +: WIDTH]),
      .cmp_wbe(line_wbe[WIDTH/8*b +: WIDTH/8]),
      .part_write(part_write),
      .part_address(part_address),
      .miss_read(miss_read),
      .miss_write(miss_write),
      .miss_address(miss_address),
      .fill_data(fill_data[WIDTH*b +: WIDTH]),
      .bank_out(in_line[WIDTH*b +: WIDTH]),
      .store_data(store_data[WIDTH*b +: WIDTH]),
      .store_be(store_be[WIDTH/8*b +: WIDTH/8])
    );
  end

  // write a partial store two cycles after its read
  always_ff @(posedge clk) begin
    if (rst_core) begin
      part_write <= 1'b0;
    end else begin
      part_write <= hit_partial;
    end
  end

  always_ff @(posedge clk) begin
    part_address <= {hit_set, hit_way};
  end

  // carry the return slot through the bank stage
  assign slot_live = cmp_valid && !squash && (cmp_load || cmp_fence || cmp_acquire || cmp_release);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= slot_live;
    end
  end

  always_ff @(posedge clk) begin
    slot_wave <= cmp_wave;
  end

  assign local_wave = in_wave;

  // At 8 banks the second word arrives a cycle later, so the slot waits a cycle.
  logic         beat_valid;
  logic [4:0]   beat_wave;
  logic         beat_clk;
  logic [1:0]   beat_kind;
  logic         beat_last;
  logic [31:0]  beat_mask;
  logic [159:0] beat_word;
  logic         local_store;

  if (DATA_BANKS == 16) begin : g_direct
    assign beat_valid = slot_valid && !held_stop;
    assign beat_wave = slot_wave;
    assign beat_clk = out_clk;
    assign beat_kind = slot_kind;
    assign beat_last = slot_last;
    assign beat_mask = slot_mask;
    assign beat_word = slot_word;
    assign local_store = hit_local;
  end else begin : g_paired
    logic second_valid;
    logic second_clk;
    logic second_local;

    always_ff @(posedge clk) begin
      if (rst_core) begin
        second_valid <= 1'b0;
        second_local <= 1'b0;
      end else begin
        second_valid <= slot_valid && !held_stop;
        second_local <= hit_local;
      end
    end

    always_ff @(posedge clk) begin
      beat_wave <= slot_wave;
    end

    assign beat_valid = second_valid;
    assign local_store = second_local;

    always_ff @(posedge out_clk) begin
      beat_kind <= slot_kind;
      beat_last <= slot_last;
      beat_mask <= slot_mask;
      beat_word <= slot_word;
    end

    lsu_clock_gate u_second_gate (
      .clk_in(clk),
      .enable(second_valid),
      .test_enable(scan_en),
      .clk_out(second_clk)
    );

    assign beat_clk = second_clk;
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      in_valid <= 1'b0;
      local_retire <= 1'b0;
    end else begin
      in_valid <= beat_valid;
      local_retire <= local_store;
    end
  end

  always_ff @(posedge clk) begin
    in_wave <= beat_wave;
  end

  lsu_clock_gate u_slot_gate (
    .clk_in(clk),
    .enable(slot_live),
    .test_enable(scan_en),
    .clk_out(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (cmp_load) begin
      slot_kind <= RET_LOAD;
    end else if (cmp_fence) begin
      slot_kind <= RET_FENCE;
    end else if (cmp_acquire) begin
      slot_kind <= RET_ACQUIRE;
    end else begin
      slot_kind <= RET_RELEASE;
    end
    slot_last <= cmp_last || !cmp_load;
    slot_mask <= cmp_load ? cmp_lane_mask : '0;
    slot_word <= cmp_lane_word;
  end

  lsu_clock_gate u_out_gate (
    .clk_in(clk),
    .enable(slot_valid),
    .test_enable(scan_en),
    .clk_out(out_clk)
  );

  always_ff @(posedge beat_clk) begin
    in_kind <= beat_kind;
    in_last <= beat_last;
    in_mask <= beat_mask;
    in_word <= beat_word;
  end

endmodule
