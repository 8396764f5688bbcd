// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and the sample_flops probe function, written from the chain file
  `include "chain_probes.svh"

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int SNAPSHOT_CYCLES = 16;
  localparam int REPORT_LIMIT = 10;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  mahimahi_lsu u_lsu (
    .clk(1'b0),
    .rst_n(1'b1),
    .scan_clk(scan_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sh_req_valid(1'b0),
    .sh_req_ready(),
    .sh_req_addr('0),
    .sh_req_data('0),
    .sh_req_mask('0),
    .sh_req_wave('0),
    .sh_req_op('0),
    .sh_req_scope('0),
    .sh_ret_valid(),
    .sh_ret_kind(),
    .sh_ret_last(),
    .sh_ret_wave(),
    .sh_ret_data(),
    .sh_ret_mask(),
    .l2_req_valid(),
    .l2_req_write(),
    .l2_req_sys(),
    .l2_req_addr(),
    .l2_req_wdata(),
    .l2_req_be(),
    .l2_req_credit(1'b0),
    .l2_link_up(),
    .l2_fill_valid(1'b0),
    .l2_fill_data('0)
  );

  always #(SCAN_PERIOD_NS / 2) scan_clk = !scan_clk;

  int longest;
  int shift_cycles;
  int first_flop [CHAIN_COUNT];
  bit pattern [CHAIN_COUNT][];
  int out_checked [CHAIN_COUNT];
  int out_errors [CHAIN_COUNT];
  int flop_checked [CHAIN_COUNT];
  int flop_errors [CHAIN_COUNT];
  int reported;
  logic flop_qn [FLOP_COUNT];

  // Expected bit behind a number of inverting stages after a shift edge
  function automatic logic expected_bit(int chain, int edge_number, int depth);
    return pattern[chain][edge_number - depth + 1] ^ depth[0];
  endfunction

  // Fill each chain's pattern from its own 31-bit LFSR
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [30:0] lfsr = 31'h5A5A_1234 ^ (31'(chain + 1) << 7);
      pattern[chain] = new[shift_cycles + 2];
      pattern[chain][0] = 1'b0;
      for (int cycle = 1; cycle <= shift_cycles + 1; cycle++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[chain][cycle] = lfsr[0];
      end
    end
  endfunction

  // Compare every probed flop with its place in the chain
  task automatic check_flops(int edge_number);
    sample_flops(flop_qn);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 1; position <= CHAIN_LENGTH[chain]; position++) begin
        logic seen = flop_qn[first_flop[chain] + position - 1];
        logic wanted = expected_bit(chain, edge_number, position);
        flop_checked[chain]++;
        if (seen !== wanted) begin
          flop_errors[chain]++;
          if (reported < REPORT_LIMIT) begin
            reported++;
            $display("scan shift: chain %0d flop %0d after shift %0d: QN %b, expected %b", chain, position, edge_number, seen, wanted);
          end
        end
      end
    end
  endtask

  // Compare each scan_out with the bit shifted in one chain length earlier
  task automatic check_outputs(int edge_number);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (edge_number >= CHAIN_LENGTH[chain]) begin
        logic wanted = expected_bit(chain, edge_number, CHAIN_LENGTH[chain]);
        out_checked[chain]++;
        if (scan_out[chain] !== wanted) begin
          out_errors[chain]++;
          if (reported < REPORT_LIMIT) begin
            reported++;
            $display("scan shift: chain %0d scan_out after shift %0d: %b, expected %b", chain, edge_number, scan_out[chain], wanted);
          end
        end
      end
    end
  endtask

  initial begin
    int failed_chains;

    // Size the run from the chain file
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      first_flop[chain] = chain == 0 ? 0 : first_flop[chain - 1] + CHAIN_LENGTH[chain - 1];
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    shift_cycles = 2 * longest + SNAPSHOT_CYCLES;
    make_patterns();
    $display("scan shift: %0d chains, %0d flops, longest %0d, %0d shift cycles at %0.1f ns",
             CHAIN_COUNT, FLOP_COUNT, longest, shift_cycles, SCAN_PERIOD_NS);

    // Drive each bit while scan_clk is low and check after the rising edge
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = pattern[chain][1];
    end
    for (int edge_number = 1; edge_number <= shift_cycles; edge_number++) begin
      @(posedge scan_clk);
      @(negedge scan_clk);
      check_outputs(edge_number);
      if (edge_number >= longest && edge_number < longest + SNAPSHOT_CYCLES) begin
        check_flops(edge_number);
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][edge_number + 1];
      end
      if (edge_number % 500 == 0) begin
        $display("scan shift: %0d of %0d shift cycles", edge_number, shift_cycles);
      end
    end

    // Report each chain
    failed_chains = 0;
    $display("chain  length  scan_out checked  errors  flop checks  errors");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%5d  %6d  %16d  %6d  %11d  %6d", chain, CHAIN_LENGTH[chain], out_checked[chain], out_errors[chain],
               flop_checked[chain], flop_errors[chain]);
      if (out_errors[chain] > 0 || flop_errors[chain] > 0 || out_checked[chain] == 0) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAIN_COUNT, FLOP_COUNT);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
