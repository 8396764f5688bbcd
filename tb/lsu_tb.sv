// Mahimahi-LSU testbench
module lsu_tb;

  import lsu_pkg::*;
  import lsu_ref_model_pkg::*;

  // data bank count
`ifdef LSU_DATA_BANKS
  localparam int DATA_BANKS = `LSU_DATA_BANKS;
`else
  localparam int DATA_BANKS = 16;
`endif

  // Timing figures of the bank count. At 8 banks a line holds the banks for
  // two cycles, so the load-hit beat comes a cycle later and every line or
  // one-slot instruction right behind another waits a cycle more.
  localparam int LINE_CYCLES = 16 / DATA_BANKS;
  localparam int HIT_LATENCY = (DATA_BANKS == 16) ? 8 : 9;
  localparam int AFTER_LINE = HIT_LATENCY + LINE_CYCLES - 1;
  localparam int AFTER_PARTIAL = AFTER_LINE + 2;

  // clocks and reset
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 0.9009;

  // shader request
  logic          sh_req_valid = 1'b0;
  logic          sh_req_ready;
  logic [1535:0] sh_req_addr = '0;
  logic [1023:0] sh_req_data = '0;
  logic [31:0]   sh_req_mask = '0;
  logic [4:0]    sh_req_wave = '0;
  logic [3:0]    sh_req_op = '0;
  logic [1:0]    sh_req_scope = '0;

  // shader return
  logic          sh_ret_valid;
  logic [1:0]    sh_ret_kind;
  logic          sh_ret_last;
  logic [4:0]    sh_ret_wave;
  logic [1023:0] sh_ret_data;
  logic [31:0]   sh_ret_mask;

  // L2 link
  logic          l2_req_valid;
  logic          l2_req_write;
  logic          l2_req_sys;
  logic [47:7]   l2_req_addr;
  logic [1023:0] l2_req_wdata;
  logic [127:0]  l2_req_be;
  logic          l2_req_credit;
  logic          l2_link_up;
  logic          l2_fill_valid;
  logic [1023:0] l2_fill_data;

  // scan, held off
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  // The sign-off bench may not override parameters, so the DUT keeps its own
  // 16 banks unless the build defines LSU_DATA_BANKS.
`ifdef LSU_DATA_BANKS
  mahimahi_lsu #(
    .DATA_BANKS(DATA_BANKS)
  ) dut (
`else
  mahimahi_lsu dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sh_req_valid  (sh_req_valid),
    .sh_req_ready  (sh_req_ready),
    .sh_req_addr   (sh_req_addr),
    .sh_req_data   (sh_req_data),
    .sh_req_mask   (sh_req_mask),
    .sh_req_wave   (sh_req_wave),
    .sh_req_op     (sh_req_op),
    .sh_req_scope  (sh_req_scope),
    .sh_ret_valid  (sh_ret_valid),
    .sh_ret_kind   (sh_ret_kind),
    .sh_ret_last   (sh_ret_last),
    .sh_ret_wave   (sh_ret_wave),
    .sh_ret_data   (sh_ret_data),
    .sh_ret_mask   (sh_ret_mask),
    .l2_req_valid  (l2_req_valid),
    .l2_req_write  (l2_req_write),
    .l2_req_sys    (l2_req_sys),
    .l2_req_addr   (l2_req_addr),
    .l2_req_wdata  (l2_req_wdata),
    .l2_req_be     (l2_req_be),
    .l2_req_credit (l2_req_credit),
    .l2_link_up    (l2_link_up),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_data  (l2_fill_data)
  );

  lsu_l2_model u_l2 (
    .clk           (clk),
    .l2_req_valid  (l2_req_valid),
    .l2_req_write  (l2_req_write),
    .l2_req_sys    (l2_req_sys),
    .l2_req_addr   (l2_req_addr),
    .l2_req_wdata  (l2_req_wdata),
    .l2_req_be     (l2_req_be),
    .l2_link_up    (l2_link_up),
    .l2_req_credit (l2_req_credit),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_data  (l2_fill_data)
  );

  typedef struct {
    longint unsigned cycle;
    bit              write;
    logic [40:0]     line_addr;
    logic [127:0]    be;
  } sent_request_t;

  // run state
  lsu_ref_model    model = new();
  lsu_random       rng = new(64'd1);
  lsu_random       junk_rng = new(64'd99);
  lsu_random       bubble_rng = new(64'd7);
  string           test_name = "workload";
  int unsigned     seed = 1;
  longint unsigned cycle = 0;
  longint unsigned max_cycles = 400000;
  int unsigned     errors = 0;
  bit              verbose = 1'b0;
  bit              stopped = 1'b0;
  bit              checks_paused = 1'b0;
  int unsigned     random_count = 4500;

  // driver
  instruction_t    send_queue[$];
  int unsigned     bubble_percent = 0;
  logic            valid_next = 1'b0;
  instruction_t    offer_next = '0;
  int unsigned     accepted = 0;
  longint unsigned accept_cycle [int unsigned];
  longint unsigned last_accept_cycle = 0;

  // checkers
  int unsigned     beats_checked = 0;
  int unsigned     requests_checked = 0;
  longint unsigned first_beat_cycle [int unsigned];
  longint unsigned beat_cycles[$];
  bit              log_beats = 1'b0;
  int unsigned     credit_count = 0;
  longint unsigned progress_cycle = 0;
  int unsigned     watchdog_cycles = 4000;
  longint unsigned ready_low_samples = 0;
  logic [31:0]     lane0_word [int unsigned];
  bit              log_requests = 1'b0;
  sent_request_t   request_log[$];

  // reset tracking: a copy of the three-stage synchronizer
  bit              stage1 = 1'b1;
  bit              stage2 = 1'b1;
  bit              stage3 = 1'b1;
  bit              armed = 1'b0;
  bit              ports_reset_q = 1'b0;
  bit              ports_closed = 1'b0;
  bit              logic_reset_q = 1'b0;
  int unsigned     since_release = 0;
  bit              came_up = 1'b0;
  localparam int   UP_EDGE = 68;
  int unsigned     resets_seen = 0;
  longint unsigned up_cycle = 0;
  bit              offered_at_up = 1'b0;
  bit              taken_at_up = 1'b0;

  // held return and link fields
  logic [1:0]      hold_kind;
  logic            hold_last;
  logic [4:0]      hold_wave;
  logic [31:0]     hold_mask;
  logic [1023:0]   hold_data;
  bit              hold_data_known = 1'b0;
  bit              hold_ret_armed = 1'b0;
  logic [40:0]     hold_addr;
  logic            hold_write;
  logic            hold_sys;
  logic [1023:0]   hold_wdata;
  logic [127:0]    hold_be;
  bit              hold_req_armed = 1'b0;

  // address regions: the block stores only to region A, and the bench writes
  // the L2 behind the block's back only in region B
  localparam logic [34:0] REGION_A = 35'h000_0100;
  localparam logic [34:0] REGION_B = 35'h400_0000;

  //--------------------------------------------------------------------------
  // clocks

  initial begin
    real high_ns;
    real low_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(high_ns * 1.0ns) clk = 1'b1;
      #(low_ns * 1.0ns) clk = 1'b0;
    end
  end

  // scan_clk runs at its own period and drives nothing while test_mode is low
  initial begin
    forever begin
      #(5.0ns) scan_clk = ~scan_clk;
    end
  end

  //--------------------------------------------------------------------------
  // messages

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic stop_failed(string reason);
    if (!stopped) begin
      stopped = 1'b1;
      $display("%s: %s", test_name, reason);
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endtask

  function automatic string beat_text(logic [1:0] kind, logic [4:0] wave, logic last,
                                      logic [31:0] mask);
    return $sformatf("kind %0d wave %0d last %0d mask %h", kind, wave, last, mask);
  endfunction

  //--------------------------------------------------------------------------
  // checks on the return port

  task automatic check_beat();
    beat_t expected;
    if (model.beats.size() == 0) begin
      fail($sformatf("unexpected beat: %s", beat_text(sh_ret_kind, sh_ret_wave, sh_ret_last,
                                                         sh_ret_mask)));
      return;
    end
    expected = model.beats.pop_front();
    beats_checked++;
    progress_cycle = cycle;
    if (expected.first) begin
      first_beat_cycle[expected.instruction] = cycle;
    end
    if (log_beats) begin
      beat_cycles.push_back(cycle);
    end
    lane0_word[expected.instruction] = sh_ret_data[31:0];

    // fields
    if (sh_ret_kind !== expected.kind || sh_ret_wave !== expected.wave ||
        sh_ret_last !== expected.last || sh_ret_mask !== expected.mask) begin
      fail($sformatf("beat of instruction %0d: seen %s, expected %s", expected.instruction,
                     beat_text(sh_ret_kind, sh_ret_wave, sh_ret_last, sh_ret_mask),
                     beat_text(expected.kind, expected.wave, expected.last, expected.mask)));
    end
    if (sh_ret_data !== expected.data) begin
      for (int i = 0; i < LANES; i++) begin
        if (sh_ret_data[32*i +: 32] !== expected.data[32*i +: 32]) begin
          fail($sformatf("beat of instruction %0d, lane %0d: data %h, expected %h",
                         expected.instruction, i, sh_ret_data[32*i +: 32],
                         expected.data[32*i +: 32]));
          break;
        end
      end
    end

    // A FENCE or RELEASE beat means that its wave's earlier writes were sent, a
    // RELEASE or ACQUIRE beat that its own write-backs were sent, and the beat of
    // a wide RELEASE or a wrap that every earlier request was sent.
    if (expected.kind != RET_LOAD) begin
      foreach (model.requests[k]) begin
        if (model.requests[k].instruction == expected.instruction ||
            (expected.after_all && model.requests[k].instruction < expected.instruction) ||
            (expected.kind != RET_ACQUIRE && model.requests[k].wave == expected.wave &&
             model.requests[k].instruction < expected.instruction)) begin
          fail($sformatf("completion of instruction %0d (wave %0d) before its request to line %h was sent",
                         expected.instruction, expected.wave, model.requests[k].line_addr));
          break;
        end
      end
    end

    hold_kind = sh_ret_kind;
    hold_last = sh_ret_last;
    hold_wave = sh_ret_wave;
    hold_mask = sh_ret_mask;
    hold_data = sh_ret_data;
    hold_data_known = 1'b1;
  endtask

  // In reset the fields other than sh_ret_data go to zero, so only the data is held there.
  task automatic check_return_hold(bit in_reset);
    if (!hold_ret_armed) begin
      return;
    end
    if (in_reset) begin
      if (hold_data_known && sh_ret_data !== hold_data) begin
        fail("sh_ret_data moved during reset");
        hold_ret_armed = 1'b0;
      end
    end else if (sh_ret_kind !== hold_kind || sh_ret_last !== hold_last ||
                 sh_ret_wave !== hold_wave || sh_ret_mask !== hold_mask) begin
      fail($sformatf("return fields moved without a beat: %s, held %s",
                     beat_text(sh_ret_kind, sh_ret_wave, sh_ret_last, sh_ret_mask),
                     beat_text(hold_kind, hold_wave, hold_last, hold_mask)));
      hold_ret_armed = 1'b0;
    end else if (hold_data_known && sh_ret_data !== hold_data) begin
      for (int i = 0; i < LANES; i++) begin
        if (sh_ret_data[32*i +: 32] !== hold_data[32*i +: 32]) begin
          fail($sformatf("sh_ret_data lane %0d moved without a beat: %h, held %h", i,
                         sh_ret_data[32*i +: 32], hold_data[32*i +: 32]));
          break;
        end
      end
      hold_ret_armed = 1'b0;
    end
  endtask

  //--------------------------------------------------------------------------
  // checks on the L2 link

  function automatic string request_text(bit write, bit sys, logic [40:0] line_addr,
                                         logic [127:0] be);
    if (write) begin
      return $sformatf("write line %h sys %0d be %h", line_addr, sys, be);
    end
    return $sformatf("read line %h sys %0d", line_addr, sys);
  endfunction

  function automatic bit request_matches(l2_request_t expected);
    if (l2_req_write !== expected.write || l2_req_addr !== expected.line_addr) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_request();
    int          found;
    l2_request_t expected;
    progress_cycle = cycle;
    if (log_requests) begin
      request_log.push_back('{cycle, l2_req_write, l2_req_addr, l2_req_be});
    end

    // protocol
    if (credit_count == 0) begin
      fail("l2_req_valid without a credit");
    end
    if (l2_req_write === 1'b1 && l2_req_be === '0) begin
      fail($sformatf("write to line %h with no byte enabled", l2_req_addr));
    end
    if (^{l2_req_write, l2_req_sys, l2_req_addr} === 1'bx ||
        (l2_req_write === 1'b1 && ^l2_req_be === 1'bx)) begin
      fail("L2 request fields unknown");
    end

    if (model.requests.size() == 0) begin
      fail($sformatf("unexpected request: %s", request_text(l2_req_write, l2_req_sys,
                                                             l2_req_addr, l2_req_be)));
      return;
    end

    // ordered head, or any member of the head's group
    found = -1;
    if (model.requests[0].group == 0) begin
      found = 0;
    end else begin
      for (int k = 0; k < model.requests.size(); k++) begin
        if (model.requests[k].group != model.requests[0].group) begin
          break;
        end
        if (request_matches(model.requests[k])) begin
          found = k;
          break;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("request %s is none of the %0d write-backs expected now",
                     request_text(l2_req_write, l2_req_sys, l2_req_addr, l2_req_be),
                     model.requests.size()));
      return;
    end
    expected = model.requests[found];
    model.requests.delete(found);
    requests_checked++;

    // fields
    if (!request_matches(expected) || l2_req_sys !== expected.sys ||
        (expected.write && l2_req_be !== expected.be)) begin
      fail($sformatf("request seen %s, expected %s (instruction %0d)",
                     request_text(l2_req_write, l2_req_sys, l2_req_addr, l2_req_be),
                     request_text(expected.write, expected.sys, expected.line_addr, expected.be),
                     expected.instruction));
    end else if (expected.write) begin
      for (int b = 0; b < LINE_BYTES; b++) begin
        if (expected.be[b] && l2_req_wdata[8*b +: 8] !== expected.data[8*b +: 8]) begin
          fail($sformatf("write to line %h, byte %0d: %h, expected %h", expected.line_addr, b,
                         l2_req_wdata[8*b +: 8], expected.data[8*b +: 8]));
          break;
        end
      end
    end
  endtask

  task automatic check_request_hold(bit request);
    if (!hold_req_armed) begin
      return;
    end
    if (!request && (l2_req_addr !== hold_addr || l2_req_write !== hold_write ||
                     l2_req_sys !== hold_sys)) begin
      fail("l2_req_addr, l2_req_write or l2_req_sys moved without a request");
      hold_req_armed = 1'b0;
    end else if (!(request && l2_req_write === 1'b1) &&
                 (l2_req_wdata !== hold_wdata || l2_req_be !== hold_be)) begin
      fail("l2_req_wdata or l2_req_be moved without a write");
      hold_req_armed = 1'b0;
    end
  endtask

  task automatic take_request_hold();
    hold_addr = l2_req_addr;
    hold_write = l2_req_write;
    hold_sys = l2_req_sys;
    hold_wdata = l2_req_wdata;
    hold_be = l2_req_be;
  endtask

  //--------------------------------------------------------------------------
  // reset edges from the synchronizer

  task automatic check_reset_values();
    if (sh_ret_kind !== '0 || sh_ret_last !== 1'b0 || sh_ret_wave !== '0 ||
        sh_ret_mask !== '0) begin
      fail("return fields not zero after reset");
    end
    if (l2_req_addr !== '0 || l2_req_write !== 1'b0 || l2_req_sys !== 1'b0) begin
      fail("l2_req_addr, l2_req_write or l2_req_sys not zero after reset");
    end
    hold_kind = '0;
    hold_last = 1'b0;
    hold_wave = '0;
    hold_mask = '0;
    hold_ret_armed = 1'b1;
    take_request_hold();
    hold_req_armed = 1'b1;
  endtask

  task automatic track_reset();
    bit ports_reset_now;
    bit logic_reset_now;

    // closed ports after the port flops were reset at the previous edge
    ports_closed = ports_reset_q;
    if (ports_closed) begin
      if (!armed) begin
        $display("%s: reset has acted at cycle %0d", test_name, cycle);
      end
      armed = 1'b1;
      if (sh_req_ready !== 1'b0 || sh_ret_valid !== 1'b0 || l2_req_valid !== 1'b0 ||
          l2_link_up !== 1'b0) begin
        fail($sformatf("port open during reset: ready %b ret_valid %b req_valid %b link_up %b",
                       sh_req_ready, sh_ret_valid, l2_req_valid, l2_link_up));
      end
    end

    // reset values after the logic was reset at the previous edge
    if (logic_reset_q) begin
      check_reset_values();
    end

    // clearing after reset, then ready and link together at r+68
    if (armed && !logic_reset_q && !came_up) begin
      since_release++;
      if (sh_req_ready !== l2_link_up) begin
        fail($sformatf("sh_req_ready %b and l2_link_up %b did not rise together at r+%0d",
                       sh_req_ready, l2_link_up, since_release + 3));
      end
      if (sh_req_ready === 1'b1 && l2_link_up === 1'b1) begin
        came_up = 1'b1;
        up_cycle = cycle;
        $display("%s: ready and link up sampled at r+%0d (cycle %0d)", test_name,
                 since_release + 3, cycle);
        if (since_release + 3 != UP_EDGE) begin
          fail($sformatf("ready and link up at r+%0d, expected r+%0d", since_release + 3,
                         UP_EDGE));
        end
      end else if (since_release + 3 >= UP_EDGE) begin
        fail($sformatf("sh_req_ready and l2_link_up still low at r+%0d", since_release + 3));
        stop_failed("the block did not come out of reset");
      end
    end
    if (armed && came_up && l2_link_up !== 1'b1 && !ports_reset_q) begin
      fail("l2_link_up fell outside reset");
    end

    // stage copies; the edge that sees a low stage resets its flops
    ports_reset_now = !stage2 || !stage3;
    logic_reset_now = !stage3;
    stage3 = stage2;
    stage2 = stage1;
    stage1 = (rst_n === 1'b1);
    ports_reset_q = ports_reset_now;
    logic_reset_q = logic_reset_now;
    if (logic_reset_now) begin
      since_release = 0;
      came_up = 1'b0;
    end
  endtask

  //--------------------------------------------------------------------------
  // the edge: sample, check, decide the next drive

  task automatic check_edge();
    bit was_accepted;
    track_reset();

    // a reset has dropped whatever was in flight
    if (logic_reset_q && armed) begin
      if (model.beats.size() > 0 || model.requests.size() > 0) begin
        $display("%s: reset dropped %0d beats and %0d requests still expected", test_name,
                 model.beats.size(), model.requests.size());
      end
      model.resync();
      u_l2.copy_image(model);
      credit_count = 0;
    end

    // acceptance
    was_accepted = 1'b0;
    if (armed && sh_req_valid) begin
      if (sh_req_ready === 1'b1) begin
        was_accepted = 1'b1;
      end else if (sh_req_ready !== 1'b0) begin
        fail("sh_req_ready unknown");
      end
    end
    if (came_up && cycle == up_cycle) begin
      offered_at_up = sh_req_valid;
      taken_at_up = was_accepted;
    end
    if (armed && came_up && sh_req_valid && sh_req_ready === 1'b0) begin
      ready_low_samples++;
    end
    if (was_accepted) begin
      instruction_t instr;
      instr = send_queue.pop_front();
      model.accept(instr);
      accepted++;
      accept_cycle[model.instruction_count] = cycle;
      last_accept_cycle = cycle;
      progress_cycle = cycle;
      if (verbose) begin
        $display("cycle %0d: accepted %0d %s wave %0d scope %0d mask %h, %0d lines", cycle,
                 model.instruction_count, op_name(instr.op), instr.wave, instr.scope, instr.mask,
                 model.lines.size());
      end
    end

    // return port, where a beat sampled at the edge that resets the port flops still counts
    if (armed && ports_closed) begin
      check_return_hold(1'b1);
    end else if (armed) begin
      if (sh_ret_valid === 1'b1) begin
        check_beat();
      end else if (sh_ret_valid === 1'b0) begin
        check_return_hold(1'b0);
      end else begin
        fail("sh_ret_valid unknown");
      end
    end

    // link
    if (armed && !ports_closed) begin
      if (l2_req_valid === 1'b1) begin
        if (l2_link_up !== 1'b1) begin
          fail("l2_req_valid while l2_link_up is low");
        end
        check_request_hold(1'b1);
        check_request();
        take_request_hold();
        credit_count--;
      end else if (l2_req_valid === 1'b0) begin
        check_request_hold(1'b0);
      end else begin
        fail("l2_req_valid unknown");
      end
    end
    if (logic_reset_q) begin
      credit_count = 0;
    end else if (l2_req_credit) begin
      credit_count++;
      if (credit_count > 31) begin
        fail("the L2 model granted more than 31 credits");
      end
    end
    if (l2_fill_valid) begin
      progress_cycle = cycle;
    end

    // watchdog
    if (send_queue.size() > 0 || model.beats.size() > 0 || model.requests.size() > 0 ||
        !u_l2.idle()) begin
      if (cycle - progress_cycle > watchdog_cycles) begin
        fail($sformatf("no progress for %0d cycles: %0d to send, %0d beats and %0d requests expected",
                       watchdog_cycles, send_queue.size(), model.beats.size(),
                       model.requests.size()));
        stop_failed("watchdog");
      end
    end else begin
      progress_cycle = cycle;
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run longer than %0d cycles", max_cycles));
      stop_failed("watchdog");
    end
    if (errors >= 12) begin
      stop_failed("too many errors");
    end

    // next offer; an offer not yet taken may be withdrawn
    valid_next = 1'b0;
    if (armed && send_queue.size() > 0 &&
        !(bubble_percent > 0 && bubble_rng.chance(bubble_percent))) begin
      valid_next = 1'b1;
      offer_next = send_queue[0];
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!checks_paused) begin
      check_edge();
    end
  end

  // Inputs change at the falling edge, away from every sampling edge. The
  // request fields carry junk while no instruction is offered.
  always @(negedge clk) begin
    sh_req_valid = valid_next;
    if (valid_next) begin
      sh_req_op = offer_next.op;
      sh_req_scope = offer_next.scope;
      sh_req_wave = offer_next.wave;
      sh_req_mask = offer_next.mask;
      sh_req_addr = offer_next.addr;
      sh_req_data = offer_next.data;
    end else if (armed) begin
      sh_req_op = junk_rng.word()[3:0];
      sh_req_scope = junk_rng.word()[1:0];
      sh_req_wave = junk_rng.word()[4:0];
      sh_req_mask = junk_rng.word();
      sh_req_addr[47:0] = {junk_rng.word(), junk_rng.word()[15:0]};
      sh_req_data[31:0] = junk_rng.word();
    end
  end

  //--------------------------------------------------------------------------
  // stimulus helpers

  function automatic logic [40:0] line_at(logic [34:0] line_tag, int set);
    return {line_tag, 6'(set)};
  endfunction

  function automatic instruction_t blank(logic [3:0] op, logic [1:0] scope, logic [4:0] wave);
    instruction_t instr;
    instr = '0;
    instr.op = op;
    instr.scope = scope;
    instr.wave = wave;
    return instr;
  endfunction

  // FENCE, ACQUIRE and RELEASE carry random lanes, which they must ignore.
  function automatic instruction_t sync_op(logic [3:0] op, logic [1:0] scope, logic [4:0] wave);
    instruction_t instr;
    instr = blank(op, scope, wave);
    instr.mask = rng.word();
    for (int i = 0; i < LANES; i++) begin
      instr.addr[48*i +: 48] = {rng.word(), rng.word()[15:0]};
    end
    instr.data = rng.line_bits();
    return instr;
  endfunction

  // every word of one line, lane i on word i
  function automatic instruction_t full_line(logic [3:0] op, logic [40:0] line_addr,
                                             logic [4:0] wave, logic [1:0] scope);
    instruction_t instr;
    instr = blank(op, scope, wave);
    instr.mask = '1;
    for (int i = 0; i < LANES; i++) begin
      instr.addr[48*i +: 48] = {line_addr, 5'(i), 2'(rng.range(0, 3))};
    end
    instr.data = rng.line_bits();
    return instr;
  endfunction

  // words first to first+count-1 of one line, in lanes 0 up
  function automatic instruction_t words(logic [3:0] op, logic [40:0] line_addr, int first,
                                         int count, logic [4:0] wave, logic [1:0] scope);
    instruction_t instr;
    instr = blank(op, scope, wave);
    for (int i = 0; i < count; i++) begin
      instr.mask[i] = 1'b1;
      instr.addr[48*i +: 48] = {line_addr, 5'(first + i), 2'b00};
      instr.data[32*i +: 32] = rng.word();
    end
    return instr;
  endfunction

  function automatic instruction_t config_ctrl(bit write_through, bit lane0_active);
    instruction_t instr;
    instr = blank(OP_CONFIG, 2'(rng.range(0, 3)), 5'(rng.range(0, 31)));
    instr.mask = lane0_active ? 32'h1 : 32'hFFFF_FFFE;
    for (int i = 0; i < LANES; i++) begin
      instr.addr[48*i +: 48] = {40'(rng.word()), 6'(CFG_CTRL), 2'(rng.range(0, 3))};
      instr.data[32*i +: 32] = {rng.word()[31:2], 1'b0, write_through};
    end
    return instr;
  endfunction

  function automatic void send(instruction_t instr);
    send_queue.push_back(instr);
  endfunction

  task automatic tick(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit link_idle();
    return send_queue.size() == 0 && model.beats.size() == 0 && model.requests.size() == 0 &&
           u_l2.idle() && u_l2.credits_owed() == 0 &&
           credit_count == u_l2.credit_pool + u_l2.withheld && came_up && !valid_next;
  endfunction

  // wait until every beat and request is in, every credit is back, and nothing moves
  task automatic wait_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 8) begin
      @(posedge clk);
      #1ps;
      waited++;
      if (link_idle() && l2_req_valid !== 1'b1 && sh_ret_valid !== 1'b1) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > 50000) begin
        fail($sformatf("not idle after %0d cycles: %0d to send, %0d beats and %0d requests expected, %0d credits held",
                       waited, send_queue.size(), model.beats.size(), model.requests.size(),
                       credit_count));
        stop_failed("watchdog");
      end
    end
    if (model.inconsistencies > 0) begin
      fail($sformatf("the model disagrees with itself %0d times", model.inconsistencies));
      model.inconsistencies = 0;
    end
  endtask

  task automatic wait_up();
    while (!came_up) begin
      @(posedge clk);
      #1ps;
    end
  endtask

  // wait until the queue of instructions to send is short
  task automatic wait_queue(int depth);
    while (send_queue.size() > depth) begin
      @(posedge clk);
    end
  endtask

  // rst_n low across the given number of rising edges, changed at falling edges
  task automatic pulse_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
    resets_seen++;
  endtask

  function automatic void external_write(logic [40:0] line_addr, logic [127:0] be,
                                         logic [1023:0] bits);
    u_l2.external_write(line_addr, be, bits);
    model.external_write(line_addr, be, bits);
  endfunction

  // close with a RELEASE of every wave, then compare the L2 with the model
  task automatic close_and_check(string name);
    int unsigned bad;
    wait_idle();
    for (int w = 0; w < WAVES; w++) begin
      send(sync_op(OP_RELEASE, SCOPE_AGENT, 5'(w)));
    end
    wait_idle();
    bad = u_l2.compare_image(model, 1'b1);
    if (bad > 0) begin
      fail($sformatf("%s: %0d L2 lines differ from the model after the closing RELEASE", name, bad));
    end
    if (model.dirty_lines() != 0) begin
      fail($sformatf("%s: the model still holds %0d dirty lines", name, model.dirty_lines()));
    end
    $display("%s: L2 image checked, %0d lines differ", name, bad);
  endtask

  task automatic report(string name);
    $display("%s: %0d instructions, %0d beats and %0d requests checked, cycle %0d", name, accepted,
             beats_checked, requests_checked, cycle);
    $display("%s: load hits %0d, misses %0d, store hits %0d, misses %0d, write-backs %0d",
             name, model.load_hits, model.load_misses, model.store_hits, model.store_misses,
             model.write_backs);
    $display("%s: pseudo-LRU victims %0d, epoch wraps %0d", name, model.lru_victims,
             model.epoch_wraps);
  endtask

  //--------------------------------------------------------------------------
  // tests

  task automatic begin_test(string name);
    $display("TEST %s: start at cycle %0d", name, cycle);
  endtask

  task automatic end_test(string name);
    wait_idle();
    $display("TEST %s: done at cycle %0d, %0d errors so far", name, cycle, errors);
  endtask

  // bring the epoch to the given value with ACQUIREs of agent scope
  task automatic advance_epoch_to(int target);
    int steps;
    steps = (target - int'(model.epoch) + 64) % 64;
    for (int k = 0; k < steps; k++) begin
      send(sync_op(OP_ACQUIRE, SCOPE_AGENT, 5'(k)));
    end
    wait_idle();
  endtask

  task automatic load_lines(logic [40:0] lines[$], logic [4:0] wave);
    foreach (lines[k]) begin
      send(full_line(OP_LOAD, lines[k], wave, SCOPE_WAVEFRONT));
    end
    wait_idle();
  endtask

  // Instructions first to first+count-1 must be accepted at the full rate, each
  // within LINE_CYCLES edges of the one before.
  function automatic void check_stream(string name, int unsigned first, int unsigned count);
    for (int unsigned k = 1; k < count; k++) begin
      if (accept_cycle[first + k] > accept_cycle[first + k - 1] + LINE_CYCLES) begin
        fail($sformatf("%s: instruction %0d of %0d accepted %0d edges after the one before",
                       name, k + 1, count, accept_cycle[first + k] - accept_cycle[first + k - 1]));
        return;
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // sustained coalesced traffic

  task automatic test_workload();
    logic [40:0]     lines[$];
    int unsigned     window;
    int unsigned     first;
    longint unsigned span;
    real             line_rate;

    begin_test("workload");
    u_l2.set_timing(2, 6, 1, 4);
    u_l2.set_pool(16);

    // fill 128 lines, two ways of every set
    for (int set = 0; set < SETS; set++) begin
      for (int t = 0; t < 2; t++) begin
        lines.push_back(line_at(REGION_A + 35'(t), set));
      end
    end
    $display("workload: loading %0d lines", lines.size());
    load_lines(lines, 5'd0);

    // back-to-back full-line loads and stores that hit
    window = 1200;
    first = model.instruction_count + 1;
    $display("workload: %0d back-to-back line slots", window);
    for (int k = 0; k < window; k++) begin
      logic [3:0] op;
      op = rng.chance(50) ? OP_LOAD : OP_STORE_W;
      send(full_line(op, lines[rng.range(0, lines.size() - 1)], 5'(k), 2'(rng.range(0, 1))));
    end
    while (send_queue.size() > 0) begin
      tick(300);
      $display("workload: %0d accepted, %0d beats checked", accepted, beats_checked);
    end
    wait_idle();

    span = accept_cycle[first + window - 1] - accept_cycle[first] + 1;
    line_rate = real'(window) / real'(span);
    $display("workload: %0d lines accepted in %0d cycles", window, span);
    $display("FIGURE line_rate %0.3f", line_rate);
    if (span > LINE_CYCLES * (window - 1) + 1) begin
      fail($sformatf("full-line hits took %0d cycles for %0d slots", span, window));
    end
    $display("workload: %0d dirty lines before the closing release", model.dirty_lines());
    end_test("workload");
  endtask

  //--------------------------------------------------------------------------
  // load-hit latency, empty pipeline

  // The beats of the last instruction sent must come at n+expected and then one
  // every LINE_CYCLES, where n is its acceptance, or that of instruction since
  // if one is given.
  task automatic latency_case(string name, instruction_t instr, int expected, ref int worst,
                              input int unsigned since = 0);
    int unsigned     index;
    int unsigned     beats;
    longint unsigned start;
    beat_cycles.delete();
    log_beats = 1'b1;
    send(instr);
    wait_idle();
    log_beats = 1'b0;
    index = model.instruction_count;
    start = accept_cycle[(since > 0) ? since : index];
    beats = (instr.op == OP_LOAD && instr.mask != '0) ? model.lines.size() : 1;
    if (beat_cycles.size() != beats) begin
      fail($sformatf("latency %s: %0d beats, expected %0d", name, beat_cycles.size(), beats));
      return;
    end
    foreach (beat_cycles[k]) begin
      int latency;
      latency = int'(beat_cycles[k] - start);
      if (latency != expected + LINE_CYCLES * k) begin
        fail($sformatf("latency %s: beat %0d at n+%0d, expected n+%0d", name, k, latency,
                       expected + LINE_CYCLES * k));
      end
    end
    if (expected == HIT_LATENCY && int'(beat_cycles[0] - start) > worst) begin
      worst = int'(beat_cycles[0] - start);
    end
    $display("latency: %s, %0d beats, first at n+%0d", name, beat_cycles.size(),
             beat_cycles[0] - start);
  endtask

  task automatic test_latency();
    logic [40:0]     lines[$];
    instruction_t    instr;
    int              worst;
    int unsigned     first;
    longint unsigned ready_low;

    begin_test("latency");
    for (int k = 0; k < 4; k++) begin
      lines.push_back(line_at(REGION_A + 35'(k), 3 + 7 * k));
    end
    load_lines(lines, 5'd2);
    worst = 0;

    wait_idle();
    latency_case("full line", full_line(OP_LOAD, lines[0], 5'd1, SCOPE_WAVEFRONT), HIT_LATENCY,
                 worst);
    instr = full_line(OP_LOAD, lines[1], 5'd9, SCOPE_SYSTEM);
    instr.mask = 32'h0F00_F0F1;
    latency_case("some lanes, system scope", instr, HIT_LATENCY, worst);

    // four lines, lanes dealt round the lines
    instr = full_line(OP_LOAD, lines[0], 5'd30, SCOPE_AGENT);
    for (int i = 0; i < LANES; i++) begin
      instr.addr[48*i +: 48] = {lines[i % 4], 5'(rng.range(0, 31)), 2'b00};
    end
    latency_case("four lines", instr, HIT_LATENCY, worst);

    instr = words(OP_LOAD, lines[2], 31, 1, 5'd4, SCOPE_WORKGROUP);
    latency_case("one lane", instr, HIT_LATENCY, worst);

    // right behind a full store, and behind a partial one with its two empty slots
    send(full_line(OP_STORE_W, lines[3], 5'd6, SCOPE_WAVEFRONT));
    latency_case("behind a full store", full_line(OP_LOAD, lines[3], 5'd6, SCOPE_WAVEFRONT),
                 AFTER_LINE, worst);
    send(words(OP_STORE_W, lines[3], 0, 4, 5'd6, SCOPE_WAVEFRONT));
    latency_case("behind a partial store", full_line(OP_LOAD, lines[3], 5'd6, SCOPE_WAVEFRONT),
                 AFTER_PARTIAL, worst);
    send(words(OP_STORE_B, lines[2], 7, 2, 5'd6, SCOPE_WAVEFRONT));
    latency_case("behind a partial store to another line",
                 full_line(OP_LOAD, lines[1], 5'd6, SCOPE_WAVEFRONT), AFTER_PARTIAL, worst);
    send(words(OP_STORE_H, line_at(REGION_A + 35'h7, 40), 3, 2, 5'd6, SCOPE_WAVEFRONT));
    latency_case("behind a partial store that misses",
                 full_line(OP_LOAD, lines[2], 5'd6, SCOPE_WAVEFRONT), AFTER_PARTIAL, worst);

    $display("FIGURE load_hit_latency %0d", worst);

    // store hits that stay in the L1 stream with the credit counter at zero
    u_l2.set_pool(0);
    for (int k = 0; k < 8; k++) begin
      send(full_line(OP_STORE_W, line_at(REGION_A + 35'h20 + 35'(k), 50), 5'd5, SCOPE_WAVEFRONT));
    end
    wait_idle();
    if (credit_count != 0) begin
      fail($sformatf("latency: %0d credits held before the local store stream", credit_count));
    end
    first = model.instruction_count + 1;
    ready_low = ready_low_samples;
    for (int k = 0; k < 40; k++) begin
      send(full_line(OP_STORE_W, lines[k % 4], 5'(k), 2'(k % 2)));
    end

    // At 8 banks the stream backs up in the input queue, so the load is timed
    // from the first store, with one line every LINE_CYCLES ahead of it.
    if (LINE_CYCLES == 1) begin
      latency_case("behind forty store hits with no credit",
                   full_line(OP_LOAD, lines[0], 5'd3, SCOPE_WAVEFRONT), HIT_LATENCY, worst);
    end else begin
      latency_case("behind forty store hits with no credit, from the first store",
                   full_line(OP_LOAD, lines[0], 5'd3, SCOPE_WAVEFRONT),
                   HIT_LATENCY + 40 * LINE_CYCLES, worst, first);
    end
    check_stream("latency: store hits with no credit", first, 41);

    // At 8 banks ready can be low for one cycle between acceptances.
    if (ready_low_samples - ready_low > (LINE_CYCLES - 1) * 40) begin
      fail($sformatf("latency: sh_req_ready low for %0d offered cycles of the local store stream",
                     ready_low_samples - ready_low));
    end
    $display("latency: 40 store hits and a load accepted in %0d cycles with no credit",
             accept_cycle[model.instruction_count] - accept_cycle[first] + 1);
    u_l2.set_pool(8);

    // one-slot instructions with nothing to wait for, every wave
    worst = 0;
    for (int w = 0; w < WAVES; w++) begin
      latency_case($sformatf("FENCE of wave %0d", w), sync_op(OP_FENCE, 2'(rng.range(0, 3)), 5'(w)),
                   HIT_LATENCY, worst);
    end
    latency_case("RELEASE of workgroup scope", sync_op(OP_RELEASE, SCOPE_WORKGROUP, 5'd17),
                 HIT_LATENCY, worst);
    latency_case("RELEASE of wavefront scope", sync_op(OP_RELEASE, SCOPE_WAVEFRONT, 5'd3),
                 HIT_LATENCY, worst);
    latency_case("ACQUIRE of agent scope", sync_op(OP_ACQUIRE, SCOPE_AGENT, 5'd17), HIT_LATENCY,
                 worst);
    latency_case("ACQUIRE of wavefront scope", sync_op(OP_ACQUIRE, SCOPE_WAVEFRONT, 5'd8),
                 HIT_LATENCY, worst);

    // only the FENCE's own wave counts
    send(full_line(OP_STORE_W, lines[0], 5'd16, SCOPE_WAVEFRONT));
    latency_case("FENCE behind a store hit of another wave", sync_op(OP_FENCE, SCOPE_AGENT, 5'd17),
                 AFTER_LINE, worst);
    send(full_line(OP_STORE_W, line_at(REGION_A + 35'h9, 44), 5'd18, SCOPE_WAVEFRONT));
    latency_case("FENCE behind a store miss of another wave",
                 sync_op(OP_FENCE, SCOPE_SYSTEM, 5'd17), AFTER_LINE, worst);
    send(words(OP_STORE_B, lines[1], 4, 3, 5'd16, SCOPE_WAVEFRONT));
    latency_case("RELEASE behind a partial store of another wave",
                 sync_op(OP_RELEASE, SCOPE_WORKGROUP, 5'd17), AFTER_PARTIAL, worst);
    $display("latency: FENCE, ACQUIRE and RELEASE beats without contention at n+%0d", worst);
    end_test("latency");
  endtask

  //--------------------------------------------------------------------------
  // random mixed traffic

  logic [40:0] pool_a[$];
  logic [40:0] pool_b[$];

  // The first and last sets are always among the chosen ones.
  task automatic make_pools(int sets, int tags_a);
    int chosen[$];
    pool_a.delete();
    pool_b.delete();
    chosen = '{0, SETS - 1};
    while (chosen.size() < sets) begin
      int set;
      set = rng.range(0, SETS - 1);
      if (!(set inside {chosen})) begin
        chosen.push_back(set);
      end
    end
    foreach (chosen[k]) begin
      for (int t = 0; t < tags_a; t++) begin
        pool_a.push_back(line_at(REGION_A + 35'(t * 3), chosen[k]));
      end
      pool_b.push_back(line_at(REGION_B, chosen[k]));
    end
  endtask

  function automatic logic [40:0] pick_line(bit for_store);
    if (!for_store && rng.chance(20)) begin
      return pool_b[rng.range(0, pool_b.size() - 1)];
    end
    return pool_a[rng.range(0, pool_a.size() - 1)];
  endfunction

  function automatic instruction_t random_access(logic [3:0] op);
    instruction_t instr;
    bit           store;
    int           pattern;
    logic [40:0]  lines[4];
    int           count;

    store = (op != OP_LOAD);
    instr = blank(op, 2'(rng.range(0, 3)), 5'(rng.chance(80) ? rng.range(0, 7) : rng.range(0, 31)));
    case (rng.range(0, 9))
      0, 1, 2, 3, 4, 5: instr.mask = '1;
      6, 7:             instr.mask = rng.word();
      8:                instr.mask = 32'(1) << rng.range(0, 31);
      default:          instr.mask = rng.chance(50) ? '0 : rng.word() & rng.word();
    endcase
    count = rng.range(2, 4);
    for (int k = 0; k < 4; k++) begin
      lines[k] = pick_line(store);
    end
    pattern = rng.range(0, 9);
    for (int i = 0; i < LANES; i++) begin
      logic [40:0] line_addr;
      logic [4:0]  word;
      case (pattern)
        0, 1, 2, 3: begin
          line_addr = lines[0];
          word = 5'(i + 7 * count);
        end
        4, 5: begin
          line_addr = lines[rng.range(0, count - 1)];
          word = 5'(rng.range(0, 31));
        end
        6: begin
          line_addr = pick_line(store);
          word = 5'(rng.range(0, 31));
        end
        7, 8: begin
          line_addr = lines[rng.range(0, 1)];
          word = 5'(rng.range(0, 2));
        end
        default: begin
          line_addr = (i < 16) ? lines[0] : lines[1];
          word = 5'(i + 16);
        end
      endcase
      instr.addr[48*i +: 48] = {line_addr, word, 2'(rng.range(0, 3))};
      instr.data[32*i +: 32] = rng.word();
    end
    return instr;
  endfunction

  function automatic instruction_t random_instruction(bit allow_acquire);
    int choice;
    choice = rng.range(0, 99);
    if (choice < 36) begin
      return random_access(OP_LOAD);
    end else if (choice < 44) begin
      return random_access(OP_STORE_B);
    end else if (choice < 52) begin
      return random_access(OP_STORE_H);
    end else if (choice < 74) begin
      return random_access(OP_STORE_W);
    end else if (choice < 79) begin
      return sync_op(OP_FENCE, 2'(rng.range(0, 3)), 5'(rng.range(0, rng.chance(80) ? 7 : 31)));
    end else if (choice < 85 && allow_acquire) begin
      return sync_op(OP_ACQUIRE, 2'(rng.range(0, 3)), 5'(rng.range(0, 7)));
    end else if (choice < 91) begin
      return sync_op(OP_RELEASE, 2'(rng.range(0, 3)), 5'(rng.range(0, rng.chance(80) ? 7 : 31)));
    end else if (choice < 96) begin
      instruction_t instr;
      instr = config_ctrl(rng.chance(50), !rng.chance(15));
      if (rng.chance(15)) begin
        instr.addr[7:2] = 6'(rng.range(1, 63));
      end
      return instr;
    end else begin
      instruction_t instr;
      instr = random_access(OP_STORE_W);
      instr.op = rng.chance(20) ? 4'd7 : 4'(rng.range(9, 15));
      return instr;
    end
  endfunction

  task automatic random_link_settings();
    int latency_max;
    latency_max = rng.range(1, 80);
    if (rng.chance(15)) begin
      u_l2.set_timing(rng.range(1, latency_max), latency_max, 50, 50);
    end else begin
      u_l2.set_timing(rng.range(1, latency_max), latency_max, 1, rng.range(1, 24));
    end
    u_l2.set_pool(rng.chance(10) ? 31 : rng.range(1, 8));
    bubble_percent = rng.chance(30) ? rng.range(5, 40) : 0;
  endtask

  // another agent writes region B while the block is idle; an ACQUIRE follows at once
  task automatic random_external_writes();
    wait_idle();
    for (int k = 0; k < 3; k++) begin
      logic [127:0] be;
      be = {rng.next(), rng.next()};
      external_write(pool_b[rng.range(0, pool_b.size() - 1)], be, rng.line_bits());
    end
    send(sync_op(OP_ACQUIRE, rng.chance(50) ? SCOPE_AGENT : SCOPE_SYSTEM, 5'(rng.range(0, 31))));
  endtask

  task automatic random_phase(string name, int count, bit allow_acquire);
    for (int k = 0; k < count; k++) begin
      if (k % 100 == 0) begin
        random_link_settings();
        if (rng.chance(40)) begin
          random_external_writes();
        end
      end
      send(random_instruction(allow_acquire));
      if (send_queue.size() > 24) begin
        wait_queue(8);
      end
      if (k % 250 == 249) begin
        $display("random: %s, %0d of %0d sent, %0d beats and %0d requests checked", name, k + 1,
                 count, beats_checked, requests_checked);
      end
    end
  endtask

  task automatic test_random(int count);
    begin_test("random");

    // up to four tags a set, so every victim is known
    make_pools(8, 3);
    random_phase("known victims", count / 3, 1'b1);
    wait_idle();

    // six tags a set, so pseudo-LRU victims and dirty evictions
    make_pools(6, 6);
    random_phase("evictions", count / 3, 1'b1);
    wait_idle();

    // epoch wrap with dirty lines, loads right behind it
    $display("random: epoch wrap from epoch %0d", model.epoch);
    while (model.epoch != 6'd63) begin
      int steps;
      steps = 63 - int'(model.epoch);
      for (int k = 0; k < steps; k++) begin
        send(sync_op(OP_ACQUIRE, rng.chance(50) ? SCOPE_AGENT : SCOPE_SYSTEM, 5'(rng.range(0, 7))));
        send(random_instruction(1'b0));
      end
      wait_idle();
    end
    make_pools(6, 3);
    for (int k = 0; k < 12; k++) begin
      send(random_access(OP_STORE_W));
    end
    send(sync_op(OP_ACQUIRE, SCOPE_SYSTEM, 5'd3));
    for (int k = 0; k < 12; k++) begin
      send(random_access(OP_LOAD));
    end
    wait_idle();
    if (u_l2.compare_image(model, 1'b1) > 0) begin
      fail("L2 image differs after the epoch wrap");
    end

    make_pools(8, 3);
    random_phase("after the wrap", count / 3, 1'b1);
    bubble_percent = 0;
    end_test("random");
  endtask

  //--------------------------------------------------------------------------
  // findings of the design review

  task automatic r1_stale_row();
    localparam logic [34:0] TAG = REGION_A + 35'h40;
    logic [40:0] lines[$];
    logic [40:0] b_line;

    begin_test("r1_stale_row");
    advance_epoch_to(0);

    // set 5 holds T in way 1, set 9 holds T in way 2
    lines = '{line_at(REGION_A + 35'h41, 5), line_at(TAG, 5), line_at(REGION_A + 35'h42, 9),
              line_at(REGION_A + 35'h43, 9), line_at(TAG, 9)};
    load_lines(lines, 5'd3);
    b_line = line_at(REGION_B + 35'h40, 20);
    load_lines('{b_line}, 5'd3);

    // RELEASE walks set 5 while loads of tag T in other sets follow at once
    for (int round = 0; round < 2; round++) begin
      send(words(OP_STORE_W, line_at(TAG, 5), 4 * round, 4, 5'd3, SCOPE_WAVEFRONT));
      wait_idle();
      send(sync_op(OP_RELEASE, SCOPE_AGENT, 5'd4));
      send(full_line(OP_LOAD, line_at(TAG, 9), 5'd4, SCOPE_WAVEFRONT));
      send(full_line(OP_LOAD, line_at(TAG, 13 + round), 5'd4, SCOPE_WAVEFRONT));
      send(full_line(OP_LOAD, line_at(REGION_A + 35'h42, 9), 5'd4, SCOPE_WAVEFRONT));
      wait_idle();
      $display("r1_stale_row: release round %0d checked", round);
    end

    // wrapping ACQUIRE: set 20 still holds a row of epoch 0 that the L2 has since changed
    send(words(OP_STORE_W, line_at(TAG, 5), 12, 4, 5'd3, SCOPE_WAVEFRONT));
    advance_epoch_to(63);
    send(words(OP_STORE_W, line_at(TAG, 5), 20, 4, 5'd3, SCOPE_WAVEFRONT));
    wait_idle();
    external_write(b_line, '1, rng.line_bits());
    send(sync_op(OP_ACQUIRE, SCOPE_AGENT, 5'd4));
    send(full_line(OP_LOAD, b_line, 5'd4, SCOPE_WAVEFRONT));
    send(full_line(OP_LOAD, line_at(TAG, 9), 5'd4, SCOPE_WAVEFRONT));
    send(full_line(OP_LOAD, line_at(TAG, 5), 5'd4, SCOPE_WAVEFRONT));
    wait_idle();
    if (model.epoch != 0 || model.epoch_wraps == 0) begin
      fail("r1_stale_row: the epoch did not wrap");
    end
    end_test("r1_stale_row");
  endtask

  task automatic r2_held_store();
    logic [40:0] present_u;
    logic [40:0] present_w;
    begin_test("r2_held_store");
    present_u = line_at(REGION_A + 35'h50, 11);
    present_w = line_at(REGION_A + 35'h51, 12);
    load_lines('{present_u, present_w}, 5'd1);
    u_l2.set_timing(20, 40, 1, 8);

    // a load miss, then a store and two more instructions back to back
    for (int round = 0; round < 4; round++) begin
      logic [40:0] missing;
      logic [40:0] target;
      missing = line_at(REGION_A + 35'h60 + 35'(round), 11 + round);
      target = (round == 3) ? line_at(REGION_A + 35'h70, 2) : present_u;
      send(full_line(OP_LOAD, missing, 5'd1, SCOPE_WAVEFRONT));
      if (round[0]) begin
        send(full_line(OP_STORE_W, target, 5'd2, SCOPE_WAVEFRONT));
      end else begin
        send(words(OP_STORE_W, target, 2 * round, 6, 5'd2, SCOPE_WAVEFRONT));
      end
      send(words(OP_STORE_W, present_w, 0, 8, 5'd3, SCOPE_WAVEFRONT));
      send(full_line(OP_LOAD, target, 5'd4, SCOPE_WAVEFRONT));
      send(full_line(OP_LOAD, present_w, 5'd4, SCOPE_WAVEFRONT));
      wait_idle();
      $display("r2_held_store: round %0d checked", round);
    end
    u_l2.set_timing(1, 24, 1, 12);
    end_test("r2_held_store");
  endtask

  task automatic r3_store_miss_credits();
    begin_test("r3_store_miss_credits");
    u_l2.set_pool(4);
    u_l2.set_timing(10, 20, 50, 50);
    wait_idle();

    // full-line and partial store misses stream against slow credits
    for (int k = 0; k < 12; k++) begin
      send(full_line(OP_STORE_W, line_at(REGION_A + 35'h80 + 35'(k), 30 + k), 5'(k), 2'(k % 4)));
    end
    for (int k = 0; k < 4; k++) begin
      send(words(OP_STORE_B, line_at(REGION_A + 35'h80 + 35'(k), 30 + k), 8 * k, 5, 5'(k),
                 SCOPE_WAVEFRONT));
    end
    for (int k = 0; k < 6; k++) begin
      send(full_line(OP_LOAD, line_at(REGION_A + 35'h80 + 35'(k), 30 + k), 5'(k), SCOPE_WAVEFRONT));
    end
    while (send_queue.size() > 0) begin
      tick(200);
      $display("r3_store_miss_credits: %0d requests checked", requests_checked);
    end
    wait_idle();
    u_l2.set_pool(8);
    u_l2.set_timing(1, 24, 1, 12);
    end_test("r3_store_miss_credits");
  endtask

  task automatic r5_fence_younger_store();
    logic [40:0] present;
    begin_test("r5_fence_younger_store");
    present = line_at(REGION_A + 35'h90, 40);
    load_lines('{present}, 5'd5);
    u_l2.set_pool(2);
    u_l2.set_timing(5, 10, 50, 50);
    wait_idle();

    // STORE, FENCE, STORE and STORE, RELEASE, STORE of one wave, misses then hits
    for (int round = 0; round < 4; round++) begin
      logic [3:0]  sync;
      logic [1:0]  scope;
      bit          hit;
      sync = round[0] ? OP_RELEASE : OP_FENCE;
      hit = round[1];
      scope = round[0] ? SCOPE_AGENT : SCOPE_WAVEFRONT;
      if (hit) begin
        send(words(OP_STORE_W, present, 0, 4, 5'd5, SCOPE_WAVEFRONT));
      end else begin
        send(full_line(OP_STORE_W, line_at(REGION_A + 35'h91 + 35'(round), 41), 5'd5, SCOPE_WAVEFRONT));
      end
      send(full_line(OP_STORE_W, line_at(REGION_A + 35'h95, 42), 5'd6, SCOPE_WAVEFRONT));
      send(sync_op(sync, scope, 5'd5));
      if (hit) begin
        send(words(OP_STORE_W, present, 8, 4, 5'd5, SCOPE_WAVEFRONT));
      end else begin
        send(full_line(OP_STORE_W, line_at(REGION_A + 35'h99 + 35'(round), 41), 5'd5, SCOPE_WAVEFRONT));
      end
      send(full_line(OP_LOAD, present, 5'd5, SCOPE_WAVEFRONT));
      wait_idle();
      $display("r5_fence_younger_store: %s round %0d checked", op_name(sync), round);
    end
    u_l2.set_pool(8);
    u_l2.set_timing(1, 24, 1, 12);
    end_test("r5_fence_younger_store");
  endtask

  // Use up every credit, then offer a fill in every cycle while a load miss
  // waits for its credit. The last fill is sampled with the credit, or with the
  // read request itself; neither may be taken for the read.
  task automatic fill_storm(string name, bit up_to_read);
    for (int round = 0; round < 3; round++) begin
      int unsigned reads_before;
      int unsigned credits_before;
      int          storm;
      u_l2.set_pool(0);
      for (int k = 0; k < 8; k++) begin
        send(full_line(OP_STORE_W, line_at(REGION_A + 35'hA8 + 35'(k), 52 + round), 5'd7,
                       SCOPE_WAVEFRONT));
      end
      while (model.requests.size() > 0 || send_queue.size() > 0) begin
        tick(1);
      end
      send(full_line(OP_LOAD, line_at(REGION_A + 35'hA4 + 35'(round), 53), 5'd7, SCOPE_WAVEFRONT));
      reads_before = u_l2.reads;
      credits_before = u_l2.credits_sent;
      storm = 0;
      while (u_l2.reads == reads_before) begin
        @(posedge clk);
        #1ps;
        if (u_l2.reads == reads_before && (up_to_read || u_l2.credits_sent == credits_before)) begin
          u_l2.inject_stray_fill(rng.line_bits());
          storm++;
        end
        if (storm == 20 + 7 * round) begin
          u_l2.set_pool(1);
        end
      end
      u_l2.set_pool(8);
      wait_idle();
      $display("%s: %0d fills offered while the read waited for its credit, round %0d", name, storm,
               round);
    end
  endtask

  task automatic r6_reset_read_outstanding();
    logic [40:0] first_line;
    logic [40:0] other_line;
    int unsigned reads_before;
    begin_test("r6_reset_read_outstanding");
    first_line = line_at(REGION_A + 35'hA0, 50);
    other_line = line_at(REGION_A + 35'hA1, 51);
    u_l2.set_timing(300, 300, 1, 4);
    wait_idle();

    // reset while the read waits 300 cycles for its fill
    reads_before = u_l2.reads;
    send(full_line(OP_LOAD, first_line, 5'd7, SCOPE_WAVEFRONT));
    while (u_l2.reads == reads_before) begin
      tick(1);
    end
    tick(10);
    $display("r6_reset_read_outstanding: read sent, reset at cycle %0d", cycle);
    pulse_reset(3);
    wait_up();

    // a fill with no read outstanding, then a miss to another line
    u_l2.inject_stray_fill(rng.line_bits());
    u_l2.set_timing(5, 20, 1, 4);
    send(full_line(OP_LOAD, other_line, 5'd7, SCOPE_WAVEFRONT));
    send(full_line(OP_LOAD, first_line, 5'd7, SCOPE_WAVEFRONT));
    wait_idle();
    $display("r6_reset_read_outstanding: %0d fills discarded by the L2 at reset", u_l2.fills_discarded);
    fill_storm("r6_reset_read_outstanding", 1'b0);
    end_test("r6_reset_read_outstanding");
  endtask

  task automatic case_fill_with_read();
    begin_test("case_fill_with_read");
    fill_storm("case_fill_with_read", 1'b1);
    end_test("case_fill_with_read");
  endtask

  // Random single-line traffic with an offer in every cycle, reset in the middle.
  task automatic reset_in_traffic(string name, int low_edges);
    longint unsigned wait_cycles;
    make_pools(8, 3);
    u_l2.set_timing(1, 30, 1, 10);
    for (int k = 0; k < 300; k++) begin
      instruction_t instr;
      instr = random_instruction(1'b1);
      send(instr);
    end
    wait_cycles = 40 + rng.range(0, 60);
    tick(int'(wait_cycles));
    $display("%s: rst_n low across %0d edges at cycle %0d, %0d accepted", name, low_edges, cycle,
             accepted);
    pulse_reset(low_edges);

    // a fill sampled at r+3, the first edge after the logic leaves reset
    do begin
      @(posedge clk);
      #1ps;
    end while (!(logic_reset_q && stage3));
    u_l2.inject_stray_fill(rng.line_bits());

    // the offer waiting since reset is taken at the edge where ready rises,
    // and a fill comes in the cycle after
    wait_up();
    u_l2.inject_stray_fill(rng.line_bits());
    if (!offered_at_up || !taken_at_up) begin
      fail($sformatf("%s: offer %0d at the edge where ready rose, taken %0d", name, offered_at_up,
                     taken_at_up));
    end
    while (send_queue.size() > 0) begin
      tick(200);
      $display("%s: %0d accepted, %0d beats checked after reset", name, accepted, beats_checked);
    end
    wait_idle();
  endtask

  // Victims by pseudo-LRU in one set, with dirty ways, from the state left by reset.
  task automatic plru_probe(string name, int set);
    logic [40:0] lines[$];
    send(config_ctrl(1'b0, 1'b1));
    for (int t = 0; t < 4; t++) begin
      lines.push_back(line_at(REGION_A + 35'h200 + 35'(t), set));
    end
    load_lines(lines, 5'd1);
    send(words(OP_STORE_W, lines[0], 0, 3, 5'd1, SCOPE_WAVEFRONT));
    send(words(OP_STORE_B, lines[2], 9, 2, 5'd1, SCOPE_WAVEFRONT));
    send(full_line(OP_LOAD, lines[1], 5'd1, SCOPE_WAVEFRONT));
    for (int t = 4; t < 9; t++) begin
      send(full_line(OP_LOAD, line_at(REGION_A + 35'h200 + 35'(t), set), 5'd1, SCOPE_WAVEFRONT));
      send(words(OP_STORE_W, line_at(REGION_A + 35'h200 + 35'(t - 4), set), t, 2, 5'd1,
                 SCOPE_WAVEFRONT));
    end
    wait_idle();
    $display("%s: pseudo-LRU victims in set %0d checked", name, set);
  endtask

  // Reset while the miss unit walks dirty lines on slow credits.
  task automatic reset_in_walk(string name, bit wrap);
    send(config_ctrl(1'b0, 1'b1));
    for (int k = 0; k < 24; k++) begin
      send(words(OP_STORE_W, line_at(REGION_A + 35'h300 + 35'(k % 3), 8 + k), k, 3, 5'(k),
                 SCOPE_WAVEFRONT));
    end
    load_lines('{line_at(REGION_A + 35'h300, 8)}, 5'd2);
    for (int k = 0; k < 24; k++) begin
      send(full_line(OP_LOAD, line_at(REGION_A + 35'h300 + 35'(k % 3), 8 + k), 5'(k),
                     SCOPE_WAVEFRONT));
      send(words(OP_STORE_W, line_at(REGION_A + 35'h300 + 35'(k % 3), 8 + k), 31 - k, 1, 5'(k),
                 SCOPE_WORKGROUP));
    end
    wait_idle();
    if (wrap) begin
      advance_epoch_to(63);
    end
    u_l2.set_pool(1);
    u_l2.set_timing(5, 10, 30, 30);
    wait_idle();
    send(sync_op(wrap ? OP_ACQUIRE : OP_RELEASE, SCOPE_SYSTEM, 5'd9));
    for (int k = 0; k < 8; k++) begin
      send(full_line(OP_LOAD, line_at(REGION_A + 35'h300, 8 + k), 5'd9, SCOPE_WAVEFRONT));
    end
    tick(30 * 6 + rng.range(0, 30));
    $display("%s: reset with %0d write-backs still expected", name, model.requests.size());
    pulse_reset(2);
    wait_up();
    u_l2.set_pool(8);
    u_l2.set_timing(1, 24, 1, 12);
    for (int k = 0; k < 24; k++) begin
      send(full_line(OP_LOAD, line_at(REGION_A + 35'h300 + 35'(k % 3), 8 + k), 5'(k),
                     SCOPE_WAVEFRONT));
    end
    wait_idle();
  endtask

  // Reset while load hits stream out, so the beats in flight are dropped and
  // sh_ret_data must keep the last beat sampled before the ports closed.
  task automatic reset_in_beats(string name);
    logic [40:0] lines[$];
    for (int k = 0; k < 4; k++) begin
      lines.push_back(line_at(REGION_A + 35'h600 + 35'(k), 33 + k));
    end
    for (int round = 0; round < 3; round++) begin
      int unsigned beats_before;
      load_lines(lines, 5'd3);
      for (int k = 0; k < 16; k++) begin
        send(full_line(OP_LOAD, lines[k % 4], 5'(k), SCOPE_WAVEFRONT));
      end
      beats_before = beats_checked;
      while (beats_checked < beats_before + 1 + 2 * round) begin
        @(posedge clk);
        #1ps;
      end
      $display("%s: reset after %0d beats of the stream, round %0d", name,
               beats_checked - beats_before, round);
      pulse_reset(1 + round);
      wait_up();
      wait_idle();
    end
  endtask

  task automatic r8_reset_edge();
    begin_test("r8_reset_edge");
    reset_in_beats("r8_reset_edge, load stream");
    reset_in_traffic("r8_reset_edge", 5);
    plru_probe("r8_reset_edge", 0);
    close_and_check("r8_reset_edge");
    reset_in_traffic("r8_reset_edge, one-cycle pulse", 1);
    plru_probe("r8_reset_edge, one-cycle pulse", SETS - 1);
    close_and_check("r8_reset_edge, one-cycle pulse");
    reset_in_traffic("r8_reset_edge, long pulse", 20);
    close_and_check("r8_reset_edge, long pulse");
    reset_in_walk("r8_reset_edge, release walk", 1'b0);
    close_and_check("r8_reset_edge, release walk");
    reset_in_walk("r8_reset_edge, epoch wrap", 1'b1);
    plru_probe("r8_reset_edge, epoch wrap", 0);
    end_test("r8_reset_edge");
  endtask

  // With test_mode high every flop runs on scan_clk, so the clearing after a
  // reset counts scan_clk edges. The edge checks follow clk, so they pause
  // until a reset on clk brings them back in step.
  task automatic case_test_mode_clock();
    begin_test("case_test_mode_clock");
    wait_idle();
    checks_paused = 1'b1;

    // switch while both clocks are low
    @(negedge scan_clk);
    @(negedge clk);
    test_mode = 1'b1;

    // reset across three scan_clk edges
    rst_n = 1'b0;
    repeat (3) @(negedge scan_clk);
    rst_n = 1'b1;

    // r is the next scan_clk edge
    for (int k = 0; k <= UP_EDGE; k++) begin
      @(posedge scan_clk);
      if (k < UP_EDGE && (sh_req_ready !== 1'b0 || l2_link_up !== 1'b0)) begin
        fail($sformatf("case_test_mode_clock: ready or link up at scan_clk edge r+%0d", k));
        break;
      end
      if (k == UP_EDGE && (sh_req_ready !== 1'b1 || l2_link_up !== 1'b1)) begin
        fail($sformatf("case_test_mode_clock: ready %b and link up %b at scan_clk edge r+%0d",
                       sh_req_ready, l2_link_up, k));
      end
    end
    $display("case_test_mode_clock: ready and link up at scan_clk edge r+%0d", UP_EDGE);

    // back to clk, with the reset values that the checks expect
    @(negedge scan_clk);
    @(negedge clk);
    test_mode = 1'b0;
    check_reset_values();
    checks_paused = 1'b0;
    pulse_reset(3);
    wait_up();
    end_test("case_test_mode_clock");
  endtask

  task automatic r4_empty_mask();
    logic [40:0]  present;
    instruction_t instr;
    begin_test("r4_empty_mask");
    present = line_at(REGION_A + 35'hB0, 60);
    load_lines('{present, line_at(REGION_A + 35'hB1, 61)}, 5'd8);

    // empty instructions and reserved opcodes among ordinary ones, back to back
    for (int round = 0; round < 3; round++) begin
      send(full_line(OP_LOAD, present, 5'd8, SCOPE_WAVEFRONT));
      instr = full_line(OP_LOAD, present, 5'd9, 2'(round));
      instr.mask = '0;
      send(instr);
      instr = full_line(OP_STORE_W, present, 5'd9, SCOPE_WAVEFRONT);
      instr.mask = '0;
      send(instr);
      instr = full_line(OP_STORE_B, line_at(REGION_A + 35'hB2, 62), 5'd9, SCOPE_SYSTEM);
      instr.mask = '0;
      send(instr);
      instr = sync_op(OP_FENCE, SCOPE_WAVEFRONT, 5'd9);
      instr.mask = '0;
      send(instr);
      send(config_ctrl(1'b1, 1'b0));
      send(words(OP_STORE_W, present, 4 * round, 2, 5'd9, SCOPE_WAVEFRONT));
      instr = sync_op(OP_ACQUIRE, SCOPE_AGENT, 5'd10);
      instr.mask = '0;
      send(instr);
      instr = sync_op(OP_RELEASE, SCOPE_AGENT, 5'd10);
      instr.mask = '0;
      send(instr);
      for (int op = 7; op < 16; op++) begin
        if (op != 8) begin
          instr = full_line(OP_STORE_W, present, 5'(op), 2'(op % 4));
          instr.op = 4'(op);
          instr.mask = rng.word();
          send(instr);
        end
      end
      send(full_line(OP_LOAD, present, 5'd8, SCOPE_WAVEFRONT));
      wait_idle();
      $display("r4_empty_mask: round %0d checked", round);
    end
    end_test("r4_empty_mask");
  endtask

  task automatic r7_write_through_switch();
    logic [40:0] line_x;
    begin_test("r7_write_through_switch");
    line_x = line_at(REGION_A + 35'hC0, 7);

    // bytes 0 to 3 dirty, then write-through for bytes 8 to 11, then RELEASE
    for (int round = 0; round < 2; round++) begin
      load_lines('{line_x}, 5'd11);
      send(words(OP_STORE_W, line_x, 0, 1, 5'd11, SCOPE_WAVEFRONT));
      if (round == 1) begin
        wait_idle();
      end
      send(config_ctrl(1'b1, 1'b1));
      send(words(OP_STORE_W, line_x, 2, 1, 5'd11, SCOPE_WAVEFRONT));
      send(words(OP_STORE_B, line_x, 5, 3, 5'd12, SCOPE_WORKGROUP));
      send(config_ctrl(1'b0, 1'b1));
      send(words(OP_STORE_W, line_x, 16, 1, 5'd11, SCOPE_WAVEFRONT));
      send(sync_op(OP_RELEASE, SCOPE_AGENT, 5'd11));
      send(full_line(OP_LOAD, line_x, 5'd11, SCOPE_WAVEFRONT));
      wait_idle();
      $display("r7_write_through_switch: round %0d checked", round);
    end
    end_test("r7_write_through_switch");
  endtask

  //--------------------------------------------------------------------------
  // settled cases of the specification

  task automatic case_scope_store();
    logic [40:0] line_y;
    begin_test("case_scope_store");
    line_y = line_at(REGION_A + 35'hD0, 17);
    load_lines('{line_y}, 5'd13);

    // hits of each scope, misses of system and agent scope, a system-scope fill
    send(words(OP_STORE_W, line_y, 4, 1, 5'd13, SCOPE_AGENT));
    send(words(OP_STORE_W, line_y, 5, 1, 5'd13, SCOPE_SYSTEM));
    send(words(OP_STORE_W, line_y, 6, 1, 5'd13, SCOPE_WAVEFRONT));
    send(words(OP_STORE_H, line_y, 7, 1, 5'd13, SCOPE_WORKGROUP));
    send(full_line(OP_STORE_W, line_at(REGION_A + 35'hD1, 18), 5'd13, SCOPE_SYSTEM));
    send(words(OP_STORE_B, line_at(REGION_A + 35'hD2, 18), 3, 2, 5'd13, SCOPE_AGENT));
    send(full_line(OP_LOAD, line_at(REGION_A + 35'hD3, 19), 5'd13, SCOPE_SYSTEM));
    send(sync_op(OP_RELEASE, SCOPE_SYSTEM, 5'd13));
    send(full_line(OP_LOAD, line_y, 5'd13, SCOPE_WAVEFRONT));

    // a hit on a line of an older epoch
    send(sync_op(OP_ACQUIRE, SCOPE_AGENT, 5'd13));
    send(words(OP_STORE_W, line_y, 9, 2, 5'd13, SCOPE_SYSTEM));
    send(words(OP_STORE_W, line_y, 12, 2, 5'd13, SCOPE_WAVEFRONT));
    send(full_line(OP_LOAD, line_y, 5'd14, SCOPE_SYSTEM));
    end_test("case_scope_store");
  endtask

  task automatic case_partial_replay();
    logic [40:0]  present;
    instruction_t instr;
    begin_test("case_partial_replay");
    present = line_at(REGION_A + 35'hE0, 21);
    load_lines('{present}, 5'd15);
    u_l2.set_timing(10, 30, 1, 8);

    // a miss squashes the partial stores behind it, which are issued again
    for (int round = 0; round < 3; round++) begin
      send(full_line(OP_LOAD, line_at(REGION_A + 35'hE1 + 35'(round), 22), 5'd15, SCOPE_WAVEFRONT));
      send(words(OP_STORE_B, present, 3 * round, 3, 5'd16, SCOPE_WAVEFRONT));
      send(words(OP_STORE_H, present, 3 * round + 1, 2, 5'd16, SCOPE_WAVEFRONT));
      send(words(OP_STORE_W, present, 3 * round + 2, 3, 5'd17, SCOPE_WAVEFRONT));
      send(full_line(OP_LOAD, present, 5'd15, SCOPE_WAVEFRONT));
      wait_idle();
    end

    // a full store-write buffer stops them instead
    u_l2.set_pool(1);
    u_l2.set_timing(10, 30, 40, 40);
    wait_idle();
    for (int round = 0; round < 2; round++) begin
      send(full_line(OP_STORE_W, line_at(REGION_A + 35'hE8 + 35'(round), 23), 5'd18, SCOPE_WAVEFRONT));
      send(full_line(OP_STORE_W, line_at(REGION_A + 35'hEA + 35'(round), 23), 5'd18, SCOPE_WAVEFRONT));
      send(words(OP_STORE_B, present, 10, 4, 5'd16, SCOPE_WAVEFRONT));
      send(words(OP_STORE_B, present, 10, 4, 5'd17, SCOPE_AGENT));
      instr = words(OP_STORE_H, present, 20, 6, 5'd16, SCOPE_WAVEFRONT);
      send(instr);
      send(full_line(OP_LOAD, present, 5'd15, SCOPE_WAVEFRONT));
      wait_idle();
    end
    u_l2.set_pool(8);
    u_l2.set_timing(1, 24, 1, 12);
    wait_idle();

    // write-through partial stores, each followed at once by a load
    send(config_ctrl(1'b1, 1'b1));
    for (int k = 0; k < 4; k++) begin
      send(words(OP_STORE_B, present, 24 + k, 2, 5'd19, SCOPE_WAVEFRONT));
      send(words(OP_LOAD, present, 24, 8, 5'd19, SCOPE_WAVEFRONT));
    end
    send(config_ctrl(1'b0, 1'b1));
    end_test("case_partial_replay");
  endtask

  // A store and, right behind it, a load miss that evicts or refetches the stored line.
  task automatic case_store_then_evict();
    logic [40:0] lines[$];
    begin_test("case_store_then_evict");
    send(config_ctrl(1'b0, 1'b1));
    for (int round = 0; round < 4; round++) begin
      logic [40:0] fresh;
      logic [40:0] victim;
      lines.delete();
      for (int t = 0; t < 4; t++) begin
        lines.push_back(line_at(REGION_A + 35'h400 + 35'(8 * round + t), 44 + round));
      end
      load_lines(lines, 5'd24);
      fresh = line_at(REGION_A + 35'h404 + 35'(8 * round), 44 + round);

      // stale line: the load misses on the way the store has just dirtied
      send(sync_op(OP_ACQUIRE, SCOPE_AGENT, 5'd24));
      if (round[0]) begin
        send(full_line(OP_STORE_W, lines[1], 5'd24, SCOPE_WAVEFRONT));
      end else begin
        send(words(OP_STORE_B, lines[1], 3, 5, 5'd24, SCOPE_WAVEFRONT));
      end
      send(full_line(OP_LOAD, lines[1], 5'd25, SCOPE_WAVEFRONT));
      wait_idle();

      // full set: the pseudo-LRU victim is the line stored one slot before
      load_lines('{lines[0], lines[2], lines[3]}, 5'd24);
      victim = line_at(model.tag[44 + round][model.choose_victim(44 + round, fresh[40:6])],
                       44 + round);
      if (round[1]) begin
        send(full_line(OP_STORE_W, victim, 5'd24, SCOPE_WORKGROUP));
      end else begin
        send(words(OP_STORE_H, victim, 6, 7, 5'd24, SCOPE_WORKGROUP));
      end
      send(full_line(OP_LOAD, fresh, 5'd25, SCOPE_WAVEFRONT));
      send(full_line(OP_LOAD, victim, 5'd25, SCOPE_WAVEFRONT));
      wait_idle();
      $display("case_store_then_evict: round %0d checked", round);
    end
    end_test("case_store_then_evict");
  endtask

  // Pseudo-LRU victims, dirty ways and write-backs in every set and way.
  task automatic case_every_set();
    begin_test("case_every_set");
    send(config_ctrl(1'b0, 1'b1));
    for (int set = 0; set < SETS; set++) begin
      logic [40:0] lines[6];
      foreach (lines[t]) begin
        lines[t] = line_at(REGION_A + 35'h500 + 35'(t), set);
      end
      for (int t = 0; t < 4; t++) begin
        send(full_line(OP_LOAD, lines[t], 5'(set), SCOPE_WAVEFRONT));
      end
      for (int k = 0; k < 3; k++) begin
        send(words(OP_STORE_W, lines[rng.range(0, 3)], rng.range(0, 28), 3, 5'(set),
                   SCOPE_WAVEFRONT));
        send(full_line(OP_LOAD, lines[rng.range(0, 3)], 5'(set), SCOPE_WAVEFRONT));
      end
      send(full_line(OP_LOAD, lines[4], 5'(set), SCOPE_WAVEFRONT));
      send(words(OP_STORE_B, lines[rng.range(0, 4)], rng.range(0, 28), 4, 5'(set),
                 SCOPE_WORKGROUP));
      send(full_line(OP_LOAD, lines[5], 5'(set), SCOPE_WAVEFRONT));
      send(full_line(OP_LOAD, lines[rng.range(0, 5)], 5'(set), SCOPE_WAVEFRONT));
      wait_queue(16);
      if (set % 16 == 15) begin
        $display("case_every_set: sets up to %0d sent, %0d pseudo-LRU victims so far", set,
                 model.lru_victims);
      end
    end
    send(sync_op(OP_RELEASE, SCOPE_AGENT, 5'd27));
    end_test("case_every_set");
  endtask

  function automatic bit set_current(int set);
    for (int w = 0; w < WAYS; w++) begin
      if (!model.valid[set][w] || model.line_epoch[set][w] != model.epoch) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Each tree bit of every set is set both ways by a load, then a store to
  // another way and a load in the other half, and a miss follows. Stores must
  // leave the tree alone. Every way is dirty first, so the victim shows in the
  // address of its write-back.
  task automatic case_plru_every_set();
    int unsigned fresh;
    int          touches[4][3];
    begin_test("case_plru_every_set");
    touches = '{'{0, 1, 2}, '{1, 0, 3}, '{2, 3, 0}, '{3, 2, 1}};
    fresh = 0;
    send(config_ctrl(1'b0, 1'b1));
    for (int set = 0; set < SETS; set++) begin

      // fill every way with a line of the current epoch
      for (int round = 0; !set_current(set); round++) begin
        if (round == 8) begin
          fail($sformatf("case_plru_every_set: set %0d not filled after %0d rounds", set, round));
          break;
        end
        for (int t = 0; t < 4; t++) begin
          send(full_line(OP_LOAD, line_at(REGION_A + 35'h700 + 35'(fresh + t), set), 5'(set),
                         SCOPE_WAVEFRONT));
        end
        fresh += 4;
        wait_queue(0);
      end

      foreach (touches[k]) begin
        logic [40:0] way_line[WAYS];
        wait_queue(0);
        for (int w = 0; w < WAYS; w++) begin
          way_line[w] = line_at(model.tag[set][w], set);
          send(words(OP_STORE_W, way_line[w], 4 * k + w, 1, 5'(set), SCOPE_WAVEFRONT));
        end
        send(full_line(OP_LOAD, way_line[touches[k][0]], 5'(set), SCOPE_WAVEFRONT));
        send(words(OP_STORE_B, way_line[touches[k][1]], 20 + k, 2, 5'(set), SCOPE_WAVEFRONT));
        send(full_line(OP_LOAD, way_line[touches[k][2]], 5'(set), SCOPE_WAVEFRONT));
        send(full_line(OP_LOAD, line_at(REGION_A + 35'h700 + 35'(fresh), set), 5'(set),
                       SCOPE_WAVEFRONT));
        fresh++;
      end
      if (set % 16 == 15) begin
        $display("case_plru_every_set: sets up to %0d sent, %0d pseudo-LRU victims so far", set,
                 model.lru_victims);
      end
    end
    end_test("case_plru_every_set");
  endtask

  // Pairs of lines whose tags differ in one bit, for every tag bit up to bit
  // 34 (address bit 47), each pair in a set of its own: a walking one against
  // tag 0, then a walking zero against the all-ones tag, each pass from a
  // reset block. Both lines of a pair miss once and then hit. After an
  // ACQUIRE, a store of wavefront scope dirties every stale line, and the
  // load miss that follows must take that line's own way as its victim, so
  // that its dirty bytes are written back before the read. A compare that
  // drops a tag bit picks another way: the write-back goes missing or names
  // the other line, and the load returns bytes without the store.
  task automatic case_tag_bits();
    begin_test("case_tag_bits");
    for (int pass = 0; pass < 2; pass++) begin
      logic [40:0] lines[$];
      int unsigned reads_before;
      int unsigned writes_before;

      // an empty cache, so that a wrong victim is an invalid way or the pair's other line
      reset_block(8);
      send(config_ctrl(1'b0, 1'b1));
      for (int b = 0; b < $bits(REGION_A); b++) begin
        logic [34:0] one;
        one = 35'(1) << b;
        lines.push_back(line_at((pass == 0) ? one : ~35'(0), b));
        lines.push_back(line_at((pass == 0) ? 35'(0) : ~one, b));
      end
      reads_before = u_l2.reads;
      writes_before = u_l2.writes;

      // every line misses once, then hits
      load_lines(lines, 5'd9);
      load_lines(lines, 5'd10);

      // stale lines, each dirtied by a store hit, each loaded again
      send(sync_op(OP_ACQUIRE, SCOPE_AGENT, 5'd9));
      foreach (lines[k]) begin
        send(words(OP_STORE_W, lines[k], 4 * (k % 8), 4, 5'd9, SCOPE_WAVEFRONT));
      end
      load_lines(lines, 5'd10);

      if (u_l2.reads - reads_before != 2 * lines.size() ||
          u_l2.writes - writes_before != lines.size()) begin
        fail($sformatf("case_tag_bits: pass %0d made %0d reads and %0d write-backs, expected %0d and %0d",
                       pass, u_l2.reads - reads_before, u_l2.writes - writes_before,
                       2 * lines.size(), lines.size()));
      end
      $display("case_tag_bits: pass %0d, %0d lines, %0d reads and %0d write-backs", pass,
               lines.size(), u_l2.reads - reads_before, u_l2.writes - writes_before);
    end
    end_test("case_tag_bits");
  endtask

  // worked coalescing example, lane 6 inactive
  task automatic case_coalescer_example();
    instruction_t instr;
    logic [47:0]  addresses[7];
    begin_test("case_coalescer_example");
    addresses = '{48'h1000, 48'h2004, 48'h1008, 48'h2000, 48'h3000, 48'h107C, 48'h1000};
    instr = blank(OP_LOAD, SCOPE_WAVEFRONT, 5'd26);
    instr.mask = 32'h0000_003F;
    foreach (addresses[i]) begin
      instr.addr[48*i +: 48] = addresses[i];
    end
    send(instr);
    wait_idle();
    if (model.lines.size() != 3 || model.lines[0].mask != 32'h25 || model.lines[1].mask != 32'h0A ||
        model.lines[2].mask != 32'h10 || model.lines[0].line_addr != 41'h20 ||
        model.lines[1].line_addr != 41'h40 || model.lines[2].line_addr != 41'h60) begin
      fail("case_coalescer_example: the model does not give the three expected lines");
    end
    instr.op = OP_STORE_W;
    instr.data = rng.line_bits();
    send(instr);
    instr.op = OP_LOAD;
    instr.mask = 32'h0000_007F;
    send(instr);
    end_test("case_coalescer_example");
  endtask

  task automatic case_byte_collision();
    logic [40:0]  line_z;
    logic [40:0]  line_z2;
    instruction_t instr;
    begin_test("case_byte_collision");
    line_z = line_at(REGION_A + 35'hF0, 25);
    line_z2 = line_at(REGION_A + 35'hF1, 25);
    load_lines('{line_z, line_z2}, 5'd20);

    // each of eight bytes written by four lanes
    instr = blank(OP_STORE_B, SCOPE_WAVEFRONT, 5'd20);
    instr.mask = '1;
    for (int i = 0; i < LANES; i++) begin
      instr.addr[48*i +: 48] = {line_z, 7'(i % 8)};
      instr.data[32*i +: 32] = rng.word();
    end
    send(instr);

    // half-words with addr[0] set, four lanes each
    instr = blank(OP_STORE_H, SCOPE_WAVEFRONT, 5'd20);
    instr.mask = 32'h7FFF_FFFF;
    for (int i = 0; i < LANES; i++) begin
      instr.addr[48*i +: 48] = {line_z, 7'(8 + 2 * (i % 4) + (i / 16))};
      instr.data[32*i +: 32] = rng.word();
    end
    send(instr);

    // one word from every lane, then words and bytes over two lines
    instr = blank(OP_STORE_W, SCOPE_WAVEFRONT, 5'd21);
    instr.mask = '1;
    for (int i = 0; i < LANES; i++) begin
      instr.addr[48*i +: 48] = {line_z, 5'd5, 2'(i)};
      instr.data[32*i +: 32] = rng.word();
    end
    send(instr);
    instr = blank(OP_STORE_B, SCOPE_WAVEFRONT, 5'd22);
    instr.mask = 32'hFFFF_0FFF;
    for (int i = 0; i < LANES; i++) begin
      instr.addr[48*i +: 48] = {i[0] ? line_z2 : line_z, 5'(8 + i % 3), 2'(i / 8)};
      instr.data[32*i +: 32] = rng.word();
    end
    send(instr);

    // collisions in a store miss and in a write-through
    instr.op = OP_STORE_H;
    for (int i = 0; i < LANES; i++) begin
      instr.addr[48*i +: 48] = {line_at(REGION_A + 35'hF2, 26), 5'(i % 2), 2'(i % 4)};
    end
    send(instr);
    instr.op = OP_STORE_W;
    instr.scope = SCOPE_AGENT;
    for (int i = 0; i < LANES; i++) begin
      instr.addr[48*i +: 48] = {line_z2, 5'(20 + i % 5), 2'(i % 4)};
    end
    send(instr);
    send(full_line(OP_LOAD, line_z, 5'd20, SCOPE_WAVEFRONT));
    send(full_line(OP_LOAD, line_z2, 5'd20, SCOPE_WAVEFRONT));
    send(full_line(OP_LOAD, line_at(REGION_A + 35'hF2, 26), 5'd20, SCOPE_WAVEFRONT));
    end_test("case_byte_collision");
  endtask

  //--------------------------------------------------------------------------
  // counterexamples of the protocol models, one case file each in tests/cases

  localparam logic [40:0] CASE_A = 41'h45;
  localparam logic [40:0] CASE_B = 41'h49;

  // one lane of one line, word 0
  function automatic instruction_t lane0(logic [3:0] op, logic [40:0] line_addr, logic [6:0] offset,
                                         logic [31:0] data, logic [4:0] wave, logic [1:0] scope);
    instruction_t instr;
    instr = blank(op, scope, wave);
    instr.mask = 32'h1;
    instr.addr[47:0] = {line_addr, offset};
    instr.data[31:0] = data;
    return instr;
  endfunction

  // reset the block once it is idle, with the given number of credits granted
  // after the link comes up
  task automatic reset_block(int unsigned credits);
    wait_idle();
    u_l2.set_pool(credits);
    pulse_reset(2);
    wait_up();
    u_l2.set_timing(1, 24, 1, 12);
  endtask

  // Each case starts from a reset block, as its file assumes.
  task automatic begin_case(string name, int unsigned credits);
    begin_test(name);
    reset_block(credits);
  endtask

  task automatic protocol_gap_reissue();
    begin_case("protocol_gap_reissue", 8);
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_STORE_B, CASE_A, 7'd0, 32'h5A, 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    end_test("protocol_gap_reissue");
  endtask

  task automatic protocol_r1_release();
    begin_case("protocol_r1_release", 8);
    send(lane0(OP_STORE_W, CASE_A, 7'd0, rng.word(), 5'd1, SCOPE_WAVEFRONT));
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    wait_idle();
    send(lane0(OP_STORE_W, CASE_A, 7'd0, rng.word(), 5'd0, SCOPE_WAVEFRONT));
    send(sync_op(OP_RELEASE, SCOPE_AGENT, 5'd0));
    send(lane0(OP_LOAD, CASE_B, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    end_test("protocol_r1_release");
  endtask

  task automatic protocol_r1_wrap();
    begin_case("protocol_r1_wrap", 8);
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_STORE_W, CASE_A, 7'd0, rng.word(), 5'd1, SCOPE_WAVEFRONT));
    advance_epoch_to(63);
    send(sync_op(OP_ACQUIRE, SCOPE_AGENT, 5'd0));
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_LOAD, CASE_B, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    wait_idle();
    if (model.epoch_wraps == 0) begin
      fail("protocol_r1_wrap: the epoch did not wrap");
    end
    end_test("protocol_r1_wrap");
  endtask

  task automatic protocol_r2_store_reuse();
    begin_case("protocol_r2_store_reuse", 8);
    u_l2.set_timing(100, 100, 1, 12);
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_STORE_W, CASE_A, 7'd0, 32'h1122_3344, 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(sync_op(OP_RELEASE, SCOPE_AGENT, 5'd0));
    wait_idle();
    if (u_l2.read_line(CASE_A)[31:0] !== 32'h1122_3344) begin
      fail("protocol_r2_store_reuse: the L2 word of A is not 0x11223344");
    end
    end_test("protocol_r2_store_reuse");
  endtask

  task automatic protocol_r3_store_miss_buffer();
    longint unsigned ready_low_before;
    begin_case("protocol_r3_store_miss_buffer", 2);
    u_l2.set_timing(5, 10, 50, 50);
    ready_low_before = ready_low_samples;
    send(lane0(OP_STORE_B, CASE_A, 7'd0, rng.word(), 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_STORE_W, CASE_A, 7'd0, rng.word(), 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_STORE_W, CASE_A, 7'd0, rng.word(), 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_STORE_W, CASE_B, 7'd0, rng.word(), 5'd0, SCOPE_WAVEFRONT));
    for (int k = 0; k < 4; k++) begin
      send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'(k), SCOPE_WAVEFRONT));
    end
    wait_idle();
    $display("protocol_r3_store_miss_buffer: sh_req_ready low for %0d offered cycles",
             ready_low_samples - ready_low_before);
    u_l2.set_pool(8);
    u_l2.set_timing(1, 24, 1, 12);
    end_test("protocol_r3_store_miss_buffer");
  endtask

  task automatic protocol_r5_fence();
    begin_case("protocol_r5_fence", 8);
    watchdog_cycles = 1000;
    send(lane0(OP_STORE_W, CASE_A, 7'd0, rng.word(), 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_LOAD, CASE_B, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(sync_op(OP_FENCE, SCOPE_WAVEFRONT, 5'd0));
    send(lane0(OP_STORE_W, CASE_A, 7'd0, rng.word(), 5'd0, SCOPE_WAVEFRONT));
    wait_idle();
    for (int round = 0; round < 2; round++) begin
      send(lane0(OP_STORE_W, CASE_A, 7'd0, rng.word(), 5'd0, SCOPE_WAVEFRONT));
      send(sync_op(round == 0 ? OP_FENCE : OP_RELEASE, SCOPE_AGENT, 5'd0));
      send(lane0(OP_STORE_W, CASE_A, 7'd0, rng.word(), 5'd0, SCOPE_WAVEFRONT));
    end
    wait_idle();
    watchdog_cycles = 4000;
    end_test("protocol_r5_fence");
  endtask

  task automatic protocol_r6_stale_fill();
    int unsigned reads_before;
    begin_case("protocol_r6_stale_fill", 8);
    u_l2.set_timing(300, 300, 1, 12);
    reads_before = u_l2.reads;
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    while (u_l2.reads == reads_before) begin
      tick(1);
    end
    pulse_reset(2);
    wait_up();
    u_l2.inject_stray_fill(rng.line_bits());
    u_l2.set_timing(1, 24, 1, 12);
    send(lane0(OP_LOAD, CASE_B, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    end_test("protocol_r6_stale_fill");
  endtask

  task automatic protocol_r7_write_through();
    begin_case("protocol_r7_write_through", 8);
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_STORE_W, CASE_A, 7'd0, rng.word(), 5'd0, SCOPE_WAVEFRONT));
    send(config_ctrl(1'b1, 1'b1));
    send(lane0(OP_STORE_W, CASE_A, 7'd8, rng.word(), 5'd0, SCOPE_WAVEFRONT));
    send(sync_op(OP_RELEASE, SCOPE_AGENT, 5'd0));
    wait_idle();
    if (u_l2.read_line(CASE_A)[95:0] !== model.read_program(CASE_A)[95:0]) begin
      fail("protocol_r7_write_through: the L2 does not hold both stored words of A");
    end
    end_test("protocol_r7_write_through");
  endtask

  // one active lane, lane i on word i of the line
  function automatic instruction_t lane_on_word(logic [3:0] op, logic [40:0] line_addr, int lane,
                                                logic [31:0] data, logic [4:0] wave,
                                                logic [1:0] scope);
    instruction_t instr;
    instr = blank(op, scope, wave);
    instr.mask[lane] = 1'b1;
    instr.addr[48*lane +: 48] = {line_addr, 5'(lane), 2'b00};
    instr.data[32*lane +: 32] = data;
    return instr;
  endfunction

  task automatic protocol_r1_fill_replay();
    logic [31:0] word_a;
    logic [31:0] word_b;
    int unsigned reads_before;
    int unsigned last;
    begin_case("protocol_r1_fill_replay", 8);
    word_a = u_l2.read_line(CASE_A)[31:0];
    word_b = u_l2.read_line(CASE_B)[31:0];
    if (word_a === word_b) begin
      fail("protocol_r1_fill_replay: the L2 holds the same word at A and B");
    end
    reads_before = u_l2.reads;

    // load miss with a second load squashed behind it
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_LOAD, CASE_B, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    wait_idle();
    last = model.instruction_count;
    check_stream("protocol_r1_fill_replay", last - 1, 2);

    // each load its own L2 word, one read each
    if (lane0_word[last - 1] !== word_a || lane0_word[last] !== word_b) begin
      fail($sformatf("protocol_r1_fill_replay: loads returned %h and %h, expected %h and %h",
                     lane0_word[last - 1], lane0_word[last], word_a, word_b));
    end
    if (u_l2.reads - reads_before != 2) begin
      fail($sformatf("protocol_r1_fill_replay: %0d reads, expected 2", u_l2.reads - reads_before));
    end
    $display("protocol_r1_fill_replay: %0d reads for the two loads", u_l2.reads - reads_before);
    end_test("protocol_r1_fill_replay");
  endtask

  task automatic protocol_r2_line_hold();
    instruction_t store;
    logic [31:0]  word_a;
    int unsigned  last;
    begin_case("protocol_r2_line_hold", 8);
    u_l2.set_timing(100, 100, 1, 12);
    word_a = u_l2.read_line(CASE_A)[31:0];

    // two misses, a full store of B held behind them, two loads behind the store
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_LOAD, CASE_B, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    store = full_line(OP_STORE_W, CASE_B, 5'd0, SCOPE_WAVEFRONT);
    for (int i = 0; i < LANES; i++) begin
      store.data[32*i +: 32] = 32'h1122_0000 + 32'(i);
    end
    send(store);
    send(lane0(OP_LOAD, CASE_B, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    wait_idle();
    last = model.instruction_count;

    // the later loads see the store and the L2 word of A
    $display("protocol_r2_line_hold: second LOAD B returned %h, second LOAD A %h",
             lane0_word[last - 1], lane0_word[last]);
    if (lane0_word[last - 1] !== 32'h1122_0000 || lane0_word[last] !== word_a) begin
      fail($sformatf("protocol_r2_line_hold: loads returned %h and %h, expected 11220000 and %h",
                     lane0_word[last - 1], lane0_word[last], word_a));
    end
    u_l2.set_timing(1, 24, 1, 12);
    end_test("protocol_r2_line_hold");
  endtask

  task automatic protocol_r5_squashed_store();
    int worst;
    begin_case("protocol_r5_squashed_store", 8);

    // RELEASE, then a store miss squashed behind it
    send(sync_op(OP_RELEASE, SCOPE_AGENT, 5'd0));
    send(lane0(OP_STORE_W, CASE_B, 7'd0, rng.word(), 5'd0, SCOPE_WAVEFRONT));
    wait_idle();
    check_stream("protocol_r5_squashed_store", model.instruction_count - 1, 2);

    // nothing of wave 0 is left outstanding
    worst = 0;
    latency_case("FENCE after the squashed store", sync_op(OP_FENCE, SCOPE_WAVEFRONT, 5'd0),
                 HIT_LATENCY, worst);
    end_test("protocol_r5_squashed_store");
  endtask

  task automatic protocol_gap_partial_hit();
    logic [31:0] word_a;
    int          worst;
    begin_case("protocol_gap_partial_hit", 8);
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    wait_idle();
    word_a = lane0_word[model.instruction_count];

    // partial store hit and a load of the same word back to back
    worst = 0;
    send(lane0(OP_STORE_B, CASE_A, 7'd0, 32'h5A, 5'd1, SCOPE_WAVEFRONT));
    latency_case("load behind a partial store hit",
                 lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT), AFTER_PARTIAL, worst);
    check_stream("protocol_gap_partial_hit", model.instruction_count - 1, 2);
    if (lane0_word[model.instruction_count] !== {word_a[31:8], 8'h5A}) begin
      fail($sformatf("protocol_gap_partial_hit: load returned %h, expected %h",
                     lane0_word[model.instruction_count], {word_a[31:8], 8'h5A}));
    end
    end_test("protocol_gap_partial_hit");
  endtask

  task automatic protocol_squash_issue();
    logic [31:0] word_b;
    int unsigned last;
    begin_case("protocol_squash_issue", 8);
    word_b = u_l2.read_line(CASE_B)[31:0];
    request_log.delete();
    log_requests = 1'b1;

    // partial store miss, a load squashed behind it, and a second partial store miss
    send(lane0(OP_STORE_B, CASE_A, 7'd0, rng.word(), 5'd1, SCOPE_WAVEFRONT));
    send(lane0(OP_LOAD, CASE_B, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_STORE_B, CASE_A, 7'd1, rng.word(), 5'd1, SCOPE_WAVEFRONT));
    wait_idle();
    log_requests = 1'b0;
    last = model.instruction_count;
    check_stream("protocol_squash_issue", last - 2, 3);

    // link order: write A byte 0, read B, write A byte 1
    foreach (request_log[k]) begin
      $display("protocol_squash_issue: cycle %0d %s", request_log[k].cycle,
               request_text(request_log[k].write, 1'b0, request_log[k].line_addr,
                            request_log[k].be));
    end
    if (request_log.size() != 3) begin
      fail($sformatf("protocol_squash_issue: %0d requests, expected 3", request_log.size()));
    end else if (!(request_log[0].write && request_log[0].line_addr == CASE_A &&
                   request_log[0].be == 128'h1) ||
                 !(!request_log[1].write && request_log[1].line_addr == CASE_B) ||
                 !(request_log[2].write && request_log[2].line_addr == CASE_A &&
                   request_log[2].be == 128'h2)) begin
      fail("protocol_squash_issue: requests not in the order write A byte 0, read B, write A byte 1");
    end
    if (lane0_word[last - 1] !== word_b) begin
      fail($sformatf("protocol_squash_issue: LOAD B returned %h, expected %h", lane0_word[last - 1],
                     word_b));
    end
    end_test("protocol_squash_issue");
  endtask

  task automatic protocol_done_release();
    int unsigned last;
    begin_case("protocol_done_release", 8);
    watchdog_cycles = 1000;
    request_log.delete();
    log_requests = 1'b1;

    // partial store miss, RELEASE and a load back to back
    send(lane0(OP_STORE_B, CASE_A, 7'd0, rng.word(), 5'd1, SCOPE_WAVEFRONT));
    send(sync_op(OP_RELEASE, SCOPE_AGENT, 5'd0));
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    wait_idle();
    log_requests = 1'b0;
    watchdog_cycles = 4000;
    last = model.instruction_count;
    check_stream("protocol_done_release", last - 2, 3);

    // one RELEASE beat after the write of A, then the load
    if (request_log.size() == 0 || !request_log[0].write ||
        first_beat_cycle[last - 1] <= request_log[0].cycle ||
        first_beat_cycle[last] <= first_beat_cycle[last - 1]) begin
      fail("protocol_done_release: the RELEASE beat does not come between the write of A and the load beat");
    end
    $display("protocol_done_release: write of A at cycle %0d, RELEASE beat at %0d, load beat at %0d",
             request_log.size() > 0 ? request_log[0].cycle : 0, first_beat_cycle[last - 1],
             first_beat_cycle[last]);
    end_test("protocol_done_release");
  endtask

  task automatic protocol_drain_fence();
    int unsigned last;
    begin_case("protocol_drain_fence", 2);
    u_l2.set_timing(1, 24, 200, 200);
    request_log.delete();
    log_requests = 1'b1;

    // three store misses of one wave on two credits, then its FENCE
    for (int lane = 0; lane < 3; lane++) begin
      send(lane_on_word(OP_STORE_W, CASE_B, lane, rng.word(), 5'd0, SCOPE_WAVEFRONT));
    end
    send(sync_op(OP_FENCE, SCOPE_WAVEFRONT, 5'd0));
    wait_idle();
    log_requests = 1'b0;
    last = model.instruction_count;

    // the third write waits for a returned credit, the FENCE for the third write
    if (request_log.size() != 3) begin
      fail($sformatf("protocol_drain_fence: %0d requests, expected 3", request_log.size()));
    end else begin
      $display("protocol_drain_fence: writes at cycles %0d, %0d and %0d, FENCE beat at %0d",
               request_log[0].cycle, request_log[1].cycle, request_log[2].cycle,
               first_beat_cycle[last]);
      if (request_log[2].cycle < request_log[1].cycle + 150) begin
        fail("protocol_drain_fence: the third write did not wait for a returned credit");
      end
      if (first_beat_cycle[last] <= request_log[2].cycle) begin
        fail("protocol_drain_fence: the FENCE beat came before the third write was sent");
      end
    end
    u_l2.set_pool(8);
    u_l2.set_timing(1, 24, 1, 12);
    end_test("protocol_drain_fence");
  endtask

  task automatic protocol_walk_credit();
    instruction_t store;
    logic [7:0]   byte0;
    logic [7:0]   byte1;
    int unsigned  last;
    begin_case("protocol_walk_credit", 2);

    // fill A and B, then a walk of A whose credit the L2 keeps
    send(lane0(OP_LOAD, CASE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_LOAD, CASE_B, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    wait_idle();
    u_l2.set_pool(1);
    byte0 = rng.word()[7:0];
    send(lane0(OP_STORE_B, CASE_A, 7'd0, {24'h0, byte0}, 5'd1, SCOPE_WAVEFRONT));
    send(sync_op(OP_RELEASE, SCOPE_AGENT, 5'd0));
    wait_idle();
    if (credit_count != 1) begin
      fail($sformatf("protocol_walk_credit: %0d credits before the second walk, expected 1",
                     credit_count));
    end

    // two dirty lines on one credit, the next one returned 100 cycles later
    u_l2.set_timing(1, 24, 100, 100);
    request_log.delete();
    log_requests = 1'b1;
    store = full_line(OP_STORE_W, CASE_B, 5'd0, SCOPE_WAVEFRONT);
    send(store);
    byte1 = rng.word()[7:0];
    send(lane0(OP_STORE_B, CASE_A, 7'd1, {16'h0, byte1, 8'h0}, 5'd1, SCOPE_WAVEFRONT));
    send(sync_op(OP_RELEASE, SCOPE_AGENT, 5'd0));
    wait_idle();
    log_requests = 1'b0;
    last = model.instruction_count;

    // the second write-back waits for the credit, the beat for both
    if (request_log.size() != 2) begin
      fail($sformatf("protocol_walk_credit: %0d requests in the second walk, expected 2",
                     request_log.size()));
    end else begin
      $display("protocol_walk_credit: write-backs at cycles %0d and %0d, RELEASE beat at %0d",
               request_log[0].cycle, request_log[1].cycle, first_beat_cycle[last]);
      if (request_log[1].cycle < request_log[0].cycle + 90) begin
        fail("protocol_walk_credit: the second write-back did not wait for the returned credit");
      end
      if (first_beat_cycle[last] <= request_log[1].cycle) begin
        fail("protocol_walk_credit: the RELEASE beat came before the second write-back");
      end
    end

    // stored bytes in the L2
    if (u_l2.read_line(CASE_A)[15:0] !== {byte1, byte0} ||
        u_l2.read_line(CASE_B) !== store.data) begin
      fail("protocol_walk_credit: the L2 lines of A and B do not hold the stored bytes");
    end
    u_l2.set_pool(8);
    u_l2.set_timing(1, 24, 1, 12);
    end_test("protocol_walk_credit");
  endtask

  //--------------------------------------------------------------------------
  // store rule with the credit counter at zero

  // Four credits go to two fills and a RELEASE walk of two lines, and none
  // comes back, so the counter stays at zero for the local stores that follow.
  task automatic case_store_credit_zero();
    localparam logic [40:0] LINE_A = 41'h100;
    localparam logic [40:0] LINE_B = 41'h141;
    int unsigned     first;
    int unsigned     sent_before;
    int unsigned     accepted_before;
    longint unsigned ready_low;
    longint unsigned start;

    // Wait for the four credits of the new link before the L2 holds back
    // returns. begin_case can come back before the reset has reached the
    // synchronizer, while the counter still shows the old credits.
    start = cycle;
    begin_case("case_store_credit_zero", 4);
    while (up_cycle <= start || credit_count < 4) begin
      tick(1);
    end
    u_l2.set_pool(0);
    send(lane0(OP_LOAD, LINE_A, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(lane0(OP_LOAD, LINE_B, 7'd0, '0, 5'd0, SCOPE_WAVEFRONT));
    send(full_line(OP_STORE_W, LINE_A, 5'd0, SCOPE_WAVEFRONT));
    send(full_line(OP_STORE_W, LINE_B, 5'd0, SCOPE_WAVEFRONT));
    send(sync_op(OP_RELEASE, SCOPE_AGENT, 5'd0));
    wait_idle();
    if (credit_count != 0) begin
      fail($sformatf("case_store_credit_zero: %0d credits left after the walk", credit_count));
    end

    // local full-line hits, one accepted at every edge and nothing sent
    first = model.instruction_count + 1;
    sent_before = u_l2.reads + u_l2.writes;
    ready_low = ready_low_samples;
    for (int k = 0; k < 64; k++) begin
      send(full_line(OP_STORE_W, k[0] ? LINE_B : LINE_A, 5'(k), SCOPE_WAVEFRONT));
    end
    send(full_line(OP_LOAD, LINE_A, 5'd1, SCOPE_WAVEFRONT));
    send(full_line(OP_LOAD, LINE_B, 5'd2, SCOPE_WAVEFRONT));
    wait_idle();
    check_stream("case_store_credit_zero: local hits", first, 66);
    if (ready_low_samples - ready_low > (LINE_CYCLES - 1) * 65) begin
      fail($sformatf("case_store_credit_zero: sh_req_ready low for %0d offered cycles",
                     ready_low_samples - ready_low));
    end
    if (u_l2.reads + u_l2.writes != sent_before) begin
      fail("case_store_credit_zero: local store hits sent requests");
    end
    $display("case_store_credit_zero: 64 local store hits and 2 loads accepted in %0d cycles",
             accept_cycle[model.instruction_count] - accept_cycle[first] + 1);

    // A full-line write-through hit waits in the buffer while local hits of
    // other waves stream. It must be full, or its two empty slots delay them.
    first = model.instruction_count + 1;
    send(full_line(OP_STORE_W, LINE_A, 5'd31, SCOPE_AGENT));
    for (int k = 0; k < 24; k++) begin
      send(full_line(OP_STORE_W, k[0] ? LINE_A : LINE_B, 5'(k), SCOPE_WORKGROUP));
    end
    wait_queue(0);
    tick(60);
    check_stream("case_store_credit_zero: local hits behind a waiting write", first, 25);
    if (u_l2.reads + u_l2.writes != sent_before) begin
      fail("case_store_credit_zero: a request was sent with no credit");
    end
    $display("case_store_credit_zero: 25 stores accepted in %0d cycles with one write waiting",
             accept_cycle[model.instruction_count] - accept_cycle[first] + 1);
    u_l2.set_pool(1);
    wait_idle();

    // forty write-through stores, hits and misses, against one credit every seven cycles
    u_l2.set_timing(1, 24, 7, 7);
    send(config_ctrl(1'b1, 1'b1));
    sent_before = u_l2.writes;
    for (int k = 0; k < 40; k++) begin
      logic [40:0] line;
      logic [1:0]  scope;
      case (k % 4)
        0:       line = LINE_A;
        1:       line = LINE_B;
        default: line = line_at(REGION_A + 35'h300 + 35'(k % 5), 2 + k % 3);
      endcase
      scope = (k % 5 == 4) ? SCOPE_SYSTEM : 2'(k % 3);
      if (k % 3 == 0) begin
        send(words(OP_STORE_B, line, k % 24, 1 + k % 7, 5'(k), scope));
      end else begin
        send(full_line(OP_STORE_W, line, 5'(k), scope));
      end
    end
    wait_idle();
    if (u_l2.writes - sent_before != 40) begin
      fail($sformatf("case_store_credit_zero: %0d writes for 40 write-through stores",
                     u_l2.writes - sent_before));
    end
    $display("case_store_credit_zero: 40 write-through stores sent as %0d writes",
             u_l2.writes - sent_before);

    // six write-through stores with no credit, drained by six credits at once
    u_l2.set_pool(0);
    send(lane0(OP_STORE_W, LINE_B, 7'd8, rng.word(), 5'd2, SCOPE_AGENT));
    wait_idle();
    if (credit_count != 0) begin
      fail($sformatf("case_store_credit_zero: %0d credits left before the six stores",
                     credit_count));
    end
    sent_before = u_l2.writes;
    accepted_before = accepted;
    for (int k = 0; k < 6; k++) begin
      if (k[0]) begin
        send(words(OP_STORE_B, line_at(REGION_A + 35'h310, 9), 4 * k, 3, 5'(k), SCOPE_WAVEFRONT));
      end else begin
        send(full_line(OP_STORE_W, k[1] ? LINE_A : LINE_B, 5'(k), SCOPE_WAVEFRONT));
      end
    end
    tick(200);
    if (u_l2.writes != sent_before) begin
      fail("case_store_credit_zero: a write was sent with no credit");
    end
    $display("case_store_credit_zero: %0d of 6 write-through stores accepted with no credit",
             accepted - accepted_before);
    u_l2.set_pool(6);
    wait_idle();
    if (u_l2.writes - sent_before != 6) begin
      fail($sformatf("case_store_credit_zero: %0d writes for 6 write-through stores",
                     u_l2.writes - sent_before));
    end
    send(config_ctrl(1'b0, 1'b1));
    u_l2.set_pool(8);
    u_l2.set_timing(1, 24, 1, 12);
    end_test("case_store_credit_zero");
  endtask

  //--------------------------------------------------------------------------
  // runs

  task automatic run_test(string name);
    case (name)
      "workload":                  test_workload();
      "latency":                   test_latency();
      "random":                    test_random(random_count);
      "reset_mid": begin
        r8_reset_edge();
        r6_reset_read_outstanding();
        case_test_mode_clock();
      end
      "hazards": begin
        r1_stale_row();
        r2_held_store();
        r3_store_miss_credits();
        r5_fence_younger_store();
        case_partial_replay();
        case_store_then_evict();
        case_store_credit_zero();
      end
      "corners": begin
        r4_empty_mask();
        r7_write_through_switch();
        case_scope_store();
        case_byte_collision();
        case_coalescer_example();
        case_every_set();
        case_plru_every_set();
        case_tag_bits();
      end
      "r1_stale_row":              r1_stale_row();
      "r2_held_store":             r2_held_store();
      "r3_store_miss_credits":     r3_store_miss_credits();
      "r4_empty_mask":             r4_empty_mask();
      "r5_fence_younger_store":    r5_fence_younger_store();
      "r6_reset_read_outstanding": r6_reset_read_outstanding();
      "r7_write_through_switch":   r7_write_through_switch();
      "r8_reset_edge":             r8_reset_edge();
      "case_scope_store":          case_scope_store();
      "case_partial_replay":       case_partial_replay();
      "case_byte_collision":       case_byte_collision();
      "case_store_then_evict":     case_store_then_evict();
      "case_coalescer_example":    case_coalescer_example();
      "case_fill_with_read":       case_fill_with_read();
      "case_test_mode_clock":      case_test_mode_clock();
      "case_store_credit_zero":    case_store_credit_zero();
      "case_tag_bits":             case_tag_bits();
      "protocol": begin
        protocol_gap_reissue();
        protocol_r1_release();
        protocol_r1_wrap();
        protocol_r2_store_reuse();
        protocol_r3_store_miss_buffer();
        protocol_r5_fence();
        protocol_r6_stale_fill();
        protocol_r7_write_through();
        protocol_r1_fill_replay();
        protocol_r2_line_hold();
        protocol_r5_squashed_store();
        protocol_gap_partial_hit();
        protocol_squash_issue();
        protocol_done_release();
        protocol_drain_fence();
        protocol_walk_credit();
      end
      "case_every_set":            case_every_set();
      "case_plru_every_set":       case_plru_every_set();
      default: begin
        fail($sformatf("unknown test %s", name));
        stop_failed("no such test");
      end
    endcase
    close_and_check(name);
    report(name);
  endtask

  //--------------------------------------------------------------------------
  // run

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("max_cycles=%d", max_cycles)) begin
    end
    if ($value$plusargs("count=%d", random_count)) begin
    end
    if ($test$plusargs("verbose")) begin
      verbose = 1'b1;
    end
    // The edge process draws its bubbles from a generator of its own, so the
    // order in which processes run at an edge does not change the draws.
    rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    bubble_rng = new(64'(seed) * 64'd104729 + 64'd5);
    u_l2.reseed(64'(seed) * 64'd7919 + 64'd17);
    $display("%s: seed %0d, clock period %0.4f ns", test_name, seed, period_ns);
    $display("%s: %0d data banks, load hits at n+%0d, a line every %0d cycle%s", test_name,
             DATA_BANKS, HIT_LATENCY, LINE_CYCLES, (LINE_CYCLES == 1) ? "" : "s");
    if (DATA_BANKS != 16 && DATA_BANKS != 8) begin
      fail($sformatf("no timing figures for %0d data banks", DATA_BANKS));
      stop_failed("unknown bank count");
    end

    // power-up reset
    rst_n = 1'b0;
    tick(8);
    @(negedge clk);
    rst_n = 1'b1;
    wait_up();

    run_test(test_name);

    if (errors > 0) begin
      stop_failed("checks failed");
    end else if (!stopped) begin
      $display("%s: passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
