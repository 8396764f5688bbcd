// Functional and scan clock select
module lsu_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  // select_scan is static in each mode
  assign clk_out = select_scan ? clk_scan : clk_func;

endmodule
