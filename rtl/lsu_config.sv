// Configuration register CTRL
module lsu_config (
  input  logic clk,
  input  logic rst_core,

  input  logic cmp_valid,
  input  logic squash,
  input  logic cmp_ctrl_write,
  input  logic cmp_ctrl_value,

  output logic write_through
);

  // Bit 1 of CTRL is reserved for the next revision and is not stored. Its flop
  // goes beside bit 0, so the later change joins the same clock leaf.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      write_through <= 1'b0;
    end else if (cmp_valid && !squash && cmp_ctrl_write) begin
      write_through <= cmp_ctrl_value;
    end
  end

endmodule
