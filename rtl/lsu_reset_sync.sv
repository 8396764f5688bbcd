// Reset synchronizer
module lsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_port,
  output logic rst_core
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  // sample the asynchronous reset in three stages
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
  end

  // Port handshake flops close one edge before the core resets and stay closed
  // until the core has been reset, so a one-cycle pulse cannot reopen them early.
  assign rst_port = !stage2_n || !stage3_n;
  assign rst_core = !stage3_n;

endmodule
