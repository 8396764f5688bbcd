// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 0.9009;
  localparam int RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 300;
  localparam int CLEAR_CYCLES = 64;
  localparam int PORT_RESET_EDGE = 3;
  localparam int CORE_RESET_EDGE = 4;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic          sh_req_ready;
  logic          sh_ret_valid;
  logic [1:0]    sh_ret_kind;
  logic          sh_ret_last;
  logic [4:0]    sh_ret_wave;
  logic [1023:0] sh_ret_data;
  logic [31:0]   sh_ret_mask;
  logic          l2_req_valid;
  logic          l2_req_write;
  logic          l2_req_sys;
  logic [47:7]   l2_req_addr;
  logic [1023:0] l2_req_wdata;
  logic [127:0]  l2_req_be;
  logic          l2_link_up;
  logic [15:0]   scan_out;

  mahimahi_lsu u_lsu (
    .clk(clk),
    .rst_n(rst_n),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .sh_req_valid(1'b0),
    .sh_req_ready(sh_req_ready),
    .sh_req_addr('0),
    .sh_req_data('0),
    .sh_req_mask('0),
    .sh_req_wave('0),
    .sh_req_op('0),
    .sh_req_scope('0),
    .sh_ret_valid(sh_ret_valid),
    .sh_ret_kind(sh_ret_kind),
    .sh_ret_last(sh_ret_last),
    .sh_ret_wave(sh_ret_wave),
    .sh_ret_data(sh_ret_data),
    .sh_ret_mask(sh_ret_mask),
    .l2_req_valid(l2_req_valid),
    .l2_req_write(l2_req_write),
    .l2_req_sys(l2_req_sys),
    .l2_req_addr(l2_req_addr),
    .l2_req_wdata(l2_req_wdata),
    .l2_req_be(l2_req_be),
    .l2_req_credit(1'b0),
    .l2_link_up(l2_link_up),
    .l2_fill_valid(1'b0),
    .l2_fill_data('0)
  );

  always #(PERIOD_NS / 2) clk = !clk;

  int errors;
  int checks;
  int unknown_count [string];

  // Narrower outputs are zero-extended, so only their own bits can be unknown
  task automatic expect_known(string name, logic [63:0] value, int edge_number);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      unknown_count[name]++;
      if (errors <= REPORT_LIMIT) begin
        $display("four state: %s is %h after edge %0d", name, value, edge_number);
      end
    end
  endtask

  initial begin
    int total_edges;
    int release_edge;
    int ready_edge;
    int link_edge;
    int fell_after_rise;

    errors = 0;
    checks = 0;
    ready_edge = 0;
    link_edge = 0;
    fell_after_rise = 0;
    release_edge = RESET_CYCLES;
    total_edges = RESET_CYCLES + RUN_CYCLES;
    $display("four state: rst_n low for %0d edges, then %0d edges, clk %0.4f ns", RESET_CYCLES, RUN_CYCLES, PERIOD_NS);

    // Check the outputs in the middle of every cycle
    for (int edge_number = 1; edge_number <= total_edges; edge_number++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_number == release_edge) begin
        rst_n = 1'b1;
        $display("four state: rst_n released after edge %0d", edge_number);
      end

      // Port handshake flops are reset one edge ahead of the rest
      if (edge_number >= PORT_RESET_EDGE) begin
        expect_known("sh_req_ready", sh_req_ready, edge_number);
        expect_known("sh_ret_valid", sh_ret_valid, edge_number);
        expect_known("l2_req_valid", l2_req_valid, edge_number);
        expect_known("l2_link_up", l2_link_up, edge_number);
      end
      if (edge_number >= CORE_RESET_EDGE) begin
        expect_known("sh_ret_kind", sh_ret_kind, edge_number);
        expect_known("sh_ret_last", sh_ret_last, edge_number);
        expect_known("sh_ret_wave", sh_ret_wave, edge_number);
        expect_known("sh_ret_mask", sh_ret_mask, edge_number);
        expect_known("l2_req_write", l2_req_write, edge_number);
        expect_known("l2_req_sys", l2_req_sys, edge_number);
        expect_known("l2_req_addr", l2_req_addr, edge_number);
      end

      // Note when the clearing sweep opens the ports
      if (sh_req_ready === 1'b1 && ready_edge == 0) begin
        ready_edge = edge_number;
        $display("four state: sh_req_ready rose after edge %0d", edge_number);
      end
      if (l2_link_up === 1'b1 && link_edge == 0) begin
        link_edge = edge_number;
        $display("four state: l2_link_up rose after edge %0d", edge_number);
      end
      if ((ready_edge > 0 && sh_req_ready !== 1'b1) || (link_edge > 0 && l2_link_up !== 1'b1)) begin
        fell_after_rise++;
      end
      if (edge_number % 100 == 0) begin
        $display("four state: %0d of %0d edges, %0d unknown of %0d checks", edge_number, total_edges, errors, checks);
      end
    end

    // Both ports must open, and not before the sweep is over
    if (ready_edge == 0 || link_edge == 0) begin
      errors++;
      $display("four state: sh_req_ready or l2_link_up never rose");
    end else if (ready_edge - release_edge < CLEAR_CYCLES || link_edge - release_edge < CLEAR_CYCLES) begin
      errors++;
      $display("four state: a port opened %0d edges after the release, before the %0d-cycle sweep", ready_edge - release_edge,
               CLEAR_CYCLES);
    end
    if (fell_after_rise > 0) begin
      errors++;
      $display("four state: sh_req_ready or l2_link_up fell again in %0d cycles", fell_after_rise);
    end
    $display("four state: %0d checks, data outputs sh_ret_data, l2_req_wdata and l2_req_be not judged", checks);
    if (errors == 0) begin
      $display("FOUR STATE PASS: no control output unknown from edge %0d, ports open after edge %0d", PORT_RESET_EDGE,
               ready_edge);
    end else begin
      string unknown_list = "";
      foreach (unknown_count[name]) begin
        unknown_list = {unknown_list, $sformatf(" %s %0d", name, unknown_count[name])};
      end
      $display("FOUR STATE FAIL: %0d errors, unknown cycles by output:%s", errors,
               unknown_list == "" ? " none" : unknown_list);
    end
    $finish;
  end

endmodule
