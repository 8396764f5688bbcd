// Shader return registers
module lsu_return (
  input  logic          clk,
  input  logic          rst_port,
  input  logic          rst_core,
  input  logic          scan_en,

  input  logic          out_valid,
  input  logic [1:0]    out_kind,
  input  logic          out_last,
  input  logic [4:0]    out_wave,
  input  logic [31:0]   out_mask,
  input  logic [1023:0] out_data,

  output logic          sh_ret_valid,
  output logic [1:0]    sh_ret_kind,
  output logic          sh_ret_last,
  output logic [4:0]    sh_ret_wave,
  output logic [31:0]   sh_ret_mask,
  output logic [1023:0] sh_ret_data
);

  logic beat;

  // A beat that meets the port reset is dropped whole, so the fields keep
  // the last beat that the shader saw.
  assign beat = out_valid && !rst_port;

  // drive the port valid
  always_ff @(posedge clk) begin
    if (rst_port) begin
      sh_ret_valid <= 1'b0;
    end else begin
      sh_ret_valid <= out_valid;
    end
  end

  // hold the beat fields
  always_ff @(posedge clk) begin
    if (rst_core) begin
      sh_ret_kind <= 2'd0;
      sh_ret_last <= 1'b0;
      sh_ret_wave <= 5'd0;
      sh_ret_mask <= 32'd0;
    end else if (beat) begin
      sh_ret_kind <= out_kind;
      sh_ret_last <= out_last;
      sh_ret_wave <= out_wave;
      sh_ret_mask <= out_mask;
    end
  end

  // load lane data in lane bands
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic        lane_clk;
    logic [31:0] data_q;

    lsu_clock_gate u_gate (
      .clk_in(clk),
      .enable(beat),
      .test_enable(scan_en),
      .clk_out(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data_q <= out_data[32*lane +: 32];
    end

    assign sh_ret_data[32*lane +: 32] = data_q;
  end

endmodule
