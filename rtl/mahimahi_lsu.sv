// Mahimahi-LSU top
module mahimahi_lsu #(
  parameter int DATA_BANKS = 16
) (
  // clocks, reset and test
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_clk,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic [15:0]     scan_in,
  output logic [15:0]     scan_out,

  // shader request
  input  logic            sh_req_valid,
  output logic            sh_req_ready,
  input  logic [1535:0]   sh_req_addr,
  input  logic [1023:0]   sh_req_data,
  input  logic [31:0]     sh_req_mask,
  input  logic [4:0]      sh_req_wave,
  input  logic [3:0]      sh_req_op,
  input  logic [1:0]      sh_req_scope,

  // shader return
  output logic            sh_ret_valid,
  output logic [1:0]      sh_ret_kind,
  output logic            sh_ret_last,
  output logic [4:0]      sh_ret_wave,
  output logic [1023:0]   sh_ret_data,
  output logic [31:0]     sh_ret_mask,

  // L2 link
  output logic            l2_req_valid,
  output logic            l2_req_write,
  output logic            l2_req_sys,
  output logic [47:7]     l2_req_addr,
  output logic [1023:0]   l2_req_wdata,
  output logic [127:0]    l2_req_be,
  input  logic            l2_req_credit,
  output logic            l2_link_up,
  input  logic            l2_fill_valid,
  input  logic [1023:0]   l2_fill_data
);

  // clock and reset
  logic clk_core;
  logic rst_port;
  logic rst_core;

  lsu_clock_mux u_clock_mux (
    .clk_func(clk),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(clk_core)
  );

  lsu_reset_sync u_reset_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .rst_port(rst_port),
    .rst_core(rst_core)
  );

  // input queue
  logic          accept_open;
  logic          head_pop;
  logic          head_valid;
  logic [1535:0] head_addr;
  logic [1023:0] head_data;
  logic [31:0]   head_mask;
  logic [4:0]    head_wave;
  logic [3:0]    head_op;
  logic [1:0]    head_scope;

  lsu_input_queue u_input_queue (
    .clk(clk_core),
    .rst_port(rst_port),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .accept_open(accept_open),
    .sh_req_valid(sh_req_valid),
    .sh_req_addr(sh_req_addr),
    .sh_req_data(sh_req_data),
    .sh_req_mask(sh_req_mask),
    .sh_req_wave(sh_req_wave),
    .sh_req_op(sh_req_op),
    .sh_req_scope(sh_req_scope),
    .head_pop(head_pop),
    .sh_req_ready(sh_req_ready),
    .head_valid(head_valid),
    .head_addr(head_addr),
    .head_data(head_data),
    .head_mask(head_mask),
    .head_wave(head_wave),
    .head_op(head_op),
    .head_scope(head_scope)
  );

  // coalescer
  logic          line_hold;
  logic          line_valid;
  logic [3:0]    line_op;
  logic [1:0]    line_scope;
  logic [4:0]    line_wave;
  logic          line_last;
  logic [40:0]   line_addr;
  logic [31:0]   line_lane_mask;
  logic [159:0]  line_lane_word;
  logic [127:0]  line_lane_be;
  logic [1023:0] line_lane_data;

  lsu_coalescer u_coalescer (
    .clk(clk_core),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_addr(head_addr),
    .head_data(head_data),
    .head_mask(head_mask),
    .head_wave(head_wave),
    .head_op(head_op),
    .head_scope(head_scope),
    .line_hold(line_hold),
    .head_pop(head_pop),
    .line_valid(line_valid),
    .line_op(line_op),
    .line_scope(line_scope),
    .line_wave(line_wave),
    .line_last(line_last),
    .line_addr(line_addr),
    .line_lane_mask(line_lane_mask),
    .line_lane_word(line_lane_word),
    .line_lane_be(line_lane_be),
    .line_lane_data(line_lane_data)
  );

  // issue and replay
  logic          squash;
  logic          gap_hold;
  logic          held_stop;
  logic          miss_busy;
  logic          store_hold;
  logic          issue;
  logic          issue_store_line;
  logic          tag_read;
  logic [5:0]    tag_set;
  logic [31:0]   xbar_lane_mask;
  logic [159:0]  xbar_lane_word;
  logic [127:0]  xbar_lane_be;
  logic [1023:0] xbar_lane_data;
  logic          cmp_valid;
  logic          cmp_load;
  logic          cmp_load_go;
  logic          cmp_store_go;
  logic          cmp_fence;
  logic          cmp_acquire;
  logic          cmp_release;
  logic          cmp_ctrl_write;
  logic          cmp_ctrl_value;
  logic          cmp_done;
  logic [1:0]    cmp_scope;
  logic [4:0]    cmp_wave;
  logic          cmp_last;
  logic [40:0]   cmp_addr;
  logic [31:0]   cmp_lane_mask;
  logic [159:0]  cmp_lane_word;
  logic          held_load;
  logic          held_acquire;
  logic          held_release;
  logic [1:0]    held_scope;
  logic [40:0]   held_addr;

  lsu_issue #(
    .DATA_BANKS(DATA_BANKS)
  ) u_issue (
    .clk(clk_core),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .line_valid(line_valid),
    .line_op(line_op),
    .line_scope(line_scope),
    .line_wave(line_wave),
    .line_last(line_last),
    .line_addr(line_addr),
    .line_lane_mask(line_lane_mask),
    .line_lane_word(line_lane_word),
    .line_lane_be(line_lane_be),
    .line_lane_data(line_lane_data),
    .line_hold(line_hold),
    .squash(squash),
    .gap_hold(gap_hold),
    .held_stop(held_stop),
    .miss_busy(miss_busy),
    .store_hold(store_hold),
    .issue(issue),
    .issue_store_line(issue_store_line),
    .tag_read(tag_read),
    .tag_set(tag_set),
    .xbar_lane_mask(xbar_lane_mask),
    .xbar_lane_word(xbar_lane_word),
    .xbar_lane_be(xbar_lane_be),
    .xbar_lane_data(xbar_lane_data),
    .cmp_valid(cmp_valid),
    .cmp_load(cmp_load),
    .cmp_load_go(cmp_load_go),
    .cmp_store_go(cmp_store_go),
    .cmp_fence(cmp_fence),
    .cmp_acquire(cmp_acquire),
    .cmp_release(cmp_release),
    .cmp_ctrl_write(cmp_ctrl_write),
    .cmp_ctrl_value(cmp_ctrl_value),
    .cmp_done(cmp_done),
    .cmp_scope(cmp_scope),
    .cmp_wave(cmp_wave),
    .cmp_last(cmp_last),
    .cmp_addr(cmp_addr),
    .cmp_lane_mask(cmp_lane_mask),
    .cmp_lane_word(cmp_lane_word),
    .held_load(held_load),
    .held_acquire(held_acquire),
    .held_release(held_release),
    .held_scope(held_scope),
    .held_addr(held_addr)
  );

  // store crossbar
  logic [1023:0] line_wdata;
  logic [127:0]  line_wbe;
  logic          line_full;

  lsu_store_xbar u_store_xbar (
    .clk(clk_core),
    .scan_en(scan_en),
    .issue(issue),
    .lane_mask(xbar_lane_mask),
    .lane_word(xbar_lane_word),
    .lane_be(xbar_lane_be),
    .lane_data(xbar_lane_data),
    .line_wdata(line_wdata),
    .line_wbe(line_wbe),
    .line_full(line_full)
  );

  // configuration
  logic write_through;

  lsu_config u_config (
    .clk(clk_core),
    .rst_core(rst_core),
    .cmp_valid(cmp_valid),
    .squash(squash),
    .cmp_ctrl_write(cmp_ctrl_write),
    .cmp_ctrl_value(cmp_ctrl_value),
    .write_through(write_through)
  );

  // tag stage
  logic [31:0]   wave_busy;
  logic          no_room;
  logic          miss_tag_read;
  logic          miss_tag_fill;
  logic          miss_tag_clear;
  logic [5:0]    miss_tag_set;
  logic [1:0]    miss_fill_way;
  logic          epoch_clear;
  logic [3:0]    way_valid;
  logic [139:0]  way_tag;
  logic [1:0]    lru_way;
  logic          bank_store;
  logic          bank_enable;
  logic          bank_write;
  logic [1:0]    bank_way;
  logic          store_live;
  logic          store_link;
  logic          hit_partial;
  logic          hit_local;
  logic [5:0]    hit_set;
  logic [1:0]    hit_way;

  lsu_tag_stage #(
    .DATA_BANKS(DATA_BANKS)
  ) u_tag_stage (
    .clk(clk_core),
    .rst_core(rst_core),
    .tag_read(tag_read),
    .tag_set(tag_set),
    .cmp_valid(cmp_valid),
    .cmp_load_go(cmp_load_go),
    .cmp_store_go(cmp_store_go),
    .cmp_fence(cmp_fence),
    .cmp_acquire(cmp_acquire),
    .cmp_release(cmp_release),
    .cmp_done(cmp_done),
    .cmp_agent(cmp_scope[1]),
    .cmp_wave(cmp_wave),
    .cmp_addr(cmp_addr),
    .line_full(line_full),
    .wave_busy(wave_busy),
    .write_through(write_through),
    .no_room(no_room),
    .fill_read(miss_tag_read),
    .fill_write(miss_tag_fill),
    .clear_write(miss_tag_clear),
    .fill_set(miss_tag_set),
    .fill_way(miss_fill_way),
    .fill_tag(held_addr[40:6]),
    .fill_sys(held_scope == lsu_pkg::SCOPE_SYSTEM),
    .epoch_clear(epoch_clear),
    .way_valid(way_valid),
    .way_tag(way_tag),
    .lru_way(lru_way),
    .bank_store(bank_store),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_way(bank_way),
    .store_live(store_live),
    .store_link(store_link),
    .squash(squash),
    .gap_hold(gap_hold),
    .held_stop(held_stop),
    .hit_partial(hit_partial),
    .hit_local(hit_local),
    .hit_set(hit_set),
    .hit_way(hit_way)
  );

  // data banks
  logic          miss_bank_read;
  logic          miss_bank_write;
  logic [7:0]    miss_bank_address;
  logic [1023:0] fill_data;
  logic          ret_valid;
  logic [1:0]    ret_kind;
  logic          ret_last;
  logic [4:0]    ret_wave;
  logic [31:0]   ret_mask;
  logic [159:0]  ret_word;
  logic [1023:0] ret_line;
  logic [1023:0] store_data;
  logic [127:0]  store_be;
  logic          local_retire;
  logic [4:0]    local_wave;

  lsu_data_banks #(
    .DATA_BANKS(DATA_BANKS)
  ) u_data_banks (
    .clk(clk_core),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .cmp_valid(cmp_valid),
    .squash(squash),
    .cmp_load(cmp_load),
    .cmp_fence(cmp_fence),
    .cmp_acquire(cmp_acquire),
    .cmp_release(cmp_release),
    .cmp_last(cmp_last),
    .cmp_wave(cmp_wave),
    .cmp_set(cmp_addr[5:0]),
    .cmp_lane_mask(cmp_lane_mask),
    .cmp_lane_word(cmp_lane_word),
    .issue_line(tag_read),
    .issue_store_line(issue_store_line),
    .bank_store(bank_store),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_way(bank_way),
    .line_wdata(line_wdata),
    .line_wbe(line_wbe),
    .held_stop(held_stop),
    .hit_partial(hit_partial),
    .hit_local(hit_local),
    .hit_set(hit_set),
    .hit_way(hit_way),
    .miss_read(miss_bank_read),
    .miss_write(miss_bank_write),
    .miss_address(miss_bank_address),
    .fill_data(fill_data),
    .in_valid(ret_valid),
    .in_kind(ret_kind),
    .in_last(ret_last),
    .in_wave(ret_wave),
    .in_mask(ret_mask),
    .in_word(ret_word),
    .in_line(ret_line),
    .store_data(store_data),
    .store_be(store_be),
    .local_retire(local_retire),
    .local_wave(local_wave)
  );

  // dirty state
  logic          dirty_read;
  logic          dirty_clear;
  logic          mark_clean;
  logic          clear_row;
  logic [5:0]    dirty_set;
  logic [1:0]    dirty_way;
  logic [7:0]    clean_index;
  logic [255:0]  dirty_line;
  logic          dirty_any;
  logic [7:0]    dirty_first;
  logic [127:0]  dirty_be;

  lsu_dirty_tracker u_dirty_tracker (
    .clk(clk_core),
    .rst_core(rst_core),
    .store_write(hit_local),
    .store_set(hit_set),
    .store_way(hit_way),
    .store_be(store_be),
    .line_read(dirty_read),
    .line_clear(dirty_clear),
    .mark_clean(mark_clean),
    .clean_index(clean_index),
    .clear_row(clear_row),
    .line_set(dirty_set),
    .line_way(dirty_way),
    .read_way(dirty_way),
    .dirty_line(dirty_line),
    .dirty_any(dirty_any),
    .dirty_first(dirty_first),
    .dirty_be(dirty_be)
  );

  // store-miss buffer
  logic [4:0]    credits;
  logic          store_send;
  logic [40:0]   store_addr;
  logic          store_sys;
  logic [4:0]    store_wave;
  logic [1023:0] store_send_data;
  logic [127:0]  store_send_be;
  logic          store_busy;

  lsu_store_miss_buffer u_store_miss_buffer (
    .clk(clk_core),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .store_link(store_link),
    .store_addr(cmp_addr),
    .store_scope(cmp_scope),
    .store_wave(cmp_wave),
    .store_data(store_data),
    .store_be(store_be),
    .credits(credits),
    .send(store_send),
    .send_addr(store_addr),
    .send_sys(store_sys),
    .send_wave(store_wave),
    .send_data(store_send_data),
    .send_be(store_send_be),
    .busy(store_busy),
    .no_room(no_room),
    .store_hold(store_hold)
  );

  // outstanding writes
  lsu_scoreboard u_scoreboard (
    .clk(clk_core),
    .rst_core(rst_core),
    .store_start(store_live),
    .store_wave(cmp_wave),
    .local_retire(local_retire),
    .local_wave(local_wave),
    .link_retire(store_send),
    .link_wave(store_wave),
    .wave_busy(wave_busy)
  );

  // miss unit
  logic          link_ready;
  logic          link_reserve;
  logic          link_send;
  logic          link_write;
  logic [40:0]   link_addr;
  logic          link_sys;
  logic          read_outstanding;
  logic          fill_valid;

  lsu_miss_unit #(
    .DATA_BANKS(DATA_BANKS)
  ) u_miss_unit (
    .clk(clk_core),
    .rst_core(rst_core),
    .held_stop(held_stop),
    .held_load(held_load),
    .held_acquire(held_acquire),
    .held_release(held_release),
    .held_scope(held_scope),
    .held_addr(held_addr),
    .busy(miss_busy),
    .ready(link_ready),
    .way_valid(way_valid),
    .way_tag(way_tag),
    .lru_way(lru_way),
    .tag_read(miss_tag_read),
    .tag_fill(miss_tag_fill),
    .tag_clear(miss_tag_clear),
    .tag_set(miss_tag_set),
    .fill_way(miss_fill_way),
    .epoch_clear(epoch_clear),
    .bank_read(miss_bank_read),
    .bank_write(miss_bank_write),
    .bank_address(miss_bank_address),
    .dirty_line(dirty_line),
    .dirty_any(dirty_any),
    .dirty_first(dirty_first),
    .dirty_read(dirty_read),
    .dirty_clear(dirty_clear),
    .mark_clean(mark_clean),
    .clear_row(clear_row),
    .dirty_set(dirty_set),
    .dirty_way(dirty_way),
    .clean_index(clean_index),
    .store_busy(store_busy),
    .credits(credits),
    .fill_valid(fill_valid),
    .link_reserve(link_reserve),
    .link_send(link_send),
    .link_write(link_write),
    .link_addr(link_addr),
    .link_sys(link_sys),
    .read_outstanding(read_outstanding)
  );

  assign accept_open = link_ready;

  // L2 link
  lsu_l2_link u_l2_link (
    .clk(clk_core),
    .rst_port(rst_port),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .l2_req_valid(l2_req_valid),
    .l2_req_write(l2_req_write),
    .l2_req_sys(l2_req_sys),
    .l2_req_addr(l2_req_addr),
    .l2_req_wdata(l2_req_wdata),
    .l2_req_be(l2_req_be),
    .l2_req_credit(l2_req_credit),
    .l2_link_up(l2_link_up),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_data(l2_fill_data),
    .store_send(store_send),
    .store_addr(store_addr),
    .store_sys(store_sys),
    .store_data(store_send_data),
    .store_be(store_send_be),
    .link_ready(link_ready),
    .miss_reserve(link_reserve),
    .miss_send(link_send),
    .miss_write(link_write),
    .miss_addr(link_addr),
    .miss_sys(link_sys),
    .miss_data(ret_line),
    .miss_be(dirty_be),
    .read_outstanding(read_outstanding),
    .credits(credits),
    .fill_valid(fill_valid),
    .fill_data(fill_data)
  );

  // load crossbar and return
  logic          out_valid;
  logic [1:0]    out_kind;
  logic          out_last;
  logic [4:0]    out_wave;
  logic [31:0]   out_mask;
  logic [1023:0] out_data;

  lsu_load_xbar u_load_xbar (
    .clk(clk_core),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .in_valid(ret_valid),
    .in_kind(ret_kind),
    .in_last(ret_last),
    .in_wave(ret_wave),
    .in_mask(ret_mask),
    .in_word(ret_word),
    .in_line(ret_line),
    .out_valid(out_valid),
    .out_kind(out_kind),
    .out_last(out_last),
    .out_wave(out_wave),
    .out_mask(out_mask),
    .out_data(out_data)
  );

  lsu_return u_return (
    .clk(clk_core),
    .rst_port(rst_port),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_kind(out_kind),
    .out_last(out_last),
    .out_wave(out_wave),
    .out_mask(out_mask),
    .out_data(out_data),
    .sh_ret_valid(sh_ret_valid),
    .sh_ret_kind(sh_ret_kind),
    .sh_ret_last(sh_ret_last),
    .sh_ret_wave(sh_ret_wave),
    .sh_ret_mask(sh_ret_mask),
    .sh_ret_data(sh_ret_data)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
