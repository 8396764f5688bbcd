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

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
