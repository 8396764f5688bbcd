// Tag read and tag compare
module lsu_tag_stage
  import lsu_pkg::*;
#(
  parameter int DATA_BANKS = 16
) (
  input  logic          clk,
  input  logic          rst_core,

  // tag read
  input  logic          tag_read,
  input  logic [5:0]    tag_set,

  // line at tag compare
  input  logic          cmp_valid,
  input  logic          cmp_load_go,
  input  logic          cmp_store_go,
  input  logic          cmp_fence,
  input  logic          cmp_acquire,
  input  logic          cmp_release,
  input  logic          cmp_done,
  input  logic          cmp_agent,
  input  logic [4:0]    cmp_wave,
  input  logic [40:0]   cmp_addr,
  input  logic          line_full,
  input  logic [31:0]   wave_busy,
  input  logic          write_through,
  input  logic          no_room,

  // miss unit access to the tag macro
  input  logic          fill_read,
  input  logic          fill_write,
  input  logic          clear_write,
  input  logic [5:0]    fill_set,
  input  logic [1:0]    fill_way,
  input  logic [34:0]   fill_tag,
  input  logic          fill_sys,
  input  logic          epoch_clear,
  output logic [3:0]    way_valid,
  output logic [139:0]  way_tag,
  output logic [1:0]    lru_way,

  // bank drive at tag compare
  output logic          bank_store,
  output logic          bank_enable,
  output logic          bank_write,
  output logic [1:0]    bank_way,

  // stores leaving tag compare
  output logic          store_live,
  output logic          store_link,

  // registered outcome of tag compare
  output logic          squash,
  output logic          gap_hold,
  output logic          held_stop,
  output logic          hit_partial,
  output logic          hit_local,
  output logic [5:0]    hit_set,
  output logic [1:0]    hit_way
);

  localparam int VALID_BIT = 35;
  localparam int SYS_BIT = 36;
  localparam int EPOCH_LSB = 37;

  logic [255:0] tag_row;
  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_set;
  logic [255:0] macro_wdata;
  logic [63:0]  fill_entry;

  logic [5:0]   way_epoch [4];
  logic [3:0]   match;
  logic [3:0]   fresh;
  logic         load_hit;
  logic         store_hit;
  logic         active;
  logic         bank_load;
  logic         wave_wait;

  logic         load_miss;
  logic         partial;
  logic         fence_wait;
  logic         release_walk;
  logic         epoch_wrap;
  logic         store_wait;
  logic         stop;

  logic         lru_update;
  logic [5:0]   epoch;
  logic [2:0]   lru [SETS];
  logic [2:0]   lru_row;

  // drive the macro from the issue or the miss unit
  assign macro_enable = tag_read || fill_read || fill_write || clear_write;
  assign macro_write = fill_write || clear_write;
  assign macro_set = (fill_read || fill_write || clear_write) ? fill_set : tag_set;

  // Merge the filled way into the row read in the previous cycle. Each way is
  // a fixed slice, because one RTL reader lost a variable part-select here.
  always_comb begin
    fill_entry = '0;
    fill_entry[TAG_W-1:0] = fill_tag;
    fill_entry[VALID_BIT] = 1'b1;
    fill_entry[SYS_BIT] = fill_sys;
    fill_entry[EPOCH_LSB +: EPOCH_W] = epoch;
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (!fill_write) begin
        macro_wdata[64*w +: 64] = '0;
      end else if (fill_way == w[1:0]) begin
        macro_wdata[64*w +: 64] = fill_entry;
      end else begin
        macro_wdata[64*w +: 64] = tag_row[64*w +: 64];
      end
    end
  end

  lsu_sram_tag u_tag (
    .clk(clk),
    .chip_enable(macro_enable),
    .write_enable(macro_write),
    .address(macro_set),
    .write_data(macro_wdata),
    .read_data(tag_row)
  );

  // split the row into ways
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_tag[TAG_W*w +: TAG_W] = tag_row[64*w +: TAG_W];
      way_valid[w] = tag_row[64*w + VALID_BIT];
      way_epoch[w] = tag_row[64*w + EPOCH_LSB +: EPOCH_W];
    end
  end

  // compare all four ways
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      match[w] = way_valid[w] && (way_tag[TAG_W*w +: TAG_W] == cmp_addr[40:6]);
      fresh[w] = match[w] && (way_epoch[w] == epoch);
    end
  end

  assign load_hit = |fresh;
  assign store_hit = |match;

  // drive every bank from the matching way
  assign active = cmp_valid && !squash;
  assign bank_load = active && cmp_load_go;
  assign bank_store = active && cmp_store_go;
  assign bank_enable = (bank_load && load_hit) || (bank_store && store_hit);
  assign bank_write = bank_store && store_hit && line_full;
  assign bank_way = {match[3] || match[2], match[3] || match[1]};

  // A store takes the link on a miss, and on a hit when written through.
  assign store_live = bank_store;
  assign store_link = bank_store && (!store_hit || write_through || cmp_agent);

  // decide the stops
  assign wave_wait = wave_busy[cmp_wave];
  assign load_miss = bank_load && !load_hit;
  assign partial = bank_store && !line_full;
  assign fence_wait = active && (cmp_fence || cmp_release) && !cmp_done && wave_wait;
  assign release_walk = active && cmp_release && cmp_agent && !cmp_done;
  assign epoch_wrap = active && cmp_acquire && cmp_agent && !cmp_done && (epoch == 6'd63);
  assign store_wait = store_link && no_room;
  assign stop = load_miss || fence_wait || release_walk || epoch_wrap;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      squash <= 1'b0;
      held_stop <= 1'b0;
      hit_partial <= 1'b0;
      hit_local <= 1'b0;
      lru_update <= 1'b0;
    end else begin
      squash <= stop || partial || store_wait;
      held_stop <= stop;
      hit_partial <= bank_store && store_hit && !line_full;
      hit_local <= bank_store && store_hit && !write_through && !cmp_agent;
      lru_update <= bank_load && load_hit;
    end
  end

  always_ff @(posedge clk) begin
    hit_set <= cmp_addr[5:0];
    hit_way <= bank_way;
  end

  // At 8 banks a partial store writes its second word at n+6, so issue stays
  // closed for one more cycle after the squash.
  if (DATA_BANKS == 16) begin : g_direct
    assign gap_hold = 1'b0;
  end else begin : g_paired
    logic partial_stop;

    always_ff @(posedge clk) begin
      if (rst_core) begin
        partial_stop <= 1'b0;
        gap_hold <= 1'b0;
      end else begin
        partial_stop <= partial;
        gap_hold <= partial_stop;
      end
    end
  end

  // advance the epoch on an acquire of agent or system scope
  always_ff @(posedge clk) begin
    if (rst_core || epoch_clear) begin
      epoch <= '0;
    end else if (active && cmp_acquire && cmp_agent && !cmp_done && (epoch != 6'd63)) begin
      epoch <= epoch + 6'd1;
    end
  end

  // point the tree away from each way that a load hits
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (rst_core) begin
        lru[s] <= '0;
      end else if (lru_update && (hit_set == s[5:0])) begin
        lru[s][0] <= !hit_way[1];
        if (hit_way[1]) begin
          lru[s][2] <= !hit_way[0];
        end else begin
          lru[s][1] <= !hit_way[0];
        end
      end
    end
  end

  assign lru_row = lru[fill_set];
  assign lru_way = lru_row[0] ? {1'b1, lru_row[2]} : {1'b0, lru_row[1]};

endmodule
